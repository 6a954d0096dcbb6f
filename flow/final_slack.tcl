source [file join [file dirname [info script]] handoff_corners.tcl]
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNERS)
set ::clock_tree_built 1
set_thread_count $threads

# The final slack is timed as sign-off times it: plain OpenROAD on the final DEF and its extraction, with one
# corner loaded and the mode's constraints read last, so that each port budget counts from the register that
# sign-off's helper picks. In the layout tool the helper picked another register and read func setup at FF
# 0.79 ps below the views (the 1.2 GHz t5 layout, run r14); read before the parasitics, it read setup 1.3 ps
# above sign-off on run r06. The read-back of the views counts the clock edges.
if {[llength $corner] != 1} { error "FLOW_CORNERS must name one corner, not '$corner'" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners $corner
foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
read_def $build/final/final.def
read_spef $build/final/final.spef
set sdc $::env(FINAL_SLACK_SDC)
read_sdc $sdc

set stream [open $::env(FINAL_SLACK) w]
puts $stream "mode [file rootname [file tail $sdc]]"
puts $stream "corner $corner"
puts $stream [format "setup_ps %.3f" [worst_slack -max]]
puts $stream [format "hold_ps %.3f" [worst_slack -min]]
close $stream

# worst paths, for the comparison with sign-off's
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
