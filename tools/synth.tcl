# usage: gatesyn tools/synth.tcl OUTPUT_FOLDER SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count 4

# libraries
# LVT comes first, so registers and clock buffers take it; RVT and SLVT are mixed in by slack.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set std_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend std_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# DFFHQx4 has no scan twin and the SDF cells are the scan twins themselves, so flops map to DFFHQN only.
set dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
read_liberty -dont_use $dont_use $std_libs
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib

# registers as written
set_register_policy keep
set_keep_registers

# design
read_rtl -top helmsley_p2p {*}$rtl_files
link_design helmsley_p2p
read_sdc -read_dir /opt/signoff $sdc_file

# build
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/synth.v

# reports
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 5 >> $out_dir/timing.rpt
