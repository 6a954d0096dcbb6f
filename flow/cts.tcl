set input_db 9_detail_place
source [file join [file dirname [info script]] load.tcl]

# root muxes beside their clock pins
# The tree builder moves a root gate to the middle of its sinks, which took the core root 100 um away from
# core_clk. Each root mux, the AO22 on its port's net, is therefore placed at the pin and fixed there.
set roots {}
foreach port $clock_root_ports {
    set bterm [$block findBTerm $port]
    set pin [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        set root [$iterm getInst]
        if {![string match $clock_root_master [[$root getMaster] getName]]} continue
        set x [expr {[$pin xMin] < [[$block getCoreArea] xMin] ? [[$block getCoreArea] xMin] : [$pin xMin] - [[$root getMaster] getWidth]}]
        $root setLocation $x [$pin yMin]
        lappend roots $root
    }
}
if {[llength $roots] != [llength $clock_root_ports]} { error "found root muxes [lmap root $roots { $root getName }]" }
detailed_placement
foreach root $roots {
    $root setPlacementStatus FIRM
    puts "clock root [$root getName] at [$root getLocation]"
}

# scan clock trunk
# Placement repair buffered scan_clk as a plain net, with weak inverters in front of the root muxes. They are
# taken out, so that the tree builder lays the trunk from the port itself.
proc trunk_loads {net parity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            lappend loads [list $iterm $parity]
            continue
        }
        lappend ::trunk_cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend loads {*}[trunk_loads [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
            }
        }
    }
    return $loads
}

set scan_clock_net [[$block findBTerm $scan_clock_port] getNet]
set trunk_cells {}
set loads [trunk_loads $scan_clock_net 0]
foreach load $loads {
    lassign $load iterm parity
    if {$parity} { error "scan_clk reaches [[$iterm getInst] getName] inverted" }
}
foreach inst $trunk_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output_net [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
foreach load $loads { [lindex $load 0] connect $scan_clock_net }
puts "scan_clk trunk: [llength $trunk_cells] cells taken out, [llength $loads] root pins"

# port register gates
# Each is set before the tree and kept, so that the tree is balanced through the cell that stays.
foreach name $port_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no port register gate $name" }
    replace_cell [get_cells $name] $port_gate_master
    $inst setDoNotTouch 1
    puts "port register gate $name: [[$inst getMaster] getName]"
}

# tree
# The tree is built in shift, where scan_clk reaches every register through both root muxes, so the pcie
# tree is balanced against the core tree and the cfg branch.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew
file mkdir $build/reports
report_cts -out_file $build/reports/cts.rpt

# The trunk of scan_clk is no clock in func, so func repair would take its buffers out: they are kept.
set trunk_cells {}
trunk_loads $scan_clock_net 0
foreach inst $trunk_cells {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
}
$scan_clock_net setDoNotTouch 1
puts "scan_clk trunk: [llength $trunk_cells] tree cells kept"

# scan chains along the tree
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
save_stage 10_cts_tree
