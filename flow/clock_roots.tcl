# clock roots in SLVT
# The cells between each clock port and the first branch of its tree are common to every sink of the tree: the
# scan_clk trunk buffer, the root muxes and the root buffer behind each of them. They take their SLVT twins,
# whose footprint and pins are those of the cells they replace, so the routed wires stay as they are and every
# sink of the tree gains the same time. Reason: the project's clock check read scan_clk's insertion in shift at
# SS as 385.6 ps on the layout of commit d56f15c, over the 380 ps target (run r10).
proc slvt_twin {master_name} {
    if {![regsub {_ASAP7_75t_[LR]$} $master_name {_ASAP7_75t_SL} twin]} {
        error "clock root master $master_name has no SLVT twin by name"
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} { error "no master $twin" }
    return $master
}

# the chain below a net, down to the first net with more than one load
proc root_chain {net} {
    set cells {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return $cells }
        set inst [[lindex $loads 0] getInst]
        lappend cells $inst
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set next [$iterm getNet] }
        }
        if {$next eq "NULL"} { return $cells }
        set net $next
    }
}

set root_cells {}
# the scan_clk trunk buffer, which drives both root muxes
set scan_net [[$block findBTerm $scan_clock_port] getNet]
foreach iterm [$scan_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend root_cells $inst }
}
if {[llength $root_cells] != 1} { error "scan_clk drives [llength $root_cells] trunk buffers, one expected" }
# each root mux and the chain behind it
foreach port $clock_root_ports {
    set chain [root_chain [[$block findBTerm $port] getNet]]
    if {![llength $chain] || ![string match $clock_root_master [[[lindex $chain 0] getMaster] getName]]} {
        error "no root mux on $port"
    }
    lappend root_cells {*}$chain
}
foreach inst $root_cells {
    set old [[$inst getMaster] getName]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster [slvt_twin $old]]} { error "swapMaster failed on [$inst getName]" }
    $inst setDoNotTouch $touch
    puts "clock root [$inst getName]: $old to [[$inst getMaster] getName]"
}
