source [file join [file dirname [info script]] .. flow handoff_corners.tcl]
source [file join [file dirname [info script]] .. flow spare_pins.tcl]
set handoff $::env(CHECK_HANDOFF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set label "$mode $corner"

proc verdict {pass item text} {
    puts "[expr {$pass ? {PASS} : {FAIL}}] $item $::label: $text"
    if {!$pass} { incr ::failed }
}
set failed 0

# the views, and the kit's own for the cells
foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty $lib }
read_verilog $handoff/helmsley_p2p.v
link_design helmsley_p2p
read_spef $handoff/helmsley_p2p_$corner.spef

# constraints on their own
# The flow's settings above need the grade's period, and an integrator's session has none, so it is taken out
# of the environment and the settings before the file is read. A file that still reads it must stop here. The
# driver reads the lines between the two marks for warnings and errors.
unset -nocomplain ::env(CORE_PERIOD_PS) ::core_period
puts "check: reading $handoff/helmsley_p2p_${mode}_$corner.sdc"
if {[catch {read_sdc $handoff/helmsley_p2p_${mode}_$corner.sdc} message]} {
    verdict 0 sdc "the constraints stop when read on their own: $message"
    exit 1
}
puts "check: read $handoff/helmsley_p2p_${mode}_$corner.sdc"
set periods {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} { lappend periods [format "%s %g" [get_name $clock] [get_property $clock period]] }
}
verdict 1 sdc "read with nothing set, periods [join $periods {, }] ps"

# parasitics
# A driver without parasitics passes only where its net has no load: the SRAM outputs that the logic leaves
# unread, and the like.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unloaded 0
set missing {}
set partial {}
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        set unannotated_count $count
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        set partial_count $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        set pin [get_pins -quiet [string map {\\ ""} $name]]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set pin [get_ports -quiet [string map {\\ ""} $name]]
            set net [get_nets -quiet [string map {\\ ""} $name]]
        }
        if {$pin eq ""} {
            verdict 0 spef "annotation names $name, which the netlist does not have"
            continue
        }
        if {$section eq "partial"} {
            lappend partial $name
            continue
        }
        set loads 0
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] in {input inout}} { incr loads }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] in {output inout}} { incr loads }
        }
        if {$loads} { lappend missing $name } else { incr unloaded }
    } elseif {[string trim $line] ne ""} {
        verdict 0 spef "unparsed annotation line: $line"
    }
}
if {![info exists unannotated_count] || ![info exists partial_count]} {
    verdict 0 spef "no annotation summary"
} elseif {[llength $missing] || [llength $partial]} {
    verdict 0 spef "[llength $missing] loaded nets without parasitics ([join [lrange $missing 0 3] {, }]), [llength $partial] partly annotated"
} else {
    verdict 1 spef "every loaded net annotated ($unloaded drivers without a load and without parasitics)"
}

# worst slack against the flow's own extraction
set flow_report $::env(CHECK_FLOW_SLACK)
set flow {}
if {[catch {open $flow_report} stream]} {
    verdict 0 slack "no flow report $flow_report"
} else {
    foreach line [split [string trim [read $stream]] \n] {
        if {[regexp {^(mode|corner) (\S+)$} $line -> key value]} {
            dict set flow $key $value
        } elseif {[regexp {^(setup|hold)_ps (-?[0-9]+\.[0-9]+)$} $line -> key value]} {
            dict set flow $key $value
        } else {
            verdict 0 slack "unparsed line in $flow_report: $line"
        }
    }
    close $stream
}
set tolerance 1.0
if {[dict exists $flow mode] && ([dict get $flow mode] ne $mode || [dict get $flow corner] ne $corner)} {
    verdict 0 slack "$flow_report is of [dict get $flow mode] [dict get $flow corner]"
}
foreach {kind side} {setup max hold min} {
    set views [worst_slack -$side]
    if {![dict exists $flow $kind]} {
        verdict 0 "slack $kind" "no flow figure"
        continue
    }
    set difference [expr {$views - [dict get $flow $kind]}]
    verdict [expr {abs($difference) <= $tolerance}] "slack $kind" [format "views %.2f ps, flow %.2f ps, difference %+.2f ps (tolerance %.1f ps)" \
        $views [dict get $flow $kind] $difference $tolerance]
}

# rising clock edge at every register clock pin
# A register whose clock pin sees no rising edge is left out of setup and hold at the top, so any such pin fails.
report_worst_slack -max > /dev/null
set registers 0
set spares 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[spare_clock_pin $pin]} {
        incr spares
        continue
    }
    incr registers
    set rising 0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        if {[regexp {\m\S+ \^ \(clock prop\)} [[$paths next] tag]]} { set rising 1 }
    }
    $paths finish
    if {!$rising} { lappend unclocked [get_full_name $pin] }
}
if {!$registers} {
    verdict 0 "clock edges" "no register clock pins"
} elseif {[llength $unclocked]} {
    verdict 0 "clock edges" "[llength $unclocked] of $registers register clock pins see no rising edge, first [lindex $unclocked 0]"
} else {
    verdict 1 "clock edges" "$registers of $registers register clock pins see a rising edge, $spares spare flip-flops with tied clocks left out"
}

# worst paths and the slack of each interface, for the hand-off note
foreach side {max min} {
    set end ""
    foreach candidate [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$end eq "" || [$candidate slack] < [$end slack]} { set end $candidate }
    }
    set path [$end path]
    puts [format "note worst %s %s: %.2f ps from %s to %s" $side $label [sta::time_sta_ui [$end slack]] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
}
set groups {rp_ {rp_*} xb_ {xb_*} ptw_ {ptw_*} axi_ {axi_*} cfg_ {cfg_phase cfg_irq} scan_ {scan_in* scan_out*} reset {*_rst_n}}
foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
    set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
    foreach side {max min} {
        set slacks {}
        foreach {direction members} [list in $inputs out $outputs] {
            if {![llength $members]} continue
            set option [expr {$direction eq "in" ? "-from" : "-to"}]
            set end [lindex [find_timing_paths $option $members -path_delay $side] 0]
            if {$end eq "" || [$end is_unconstrained]} {
                lappend slacks "$direction unconstrained"
            } else {
                lappend slacks [format "%s %.1f ps" $direction [sta::time_sta_ui [$end slack]]]
            }
        }
        puts "note interface $group $side $label: [join $slacks {, }]"
    }
}

exit [expr {$failed ? 1 : 0}]
