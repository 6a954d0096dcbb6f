# usage: CHECK_DEF=placed.def CHECK_SETTINGS=flow/settings.tcl openroad -exit -no_init scripts/check_floorplan.tcl
source $::env(CHECK_SETTINGS)
source [file join [file dirname [info script]] .. flow clock_trace.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set passed 0
set failed 0
proc verdict {name faults} {
    if {[llength $faults]} {
        puts "FAIL $name: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " (and [expr {[llength $faults] - 10}] more)" : ""}]"
        incr ::failed
    } else {
        puts "PASS $name"
        incr ::passed
    }
}

proc um {value} { expr {$value / double($::dbu)} }
proc overlaps {box x1 y1 x2 y2} {
    expr {[um [$box xMin]] < $x2 && [um [$box xMax]] > $x1 && [um [$box yMin]] < $y2 && [um [$box yMax]] > $y1}
}

set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set notch [list $half_width $half_height $width $height]

# flow settings
set faults {}
if {abs($utilization - 62) > 2} { lappend faults "utilization target $utilization, not near 62%" }
if {$scan_chains != 16} { lappend faults "$scan_chains scan chains planned, not 16" }
verdict settings $faults

# routing layers
# Signals stay on M1 to M7, and M8 and M9 carry the supplies alone.
set faults {}
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > $top_signal} { lappend faults "routing range $range goes above M7" }
}
foreach layer_name $supply_only_layers {
    set layer [$tech findLayer $layer_name]
    set supply_wires 0
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                if {$supply} { incr supply_wires } else { lappend faults "signal net [$net getName] has a special wire on $layer_name" }
            }
        }
        set wire [$net getWire]
        if {!$supply && $wire ne "NULL"} {
            foreach shape [odb::getWireShapes $wire] {
                if {[$shape getTechLayer] eq $layer} { lappend faults "signal net [$net getName] is routed on $layer_name" ; break }
            }
        }
    }
    if {!$supply_wires} { lappend faults "no supply straps on $layer_name" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
foreach supply {VDD VSS} {
    set on_m9 0
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { if {[[$box getTechLayer] getName] eq "M9"} { set on_m9 1 } } }
    }
    if {!$on_m9} { lappend faults "$supply has no block pin on M9" }
}
verdict routing_layers $faults

# keep-outs
# Nothing of the block may stand in the notch: no row, cell, strap or wire, and every layer blocked.
set faults {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} { lappend faults "row [$row getName]" }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch]} { lappend faults "instance [$inst getName]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$notch]} { lappend faults "strap of [$net getName] on [[$box getTechLayer] getName]"; break }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [odb::getWireShapes $wire] {
            if {[overlaps $shape {*}$notch]} { lappend faults "wire of [$net getName]"; break }
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([um [$box xMin]] - $half_width) < 0.01 && abs([um [$box yMin]] - $half_height) < 0.01
        && abs([um [$box xMax]] - $width) < 0.01 && abs([um [$box yMax]] - $height) < 0.01} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { lappend faults "no routing blockage over the notch on [$layer getName]" }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $half_width + 0.01 && [um [$box yMin]] <= $half_height + 0.01 && [um [$box xMax]] >= $width - 0.01 && [um [$box yMax]] >= $height - 0.01} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} { lappend faults "no placement blockage over the notch" }
verdict keep_outs $faults

# utilization of the L
# Spare cells count, since they hold their sites.
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match ${spare_prefix}* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
}
set l_core [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $half_width) * ($core_top - $half_height)}]
set measured [expr {100.0 * $cell_area / $l_core}]
puts [format "utilization of the L: %.1f%% (%.0f um2 of cells, spares and macros in %.0f um2; spares %.1f um2, %.2f%% of the L)" \
    $measured $cell_area $l_core $spare_area [expr {100.0 * $spare_area / $l_core}]]
verdict utilization [expr {abs($measured - $utilization) <= 5.0 ? {} : [list [format "%.1f%% against %s%%" $measured $utilization]]}]

# pin sides
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]
}
set faults {}
set edge 0.5
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend faults "$name has no pin"; continue }
    lassign [pin_box $name] x1 y1 x2 y2 layer
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set on_left [expr {$x1 < $edge}]
    set on_bottom [expr {$y1 < $edge}]
    set on_notch_vertical [expr {abs($x2 - $half_width) < $edge && $y > $half_height}]
    set on_notch_horizontal [expr {abs($y2 - $half_height) < $edge && $x > $half_width}]
    if {[string match rp_data* $name]} {
        set good [expr {$on_notch_horizontal && $layer in {M5 M7}}]
        set where "the notch's horizontal edge on M5 or M7"
    } elseif {[string match rp_* $name] || $name in {pcie_clk pcie_rst_n}} {
        set good [expr {$on_notch_vertical && $layer in {M4 M6}}]
        set where "the notch's vertical edge on M4 or M6"
    } elseif {[string match xb_* $name]} {
        set good [expr {$on_bottom && $x > $half_width}]
        set where "the bottom edge under the bottom-right quarter"
    } elseif {[string match ptw_* $name]} {
        set good [expr {$on_left && $y > $half_height}]
        set where "the upper left edge"
    } elseif {[regexp {^(axi_|cfg_|scan_)} $name]} {
        set good [expr {$on_left && $y < $half_height}]
        set where "the lower left edge"
    } elseif {$name in $clock_pin_ports} {
        set good [expr {$on_left && abs($y - $height / 4.0) < 0.05 * $height}]
        set where "the left edge at a quarter of the height"
    } else {
        set good 0
        set where "a side of the plan"
    }
    if {!$good} { lappend faults [format "%s at (%.2f, %.2f) on %s, not on %s" $name $x $y $layer $where] }
}
verdict pin_sides $faults

