# layout steps that use options of the layout tool beyond OpenROAD's; the stages in flow/ call these procs

# clock tree with a bound on skew
proc build_clock_tree {buffers root_buffer max_skew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew
}

# hold repair of the ends that miss only
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# hold repair on extracted wires of a routed design, which routes its own changes
proc repair_routed_hold {hold_margin rules {setup_margin 0}} {
    repair_routed_timing -skip_design -hold_margin $hold_margin -setup_margin $setup_margin \
        -hold_args -hold_missed_only -extract_args [list -ext_model_file $rules]
}

# the same, with the tool's further rounds, for ends that a first repair left missing
proc repair_routed_hold_more {hold_margin rules {setup_margin 0}} {
    repair_routed_timing -skip_design -more_rounds -hold_margin $hold_margin -setup_margin $setup_margin \
        -hold_args -hold_missed_only -extract_args [list -ext_model_file $rules]
}

# router rule check of the routed design without routing
proc check_routed_rules {report} {
    detailed_route -check_only -output_drc $report
}
