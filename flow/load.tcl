source [file join [file dirname [info script]] settings.tcl]
# steps that need the layout tool's own options
source $::env(FLOW_HOOKS)
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
# FLOW_MODES names the constraint files of several modes, which are timed together in one scene for each mode
# and corner of FLOW_CORNERS; else FLOW_SDC is the one mode, and FLOW_CORNERS its corners.
set flow_modes {}
if {[info exists ::env(FLOW_MODES)] && $::env(FLOW_MODES) ne ""} {
    set flow_modes $::env(FLOW_MODES)
    if {![info exists ::env(FLOW_CORNERS)] || $::env(FLOW_CORNERS) eq ""} { error "FLOW_MODES needs FLOW_CORNERS" }
    foreach corner $::env(FLOW_CORNERS) {
        foreach lib [set ${corner}_libs] { read_liberty $lib }
    }
    foreach lib $macro_libs { read_liberty $lib }
} elseif {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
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
if {[llength $flow_modes]} {
    # The scenes stand before the constraints are read, so that the port budgets find the tree's arrivals.
    foreach sdc $flow_modes { set_mode [file rootname [file tail $sdc]] }
    foreach sdc $flow_modes {
        set mode [file rootname [file tail $sdc]]
        foreach corner $::env(FLOW_CORNERS) {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [set ${corner}_libs] $macro_libs]
        }
    }
    foreach sdc $flow_modes {
        set_mode [file rootname [file tail $sdc]]
        read_sdc $sdc
    }
    set_mode [file rootname [file tail [lindex $flow_modes 0]]]
} else {
    read_sdc $::env(FLOW_SDC)
}
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
