proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}

# Follows a clock net back to its source: the port of core_clk or pcie_clk, or cfg for the gate whose test
# enable is test_mode. Other clock gates, buffers and the root muxes are passed through.
proc clock_source {net} {
    global clock_sources
    if {[info exists clock_sources($net)]} { return $clock_sources($net) }
    set source none
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    set driver [driver_of $net]
    if {$source eq "none" && $driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {[clock_source [[$inst findITerm SE] getNet]] eq "test_mode"} {
                set source cfg
            } else {
                set source [clock_source [[$inst findITerm CLK] getNet]]
            }
        } else {
            set found {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [$iterm isInputSignal] == 0} continue
                lappend found [clock_source [$iterm getNet]]
            }
            set source [lindex $found 0]
            foreach candidate $found {
                if {$candidate in {core_clk pcie_clk cfg}} { set source $candidate }
            }
        }
    }
    set clock_sources($net) $source
    return $source
}
