source [file join [file dirname [info script]] .. flow settings.tcl]
set handoff $::env(CHECK_HANDOFF)

proc verdict {pass item text} {
    puts "[expr {$pass ? {PASS} : {FAIL}}] lef $item: $text"
    if {!$pass} { incr ::failed }
}
set failed 0

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "check: reading $handoff/helmsley_p2p.lef"
read_lef $handoff/helmsley_p2p.lef
puts "check: read $handoff/helmsley_p2p.lef"
set master [[ord::get_db] findMaster helmsley_p2p]
if {$master eq "NULL"} {
    verdict 0 macro "no macro helmsley_p2p in $handoff/helmsley_p2p.lef"
    exit 1
}
set dbu [$block getDefUnits]

# class and size
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
verdict [expr {[$master getType] eq "BLOCK" && [$master getWidth] == $width && [$master getHeight] == $height}] size \
    [format "class %s, %.3f by %.3f um, the DEF's die %.3f by %.3f um" [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# pins
foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    dict set def_pins $kind [$bterm getName] "[$bterm getIoType] [$bterm getSigType]"
}
foreach mterm [$master getMTerms] {
    set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    dict set lef_pins $kind [$mterm getName] "[$mterm getIoType] [$mterm getSigType]"
}
foreach kind {signal supply} {
    set wanted [expr {[dict exists $def_pins $kind] ? [dict get $def_pins $kind] : {}}]
    set found [expr {[info exists lef_pins] && [dict exists $lef_pins $kind] ? [dict get $lef_pins $kind] : {}}]
    set missing [lmap name [dict keys $wanted] { if {[dict exists $found $name]} continue; set name }]
    set extra [lmap name [dict keys $found] { if {[dict exists $wanted $name]} continue; set name }]
    set changed [lmap name [dict keys $wanted] {
        if {![dict exists $found $name] || [lindex [dict get $found $name] 0] eq [lindex [dict get $wanted $name] 0]} continue
        set name
    }]
    verdict [expr {[dict size $found] == [dict size $wanted] && ![llength $missing] && ![llength $extra] && ![llength $changed]}] \
        "$kind pins" "[dict size $found] in the LEF, [dict size $wanted] in the DEF, [llength $missing] missing\
        ([lrange $missing 0 3]), [llength $extra] extra, [llength $changed] of another direction"
}

# notch
# Every routing blockage of the DEF (the notch, on each metal layer) must lie under the LEF's obstructions on
# its layer. Each band between two breaks in y is checked for full cover in x. No pin may reach into it.
proc covered {area boxes} {
    lassign $area x0 y0 x1 y1
    set breaks [list $y0 $y1]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 > $y0 && $by0 < $y1} { lappend breaks $by0 }
        if {$by1 > $y0 && $by1 < $y1} { lappend breaks $by1 }
    }
    set breaks [lsort -integer -unique $breaks]
    foreach low [lrange $breaks 0 end-1] high [lrange $breaks 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by0 <= $low && $by1 >= $high && $bx1 > $x0 && $bx0 < $x1} { lappend spans [list $bx0 $bx1] }
        }
        set reach $x0
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $reach} break
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < $x1} { return [list $reach $low] }
    }
    return ""
}

foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend obstructions [$layer getName] [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
set notch_layers {}
set gaps {}
foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set name [$layer getName]
    lappend notch_layers $name
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set gap [covered $area $boxes]
    if {$gap ne ""} { lappend gaps "$name at ([expr {double([lindex $gap 0]) / $dbu}], [expr {double([lindex $gap 1]) / $dbu}])" }
    lappend notch_areas $area
}
verdict [expr {[llength $notch_layers] && ![llength $gaps]}] notch \
    "the DEF's routing blockages on [join $notch_layers {, }] [expr {[llength $gaps] ? "not covered: [join $gaps {; }]" : "lie under obstructions"}]"

set intruders {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            foreach area $notch_areas {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend intruders [$mterm getName]
                }
            }
        }
    }
}
set intruders [lsort -unique $intruders]
verdict [expr {![llength $intruders]}] "pins outside the notch" "[llength $intruders] pins reach into it [lrange $intruders 0 3]"

exit [expr {$failed ? 1 : 0}]
