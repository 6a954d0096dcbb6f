source [file join [file dirname [info script]] .. flow handoff_corners.tcl]
set handoff $::env(CHECK_HANDOFF)
set work $::env(CHECK_WORK)
set corner $::env(CHECK_CORNER)
set phase $::env(CHECK_PHASE)
set figures $work/liberty_${corner}_block.tsv
set wrapper $work/liberty_${corner}_wrapper.v

proc fail {text} {
    puts "FAIL liberty $::corner $text"
    incr ::failed
}
set failed 0

# The block's own timing, at the conditions that the model is written for: the func constraints without
# set_driving_cell, so every port switches with zero slew, and the SDC's load on every output.
if {$phase eq "block"} {
    foreach lib [concat [set ${corner}_libs] $macro_libs] { read_liberty $lib }
    read_verilog $handoff/helmsley_p2p.v
    link_design helmsley_p2p
    read_spef $handoff/helmsley_p2p_$corner.spef

    set stream [open $handoff/helmsley_p2p_func_$corner.sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*set_driving_cell}]
    close $stream
    set model_sdc $work/liberty_${corner}_model.sdc
    set stream [open $model_sdc w]
    puts $stream [join $lines \n]
    close $stream

    # generated clocks, to find the port of each
    rename create_generated_clock ::readback_create_generated_clock
    proc create_generated_clock {args} {
        set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
        set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
        dict set ::generated_from $name [get_full_name $source]
        uplevel 1 [list ::readback_create_generated_clock {*}$args]
    }
    set generated_from {}

    # the constraints as an integrator reads them, with no grade period
    unset -nocomplain ::env(CORE_PERIOD_PS) ::core_period
    if {[catch {read_sdc $model_sdc} message]} {
        fail "constraints: the func constraints stop when read on their own: $message"
        exit 1
    }

    set source_clock {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] { dict set source_clock [get_full_name $pin] [get_name $clock] }
    }
    proc port_of {clock} {
        for {set hops 0} {$hops < 8} {incr hops} {
            if {![dict exists $::generated_from $clock]} { return [get_full_name [get_property [get_clocks $clock] sources]] }
            set pin [dict get $::generated_from $clock]
            if {![dict exists $::source_clock $pin]} { return $pin }
            set clock [dict get $::source_clock $pin]
        }
        error "no port found for clock $clock"
    }
    set clock_port {}
    foreach clock [all_clocks] { dict set clock_port [get_name $clock] [port_of [get_name $clock]] }
    puts "clock ports: $clock_port"

    # setup and hold margins of the inputs, the model's own definition: data delay less the capture clock's
    # latency, plus the register's check
    proc input_margins {ends kind} {
        set margins {}
        foreach end $ends {
            set path [$end path]
            set start [[$path start_path] pin]
            if {![get_property $start is_port] || [$end target_clk] eq "NULL"} continue
            set target [dict get $::clock_port [get_name [$end target_clk]]]
            # a max_delay exception, whose arc is kept without a figure
            if {[$end is_path_delay]} {
                if {$kind eq "setup"} { dict set margins [list limit [get_full_name $start] $target] 0 }
                continue
            }
            if {![$end is_check]} continue
            set data [expr {[$path arrival] - [[$path start_path] arrival]}]
            if {$kind eq "setup"} {
                set margin [expr {$data - [$end target_clk_delay] + [$end margin]}]
            } else {
                set margin [expr {[$end target_clk_delay] - $data + [$end margin]}]
            }
            set key [list $kind [get_full_name $start] $target]
            set margin [sta::time_sta_ui $margin]
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} { dict set margins $key $margin }
        }
        return $margins
    }

    # One search from every input lists the paths to each endpoint, and an endpoint that fills the list stops
    # the check. The first path to an endpoint is its worst, but where several ports meet at an endpoint the
    # search can pass over a port's worst path, so the setup margin of each such port comes from a search of
    # its own.
    set margins {}
    set path_limit 256
    foreach {side kind} {max setup min hold} {
        set ends [find_timing_paths -from [all_inputs] -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count $path_limit -unique_paths_to_endpoint]
        set starts {}
        foreach end $ends {
            dict lappend starts [get_full_name [$end pin]] [get_full_name [[[$end path] start_path] pin]]
        }
        set shared {}
        dict for {pin names} $starts {
            if {[llength $names] >= $path_limit} { error "[llength $names] paths from the inputs end at $pin, the search limit" }
            if {[llength [lsort -unique $names]] > 1} { lappend shared {*}$names }
        }
        set margins [dict merge $margins [input_margins $ends $kind]]
        if {$kind eq "setup"} {
            set shared [lsort -unique $shared]
            foreach name $shared {
                dict for {key margin} [input_margins [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1] setup] {
                    dict set margins $key $margin
                }
            }
            puts "setup margins searched port by port: [llength $shared]"
        }
    }

    report_worst_slack -max
    set out [open $figures w]
    dict for {key margin} $margins { puts $out [join [concat $key $margin] \t] }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        puts $out "port\t$name\t$direction"
        # clock-to-output: the latest arrival launched by a register, from the launching edge
        if {$direction eq "output"} {
            set delays {}
            set vertex [lindex [[sta::find_pin $name] vertices] 0]
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) } [$path tag] -> clock clock_edge]} continue
                    set start [[$path start_path] pin]
                    if {[get_property $start is_port]} continue
                    set launch [[sta::find_clock $clock] time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]
                    set delay [sta::time_sta_ui [expr {[$path arrival] - $launch}]]
                    set target [dict get $clock_port $clock]
                    if {![dict exists $delays $target] || $delay > [dict get $delays $target]} {
                        dict set delays $target $delay
                    }
                }
                $paths finish
            }
            dict for {target delay} $delays { puts $out "out\t$name\t$target\t$delay" }
        }
    }
    close $out

    # wrapper of one model instance, with the netlist's own port declarations
    set stream [open $handoff/helmsley_p2p.v]
    set declarations {}
    set names {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        } elseif {[llength $names] && [regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $stream
    set stream [open $wrapper w]
    puts $stream "module helmsley_p2p_wrapper ([join $names {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  helmsley_p2p u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $stream "endmodule"
    close $stream
    exit 0
}

# the model, read alone and timed through the wrapper at zero slew and the SDC's load
puts "check: reading $handoff/helmsley_p2p_$corner.lib"
read_liberty $handoff/helmsley_p2p_$corner.lib
puts "check: read $handoff/helmsley_p2p_$corner.lib"
read_verilog $wrapper
link_design helmsley_p2p_wrapper

set stream [open $figures]
set block {}
set block_ports {}
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        port { dict set block_ports [lindex $fields 1] [lindex $fields 2] }
        setup - hold - out - limit { dict set block [lrange $fields 0 2] [lindex $fields 3] }
        default { fail "unparsed line in $figures: $line" }
    }
}
close $stream

