set input_db 8_scan_stitch
source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect
save_stage 9_detail_place

# reports
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/place_timing.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_design_area > $build/reports/place_area.rpt
report_cell_usage >> $build/reports/place_area.rpt
