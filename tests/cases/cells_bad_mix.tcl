# every logic cell swapped for its SLVT twin
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin] && [$db findMaster $twin] ne "NULL"} {
        $inst swapMaster [$db findMaster $twin]
    }
}

# hold buffers for a tenth of the cell area
set buffer [$db findMaster BUFx2_ASAP7_75t_SL]
set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} { set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}] }
}
set count [expr {int(0.1 * $logic_area / ([$buffer getWidth] * [$buffer getHeight])) + 1}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $buffer hold[expr {900000000 + $index}]
}
puts "case: logic cells swapped to SLVT, $count hold buffers added"
