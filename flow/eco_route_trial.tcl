source [file join [file dirname [info script]] settings.tcl]
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : $threads}]

# The patch nets are routed in a scratch session read from the DEF, because a session from the routed
# database crashed. Every other net is held as special wiring: the router moves neighbours and clock trunks
# of regular nets, FIXED wiring stalls it, and the patch must leave them exactly as they are.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set stream [open $::env(ECO_NETS)]
set patch_nets [lsearch -all -inline -not [split [read $stream] \n] {}]
close $stream
set patch {}
foreach name $patch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "patch net $name is not in $::env(ECO_DEF)" }
    if {[$net getWire] ne "NULL"} { error "patch net $name is already routed" }
    dict set patch $name 1
}

# The database gives no path for the patches of regular wiring, so they come from the DEF, one per line.
set patches {}
set stream [open $::env(ECO_RECTS)]
# Names keep their DEF escapes, as the database does, so the line is split and not read as a Tcl list.
while {[gets $stream line] >= 0} {
    lassign [split $line " "] name layer x1 y1 x2 y2
    dict lappend patches $name [list $layer $x1 $y1 $x2 $y2]
}
close $stream
set tech [ord::get_db_tech]

# held nets
set held 0
set shapes 0
set applied 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    if {[dict exists $patches [$net getName]]} {
        foreach rect [dict get $patches [$net getName]] {
            lassign $rect layer x1 y1 x2 y2
            odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            incr shapes
            incr applied
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
set listed [llength [concat {*}[dict values $patches]]]
if {$applied != $listed} {
    error "$applied of $listed wiring patches found their net"
}
puts "held $held nets as special wiring, $shapes shapes with $applied patches; routing [dict size $patch] patch nets"

# On the whole block the router's pin access had not finished after 15 minutes. Only cells near the patch
# nets can meet their wiring, so the scratch session drops the rest, and every filler, before routing.
set window [expr {int($::env(ECO_WINDOW) * [$block getDefUnits])}]
set left 1e12; set bottom 1e12; set right -1e12; set top -1e12
foreach name [dict keys $patch] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set left [expr {min($left, [$box xMin] - $window)}]
        set bottom [expr {min($bottom, [$box yMin] - $window)}]
        set right [expr {max($right, [$box xMax] + $window)}]
        set top [expr {max($top, [$box yMax] + $window)}]
    }
}
set dropped 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set outside [expr {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top}]
    if {$outside || [string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "kept the cells in ($left $bottom) ($right $top), dropped $dropped"

# patch nets
set_routing_layers -signal $signal_layers -clock $clock_layers
# A wider spacing of the patch nets (ECO_SPACING, times the layer's own) lowers their coupling to the held
# neighbours, whose extracted load and slack the patch otherwise changes. The rule is not carried into the
# patched DEF, which takes the wiring alone.
if {[info exists ::env(ECO_SPACING)] && $::env(ECO_SPACING) ne ""} {
    create_ndr -name eco_spacing -spacing "*$::env(ECO_SPACING)"
    foreach name [dict keys $patch] { assign_ndr -ndr eco_spacing -net $name }
}
global_route -allow_congestion
detailed_route -output_drc $::env(ECO_DRC) -verbose 1

# wiring must stay well inside the cells kept
set margin [expr {$window / 2}]
foreach name [dict keys $patch] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { error "patch net $name was not routed" }
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set box [[$path_shape cget -shape] getBox]
            if {[$box xMin] < $left + $margin || [$box yMin] < $bottom + $margin
                || [$box xMax] > $right - $margin || [$box yMax] > $top - $margin} {
                error "wiring of patch net $name reaches the edge of the cells kept"
            }
        }
    }
}
write_def $::env(ECO_ROUTED)
