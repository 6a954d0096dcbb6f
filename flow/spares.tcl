set input_db 8_scan_stitch
source [file join [file dirname [info script]] load.tcl]

proc um {value} { expr {$value / double($::dbu)} }

# rows and fixed cells
# Rows exist only where cells may stand: the notch and the macros with their halos have cut them already. Taps
# and end caps are the only fixed cells in them at this stage.
set row_height 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# group contents, one line of cells for each of three rows
set group_rows {}
set group_width 0
foreach line $spare_rows {
    set cells {}
    set x 0
    foreach kind $line {
        set master [[ord::get_db] findMaster [dict get $spare_masters $kind]]
        if {$master eq "NULL"} { error "spare master [dict get $spare_masters $kind] not found" }
        lappend cells [list $kind $master $x]
        incr x [$master getWidth]
    }
    lappend group_rows $cells
    set group_width [expr {max($group_width, $x)}]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# A group fits where its rows, stacked without gaps, hold its width on their site grid clear of taps and of
# the groups placed before it.
proc row_at {y x_low x_high} {
    if {![dict exists $::rows $y]} { return {} }
    foreach row [dict get $::rows $y] {
        lassign $row row_low row_high
        if {$row_low <= $x_low && $row_high >= $x_high} { return $row }
    }
    return {}
}

proc fits {x y} {
    for {set line 0} {$line < [llength $::group_rows]} {incr line} {
        set row_y [expr {$y + $line * $::row_height}]
        set row [row_at $row_y $x [expr {$x + $::group_width}]]
        if {![llength $row]} { return 0 }
        lassign $row row_low - - site_width
        if {($x - $row_low) % $site_width} { return 0 }
        if {[dict exists $::fixed $row_y]} {
            foreach span [dict get $::fixed $row_y] {
                lassign $span low high
                if {$low < $x + $::group_width && $high > $x} { return 0 }
            }
        }
    }
    return 1
}

# Each group takes the nearest fitting origin within the reach of its grid point, tried in order of distance;
# a point under a macro or in the notch finds none and gets no group.
set core [$block getCoreArea]
set site_width [lindex [dict get $rows [lindex [dict keys $rows] 0]] 0 3]
set row_low [lindex [lsort -integer [dict keys $rows]] 0]
proc offsets {reach} {
    set steps [expr {$reach / $::site_width}]
    set row_steps [expr {$reach / $::row_height}]
    set found {}
    for {set dy -$row_steps} {$dy <= $row_steps} {incr dy} {
        for {set dx -$steps} {$dx <= $steps} {incr dx} {
            set distance [expr {abs($dx * $::site_width) + abs($dy * $::row_height)}]
            if {$distance <= $reach} { lappend found [list $distance [expr {$dx * $::site_width}] [expr {$dy * $::row_height}]] }
        }
    }
    return [lsort -integer -index 0 $found]
}

proc place_point {x y offsets} {
    set x [expr {$x - $::group_width / 2}]
    set y [expr {$y - $::group_height / 2}]
    set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
    set y [expr {$::row_low + (($y - $::row_low) / $::row_height) * $::row_height}]
    foreach offset $offsets {
        lassign $offset - dx dy
        if {[fits [expr {$x + $dx}] [expr {$y + $dy}]]} { return [list [expr {$x + $dx}] [expr {$y + $dy}]] }
    }
    return {}
}

# dense units
# A tile of the coarse grid gets four groups at half the pitch where it holds at least spare_dense_share percent
# of the placed cells of one of spare_dense_units.
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set lines [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x_start [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - $columns * $pitch) / 2}]
set y_start [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - $lines * $pitch) / 2}]
set unit_cells {}
set tile_cells {}
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni $spare_dense_units} continue
    lassign [$inst getLocation] x y
    set column [expr {($x - $x_start) / $pitch}]
    set line [expr {($y - $y_start) / $pitch}]
    dict incr unit_cells $unit
    dict incr tile_cells "$unit $column $line"
}
foreach unit $spare_dense_units {
    if {![dict exists $unit_cells $unit]} { error "no placed cells of $unit for the spare grid" }
}
set dense {}
dict for {key count} $tile_cells {
    lassign $key unit column line
    if {100.0 * $count / [dict get $unit_cells $unit] >= $spare_dense_share} {
        dict set dense "$column $line" [lsort -unique [concat [expr {[dict exists $dense "$column $line"] ? [dict get $dense "$column $line"] : {}}] $unit]]
    }
}

# grid points
set points {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x_start + $column * $pitch + $pitch / 2}]
        set y [expr {$y_start + $line * $pitch + $pitch / 2}]
        if {[dict exists $dense "$column $line"]} {
            set quarter [expr {$pitch / 4}]
            foreach dy [list -$quarter $quarter] {
                foreach dx [list -$quarter $quarter] {
                    lappend points [list [expr {$x + $dx}] [expr {$y + $dy}] [expr {$pitch / 8}] [join [dict get $dense "$column $line"] +]]
                }
            }
        } else {
            lappend points [list $x $y [expr {$pitch / 4}] core]
        }
    }
}

# groups
# Every input of a group is tied low by the group's own tie cell and every output is left open, so a spare
# draws no clock power and no tree or chain reaches it. Gates and tie cells are dont_touch. The flip-flops are
# not, because the tree builder stops on a dont_touch flip-flop, so the cell check follows them instead.
set inventory [open $build/spares.txt w]
set groups 0
set skipped 0
set cells 0
set area 0.0
set offset_lists {}
foreach point $points {
    lassign $point x y reach region
    if {![dict exists $offset_lists $reach]} { dict set offset_lists $reach [offsets $reach] }
    set origin [place_point $x $y [dict get $offset_lists $reach]]
    if {![llength $origin]} {
        incr skipped
        continue
    }
    lassign $origin origin_x origin_y
    set group $groups
    incr groups
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $spare_masters tie]] "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_tie_lo"]
    [$tie findITerm L] connect $tie_net
    set placed [list $tie]
    set counts {}
    for {set line 0} {$line < [llength $group_rows]} {incr line} {
        set row_y [expr {$origin_y + $line * $row_height}]
        set orient [lindex [row_at $row_y $origin_x [expr {$origin_x + $group_width}]] 2]
        dict lappend fixed $row_y [list $origin_x [expr {$origin_x + $group_width}]]
        foreach cell [lindex $group_rows $line] {
            lassign $cell kind master offset
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            if {$kind eq "tie"} {
                set inst $tie
            } else {
                set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] eq "INPUT"} { $iterm connect $tie_net }
                }
                lappend placed $inst
            }
            $inst setOrient $orient
            $inst setLocation [expr {$origin_x + $offset}] $row_y
            $inst setPlacementStatus FIRM
        }
    }
    foreach inst $placed {
        set master [$inst getMaster]
        if {![string match SDFH* [$master getName]]} { $inst setDoNotTouch 1 }
        lassign [$inst getLocation] cell_x cell_y
        puts $inventory [format "cell %s %s %d %d %s %d" [$inst getName] [$master getName] $cell_x $cell_y [$inst getOrient] $group]
        incr cells
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    $tie_net setDoNotTouch 1
    puts $inventory [format "group %d %.3f %.3f %s" $group [um $origin_x] [um $origin_y] $region]
}
close $inventory
puts [format "spares: %d groups, %d cells, %.1f um2; %d grid points without rows" $groups $cells $area $skipped]
puts "spares: halved pitch over [dict size $dense] tiles of $spare_dense_units"
if {!$groups} { error "no spare group placed" }

global_connect
save_stage 8_spares
