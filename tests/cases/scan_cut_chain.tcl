# chain 7 cut in the middle
# The scan input of its middle register is left open, so that register and every one after it shift X.
set victim [lindex $chain_registers(7) [expr {[llength $chain_registers(7)] / 2}]]
set inst [$block findInst $victim]
if {$inst eq "NULL"} { error "register $victim of chain 7 not in the DEF" }
[$inst findITerm SI] disconnect
puts "cut chain 7 at $victim"
