source [file join [file dirname [info script]] .. flow handoff_corners.tcl]
set handoff $::env(CHECK_HANDOFF)

proc verdict {pass item text} {
    puts "[expr {$pass ? {PASS} : {FAIL}}] $item: $text"
    if {!$pass} { incr ::failed }
}
set failed 0

foreach lib [concat $typical_libs $macro_libs] { read_liberty $lib }
# The driver reads the lines between these two marks: only cells without a timing view may become black boxes.
puts "check: reading $handoff/helmsley_p2p.v"
read_verilog $handoff/helmsley_p2p.v
link_design helmsley_p2p
puts "check: read $handoff/helmsley_p2p.v"
verdict 1 netlist "[llength [get_cells *]] instances and [llength [get_ports *]] ports linked"

# scan chains
# Each register's SI must be driven by the QN of the one before it, through buffers and inverters only (repair
# inserts both), or through the lockup latch named between them. The first takes scan_in and the last drives
# scan_out.
set passed_cells 0
proc driver_through_buffers {pin} {
    for {set hops 0} {$hops < 16} {incr hops} {
        # a port's net carries its name
        if {[$pin is_top_level_port]} {
            set net [get_nets -quiet [get_full_name $pin]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {$net eq ""} { return "" }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $drivers]} { return [get_ports -quiet -of_objects $net -filter "direction==input"] }
        set driver [lindex $drivers 0]
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} { return $driver }
        incr ::passed_cells
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return ""
}
proc expect_driver {pin wanted} {
    set found [driver_through_buffers $pin]
    if {$found eq "" || [get_full_name $found] ne $wanted} {
        return "[get_full_name $pin] is driven by [expr {$found eq {} ? {nothing} : [get_full_name $found]}], not $wanted"
    }
    return ""
}

set stream [open $handoff/helmsley_p2p_scan_chains.txt]
set lines [split [string trim [read $stream]] \n]
close $stream
set registers 0
set faults {}
foreach line $lines {
    set words [split $line " "]
    lassign $words word chain scan_in count
    if {$word ne "chain" || ![string is integer -strict $count]} {
        lappend faults "unparsed chain line: [string range $line 0 60]"
        continue
    }
    set scan_out [lindex $words end]
    set previous_output $scan_in
    set members 0
    set tokens [lrange $words 4 end-1]
    for {set i 0} {$i < [llength $tokens]} {incr i} {
        set name [string map {\\ ""} [lindex $tokens $i]]
        set latch 0
        if {$name eq "lockup"} {
            incr i
            set name [string map {\\ ""} [lindex $tokens $i]]
            set latch 1
        }
        set cell [get_cells -quiet $name]
        if {$cell eq ""} {
            lappend faults "chain $chain: no instance $name"
            break
        }
        set input [expr {$latch ? "D" : "SI"}]
        set fault [expect_driver [get_pins $name/$input] $previous_output]
        if {$fault ne ""} {
            lappend faults "chain $chain: $fault"
            break
        }
        set previous_output $name/[expr {$latch ? "Q" : "QN"}]
        incr members
    }
    set fault [expect_driver [sta::find_pin $scan_out] $previous_output]
    if {$fault ne ""} { lappend faults "chain $chain: $fault" }
    # the count takes the lockup latches in
    if {$members != $count} { lappend faults "chain $chain: $members cells traced, $count listed" }
    incr registers $members
}
if {[llength $lines] != $scan_chains} { lappend faults "[llength $lines] chains listed, $scan_chains planned" }
if {[llength $faults]} {
    verdict 0 "scan chains" "[llength $faults] faults, first: [lindex $faults 0]"
} else {
    verdict 1 "scan chains" "[llength $lines] chains of $registers cells, lockup latches included, traced from scan_in to scan_out through $passed_cells buffers and inverters"
}

exit [expr {$failed ? 1 : 0}]
