source [file join [file dirname [info script]] handoff_corners.tcl]
set corner $::env(FLOW_CORNERS)
set ::clock_tree_built 1
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $threads}]

# Setup and hold slack of every end, timed as the final slack is: plain OpenROAD on the DEF and its own
# extraction, one corner loaded and the mode's constraints read last.
if {[llength $corner] != 1} { error "FLOW_CORNERS must name one corner, not '$corner'" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners $corner
foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
read_def $::env(ECO_TIMING_DEF)
read_spef $::env(ECO_TIMING_SPEF)
set sdc $::env(FLOW_SDC)
read_sdc $sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The slacks are read once every end has been timed, because a lookup can free the paths.
set ends [sta::endpoints]
set lines {}
foreach pin $ends {
    set values {}
    foreach property {slack_max slack_min} {
        set slack [get_property $pin $property]
        lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.4f $slack] : "none"}]
    }
    lappend lines "[get_full_name $pin]\t[join $values \t]"
}
if {![llength $lines]} { error "no timing ends in $::env(ECO_TIMING_DEF)" }

set output $::env(ECO_SLACK)
set stream [open $output.part w]
puts $stream "mode\t[file rootname [file tail $sdc]]"
puts $stream "corner\t$corner"
puts $stream "endpoint\tsetup_ps\thold_ps"
puts $stream [join [lsort $lines] \n]
close $stream
file rename -force $output.part $output
puts "[llength $lines] ends written to $output"
