# Every third M7 track, x = 0.144 + 0.192 k from the die's origin, belongs
# to the chip's buses. This fails when the track grid offers one of them or
# when any M7 shape of the block (wire, via, supply strap, pin, or a macro's
# pin or obstruction) covers one.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set layer [$tech findLayer M7]
set die_x [[$block getDieArea] xMin]
set first [expr {round(0.144 * $units)}]
set period [expr {round(0.192 * $units)}]
set half [expr {[$layer getWidth] / 2}]

proc reserved_track {x} {
    global die_x first period
    return [expr {($x - $die_x - $first) % $period == 0}]
}

# true when [x0, x1] overlaps the wire of a reserved track
proc covers_reserved {x0 x1} {
    global die_x first period half
    set k [expr {int(ceil(double($x0 - $half - $die_x - $first + 1) / $period))}]
    set centre [expr {$die_x + $first + $k * $period}]
    return [expr {$centre - $half < $x1 && $centre + $half > $x0}]
}

set faults 0
proc fault {kind text} {
    global faults counted
    incr faults
    if {![info exists counted($kind)]} {
        set counted($kind) 0
    }
    if {[incr counted($kind)] <= 10} {
        puts "reserved M7 track: $kind $text"
    }
}

proc um {value} {
    global units
    return [format %.3f [expr {double($value) / $units}]]
}

# track grid
set tracks [dict create]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
    fault grid "no M7 track grid"
} else {
    foreach x [$grid getGridX] {
        dict set tracks $x 1
        if {[reserved_track $x]} {
            fault track "at x = [um $x]"
        }
    }
    puts "M7 tracks: [dict size $tracks]"
}

proc via_boxes {via_shape} {
    set via [$via_shape getTechVia]
    if {$via eq "NULL"} {
        set via [$via_shape getBlockVia]
    }
    return [$via getBoxes]
}

# routed wires and vias
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                if {[$shape getTechLayer] eq $layer} {
                    incr wires
                    if {[covers_reserved [$shape xMin] [$shape xMax]]} {
                        fault wire "[$net getName] at ([um [$shape xMin]], [um [$shape yMin]])"
                    }
                }
                continue
            }
            set x [[$path_shape cget -point] x]
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    incr wires
                    if {[covers_reserved [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]} {
                        fault wire "[$net getName] via at x = [um $x]"
                    }
                }
            }
        }
    }
}
puts "M7 signal shapes: $wires"

# supply straps and their vias
set straps 0
set off_grid 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set x [lindex [$box getViaXY] 0]
                foreach via_box [via_boxes $box] {
                    if {[$via_box getTechLayer] eq $layer} {
                        incr straps
                        if {[covers_reserved [expr {$x + [$via_box xMin]}] [expr {$x + [$via_box xMax]}]]} {
                            fault strap "[$net getName] via at x = [um $x]"
                        }
                    }
                }
            } elseif {[$box getTechLayer] eq $layer} {
                incr straps
                if {[covers_reserved [$box xMin] [$box xMax]]} {
                    fault strap "[$net getName] at x = [um [$box xMin]] to [um [$box xMax]]"
                }
                if {![dict exists $tracks [expr {([$box xMin] + [$box xMax]) / 2}]]} {
                    incr off_grid
                }
            }
        }
    }
}
puts "M7 supply shapes: $straps"
puts "M7 supply straps between tracks: $off_grid"

# block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer && [covers_reserved [$box xMin] [$box xMax]]} {
                fault pin "[$bterm getName]"
            }
        }
    }
}

# macros' pins and obstructions
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    lappend boxes {*}[$master getObstructions]
    foreach box $boxes {
        if {[$box getTechLayer] ne $layer} {
            continue
        }
        set rect [$box getBox]
        $transform apply $rect
        if {[covers_reserved [$rect xMin] [$rect xMax]]} {
            fault macro "[$inst getName] at x = [um [$rect xMin]] to [um [$rect xMax]]"
        }
    }
}

if {$faults} {
    puts "reserved M7 tracks: $faults faults"
    exit 1
}
puts "reserved M7 tracks: clear"
