source [file join [file dirname [info script]] handoff_corners.tcl]
set input_db 13_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# The view is the final extraction, which every corner shares, as it does at sign-off.
set target $::env(HANDOFF_SPEF)
file copy -force $build/final/final.spef $target.part

# nets in the file
# Names are compared without their escapes, which the SPEF and the database write differently.
set stream [open $target.part]
set in_map 1
while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set in_map 0
        set key [lindex [split $line " "] 1]
        if {[info exists mapped($key)]} { set key $mapped($key) }
        set written([string map {\\ ""} $key]) 1
    } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
        set mapped($index) $name
    }
}
close $stream

# every net with a load
set loaded 0
set missing {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    if {!$loads} continue
    incr loaded
    if {![info exists written([string map {\\ ""} [$net getName]])]} { lappend missing [$net getName] }
}
if {[llength $missing]} {
    puts "FAIL handoff spef $::env(FLOW_CORNERS): [llength $missing] of $loaded loaded nets have no parasitics, first [join [lrange $missing 0 4] {, }]"
    puts "the incomplete file is kept as $target.part"
    exit 1
}
file rename -force $target.part $target
puts "wrote $target: every one of $loaded loaded nets, [array size written] nets in all"
