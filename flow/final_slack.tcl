source [file join [file dirname [info script]] handoff_corners.tcl]
set input_db 13_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set stream [open $::env(FINAL_SLACK) w]
puts $stream "mode [file rootname [file tail $::env(FLOW_SDC)]]"
puts $stream "corner $::env(FLOW_CORNERS)"
puts $stream [format "setup_ps %.3f" [worst_slack -max]]
puts $stream [format "hold_ps %.3f" [worst_slack -min]]
close $stream