# ports
set model_ports {}
foreach pin [get_pins u_block/*] {
    dict set model_ports [get_property $pin lib_pin_name] [get_property $pin direction]
}
set missing [lmap name [dict keys $block_ports] { if {[dict exists $model_ports $name]} continue; set name }]
set extra [lmap name [dict keys $model_ports] { if {[dict exists $block_ports $name]} continue; set name }]
set turned [lmap name [dict keys $block_ports] {
    if {![dict exists $model_ports $name] || [dict get $model_ports $name] eq [dict get $block_ports $name]} continue
    set name
}]
if {[llength $missing] || [llength $extra] || [llength $turned]} {
    fail "ports: [llength $missing] of the netlist missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4]), [llength $turned] of another direction"
} else {
    puts "PASS liberty $corner ports: every one of [dict size $block_ports] ports of the netlist's top, same directions"
}

# clocks on the model's clock pins
set clocks {}
foreach pin [get_pins u_block/*] {
    if {[get_property $pin is_clock]} {
        set name [get_property $pin lib_pin_name]
        create_clock -name $name -period 10000 [get_ports $name]
        lappend clocks $name
    }
}
set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clocks} continue; set port }]
foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_load 4 [all_outputs]
set_propagated_clock [all_clocks]

# The top applies the constraints' own derates to the model's arcs, as to any cell, and so does the block's timing
# to its own paths. The derates on named cells need the kit's views and stay out.
set stream [open $handoff/helmsley_p2p_func_$corner.sdc]
foreach line [split [read $stream] \n] {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
        set_timing_derate -$side $value
        puts "derate: $line"
    }
}
close $stream

set model {}
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach {side kind} {max setup min hold} {
        foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
            if {![$end is_check]} continue
            set target [get_name [$end target_clk]]
            set margin [sta::time_sta_ui [$end margin]]
            if {![dict exists $model [list $kind $name $target]] || $margin > [dict get $model [list $kind $name $target]]} {
                dict set model [list $kind $name $target] $margin
            }
        }
    }
}
report_worst_slack -max
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [\^v]max (\S+) \^ } [$path tag] -> clock]} continue
            if {[get_property [[$path start_path] pin] is_port]} continue
            set delay [sta::time_sta_ui [$path arrival]]
            if {![dict exists $model [list out $name $clock]] || $delay > [dict get $model [list out $name $clock]]} {
                dict set model [list out $name $clock] $delay
            }
        }
        $paths finish
    }
}

# arcs
# Each constrained path of the block must have its arc in the model, per clock port, and the model no other. A
# max_delay exception of the block (the resets, the crossings) is a setup arc of the model. Where the same
# exception comes with a hold false path between clocks, the model keeps a hold arc that the block does not
# check, because a model has no clocks of its own to name in the exception: those are counted, not failed.
set limits [lmap key [lsearch -all -inline -index 0 [dict keys $block] limit] { lrange $key 1 2 }]
foreach kind {setup hold out} {
    set expected [lmap key [lsearch -all -inline -index 0 [dict keys $block] $kind] { lrange $key 1 2 }]
    if {$kind eq "setup"} { set expected [lsort -unique [concat $expected $limits]] }
    set found [lmap key [lsearch -all -inline -index 0 [dict keys $model] $kind] { lrange $key 1 2 }]
    set missing [lmap key $expected { if {$key in $found} continue; set key }]
    set extra [lmap key $found { if {$key in $expected} continue; set key }]
    set excepted {}
    if {$kind eq "hold"} {
        set excepted [lmap key $extra { if {$key ni $limits} continue; set key }]
        set extra [lmap key $extra { if {$key in $limits} continue; set key }]
    }
    set clocks_seen [lsort -unique [lmap key $found { lindex $key 1 }]]
    if {[llength $missing] || [llength $extra]} {
        fail "$kind arcs: [llength $missing] missing ([lrange $missing 0 3]), [llength $extra] not in the block's timing ([lrange $extra 0 3])"
    } else {
        puts "PASS liberty $corner $kind arcs: all [llength $expected] of the block's timing (clocks [join $clocks_seen {, }])"
    }
    if {[llength $excepted]} {
        puts "note liberty $corner hold arcs under a clock exception of the block: [llength $excepted] ([lrange $excepted 0 3])"
    }
}

# figures
# The model holds the timer's own figures: a setup margin at zero slew is its table's first entry, and a
# clock-to-output at 4 fF lies between the first two load points, where the delay is close to linear in
# load. The model was written from the same SPEF, so what is left is that interpolation, the rounding of the
# file (0.01 ps) and the difference between the two timers, each well under 1 ps. A model made from other
# constraints, at another corner or with the port's driver counted in errs by far more.
set tolerance 1.0
foreach kind {setup out} {
    set worst 0.0
    set worst_key ""
    set over 0
    set compared 0
    dict for {key value} $block {
        if {[lindex $key 0] ne $kind || ![dict exists $model $key]} continue
        incr compared
        set difference [expr {[dict get $model $key] - $value}]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_key $key
        }
        if {abs($difference) > $tolerance} { incr over }
    }
    set label [dict get {setup "setup margin" out "clock-to-output"} $kind]
    set text [format "%s: %d compared, largest difference %+.2f ps at %s (tolerance %.1f ps)" $label $compared $worst \
        [lrange $worst_key 1 2] $tolerance]
    if {$over || !$compared} {
        fail "$text, $over over"
    } else {
        puts "PASS liberty $corner $text"
    }
}
foreach key {{out xb_valid core_clk} {setup xb_ready core_clk} {out rp_ready pcie_clk} {setup rp_valid pcie_clk}} {
    if {[dict exists $model $key] && [dict exists $block $key]} {
        puts [format "note liberty %s %s %s %s: model %.2f ps, block %.2f ps" $corner {*}$key \
            [dict get $model $key] [dict get $block $key]]
    }
}

exit [expr {$failed ? 1 : 0}]
