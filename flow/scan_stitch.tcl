set input_db 7_global_place
source [file join [file dirname [info script]] load.tcl]

source [file join [file dirname [info script]] clock_trace.tcl]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc distance {inst box} {
    lassign [$inst getLocation] x y
    expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# registers by tree, each along a serpentine of bands
set band [expr {round(5.4 * $dbu)}]
set order {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set tree [clock_source [[$inst findITerm CLK] getNet]]
    set rank [lsearch {pcie_clk core_clk cfg} $tree]
    if {$rank < 0} { error "[$inst getName] has a clock from $tree" }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend order [list $rank $row $along $inst $tree]
}
set order [lsort -integer -index 2 $order]
set order [lsort -integer -index 1 $order]
set order [lsort -integer -index 0 $order]

# stitching
# A chain that passes from one tree to another gets a lockup latch, transparent while the launching clock is
# low, so the next tree samples the bit half a cycle later. The latch stands at the receiving register, so the
# long wire lies before it, where the bit has a whole cycle.
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set total [llength $order]
set report [open $build/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    set previous_tree ""
    set previous_inst ""
    set members {}

    # The chain runs towards its own scan_out pin, so its last register stands at the nearer end.
    set entries [lrange $order $first $last]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set head_distance [distance [lindex $entries 0 3] $pin_box]
    set tail_distance [distance [lindex $entries end 3] $pin_box]
    if {$head_distance < $tail_distance} { set entries [lreverse $entries] }

    foreach entry $entries {
        lassign $entry rank row along inst tree
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $net
            place_near $latch {*}[$inst getLocation]
            lappend members "lockup [$latch getName]"
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        lappend members [$inst getName]
        set previous_tree $tree
        set previous_inst $inst
    }

    # The RTL ties the scan outputs low, so the tie comes off and a buffer drives the port from the last QN.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
            odb::dbNet_destroy $tied
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    set core [$block getCoreArea]
    place_near $buffer [expr {max([$pin_box xMin], [$core xMin])}] [expr {max([$pin_box yMin], [$core yMin])}]

    puts $report "chain $chain scan_in\[$chain\] [llength $members] [join $members { }] scan_out\[$chain\]"
}
close $report
puts "scan chains: $scan_chains over $total registers, $lockups lockup latches"

global_connect
save_stage 8_scan_stitch
