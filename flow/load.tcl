source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spare_pins.tcl]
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
}

# routed wires before the constraints
# The port budgets count from the register that the constraints find nearest the mean clock arrival as they are
# read, so a routed design is extracted first, as sign-off reads its parasitics first. Read on unextracted wires,
# shift on the released 1.1 GHz layout counted from a register whose extracted early arrival lay 6.7 ps after
# that of the register picked on the extracted wires, and the routed repair read the hold of every input port
# that much kinder (run r21).
if {[info exists routed_extraction]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

if {[llength $flow_modes]} {
    foreach sdc $flow_modes {
        set_mode [file rootname [file tail $sdc]]
        read_sdc $sdc
        if {[info exists sram_hold]} { source [file join [file dirname [info script]] sram_hold.tcl] }
    }
    set_mode [file rootname [file tail [lindex $flow_modes 0]]]
} else {
    set sdc $::env(FLOW_SDC)
    read_sdc $sdc
    if {[info exists sram_hold]} { source [file join [file dirname [info script]] sram_hold.tcl] }
}
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# parasitics of every loaded net
# A driver that the extraction left without parasitics is timed on an ideal wire. One whose net has no load
# has no wire to extract (the unread bits of the IOTLB words, for one) and is only counted. Any other stops the
# stage, and so does a line of the report that can't be read.
proc check_annotation {name} {
    set report $::build/reports/${name}_annotation.rpt
    file delete $report
    report_parasitic_annotation -report_unannotated > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] \n]
    close $channel

    set pins {}
    set counts {}
    set expected 0
    foreach line $lines {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            if {$expected} { error "annotation: [llength $pins] pins listed where more were counted in $report" }
            dict set counts $kind $count
            set expected $count
        } elseif {$expected && [regexp {^\s+(\S+)$} $line -> pin]} {
            lappend pins $pin
            incr expected -1
        } else {
            error "annotation: unread line in $report: $line"
        }
    }
    if {$expected || [dict size $counts] != 2} { error "annotation: report $report is incomplete" }

    set unloaded 0
    set loaded {}
    foreach pin $pins {
        set net [get_nets -of_objects [get_pins $pin]]
        set sinks [concat [get_pins -of_objects $net -filter "direction == input"] \
            [get_ports -of_objects $net -filter "direction == output"]]
        if {[llength $sinks]} { lappend loaded $pin } else { incr unloaded }
    }
    puts "annotation $name: [dict get $counts unannotated] drivers without parasitics,\
[dict get $counts {partially unannotated}] in part, $unloaded of them on nets without load"
    if {[llength $loaded]} {
        puts "FAIL annotation $name: [llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"
        error "loaded nets without parasitics, see $report"
    }
}

# hold at the SRAM inputs, once sram_hold.tcl has set the margin
# The worst hold slack over the macros' data, address and enable inputs goes into the report, and a negative
# one stops the stage.
proc check_sram_hold {report} {
    set worst_slack {}
    set worst_pin {}
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} { error "no hold slack at [get_full_name $pin]" }
        incr count
        if {$worst_slack eq {} || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin $pin
        }
    }
    if {!$count} { error "no SRAM inputs found" }
    set line [format "sram hold slack min %.1f at %s, %d inputs, margin %s ps" $worst_slack \
        [get_full_name $worst_pin] $count $::sram_hold_margin]
    puts $line
    set channel [open $report a]
    puts $channel $line
    close $channel
    report_checks -path_delay min -to $worst_pin -digits 1 >> $report
    if {$worst_slack < 0} {
        puts "FAIL sram hold: [format %.1f $worst_slack] ps at [get_full_name $worst_pin]"
        error "hold at the SRAM inputs misses the margin, see $report"
    }
}

# rising clock edge at every register clock pin
# A register whose clock pin sees no rising edge of any clock of a loaded mode is left out of that mode's setup
# and hold, and repair never sees it, so any such pin stops the stage. Every arrival tag must name a clock edge
# or be unclocked, else the check can't be read and stops too.
proc check_clock_edges {name {sdc ""}} {
    set mode_clocks {}
    if {[llength $::flow_modes]} {
        foreach mode_sdc $::flow_modes {
            set mode [file rootname [file tail $mode_sdc]]
            set_mode $mode
            dict set mode_clocks $mode [lmap clock [all_clocks] { get_name $clock }]
        }
        set_mode [file rootname [file tail [lindex $::flow_modes 0]]]
    } else {
        if {$sdc eq ""} { set sdc $::env(FLOW_SDC) }
        dict set mode_clocks [file rootname [file tail $sdc]] [lmap clock [all_clocks] { get_name $clock }]
    }
    report_worst_slack -max > /dev/null

    set registers 0
    set spares 0
    set missing {}
    foreach pin [all_registers -clock_pins] {
        if {[spare_clock_pin $pin]} {
            incr spares
            continue
        }
        incr registers
        set rising {}
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set tag [[$paths next] tag]
            if {[regexp {\m(\S+) \^ \(clock (?:prop|ideal)\)} $tag -> clock]} {
                lappend rising $clock
            } elseif {![regexp {\m\S+ [\^v] \(clock (prop|ideal)\)|unclocked} $tag]} {
                $paths finish
                error "clock edges $name: unread arrival tag at [get_full_name $pin]: $tag"
            }
        }
        $paths finish
        dict for {mode clocks} $mode_clocks {
            set seen 0
            foreach clock $rising { if {$clock in $clocks} { set seen 1 } }
            if {!$seen} { dict lappend missing $mode [get_full_name $pin] }
        }
    }
    if {!$registers} { error "clock edges $name: no register clock pins" }
    dict for {mode clocks} $mode_clocks {
        set count [expr {[dict exists $missing $mode] ? [llength [dict get $missing $mode]] : 0}]
        puts "clock edges $name $mode: [expr {$registers - $count}] of $registers register clock pins see a rising edge, $spares spare flip-flops with tied clocks left out"
    }
    if {[dict size $missing]} {
        dict for {mode pins} $missing {
            puts "FAIL clock edges $name $mode: [llength $pins] register clock pins without a rising edge, first [lindex $pins 0]"
        }
        error "register clock pins without a rising clock edge"
    }
}
