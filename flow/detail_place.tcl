set input_db 8_spares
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

# Every port buffer is kept through the repairs after this one: a func repair took out the buffer of
# xb_ready to shorten its path to the skid entry's clock gate, and sign-off's electrical check failed the
# port (1.2 GHz grade, commit 2f5c380).
set kept 0
foreach bterm [expr {$keep_all_port_buffers ? [$block getBTerms] : {}}] {
    if {[$bterm getName] in [concat $clock_root_ports $scan_clock_port]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            if {[dict exists $port_buffer_masters [$bterm getName]]} {
                replace_cell [get_cells [$inst getName]] [dict get $port_buffer_masters [$bterm getName]]
            }
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "port buffers kept: $kept"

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
