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

# speed grade
# the core_clk period in ps that the constraints take, rounded down, as the build's grade sets it
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
    error "CORE_PERIOD_PS is not set to the grade's core_clk period in ps"
}
set core_period $::env(CORE_PERIOD_PS)

# floorplan
# The L is sized for this utilization with every register counted as its scan twin, macros included.
set utilization 62
# Bounding box {width height} in microns, frozen at RTL freeze: the square that the rule above gave for the
# netlist of run r04, which stands since. Empty derives it from the netlist again.
set outline {252.72 252.72}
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

# spare cells
# Groups of 21 cells on a grid over the rows of the L, with the pitch halved over the tiles that hold at least
# spare_dense_share percent of the cells of the CSR unit or of the access check. A group takes three rows, one
# line of spare_rows each, and its tie cell ties every input low.
set spare_pitch 25.0
set spare_dense_units {u_csr u_acl}
set spare_dense_share 15
set spare_masters {
    dff SDFHx1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R
    oa22 OA22x2_ASAP7_75t_R xor2 XOR2x2_ASAP7_75t_R inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
}
set spare_rows {{dff dff inv inv tie} {nand2 nand2 nand2 nand2 nor2 nor2 nor2 nor2 buf buf} {ao22 ao22 oa22 oa22 xor2 xor2}}
set spare_prefix spare_

# placement
set place_density 0.70
# buffer of every data port, and the inputs that the func constraints hold by case analysis
set port_buffer BUFx4_ASAP7_75t_R
# At 833.3 ps a func repair took out the buffer of xb_ready, whose path to the port register gate's enable has
# about 60 ps from the port, so the 1.2 GHz grade keeps every port buffer through the repairs, xb_ready's a
# strong SLVT one. The 1.1 GHz grade keeps them free: kept, they left one payload SRAM input 3.0 ps under its
# hold margin at FF, where the routed repair's buffers did not route (commit be90c03).
set keep_all_port_buffers [expr {$core_period < 900}]
set port_buffer_masters {xb_ready BUFx12f_ASAP7_75t_SL}
set case_ports {scan_en test_mode}
# margins of the repair after placement, in percent of the Liberty limits
set repair_slew_margin 15
set repair_cap_margin 10

# clock tree
# Tree wires are estimated on M5, whose resistance the platform's default overstates by more than twice.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_root_ports {core_clk pcie_clk}
set clock_root_master AO22*
set scan_clock_port scan_clk
# The clock gate of the xb_ port registers takes xb_ready at its enable, 500 ps into the cycle, while its clock
# runs about 165 ps ahead of the registers'. The tree builder gave it ICGx8DC, whose enable setup at SS is
# 85.6 ps against about 40 ps for ICGx5, so it is held at ICGx5 in LVT, as the tree's buffers are.
set port_gates {u_egress.u_x_gate.u_icg}
set port_gate_master ICGx5_ASAP7_75t_L

# corners
# Hold is repaired at the fast corner as well, where the macros' 50 ps of hold binds. The first file of
# each group is the one that the platform lists.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend fast_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
}

# timing repair, in ps
set setup_margin 10
set hold_margin 5
# Hold kept at every SRAM input on top of the constraints, in the flow's own timing only, because the SRAM views
# are typical and sign-off takes their hold as it stands at the fast corner.
set sram_hold_margin 19

# global route
# A quarter off every layer left four edges over capacity in the egress rows under the payload columns.
set routing_adjustment 0.2

# detailed route
set route_threads 4
# distance by which the M5 blockage over a macro's pin column reaches past the pins, in microns
set pin_column_bloat 0.1
# hold in hand after the repair of the routed design, in ps
set routed_hold_margin 6
# The routed repair's view read hold kinder than sign-off's over the 3,000 worst hold ends of each mode at FF
# (make hold-guard) by up to +10.68 ps at a single end while it read the constraints before extracting, and the
# guard was 11 ps. Extracted first, the released layouts read +4.00 ps (1.1 GHz, run r21) and +4.62 ps (1.2 GHz)
# at most, so the guard is that maximum rounded up, with 1 ps in hand. The repair adds it to the constraints'
# hold uncertainty of 8 ps and takes every end below it for a miss.
set hold_uncertainty 8
set routed_hold_guard 6
# setup slack that the same repair keeps in hand, in ps, for the few picoseconds by which sign-off reads
# setup worse than the flow
set routed_setup_margin 10

# finish
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# power grid
# The register files draw about 6 mW each, twice an SRAM, through M4 rails only 8.36 um long, so they get a
# grid of their own: M5 and M6 at half the core pitch, and one M7 pair over each file, which the core M7 can
# miss. A halo of 1 um leaves the rails beside a file their vias.
set file_masters {fakeregfile_128x64 fakeregfile_64x64}
set file_halo 1.0
set file_strap_pitch 2.7
set file_m5_offset 1.0
set file_m6_offset 0.6
set file_m7_offset 3.0
# M8 and M9 carry no signals, and at 21.6 um they left 6 mV on M8 alone at the payload's right column
set top_strap_pitch 10.8
