set input_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
set sram_hold 1
source [file join [file dirname [info script]] load.tcl]

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set mode [file rootname [file tail $::env(FLOW_SDC)]]
report_clock_skew -digits 1
report_clock_latency -digits 1
report_wns -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Shift is repaired for setup on the test input trees alone. Hold is repaired only at the ends that miss, because the scan paths
# between neighbours meet it narrowly by the thousand, and padding them took 10,000 buffers.
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin
} else {
    # The trees of scan_en and test_mode reach the clock gates' test enables, which shift alone bounds.
    # They are kept from every other repair, so they are freed for this one.
    source [file join [file dirname [info script]] case_trees.tcl]
    keep_case_trees 0
    keep_port_buffers
    # No cell is made smaller or slower here, because shift sees the func paths at scan_clk and gave their
    # cells back for area: 5,501 down and 15,388 threshold swaps after the tree in the 1.2 GHz trial.
    repair_timing -setup -setup_margin $setup_margin -skip_size_down -skip_vt_swap
    keep_case_trees 1
}
repair_missed_hold $hold_margin
check_clock_edges cts_$mode
detailed_placement
check_placement
global_connect
save_stage $::env(FLOW_OUTPUT_DB)

# reports
estimate_parasitics -placement
set report $build/reports/cts_${mode}_timing.rpt
report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_design_area > $build/reports/cts_${mode}_area.rpt
report_cell_usage >> $build/reports/cts_${mode}_area.rpt
