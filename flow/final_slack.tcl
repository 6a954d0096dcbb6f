source [file join [file dirname [info script]] handoff_corners.tcl]
set input_db 13_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# The mode's constraints are read only once the parasitics are in, so that each port budget counts from the
# register nearest the mean arrival of the extracted tree, as sign-off takes it. The final report reads them
# before, which chose another register and read setup 1.3 ps above sign-off on run r06.
read_spef $build/final/final.spef
set sdc $::env(FINAL_SLACK_SDC)
read_sdc $sdc
check_clock_edges final_slack_$::env(FLOW_CORNERS) $sdc

set stream [open $::env(FINAL_SLACK) w]
puts $stream "mode [file rootname [file tail $sdc]]"
puts $stream "corner $::env(FLOW_CORNERS)"
puts $stream [format "setup_ps %.3f" [worst_slack -max]]
puts $stream [format "hold_ps %.3f" [worst_slack -min]]
close $stream

# worst paths, for the comparison with sign-off's
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
