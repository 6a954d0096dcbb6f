source [file join [file dirname [info script]] .. flow settings.tcl]
set out_dir $::env(SCAN_OUT)
file mkdir $out_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# chain listing
# Each line reads: chain N scan_in[N] COUNT member ... scan_out[N], where a lockup latch is listed as "lockup NAME".
set listing [open $::env(SCAN_CHAINS)]
set chains 0
while {[gets $listing line] >= 0} {
    if {[string trim $line] eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "chain" || [lindex $words 2] ne "scan_in\[[lindex $words 1]\]"
            || [lindex $words end] ne "scan_out\[[lindex $words 1]\]"} {
        error "unparsed line in $::env(SCAN_CHAINS): [string range $line 0 80]"
    }
    set chain [lindex $words 1]
    set registers {}
    set lockups {}
    set members [lrange $words 4 end-1]
    for {set index 0} {$index < [llength $members]} {incr index} {
        if {[lindex $members $index] eq "lockup"} {
            incr index
            lappend lockups [lindex $members $index]
        } else {
            lappend registers [lindex $members $index]
        }
    }
    if {[llength $registers] + [llength $lockups] != [lindex $words 3]} {
        error "chain $chain lists [lindex $words 3] members but names [expr {[llength $registers] + [llength $lockups]}]"
    }
    set chain_registers($chain) $registers
    incr chains
}
close $listing
if {$chains != $scan_chains} { error "$chains chains listed, $scan_chains planned" }

# expected lengths and polarity
# Every scan register passes the bit on from QN, so a chain inverts when it holds an odd number of them. The lockup
# latches and the scan_out buffers keep the polarity and add no cycle in shift.
set table [open $out_dir/chains.svh w]
set lengths {}
set inverts {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [llength $chain_registers($chain)]
    lappend inverts [expr {[llength $chain_registers($chain)] % 2}]
}
puts $table "localparam int CHAINS = $chains;"
puts $table "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $table "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
close $table

# bad input
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    source $::env(SCAN_CASE)
}

# netlist for simulation
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out_dir/placed.v

# The kit's models cover the regular Vt only, and the register models are written for one drive strength, so
# the simulation copy names every cell by its regular-Vt twin and every register by its x1 variant.
set file [open $out_dir/placed.v]
set text [read $file]
close $file
regsub -all {_ASAP7_75t_(SL|L)\M} $text {_ASAP7_75t_R} text
regsub -all {\m(SDFH|DFFHQN|DLL|ICG)x[0-9a-zA-Z]+_ASAP7_75t_R\M} $text {\1x1_ASAP7_75t_R} text
set file [open $out_dir/netlist.v w]
puts -nonewline $file $text
close $file
file delete $out_dir/placed.v
puts "scan netlist: $chains chains, lengths [join $lengths { }]"
