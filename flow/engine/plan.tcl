# Outline and placement of the top, computed from the partitions' abstracts
# and the technology's pitches. Every floorplan hook sources this file and
# calls engine_plan, so all of them see the same numbers.
#
# West to east: margin, merge (full height), channel, west bank column,
# channel, east bank column, channel, east strip, margin. South to north:
# south bank row (MX), spine, north bank row (R0), margin. The spine is the
# top's own logic between the bank rows, and its height is the larger of
#
#   merge's east-edge pins on half of the M4 and M6 tracks
#     pins / (0.5 * (1/0.048 + 1/0.064)) = 1090 / 18.23 = 59.8 um
#   the widest bus crossing (four result buses and the event record at the
#   east end of the spine) on 70% of the M2, M4 and M6 tracks
#     1200 / (0.7 * (1/0.036 + 1/0.048 + 1/0.064)) = 1200 / 44.97 = 26.7 um
#
# and of what merge's height leaves between the bank rows. The outline is
# then widened (east strip) or raised (spine) to 1.6:1.

proc nm {microns} {
    return [expr {round($microns * 1000.0)}]
}

proc um {nanometres} {
    return [expr {$nanometres / 1000.0}]
}

proc snap_up {microns grid} {
    set step [nm $grid]
    return [um [expr {(([nm $microns] + $step - 1) / $step) * $step}]]
}

proc snap_down {microns grid} {
    set step [nm $grid]
    return [um [expr {([nm $microns] / $step) * $step}]]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no LEF view of $name is loaded"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# pitch across the routing direction
proc track_pitch {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [expr {double([$layer getPitchY]) / $units}]
    }
    return [expr {double([$layer getPitchX]) / $units}]
}

proc east_edge_pins {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$mterm getBBox] xMax] == [$master getWidth]} {
            incr count
        }
    }
    return $count
}

