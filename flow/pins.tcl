set input_db 2_macros
source [file join [file dirname [info script]] load.tcl]

set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} { error "no port matches $pattern" }
        lappend names {*}[lsort -dictionary [lmap port $ports { get_name $port }]]
    }
    return $names
}

# Puts each port in turn on the given layers, one after the other, along a notch edge from its inner corner.
# Centres sit on the layer's own tracks, and each pin ends one spacing short of the notch blockage.
proc place_along_edge {names edge start pitch layers} {
    set index 0
    foreach name $names {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lassign [dict get $::pin_tracks $layer_name] offset track_pitch
        set position [expr {$start + $index * $pitch}]
        set along [expr {$offset + $track_pitch * round(($position - $offset) / $track_pitch)}]
        set half_length [expr {$::pin_length / 2.0 + $::notch_pin_gap}]
        set wire [expr {[$layer getWidth] / double($::dbu)}]
        if {$edge eq "vertical"} {
            place_pin -pin_name $name -layer $layer_name -location [list [expr {$::half_width - $half_length}] $along] \
                -pin_size [list $::pin_length $wire]
        } else {
            place_pin -pin_name $name -layer $layer_name -location [list $along [expr {$::half_height - $half_length}]] \
                -pin_size [list $wire $::pin_length]
        }
        incr index
    }
}

# ingress header and control on the notch's vertical edge
# The clock and reset come first, nearest the inner corner, where the ingress FIFO stands.
set header_ports [port_names {pcie_clk pcie_rst_n rp_valid rp_sop rp_eop rp_ready rp_hdr[*]}]
place_along_edge $header_ports vertical [expr {$half_height + 2.0}] 0.48 $pin_layers_horizontal

# ingress data on the notch's horizontal edge
set data_ports [port_names {rp_data[*]}]
set data_pitch [expr {0.048 * floor(($half_width - 4.0) / [llength $data_ports] / 0.048)}]
place_along_edge $data_ports horizontal [expr {$half_width + 2.0}] $data_pitch $pin_layers_vertical

# clocks, resets and test_mode at a quarter of the height
set y [expr {$height / 4.0}]
foreach name $clock_pin_ports {
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2.0}] $y] -pin_size [list $pin_length 0.024] \
        -force_to_die_boundary
    set y [expr {$y + 1.08}]
}

# egress under the bottom-right quarter
set_io_pin_constraint -region bottom:[expr {$half_width + 2.0}]-[expr {$width - 2.0}] \
    -pin_names [port_names {xb_*}]

# walker link on the upper left edge
set_io_pin_constraint -region left:[expr {$half_height + 2.0}]-[expr {$height - 2.0}] \
    -pin_names [port_names {ptw_*}]

# axi4-lite and cfg above the clock entry, scan below it
set_io_pin_constraint -region left:[expr {$height / 4.0 + 8.0}]-[expr {$half_height - 2.0}] \
    -pin_names [port_names {axi_* cfg_*}]
set_io_pin_constraint -region left:2.0-[expr {$height / 4.0 - 4.0}] \
    -pin_names [port_names {scan_*}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2.0 \
    -min_distance 2 -min_distance_in_tracks \
    -exclude top:$half_width-$width -exclude right:$half_height-$height

save_stage 3_pins
