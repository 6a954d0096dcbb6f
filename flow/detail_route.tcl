set input_db 11_global_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_thread_count $route_threads

# pin columns of the macros
# Left to itself, the router reaches a macro's M4 pins with a V4 via on the pin, whose enclosure comes
# within 0.01 um of the macro's own M4 supply rails. A blockage on M5 over each pin column, for the route
# alone, has it enter the pins on M4.
set m5 [[ord::get_db_tech] findLayer M5]
set bloat [expr {round($pin_column_bloat * $dbu)}]
set column_blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {![llength $column]} {
            set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        lassign $column x0 y0 x1 y1
        set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    lassign $column x0 y0 x1 y1
    lappend column_blockages [odb::dbObstruction_create $block $m5 \
        [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
foreach blockage $column_blockages { odb::dbObstruction_destroy $blockage }
save_stage $::env(FLOW_OUTPUT_DB)
