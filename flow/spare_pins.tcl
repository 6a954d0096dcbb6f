# spare flip-flops
# A spare flip-flop has its clock tied low by its group's tie cell, so it sees no clock edge in any mode. The
# clock edge checks pass over it by its name, and only while its clock pin is tied; a spare name on a clocked
# pin stops the check.
proc spare_clock_pin {pin} {
    set name [get_full_name $pin]
    if {![string match ${::spare_prefix}* $name]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { error "spare clock pin $name is unconnected" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {[string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    error "spare clock pin $name is not tied low"
}
