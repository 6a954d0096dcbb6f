source [file join [file dirname [info script]] handoff_corners.tcl]
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNERS)
set ::clock_tree_built 1
set_thread_count $threads

# The port budgets count from the register nearest the mean clock arrival, as sign-off's helper picks it in
# plain OpenROAD from the final DEF, its extraction and then the constraints, one corner loaded. About a hundred
# registers lie within 0.01 ps of the mean, and the layout tool's timer and helper moved them by up to 0.17 ps,
# enough to pick another register. On the t5 layout of the 1.2 GHz trial that one's early arrival was 0.72 ps
# earlier, and the views read port hold that much below sign-off (run r14).
if {[llength $corner] != 1} { error "FLOW_CORNERS must name one corner, not '$corner'" }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners $corner
foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty -corner $corner $lib }
read_def $build/final/final.def
read_spef $build/final/final.spef
read_sdc $::env(FLOW_SDC)

set source_sdc $::env(FLOW_SDC)
set stream [open $source_sdc]
set lines [split [read $stream] \n]
close $stream

# the grade's period, as the flow's constraints read it
set period $::env(CORE_PERIOD_PS)
if {![string is double -strict $period]} { error "CORE_PERIOD_PS is '$period', not a period in ps" }

set output [list "# $source_sdc for the routed layout at a core_clk period of $period ps, with each port reference resolved to a register pin"]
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

    # speed grade
    # The hand-off files are read with nothing set, so the period the build used stands in for the
    # environment read, and the guard on it goes.
    if {[regexp {^if \{!\[info exists ::env\(CORE_PERIOD_PS\)\].*\{\s*error [^\n]*\s*\}$} $text]} continue
    if {[regexp {^# CORE_PERIOD_PS is } $text]} {
        lappend output "# core_period is the grade's core_clk period in ps, rounded down."
        continue
    }
    if {[regexp {^# variable, the flow from its settings\. (.*)$} $text -> rest]} {
        lappend output "# $rest"
        continue
    }
    if {[regexp {^set (\w+) \$::env\(CORE_PERIOD_PS\)$} $text -> name]} {
        lappend output "set $name $period"
        puts "$name: $period ps"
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
foreach pattern {at_mean_arrival mean_clock_arrival clock_tree_built shift_case_pins {\{\*\}} {^\s*source\s} {::env} {env\(} CORE_PERIOD_PS} {
    if {[regexp -line -- $pattern $result]} { error "'$pattern' is left in the constraints of $source_sdc" }
}

set target $::env(HANDOFF_SDC)
set stream [open $target.part w]
puts $stream $result
close $stream
file rename -force $target.part $target
puts "wrote $target: [dict size $references] port references resolved"
