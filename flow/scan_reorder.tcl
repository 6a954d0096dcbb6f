# Scan chains reordered along the clock tree, sourced by the tree stage once the tree is built.
#
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on different
# leaves, and a register behind a clock gate follows one that is not. The clock then reaches the two at different
# times by different ways, the derates of both ways count against hold, and each such link needed hold buffers.
# Here each stretch of a chain between its ends and lockup latches keeps its registers, its first and its last,
# and takes the rest leaf by leaf: the registers of one leaf net in a row, and each leaf after the nearest one.
# The chain list that the scan shift check reads is written anew.

proc reorder_location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc reorder_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest neighbour walk over items {key point}, from a point; returns the keys in walk order
proc reorder_walk {items from} {
    set order {}
    set left $items
    while {[llength $left]} {
        set best 0
        set best_distance [reorder_distance $from [lindex $left 0 1]]
        for {set i 1} {$i < [llength $left]} {incr i} {
            set distance [reorder_distance $from [lindex $left $i 1]]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lassign [lindex $left $best] key from
        lappend order $key
        set left [lreplace $left $best $best]
    }
    return $order
}

proc reorder_stretch {registers} {
    if {[llength $registers] < 4} { return $registers }
    set head [lindex $registers 0]
    set tail [lindex $registers end]
    # leaf groups
    set groups [dict create]
    foreach inst [lrange $registers 1 end-1] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf $inst
    }
    set items {}
    dict for {leaf members} $groups {
        set sx 0
        set sy 0
        foreach inst $members {
            lassign [reorder_location $inst] x y
            incr sx $x
            incr sy $y
        }
        set n [llength $members]
        lappend items [list $leaf [list [expr {$sx / $n}] [expr {$sy / $n}]]]
    }
    set order [list $head]
    set from [reorder_location $head]
    foreach leaf [reorder_walk $items $from] {
        set members [lmap inst [dict get $groups $leaf] { list $inst [reorder_location $inst] }]
        foreach inst [reorder_walk $members $from] {
            lappend order $inst
            set from [reorder_location $inst]
        }
    }
    lappend order $tail
    return $order
}

proc reorder_qn_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "[$inst getName] has no net on QN" }
    return $net
}

set chain_file $build/scan_chains.txt
set stream [open $chain_file]
set chain_lines [split [string trim [read $stream]] \n]
close $stream
if {[llength $chain_lines] != $scan_chains} { error "$chain_file holds [llength $chain_lines] chains, not $scan_chains" }

set links_before 0
set links_after 0
set rewired 0
set new_lines {}
foreach line $chain_lines {
    # chain N scan_in[N] COUNT members ... scan_out[N], with a lockup latch written as 'lockup NAME'
    set words [split $line " "]
    lassign $words word chain scan_in count
    if {$word ne "chain"} { error "unparsed chain line: [string range $line 0 80]" }
    set scan_out [lindex $words end]
    set tokens [lrange $words 4 end-1]
    set stretches {{}}
    set latches {}
    for {set i 0} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        if {$token eq "lockup"} {
            incr i
            lappend latches [lindex $tokens $i]
            lappend stretches {}
            continue
        }
        set inst [$block findInst $token]
        if {$inst eq "NULL"} { error "chain $chain: no register $token" }
        lset stretches end [concat [lindex $stretches end] [list $inst]]
    }
    set members {}
    foreach stretch $stretches latch [concat $latches {{}}] {
        set previous ""
        foreach inst $stretch {
            if {$previous ne "" && [[[$previous findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]} {
                incr links_before
            }
            set previous $inst
        }
        set order [reorder_stretch $stretch]
        # rewiring: each register's SI from the QN of the one before it
        for {set i 1} {$i < [llength $order]} {incr i} {
            set inst [lindex $order $i]
            set source [reorder_qn_net [lindex $order [expr {$i - 1}]]]
            set si [$inst findITerm SI]
            if {[$si getNet] ne $source} {
                $si disconnect
                $si connect $source
                incr rewired
            }
            if {[[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                incr links_after
            }
        }
        foreach inst $order { lappend members [$inst getName] }
        if {$latch ne ""} { lappend members "lockup $latch" }
    }
    if {[llength $members] != [llength $tokens] - [llength $latches]} {
        error "chain $chain: [llength $members] entries after reordering against [expr {[llength $tokens] - [llength $latches]}]"
    }
    lappend new_lines "chain $chain $scan_in $count [join $members { }] $scan_out"
}

# Buffers left with no load after the rewiring come out.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [$inst isDoNotTouch]} continue
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL"} continue
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
}

set stream [open $chain_file w]
puts $stream [join $new_lines \n]
close $stream
puts "scan reorder: $rewired scan inputs rewired, links between leaves $links_before before and $links_after after, $removed buffers without load taken out"
