# Buffer trees of the inputs that the constraints hold by case analysis (scan_en, test_mode).
#
# Under case analysis, repair takes their nets for constants and leaves the trees that synthesis gave them as
# they are, which broke the slew limit at scan enable pins. repair_case_trees lifts that case analysis for one
# repair and then keeps the trees, so that the repairs after it, which run under the case analysis again, leave
# them alone. It is called at placement and again on the global routes, whose wires are nearer the routed ones.

proc case_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} continue
        lappend ::case_tree_cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[case_tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

proc keep_case_trees {keep} {
    foreach name $::case_ports {
        set ::case_tree_cells {}
        set nets [case_tree_nets [[$::block findBTerm $name] getNet]]
        foreach net $nets { $net setDoNotTouch $keep }
        foreach inst $::case_tree_cells { $inst setDoNotTouch $keep }
        if {$keep} { puts "$name: [llength $::case_tree_cells] tree cells and [llength $nets] nets kept" }
    }
}

# value: the case value of these inputs in the mode of the session
proc repair_case_trees {value slew_margin cap_margin} {
    keep_case_trees 0
    unset_case_analysis [get_ports $::case_ports]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis $value [get_ports $::case_ports]
    keep_case_trees 1
}

# The port buffers of scan_en and test_mode stay while the trees behind them are repaired for setup, which
# would otherwise remove them.
proc keep_port_buffers {} {
    foreach name $::case_ports {
        foreach iterm [[[$::block findBTerm $name] getNet] getITerms] {
            if {[$iterm isInputSignal]} { [$iterm getInst] setDoNotTouch 1 }
        }
    }
}
