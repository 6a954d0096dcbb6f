source [file join [file dirname [info script]] handoff_corners.tcl]
set input_db 13_final
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# The port budgets count from the register nearest the mean clock arrival. It is chosen here on extracted wires
# with one corner loaded, as sign-off chooses it for that corner, and written as a plain pin. One file serving
# every corner, chosen with all three loaded, read setup at SS and hold at FF about 1.1 ps above the flow.
read_spef $build/final/final.spef

set source_sdc $::env(FLOW_SDC)
set stream [open $source_sdc]
set lines [split [read $stream] \n]
close $stream

set output [list "# $source_sdc for the routed layout, with each port reference resolved to a register pin"]
set references {}
set command ""
foreach line $lines {
    append command $line \n
    if {![info complete $command]} continue
    set text [string trimright $command]
    set command ""

    # the helper and the tree flag
    if {[regexp {^\s*source\s+\S*sdc\.tcl$} $text]} continue
    if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{(.*)\}$} $text -> body]} {
        foreach body_line [split [string trim $body] \n] { lappend output [string trim $body_line] }
        continue
    }

    # case analysis of shift, written out pin by pin
    if {$text eq "set gate_enables {}"} continue
    if {[regexp {^proc shift_case_pins } $text]} {
        uplevel #0 $text
        continue
    }
    if {[regexp {^foreach port \{([^\}]*)\} \{.*shift_case_pins} $text -> ports]} {
        set gates {}
        foreach port $ports {
            set found [shift_case_pins $port]
            foreach value {0 1} {
                set pins [dict get $found $value]
                puts "case analysis of $port: [llength $pins] pins at $value"
                for {set first 0} {$first < [llength $pins]} {incr first 100} {
                    set names [lmap pin [lrange $pins $first [expr {$first + 99}]] { get_full_name $pin }]
                    lappend output "set_case_analysis $value \[get_pins {$names}\]"
                }
            }
            lappend gates {*}[lmap pin [dict get $found gate] { get_full_name $pin }]
        }
        puts "clock gate test enables: [llength $gates]"
        lappend output "set gate_enables \[get_pins {$gates}\]"
        continue
    }

    # mean arrivals
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock]} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
            error "at_mean_arrival $clock gave '$words', not a clock and a reference pin"
        }
        set pin [get_full_name [lindex $words 3]]
        puts "reference of $clock: $pin"
        dict set references $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
        continue
    }
    dict for {name words} $references {
        set text [string map [list "{*}\$$name" $words] $text]
    }
    lappend output $text
}

set result [string trimright [join $output \n]]
foreach pattern {at_mean_arrival mean_clock_arrival clock_tree_built shift_case_pins {\{\*\}} {^\s*source\s}} {
    if {[regexp -line -- $pattern $result]} { error "'$pattern' is left in the constraints of $source_sdc" }
}

set target $::env(HANDOFF_SDC)
set stream [open $target.part w]
puts $stream $result
close $stream
file rename -force $target.part $target
puts "wrote $target: [dict size $references] port references resolved"
