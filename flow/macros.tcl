set input_db 1_floorplan
source [file join [file dirname [info script]] load.tcl]

set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name {pattern *} {match 1}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[string match $pattern [$inst getName]] == $match} { lappend found $inst }
    }
    return $found
}

# array indices in an instance name, as g_way[2].u_tag gives {2}
proc name_indices {inst} {
    lmap {match index} [regexp -all -inline {\[([0-9]+)\\?\]} [$inst getName]] { set index }
}

proc by_indices {insts} {
    set keyed [lmap inst $insts { list [name_indices $inst] [$inst getName] $inst }]
    lmap entry [lsort -dictionary -index 1 [lsort -dictionary -index 0 $keyed]] { lindex $entry 2 }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Places on the site and row grid, rounding towards the lower left.
proc place_at {inst x y orientation} {
    set x [expr {0.054 * floor($x / 0.054 + 1e-6)}]
    set y [expr {0.27 * floor($y / 0.27 + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc require_gap {what gap} {
    if {$gap < $::macro_edge_gap} {
        error [format "%s leaves %.2f um to the core edge, under %.1f" $what $gap $::macro_edge_gap]
    }
}

# iotlb
# Four ways side by side in the top-left quarter, each tag macro over its data macro and flush with the top
# edge. The ways are paired so that the pins of a pair face one shared channel for the compare and select.
set tags [by_indices [macros_of fakeram_256x64 *tag*]]
set datas [by_indices [macros_of fakeram_256x64 *tag* 0]]
if {[llength $tags] != 4 || [llength $datas] != 4} { error "expected four tag and four data macros" }
lassign [macro_size [lindex $tags 0]] ram_width ram_height
set block_width [expr {4 * $ram_width + 2 * $iotlb_channel + $macro_back_gap}]
set iotlb_left [expr {$core_margin + ($half_width - $core_margin - $block_width) / 2.0}]
require_gap "the IOTLB" [expr {$iotlb_left - $core_margin}]
set tag_y [expr {$core_top - $ram_height}]
set data_y [expr {$tag_y - $stack_gap - $ram_height}]
set x $iotlb_left
foreach way {0 1 2 3} orientation {MY R0 MY R0} step [list $iotlb_channel $macro_back_gap $iotlb_channel 0] {
    place_at [lindex $tags $way] $x $tag_y $orientation
    place_at [lindex $datas $way] $x $data_y $orientation
    set x [expr {$x + $ram_width + $step}]
}

# payload
# Eight columns of slices between the notch edge and the bottom edge, bank 0 over bank 1. The rightmost column
# stands flush with the right edge, its back to it, and the pairs face their channels.
set payload [by_indices [macros_of fakeregfile_128x64]]
if {[llength $payload] != 16} { error "expected 16 payload macros" }
lassign [macro_size [lindex $payload 0]] file_width file_height
set block_width [expr {8 * $file_width + 4 * $payload_channel + 3 * $macro_back_gap}]
set payload_left [expr {$core_right - $block_width}]
if {$payload_left < $half_width} { error "the payload columns do not fit beside the notch" }
set stack_height [expr {2 * $file_height + $stack_gap}]
set bank1_y [expr {($half_height - $stack_height) / 2.0}]
set bank0_y [expr {$bank1_y + $file_height + $stack_gap}]
set x $payload_left
for {set slice 0} {$slice < 8} {incr slice} {
    set orientation [expr {$slice % 2 ? "R0" : "MY"}]
    if {$slice == 7} { set x [expr {$core_right - $file_width}] }
    place_at [lindex $payload $slice] $x $bank0_y $orientation
    place_at [lindex $payload [expr {$slice + 8}]] $x $bank1_y $orientation
    set x [expr {$x + $file_width + ($slice % 2 ? $macro_back_gap : $payload_channel)}]
}

# miss parking
# Both halves of the parking word stand near the left edge at the height of the clock entry, pins towards the
# scoreboard.
set parking [by_indices [macros_of fakeregfile_64x64]]
if {[llength $parking] != 2} { error "expected two parking macros" }
lassign [macro_size [lindex $parking 0]] park_width park_height
set park_x [expr {0.054 * ceil(($core_margin + $macro_edge_gap) / 0.054)}]
set park_y [expr {$height / 4.0 - $park_height - $stack_gap / 2.0}]
place_at [lindex $parking 0] $park_x [expr {$park_y + $park_height + $stack_gap}] MY
place_at [lindex $parking 1] $park_x $park_y MY

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
save_stage 2_macros
