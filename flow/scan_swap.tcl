set input_db 5_grid
source [file join [file dirname [info script]] load.tcl]

# scan registers
# ASAP7's scan register has QN only, like DFFHQN, so the swap keeps D, CLK and QN and adds SE and SI. The
# synchronizer first stages keep their plain register.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin_name]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster $twin_name] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan registers: $swapped swapped, $kept synchronizer first stages kept"

global_connect
save_stage 6_scan_swap
