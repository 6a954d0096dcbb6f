set side $::env(HOLD_SIDE)
set mode [file rootname [file tail $::env(HOLD_SDC)]]
set corner $::env(FLOW_CORNERS)
set ::clock_tree_built 1
set end_limit 3000

# parasitics
# The flow side is the routed repair's view: the routed database, the layout tool's own extraction before and
# again after the constraints, as load.tcl and the repair read them. The sign-off side reads the final DEF and its
# extraction and then the constraints, as sign-off's timer does, because plain OpenROAD can't read the layout
# tool's database.
if {$side eq "flow"} {
    set input_db 13_final
    set routed_extraction 1
    source [file join [file dirname [info script]] load.tcl]
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    check_annotation hold_compare_${mode}_$corner
} elseif {$side eq "signoff"} {
    source [file join [file dirname [info script]] settings.tcl]
    set build $::env(FLOW_BUILD)
    set_thread_count $threads
    if {[llength $corner] != 1} { error "FLOW_CORNERS must name one corner, not '$corner'" }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners $corner
    foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
    read_def $build/final/final.def
    read_spef $build/final/final.spef
    read_sdc $::env(HOLD_SDC)
} else {
    error "HOLD_SIDE is '$side', not flow or signoff"
}
report_worst_slack -min -digits 2

# ends
# The sign-off side picks the worst hold ends, one path each, from every path group. The flow side takes the
# same ends from the sign-off side's file.
set ends {}
if {$side eq "signoff"} {
    set paths [find_timing_paths -path_delay min -group_path_count $end_limit -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 1e30 -sort_by_slack]
    set seen {}
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend ends $name
    }
    set found [llength $ends]
    set ends [lrange $ends 0 [expr {$end_limit - 1}]]
} else {
    set stream [open $::env(HOLD_ENDS)]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    set table [lsearch -exact $lines "endpoint\tslack_ps"]
    foreach line [lrange $lines 0 $table] {
        regexp {^hold_ends_seen\t(\d+)$} $line -> found
    }
    foreach line [lrange $lines [expr {$table + 1}] end] {
        lappend ends [lindex [split $line \t] 0]
    }
    if {$table < 0 || ![llength $ends] || ![info exists found]} { error "no hold ends read from $::env(HOLD_ENDS)" }
}

# hold slack of each end
# Slacks are looked up on the pins once the paths above are done with, because the lookup can free them.
set lines {}
set missing {}
foreach name $ends {
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    set slack [expr {[llength $object] == 1 ? [get_property $object slack_min] : ""}]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend missing $name
        continue
    }
    lappend lines [format "%s\t%.3f" $name $slack]
}
if {[llength $missing]} {
    puts "FAIL hold compare $mode $side: [llength $missing] of [llength $ends] ends without a hold slack,\
first [lindex $missing 0]"
    error "hold ends without a slack"
}

set output $::env(HOLD_SLACK)
set stream [open $output.part w]
puts $stream "mode\t$mode"
puts $stream "corner\t$corner"
puts $stream "side\t$side"
puts $stream "hold_ends_seen\t$found"
puts $stream "endpoint\tslack_ps"
puts $stream [join $lines \n]
close $stream
file rename -force $output.part $output
puts "hold compare $mode $side: [llength $lines] ends written to $output"