proc engine_plan {} {
    global plan

    # margins, channels and grids
    set plan(margin_west) 4.32
    set plan(margin_east) 3.024
    set plan(margin_north) 3.24
    set plan(channel_merge) 6.048
    set plan(channel_column) 10.368
    set plan(channel_east) 6.048
    set plan(strip_min) 25.0
    set plan(aspect) 1.6
    set plan(bus_wires) 1200

    # The core stands back from the die by two sites and two rows, so that
    # the outer rails and straps stay inside the die.
    set edge_x 0.432
    set edge_y 0.54

    # Partitions move in x by 0.432 (site and M5 track), and the banks in y
    # by 0.27 (row). merge keeps its M4 and M6 pins on the top's tracks
    # (0.192), and the egress macros their M4 pins (0.048).
    set x_grid 0.432
    set row 0.27
    set merge_grid 0.192
    set macro_grid 0.048

    lassign [master_size bank] bank_width bank_height
    lassign [master_size merge] merge_width merge_height
    lassign [master_size fakeregfile_64x64] macro_width macro_height
    set plan(bank_size) [list $bank_width $bank_height]
    set plan(merge_size) [list $merge_width $merge_height]
    set plan(macro_size) [list $macro_width $macro_height]

    # spine height
    set m2 [track_pitch M2]
    set m4 [track_pitch M4]
    set m6 [track_pitch M6]
    set plan(merge_east_pins) [east_edge_pins merge]
    set plan(spine_for_pins) [expr {$plan(merge_east_pins) / (0.5 * (1.0 / $m4 + 1.0 / $m6))}]
    set plan(spine_for_buses) [expr {$plan(bus_wires) / (0.7 * (1.0 / $m2 + 1.0 / $m4 + 1.0 / $m6))}]
    set spine [expr {max($plan(spine_for_pins), $plan(spine_for_buses), $merge_height - 2 * $bank_height)}]
    set north_y [snap_up [expr {$edge_y + $bank_height + $spine}] $row]

    # columns
    set merge_x [snap_up $plan(margin_west) $x_grid]
    set west_x [snap_up [expr {$merge_x + $merge_width + $plan(channel_merge)}] $x_grid]
    set east_x [snap_up [expr {$west_x + $bank_width + $plan(channel_column)}] $x_grid]
    set strip_x [snap_up [expr {$east_x + $bank_width + $plan(channel_east)}] 0.054]
    set width_needed [expr {$strip_x + $plan(strip_min) + $plan(margin_east)}]

    # 1.6:1, by a wider east strip or a taller spine
    set height [snap_up [expr {$north_y + $bank_height + $plan(margin_north)}] $row]
    if {$width_needed > $plan(aspect) * $height} {
        set north_y [snap_up [expr {$north_y + $width_needed / $plan(aspect) - $height}] $row]
        set height [snap_up [expr {$north_y + $bank_height + $plan(margin_north)}] $row]
    }
    set width [snap_up [expr {max($width_needed, $plan(aspect) * $height)}] 0.054]

    set plan(die) [list 0 0 $width $height]
    set plan(core) [list $edge_x $edge_y [expr {$width - $edge_x}] [expr {$height - $edge_y}]]
    set plan(spine) [list [expr {$edge_y + $bank_height}] $north_y]
    set core_top [expr {$north_y + $bank_height}]
    set merge_y [snap_up [expr {$edge_y + max(0.0, ($core_top - $edge_y - $merge_height) / 2)}] $merge_grid]
    set plan(u_merge) [list $merge_x $merge_y R0]
    set plan(columns) [list $west_x $east_x]
    set plan(strip) [list $strip_x [expr {$width - $plan(margin_east)}]]

    # channels as x ranges
    set plan(channel_merge_x) [list [expr {$merge_x + $merge_width}] $west_x]
    set plan(channel_column_x) [list [expr {$west_x + $bank_width}] $east_x]
    set plan(channel_east_x) [list [expr {$east_x + $bank_width}] $strip_x]

    # Banks 0 and 1 take the west column, 2 and 3 the east. North banks
    # stand R0 and south banks MX, so every port edge faces the spine.
    set plan(u_bank0) [list $west_x $north_y R0]
    set plan(u_bank1) [list $west_x $edge_y MX]
    set plan(u_bank2) [list $east_x $north_y R0]
    set plan(u_bank3) [list $east_x $edge_y MX]

    # Egress macros stand in one column against the strip's west side,
    # mirrored so their pins face east to the strip's logic and the egress
    # pins. The pitch keeps every macro's pins on the M4 tracks.
    set plan(macro_pitch) [snap_up $macro_height $macro_grid]
    set column [expr {5 * $plan(macro_pitch) + $macro_height}]
    set middle [expr {($edge_y + $bank_height + $north_y) / 2}]
    set plan(macro_column) [list $strip_x [snap_down [expr {$middle - $column / 2}] $macro_grid] MY]
}

proc report_plan {{channel stdout}} {
    global plan
    lassign $plan(die) x0 y0 width height
    lassign $plan(spine) spine_bottom spine_top
    lassign $plan(strip) strip_left strip_right
    puts $channel [format "die %.3f x %.3f um, %.4f:1" $width $height [expr {$width / $height}]]
    puts $channel [format "bank %.3f x %.3f um, merge %.3f x %.3f um" {*}$plan(bank_size) {*}$plan(merge_size)]
    puts $channel [format "spine for %d merge pins on half of M4 and M6: %.2f um" $plan(merge_east_pins) $plan(spine_for_pins)]
    puts $channel [format "spine for %d bus wires on 70%% of M2, M4 and M6: %.2f um" $plan(bus_wires) $plan(spine_for_buses)]
    puts $channel [format "spine %.3f to %.3f um, %.3f um high" $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}]]
    puts $channel [format "east strip %.3f to %.3f um, %.3f um wide" $strip_left $strip_right [expr {$strip_right - $strip_left}]]
    foreach name {u_merge u_bank0 u_bank1 u_bank2 u_bank3 macro_column} {
        puts $channel [format "%-12s %.3f %.3f %s" $name {*}$plan($name)]
    }
    foreach name {channel_merge_x channel_column_x channel_east_x} {
        lassign $plan($name) left right
        puts $channel [format "%-16s %.3f to %.3f um, %.3f um wide" $name $left $right [expr {$right - $left}]]
    }
}