# macros
# Each macro stands in its quarter, flush with the L's core edges or 14 um from them, with its pin edge facing
# rows of logic.
set faults {}
set quarters {
    fakeram_256x64 {0 0.5 0.5 1}
    fakeregfile_128x64 {0.5 0 1 0.5}
    fakeregfile_64x64 {0 0 0.5 0.5}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 26} { lappend faults "[llength $macros] macros, not 26" }
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
    lassign [dict get $quarters $master] qx1 qy1 qx2 qy2
    if {$x1 < $qx1 * $width || $x2 > $qx2 * $width || $y1 < $qy1 * $height || $y2 > $qy2 * $height} {
        lappend faults "$name outside its quarter"
    }
    set right_limit [expr {$y2 > $half_height - $core_margin ? $half_width - $core_margin : $core_right}]
    set top_limit [expr {$x2 > $half_width - $core_margin ? $half_height - $core_margin : $core_top}]
    foreach {side gap} [list left [expr {$x1 - $core_left}] right [expr {$right_limit - $x2}] \
                            bottom [expr {$y1 - $core_bottom}] top [expr {$top_limit - $y2}]] {
        if {$gap > 0.3 && $gap < $macro_edge_gap} { lappend faults [format "%s is %.2f um from the %s core edge" $name $gap $side] }
    }
    # The kit's macros have every signal pin on their left edge, which MY and R180 turn to the right.
    set orient [$inst getOrient]
    set faces_right [expr {$orient in {MY R180}}]
    if {$orient ni {R0 MY MX R180}} { lappend faults "$name turned $orient"; continue }
    set strip [expr {$faces_right ? [list [expr {$x2 + $macro_halo}] $y1 [expr {$x2 + $macro_halo + 3.0}] $y2]
                                   : [list [expr {$x1 - $macro_halo - 3.0}] $y1 [expr {$x1 - $macro_halo}] $y2]}]
    set rows 0
    foreach row [$block getRows] { if {[overlaps [$row getBBox] {*}$strip]} { incr rows } }
    if {!$rows} { lappend faults "$name ($orient) faces no rows of logic" }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] {*}$strip]} { lappend faults "$name faces [$other getName]" }
    }
}
set ways {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> way]} continue
    dict set ways $way [expr {[string match *tag* [$inst getName]] ? "tag" : "data"}] [$inst getBBox]
}
dict for {way parts} $ways {
    if {![dict exists $parts tag] || ![dict exists $parts data]} { lappend faults "way $way lacks a tag or data macro"; continue }
    set tag [dict get $parts tag]
    set data [dict get $parts data]
    if {[$tag xMin] != [$data xMin] || [$tag yMin] <= [$data yMax] - 1} { lappend faults "way $way: tag not stacked over data" }
}
verdict macros $faults

# scan chains
# Each chain runs from scan_in to scan_out through SI and QN, past repair buffers and lockup latches, and a
# lockup latch stands wherever it passes from one clock tree to another.
set faults {}
proc scan_successors {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
            lappend found [list register $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list lockup $inst]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_successors $next] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    return $found
}
set chained 0
set complete 0
array set seen {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set previous_tree ""
    set pending_lockup 0
    set last ""
    while {1} {
        if {$net eq "NULL"} { lappend faults "chain $chain breaks after $last"; break }
        set next [scan_successors $net]
        if {[llength $next] != 1} { lappend faults "chain $chain forks or stops after $last ([llength $next] successors)"; break }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {[string match $scan_exclude $last]} { lappend faults "chain $chain ends on $last" }
            incr complete
            break
        }
        if {$kind eq "lockup"} {
            set pending_lockup 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        set name [$object getName]
        if {[info exists seen($name)]} { lappend faults "$name is in two chains"; break }
        set seen($name) $chain
        incr chained
        set tree [clock_source [[$object findITerm CLK] getNet]]
        if {$previous_tree ne "" && $tree ne $previous_tree && !$pending_lockup} {
            lappend faults "chain $chain passes from $previous_tree to $tree at $name without a lockup latch"
        }
        set previous_tree $tree
        set pending_lockup 0
        set last $name
        set net [[$object findITerm QN] getNet]
    }
}
# Spare flip-flops stand on no chain, with scan input, scan enable and clock tied low by their group's tie cell.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set registers 0
set spares 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [string match ${spare_prefix}* [$inst getName]]} {
        incr spares
        if {[info exists seen([$inst getName])]} { lappend faults "spare [$inst getName] is in chain $seen([$inst getName])" }
        foreach pin {SI SE CLK} {
            if {![tied_low [$inst findITerm $pin]]} { lappend faults "spare [$inst getName] has $pin not tied low" }
        }
    } elseif {[string match SDFH* $master]} {
        incr registers
        if {![info exists seen([$inst getName])]} { lappend faults "[$inst getName] is in no chain" }
    } elseif {[string match DFF* $master]} {
        set excluded 0
        foreach pattern $scan_exclude { if {[string match $pattern [$inst getName]]} { set excluded 1 } }
        if {!$excluded} { lappend faults "[$inst getName] is no scan register" }
    }
}
puts "scan: $complete of $scan_chains chains complete, $chained of $registers scan registers chained, $spares spare flip-flops on no chain"
if {$complete != $scan_chains} { lappend faults "$complete complete chains" }
verdict scan_chains $faults

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
