# Floorplan check after the power grid (POST_PDN_TCL): no edge pin may lie
# within one track pitch of a supply strap of its own layer, measured along
# the edge, where the strap runs to the core's edge on the pin's side. The
# top's supply shapes meet such a strap's end at the partition's edge, so a
# pin in the strap's span is shorted there. Straps that stop short of the
# core's edge (the macros' own grid) are left alone. The placement rule is in flow/partition/floorplan.tcl
# (place_edge_pins); this reads the grid that pdngen built, and stops the
# flow with the list of pins that break it.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set reach [expr {[$block getDbUnitsPerMicron] / 10}]
set straps [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            # keyed by layer, axis along the edge and the edge it reaches
            if {[$box getDX] > [$box getDY]} {
                set span [list [$box yMin] [$box yMax]]
                if {[$box xMin] <= [$core xMin] + $reach} {dict lappend straps $layer,west $span}
                if {[$box xMax] >= [$core xMax] - $reach} {dict lappend straps $layer,east $span}
            } else {
                set span [list [$box xMin] [$box xMax]]
                if {[$box yMin] <= [$core yMin] + $reach} {dict lappend straps $layer,south $span}
                if {[$box yMax] >= [$core yMax] - $reach} {dict lappend straps $layer,north $span}
            }
        }
    }
}

set broken {}
set checked 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            if {[$box xMin] == [$die xMin]} {
                set key $name,west
            } elseif {[$box xMax] == [$die xMax]} {
                set key $name,east
            } elseif {[$box yMin] == [$die yMin]} {
                set key $name,south
            } elseif {[$box yMax] == [$die yMax]} {
                set key $name,north
            } else {
                continue
            }
            if {[string match *,west $key] || [string match *,east $key]} {
                set low [$box yMin]
                set high [$box yMax]
            } else {
                set low [$box xMin]
                set high [$box xMax]
            }
            if {[$bterm getSigType] in {POWER GROUND} || ![dict exists $straps $key]} {
                incr checked
                continue
            }
            set pitch [$layer getPitch]
            foreach span [dict get $straps $key] {
                lassign $span span_low span_high
                if {$high + $pitch > $span_low && $low - $pitch < $span_high} {
                    lappend broken "[$bterm getName] on $name"
                    break
                }
            }
            incr checked
        }
    }
}
puts "pin_clearance: $checked edge pin shapes checked against the supply straps"
if {[llength $broken]} {
    puts "pin_clearance: [llength $broken] pins within a track pitch of a strap of their layer:"
    foreach entry [lrange $broken 0 19] {
        puts "  $entry"
    }
    error "pin_clearance: [llength $broken] edge pins lie in a supply strap's span"
}
