source [file join [file dirname [info script]] settings.tcl]
# steps that need the layout tool's own options
source $::env(FLOW_HOOKS)
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
    define_corners {*}$::env(FLOW_CORNERS)
    foreach corner $::env(FLOW_CORNERS) {
        foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
}
set_dont_use $dont_use_cells

if {[info exists input_db]} {
    read_db $build/$input_db.odb
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design helmsley_p2p
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
