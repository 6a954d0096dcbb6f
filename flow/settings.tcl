# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap name $macro_masters { file join $lef_dir $name.lef }]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# the macros have a typical view only
set macro_libs [lmap name $macro_masters { file join $lib_dir $name.lib }]
set site asap7sc7p5t
# the kit's barred cells, and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* DFFL*}
set threads 4

# floorplan
# The L is sized for this utilization with every register counted as its scan twin, macros included.
set utilization 62
# frozen bounding box {width height} in microns; empty derives a square one from the netlist
set outline {}
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne ""} {
    set outline $::env(FLOW_OUTLINE)
}
set outline_step 1.08
set core_margin 1.08

# macros
set macro_halo 2.0
set macro_edge_gap 14.0
set iotlb_channel 10.0
set payload_channel 10.0
set macro_back_gap 4.0
set stack_gap 1.08

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_length 0.24
set notch_pin_gap 0.072
# track offset and pitch across each pin layer, as the kit's track script lays them
set pin_tracks {M4 {0.012 0.048} M6 {0.016 0.064} M5 {0.012 0.048} M7 {0.016 0.064}}
set clock_pin_ports {core_clk scan_clk core_rst_n cfg_rst_n test_mode}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_only_layers {M8 M9}

# scan
set scan_chains 16
set scan_exclude {*sync_stage1*}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.70
