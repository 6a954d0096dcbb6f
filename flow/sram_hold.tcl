# hold margin at the SRAM inputs
# The SRAM views are typical only, so the hold that they ask at the fast corner is short by up to
# sram_hold_margin. Each macro clock pin gets the mode's hold uncertainty plus that margin, which holds every
# data, address and enable input of the macros to it. The flow's own timing alone sources this file after the
# constraints; sign-off reads them without it.
set sdc_text [read [set sdc_file [open $sdc]]]
close $sdc_file
set hold_uncertainty {}
foreach {line value} [regexp -all -inline {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $sdc_text] {
    lappend hold_uncertainty $value
}
if {![llength $hold_uncertainty]} { error "no hold uncertainty in $sdc" }
set hold_uncertainty [tcl::mathfunc::max {*}$hold_uncertainty]

set macro_cells [get_cells -filter "ref_name =~ fake*"]
set macro_clock_pins [get_pins -of_objects $macro_cells -filter "is_clock"]
foreach cell $macro_cells {
    if {![llength [get_pins -of_objects $cell -filter "is_clock"]]} {
        error "no clock pin found on [get_full_name $cell]"
    }
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin}] $macro_clock_pins
puts "sram hold margin $sram_hold_margin ps on [llength $macro_clock_pins] macro clock pins of [file tail $sdc]"
