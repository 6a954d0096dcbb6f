source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow spare_pins.tcl]
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set label "$mode $corner"
# the grade's core period, kept apart since the constraints set core_period again
set grade_period $core_period

# limits in ps
set insertion_limit {core_clk 380 cfg_clk 450 pcie_clk 380 scan_clk 380}
set skew_limit 60
set domains {func {core_clk cfg_clk pcie_clk} shift {scan_clk}}
# core_clk also reaches the cfg registers through the cfg gate, so each register goes to the first clock here
set claim_order {func {cfg_clk pcie_clk core_clk} shift {scan_clk}}
if {![dict exists $domains $mode]} { error "unknown mode $mode" }

# kit views
# The kit holds a second, later SIMPLE view at FF, so each view is named by its date, as the platform does.
set corner_libs {}
set corner_name [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        lappend corner_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_${date}.lib*]
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $corner_libs $macro_libs] { read_liberty $lib }
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# bad input
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    source $::env(CLOCK_CASE)
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# The targets describe the tree itself, so the derates of the SDC come off. They would add 5% to every arrival.
unset_timing_derate

set failed 0
proc verdict {pass item text} {
    puts "[expr {$pass ? {PASS} : {FAIL}}] clock $::label $item: $text"
    if {!$pass} { incr ::failed }
}

# core period
# Shift mode's constraints have no core_clk.
if {[llength [get_clocks -quiet core_clk]]} {
    set period [get_property [get_clocks core_clk] period]
    set pass [expr {abs($period - $grade_period) <= 0.005}]
    verdict $pass "core period" [format "%.2f ps, %s %s ps" $period \
        [expr {$pass ? "the grade's" : "not the grade's"}] $grade_period]
} elseif {$mode eq "shift"} {
    puts "note: clock $label core period: none, shift runs on scan_clk"
} else {
    verdict 0 "core period" "no core_clk in constraints/$mode.sdc"
}

# built tree
# Before the tree is built each root drives every register of its domain. The tree builder's leaf clusters stay
# far below the bound used here.
set widest 0
set widest_net ""
foreach net [sta::find_all_clk_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
    }
}
if {$widest == 0 || $widest > 128} {
    verdict 0 tree "no clock tree in DEF ($widest_net drives $widest clock inputs)"
    exit 1
}
verdict 1 tree "widest clock net drives $widest inputs"

# parasitics
# A routed layout is extracted with the platform's rules, and a placed one is estimated as the tree stage does.
source $platform_dir/setRC.tcl
set routed 0
foreach net [sta::find_all_clk_nets] {
    if {[$net getWire] ne "NULL"} { set routed 1 }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "note: parasitics from $::env(CLOCK_SPEF)"
} elseif {$routed} {
    set spef $::env(CLOCK_WORK)/$mode.$corner.[pid].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "note: parasitics extracted from the routed layout"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
}
# a full timing update, so that every clock pin holds its arrivals
report_worst_slack -max -digits 1

# sinks of each domain
# Register clock pins come from the timer, without the clock gates, which pass the clock on. Macro clock pins join
# the domain of the clock that reaches them.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "direction==input"] {
    set gate_pin([get_full_name $pin]) 1
}
set macros {}
foreach master $macro_masters {
    lappend macros {*}[get_cells -filter "ref_name==$master" *]
}
set macro_clock_pins {}
foreach pin [get_pins -of_objects $macros] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend macro_clock_pins $pin
        set macro_pin([get_full_name $pin]) 1
    }
}
set sinks [dict create]
foreach clock [dict get $claim_order $mode] {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[info exists gate_pin($name)] || [info exists claimed($name)]} continue
        set claimed($name) $clock
        lappend pins $pin
    }
    foreach pin $macro_clock_pins {
        set name [get_full_name $pin]
        if {[info exists claimed($name)]} continue
        foreach reaching [get_property $pin clocks] {
            if {[get_name $reaching] eq $clock} {
                set claimed($name) $clock
                lappend pins $pin
                break
            }
        }
    }
    dict set sinks $clock $pins
}

# unclocked registers
set unclocked {}
set spares 0
foreach pin [concat [all_registers -clock_pins] $macro_clock_pins] {
    set name [get_full_name $pin]
    if {[spare_clock_pin $pin]} {
        incr spares
        continue
    }
    if {![info exists gate_pin($name)] && ![info exists claimed($name)]} { lappend unclocked $name }
}
set unclocked [lsort -unique $unclocked]
if {[llength $unclocked]} {
    verdict 0 clocked "[llength $unclocked] sinks have no clock of $mode: [join [lrange $unclocked 0 4] {, }]"
} else {
    verdict 1 clocked "every one of [array size claimed] sinks has a clock of $mode, $spares spare flip-flops with tied clocks left out"
}

# arrivals
# The latest rising arrival of the clock's rising edge at a sink. An unclocked data arrival at a sink is no clock
# edge and is passed over here. A tag that names neither a clock nor 'unclocked' stops the check.
proc clock_arrival {pin clock} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "* unclocked *" $tag]} continue
        if {![regexp {\m(\S+) ([\^v]) \(clock prop\)} $tag -> tag_clock edge]} {
            $paths finish
            error "unparsed arrival tag at [get_full_name $pin]: $tag"
        }
        if {$tag_clock ne $clock || $edge ne "^"} continue
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    return $latest
}

foreach clock [dict get $domains $mode] {
    set pins [dict get $sinks $clock]
    if {![llength $pins]} {
        verdict 0 "$clock sinks" "no register of this clock"
        continue
    }
    set latest -1e9
    set earliest 1e9
    set unreached {}
    set macro_sinks 0
    foreach pin $pins {
        if {[info exists macro_pin([get_full_name $pin])]} { incr macro_sinks }
        set arrival [clock_arrival $pin $clock]
        if {$arrival eq ""} {
            lappend unreached [get_full_name $pin]
            continue
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
    }
    if {[llength $unreached]} {
        verdict 0 "$clock arrival" "[llength $unreached] sinks without a clock arrival, first [lindex $unreached 0]"
        continue
    }
    set limit [dict get $insertion_limit $clock]
    set skew [expr {$latest - $earliest}]
    verdict [expr {$latest <= $limit}] "$clock insertion" \
        [format "%.1f ps at %s (limit %d ps, %d sinks, %d of them macro pins)" $latest $latest_pin $limit \
        [llength $pins] $macro_sinks]
    verdict [expr {$skew <= $skew_limit}] "$clock skew" \
        [format "%.1f ps from %.1f ps at %s (limit %d ps)" $skew $earliest $earliest_pin $skew_limit]
}

exit [expr {$failed ? 1 : 0}]
