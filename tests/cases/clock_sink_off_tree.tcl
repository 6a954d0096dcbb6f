# one scoreboard register taken off the tree
# Its clock pin goes straight to the core_clk port, so it is clocked about one insertion delay early.
set port_net [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
    if {[string match u_sb.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} break
}
set clock_pin [$inst findITerm CLK]
$clock_pin disconnect
$clock_pin connect $port_net
puts "case: [$inst getName] clocked from the core_clk port"
