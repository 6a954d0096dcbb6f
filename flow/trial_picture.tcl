source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# failing ends, one highlight group a class
set marks {}
set stream [open $::env(PICTURE_MARKS)]
while {[gets $stream line] >= 0} {
    lassign $line name group
    lappend marks [string map {[ \\[ ] \\]} $name] $group
}
close $stream

set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach {name group} $marks { gui::highlight_inst $name $group }
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
