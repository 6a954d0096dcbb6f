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

# logic cells
# Macros, taps and fillers don't count. Hold buffers are the cells that the timing repair names hold followed by a
# number.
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
verdict [expr {$share <= $slvt_limit}] slvt_share [format "%.1f%% of %d cells (limit %.0f%%)" $share $cells $slvt_limit]

# hold buffer area
# A layout with no hold buffer is taken as repaired only when the caller says that hold repair has run on it.
set repaired [expr {[info exists ::env(CELL_HOLD_REPAIRED)] && $::env(CELL_HOLD_REPAIRED) eq "1"}]
if {$hold_cells == 0 && !$repaired} {
    verdict 0 hold_buffer_area "not repaired yet, no hold buffers in $::env(CELL_DEF)"
} else {
    set share [expr {100.0 * $hold_area / $cell_area}]
    verdict [expr {$share < $hold_limit}] hold_buffer_area [format "%.2f%% of cell area (%.1f of %.1f um2, %d buffers, limit %.0f%%)" \
        $share $hold_area $cell_area $hold_cells $hold_limit]
}

exit [expr {$failed ? 1 : 0}]
