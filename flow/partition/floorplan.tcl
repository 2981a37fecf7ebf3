proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# place_macro snaps the pins onto the tracks, which can push the macro past
# the core edge. Step it back inside by whole M4 and site pitches.
proc put_macro {inst x y orientation} {
    lassign [core_box] core_left core_bottom core_right core_top
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_x [expr {[microns [$box xMax]] - $core_right}]
    set over_y [expr {[microns [$box yMax]] - $core_top}]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set shift_x [expr {$over_x > 0 ? int(ceil($over_x / 0.054)) * 54 * $units / 1000 : 0}]
    set shift_y [expr {$over_y > 0 ? int(ceil($over_y / 0.048)) * 48 * $units / 1000 : 0}]
    if {$shift_x || $shift_y} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left - $shift_x}] [expr {$bottom - $shift_y}]
    }
    $inst setPlacementStatus FIRM
}

# bterm names of a port in bit order, lowest bit first
proc port_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return [lsort -dictionary $names]
}

# Pins go in the given order onto every step-th track of the layers, between
# from and to along the edge, spread evenly over the free slots. A slot
# whose pin would come within one track pitch of a supply strap pair of its
# own layer (flow/partition/straps.tcl) is left out: the top extends its own
# straps of that layer up to the partition's pin edge, and a pin in the
# strap's span there is shorted to the supply.
source $::env(PROJECT_ROOT)/flow/partition/straps.tcl

proc place_edge_pins {ports edge layers from to step} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    lassign [core_box] core_left core_bottom core_right core_top
    set slots {}
    set skipped 0
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set width [microns [$layer getWidth]]
        if {$edge in {south north}} {
            set tracks [$grid getGridX]
            set spans [strap_spans $layer_name $core_left $core_right]
        } else {
            set tracks [$grid getGridY]
            set spans [strap_spans $layer_name $core_bottom $core_top]
        }
        set pitch [expr {[microns [lindex $tracks 1]] - [microns [lindex $tracks 0]]}]
        set count 0
        foreach track $tracks {
            set position [microns $track]
            if {$position < $from || $position > $to} {
                continue
            }
            if {$count % $step == 0} {
                set low [expr {$position - $width / 2 - $pitch}]
                set high [expr {$position + $width / 2 + $pitch}]
                set clear 1
                foreach span $spans {
                    lassign $span span_low span_high
                    if {$high > $span_low && $low < $span_high} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    lappend slots [list $position $layer_name $width]
                } else {
                    incr skipped
                }
            }
            incr count
        }
    }
    puts "place_edge_pins: $edge edge, [llength $ports] pins, [llength $slots] slots, $skipped slots left out under supply straps"
    set slots [lsort -real -index 0 $slots]
    set slot_count [llength $slots]
    set port_count [llength $ports]
    if {$port_count > $slot_count} {
        error "$port_count pins need more than the $slot_count slots on the $edge edge"
    }

    switch $edge {
        south {set fixed [microns [$die yMin]]}
        north {set fixed [microns [$die yMax]]}
        west {set fixed [microns [$die xMin]]}
        east {set fixed [microns [$die xMax]]}
    }
    for {set i 0} {$i < $port_count} {incr i} {
        lassign [lindex $slots [expr {$i * $slot_count / $port_count}]] position layer_name width
        set length [expr {8 * $width}]
        set inward [expr {$edge in {south west} ? $length / 2 : -$length / 2}]
        if {$edge in {south north}} {
            set location [list $position [expr {$fixed + $inward}]]
            set size [list $width $length]
        } else {
            set location [list [expr {$fixed + $inward}] $position]
            set size [list $length $width]
        }
        place_pin -pin_name [lindex $ports $i] -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

proc check_pins_placed {} {
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose]} {
        error "pins left unplaced: $loose"
    }
}
