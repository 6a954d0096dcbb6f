set input_db 8_scan_stitch
source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# port buffers
# Every data port meets a buffer of its own. buffer_ports passes over the clocks and the inputs under case
# analysis, so scan_en and test_mode get theirs from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name $case_ports {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name ${name}_port \
        -net_name ${name}_port_net
}

# repair, with the trees of scan_en and test_mode, which func holds at 0
source [file join [file dirname [info script]] case_trees.tcl]
repair_case_trees 0 $repair_slew_margin $repair_cap_margin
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
