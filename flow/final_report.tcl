set input_db 13_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

read_spef $build/final/final.spef
set mode [file rootname [file tail $::env(FLOW_SDC)]]
check_annotation final_${mode}_$::env(FLOW_CORNERS)
check_clock_edges final_${mode}_$::env(FLOW_CORNERS)
set report $build/reports/final_${mode}_$::env(FLOW_CORNERS)_timing.rpt
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_design_area > $build/reports/final_area.rpt
report_cell_usage >> $build/reports/final_area.rpt

# hold at the SRAM inputs
# The figures above are timed on the constraints alone, as sign-off reads them. At the fast corner the SRAM
# inputs are timed once more with the margin of sram_hold.tcl.
if {$::env(FLOW_CORNERS) eq "fast"} {
    set sdc $::env(FLOW_SDC)
    source [file join [file dirname [info script]] sram_hold.tcl]
    check_sram_hold $report
}
