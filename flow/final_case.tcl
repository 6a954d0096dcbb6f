set input_db 13_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# the checks of the final report on a bad input
read_spef $build/final/final.spef
source $::env(FLOW_CASE)
check_annotation case
check_clock_edges case
set sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] sram_hold.tcl]
file delete $build/reports/case_sram_hold.rpt
check_sram_hold $build/reports/case_sram_hold.rpt
