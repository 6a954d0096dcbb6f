set input_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set mode [file rootname [file tail $::env(FLOW_SDC)]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# worst path to every setup end
# One line an end: slack in ps, start and end pins, their clocks and the end cell's place in microns.
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max 1e30 -sort_by_slack]
set stream [open $::env(TRIAL_ENDPOINTS) w]
puts $stream "slack_ps\tendpoint\tstartpoint\tstart_clock\tend_clock\tx_um\ty_um"
set count 0
foreach end $ends {
    set slack [get_property $end slack]
    incr count
    set end_pin [get_property $end endpoint]
    set start_pin [get_property $end startpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set names {}
    foreach object [list $start_clock $end_clock] {
        lappend names [expr {$object eq "" ? "none" : [get_name $object]}]
    }
    set x {}
    set y {}
    set end_name [get_full_name $end_pin]
    set split [string last / $end_name]
    if {$split > 0} {
        set box [[$block findInst [string range $end_name 0 [expr {$split - 1}]]] getBBox]
        set x [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        set y [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } else {
        set box [[$block findBTerm $end_name] getBBox]
        set x [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        set y [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    puts $stream [join [list [format %.2f $slack] $end_name [get_full_name $start_pin] {*}$names $x $y] \t]
}
close $stream
puts "trial $mode: $count ends written to $::env(TRIAL_ENDPOINTS)"

# worst path of the classes that start at the macros or the walker unit
# The worst path to an end may start elsewhere (the egress registers' zero flag, for one), so these classes
# are timed from their own start points as well.
set probes [dict create \
    iotlb [list [get_cells {u_iotlb.g_way*.u_tag.u_macro u_iotlb.g_way*.u_data.u_macro}] [all_registers -data_pins]] \
    walk [list [get_cells u_miss.*] [get_pins {u_sb.*/D}]] \
    payload [list [get_cells u_payload.g_bank*.u_macro] [get_pins {u_egress.*/D}]]]
set stream [open $::env(TRIAL_ENDPOINTS).classes w]
dict for {class ends} $probes {
    lassign $ends from to
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "trial: no path for class $class" }
    set path [lindex $paths 0]
    puts $stream [join [list $class [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]] \t]
}
close $stream
