set input_db $::env(FLOW_INPUT_DB)
set ::clock_tree_built 1
set sram_hold 1
set routed_extraction 1
source [file join [file dirname [info script]] load.tcl]

# hold on extracted wires
# Estimates on the global routes read some paths up to 16 ps kinder than extraction does, so hold is repaired
# once more on the routed design, in both modes at once. The repair routes its own changes. The wires are
# extracted again once the constraints have set the port drivers and loads.
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
check_annotation route_hold_before
report_worst_slack -min -digits 1
report_tns -min -digits 1
# Only the ends that miss are repaired, because in shift an end that meets hold can lie on a setup path of func.
proc set_hold_uncertainty {value} {
    foreach sdc $::flow_modes {
        set_mode [file rootname [file tail $sdc]]
        set_clock_uncertainty -hold $value [all_clocks]
    }
    set_mode [file rootname [file tail [lindex $::flow_modes 0]]]
}
set_hold_uncertainty [expr {$hold_uncertainty + $routed_hold_guard}]
report_worst_slack -min -digits 1
repair_routed_hold $routed_hold_margin $rules $routed_setup_margin
set_hold_uncertainty $hold_uncertainty
extract_parasitics -for_timing -ext_model_file $rules

# A pass can leave ends that miss hold at the constraints' own uncertainty: one SRAM input of the 1.1 GHz
# grade at -0.7 ps (commit be90c03), whose hold buffers did not route, and which the final report then read
# 3.0 ps under its margin. The repair runs again with further rounds while any end misses, twice more at most.
set passes 1
while {[worst_slack -min] < 0 && $passes < 3} {
    report_worst_slack -min -digits 1
    set_hold_uncertainty [expr {$hold_uncertainty + $routed_hold_guard}]
    repair_routed_hold_more $routed_hold_margin $rules $routed_setup_margin
    set_hold_uncertainty $hold_uncertainty
    extract_parasitics -for_timing -ext_model_file $rules
    incr passes
}
puts "routed hold repair: $passes passes"
check_annotation route_hold
check_clock_edges route_hold
report_worst_slack -min -digits 1
report_tns -min -digits 1

check_routed_rules $build/reports/route_drc_check.rpt
# ASAP7 has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $build/reports/antenna.rpt]
puts "antenna violations $antennas"
save_stage $::env(FLOW_OUTPUT_DB)
