source [file join [file dirname [info script]] .. flow settings.tcl]

# limits in percent
set slvt_limit 28.0
set hold_limit 7.0

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CELL_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# bad input
if {[info exists ::env(CELL_CASE)] && $::env(CELL_CASE) ne ""} {
    source $::env(CELL_CASE)
}

set failed 0
proc verdict {pass item text} {
    puts "[expr {$pass ? {PASS} : {FAIL}}] cells $item: $text"
    if {!$pass} { incr ::failed }
}

# spare cells
# Each spare of the inventory that the spare stage wrote keeps its master, site and orientation, and stays
# fixed. A cell named as a spare but missing from the inventory fails as well.
set inventory {}
set channel [open $::env(CELL_SPARES)]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] ne "cell"} continue
    lassign $line - name master x y orient group
    dict set inventory $name [list $master $x $y $orient]
}
close $channel
if {![dict size $inventory]} {
    verdict 0 spares "no spare cells in $::env(CELL_SPARES)"
    exit 1
}
set faults {}
set found 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} continue
    if {![dict exists $inventory $name]} {
        lappend faults "$name is not in the inventory"
        continue
    }
    incr found
    lassign [dict get $inventory $name] master x y orient
    set master_now [[$inst getMaster] getName]
    lassign [$inst getLocation] x_now y_now
    if {$master_now ne $master} { lappend faults "$name is $master_now, not $master" }
    if {$x_now != $x || $y_now != $y || [$inst getOrient] ne $orient} {
        lappend faults "$name stands at $x_now $y_now [$inst getOrient], not $x $y $orient"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus], not fixed" }
    set spare_master [$inst getMaster]
    set spare_area [expr {$spare_area + [$spare_master getWidth] * [$spare_master getHeight] / double($dbu) / $dbu}]
}
if {$found != [dict size $inventory]} { lappend faults "[expr {[dict size $inventory] - $found}] spares of the inventory are missing" }
set groups [llength [lsort -unique [lmap {name value} $inventory { lindex [split $name _] 1 }]]]
verdict [expr {![llength $faults]}] spares [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : \
    [format "%d of %d spare cells in %d groups keep master, site and orientation, fixed (%.1f um2)" $found [dict size $inventory] $groups $spare_area]}]
if {[info exists ::env(CELL_SPARES_ONLY)] && $::env(CELL_SPARES_ONLY) eq "1"} {
    exit [expr {$failed ? 1 : 0}]
}

# logic cells
# Macros, taps and fillers don't count. Spare cells count with the logic, all RVT and none a hold buffer. Hold
# buffers are the cells that the timing repair names hold followed by a number.
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cells == 0} {
    verdict 0 cells "no logic cells in $::env(CELL_DEF)"
    exit 1
}

# slvt share
set share [expr {100.0 * $slvt / $cells}]
set spares [dict size $inventory]
verdict [expr {$share <= $slvt_limit}] slvt_share [format "%.1f%% of %d cells with %d spares, %.1f%% without them (limit %.0f%%)" \
    $share $cells $spares [expr {100.0 * $slvt / ($cells - $spares)}] $slvt_limit]

# hold buffer area
# A layout with no hold buffer is taken as repaired only when the caller says that hold repair has run on it.
set repaired [expr {[info exists ::env(CELL_HOLD_REPAIRED)] && $::env(CELL_HOLD_REPAIRED) eq "1"}]
if {$hold_cells == 0 && !$repaired} {
    verdict 0 hold_buffer_area "not repaired yet, no hold buffers in $::env(CELL_DEF)"
} else {
    set share [expr {100.0 * $hold_area / $cell_area}]
    verdict [expr {$share < $hold_limit}] hold_buffer_area [format "%.2f%% of cell area with spares, %.2f%% without (%.1f of %.1f um2, %d buffers, limit %.0f%%)" \
        $share [expr {100.0 * $hold_area / ($cell_area - $spare_area)}] $hold_area $cell_area $hold_cells $hold_limit]
}

exit [expr {$failed ? 1 : 0}]
