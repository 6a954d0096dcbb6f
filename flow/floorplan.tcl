source [file join [file dirname [info script]] load.tcl]

# area to place
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} twin_name]} {
        set twin [[ord::get_db] findMaster $twin_name]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# outline
# The L is three quarters of its bounding box, and each half side is a whole number of steps, so the notch
# edges fall on the row and site grid.
if {[llength $outline]} {
    lassign $outline width height
} else {
    set l_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
    set half [expr {$outline_step * ceil(sqrt($l_area / 3.0) / $outline_step)}]
    set width [expr {2 * $half}]
    set height $width
}
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
puts [format "outline %.3f x %.3f um, cells %.0f um2 (scan registers counted), macros %.0f um2" $width $height $cell_area $macro_area]

initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# notch rows
# Rows that reach into the notch are cut back to its vertical edge, less the core margin.
set row_limit [expr {round(($half_width - $core_margin) * $dbu)}]
set notch_bottom [expr {round(($half_height - $core_margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_bottom} continue
    lassign [$row getOrigin] row_x row_y
    set site_master [$row getSite]
    set sites [expr {($row_limit - $row_x) / [$site_master getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master $row_x $row_y $orient HORIZONTAL $sites [$site_master getWidth]
}

# notch blockages
# The root-port controller sits in the notch, so it gets no cells and no wires on any layer.
set notch [list $half_width $half_height $width $height]
create_blockage -region $notch
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($half_width * $dbu)}] [expr {round($half_height * $dbu)}] \
        [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
save_stage 1_floorplan
