# The ingress pins line up with merge's own pins, so the partitions and
# macros are placed here already. The macro placement step places them
# again at the same spots.
source $::env(ENGINE_DIR)/macros.tcl
global plan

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

proc bit_range {name low high} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

proc layer_width {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    return [expr {double([$layer getWidth]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc put_pin {name edge layer_name position} {
    global plan
    lassign $plan(die) x0 y0 width height
    set wire [layer_width $layer_name]
    switch $edge {
        west {set location [list $x0 $position]}
        east {set location [list $width $position]}
        south {set location [list $position $y0]}
        north {set location [list $position $height]}
    }
    if {$edge in {west east}} {
        set size [list [expr {8 * $wire}] $wire]
    } else {
        set size [list $wire [expr {8 * $wire}]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# Pins go in order onto tracks of the layers between from and to, spread
# evenly and never on two neighbouring tracks.
proc spread_pins {ports edge layers from to} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set units [$tech getDbUnitsPerMicron]
    set slots {}
    foreach layer_name $layers {
        set grid [$block findTrackGrid [$tech findLayer $layer_name]]
        set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
        foreach track $tracks {
            set position [expr {double($track) / $units}]
            if {$position >= $from && $position <= $to} {
                lappend slots [list $position $layer_name]
            }
        }
    }
    set slots [lsort -real -index 0 $slots]
    set slot_count [llength $slots]
    set port_count [llength $ports]
    if {2 * $port_count > $slot_count} {
        error "$port_count pins need more than the $slot_count tracks on the $edge edge from $from to $to"
    }
    for {set i 0} {$i < $port_count} {incr i} {
        lassign [lindex $slots [expr {$i * $slot_count / $port_count + $slot_count / (2 * $port_count)}]] position layer_name
        put_pin [lindex $ports $i] $edge $layer_name $position
    }
}

lassign $plan(die) die_left die_bottom die_right die_top
lassign $plan(macro_size) macro_width macro_height
lassign $plan(macro_column) column_x column_y
set column_top [expr {$column_y + 5 * $plan(macro_pitch) + $macro_height}]
set logic_left [expr {$column_x + $macro_width + $::env(MACRO_ROWS_HALO_X)}]
set logic_right [expr {$die_right - 1.0}]

# Ingress on the west edge, each pin level with the merge pin it feeds and
# on the same layer, so the wire through the margin's port buffer runs
# straight. A port that reaches merge through other logic is spread over
# the span of merge's west pins.
set block [ord::get_db_block]
set merge [$block findInst u_merge]
set ingress [concat [port_bits ref_*] [port_bits evt_*]]
set loose {}
set lowest $die_top
set highest $die_bottom
foreach name $ingress {
    set net [[$block findBTerm $name] getNet]
    set target ""
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $merge} {
            set target $iterm
        }
    }
    if {$target eq ""} {
        lappend loose $name
        continue
    }
    set box [$target getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
    put_pin $name west [[$shape getTechLayer] getName] $y
    set lowest [expr {min($lowest, $y)}]
    set highest [expr {max($highest, $y)}]
}
if {[llength $loose]} {
    if {$lowest > $highest} {
        lassign $plan(u_merge) merge_x lowest
        set highest [expr {$lowest + [lindex $plan(merge_size) 1]}]
    }
    spread_pins $loose west {M4 M6} $lowest $highest
}

# egress on the east edge beside the macro column, which feeds its registers
set egress [concat egress_tvalid egress_tready [port_bits egress_tuser*] [port_bits egress_tdata*]]
spread_pins $egress east M4 $column_y $column_top

# register port on the north edge above the strip's logic
set registers [concat reg_req reg_write [port_bits reg_addr*] [port_bits reg_wdata*] reg_ack [port_bits reg_rdata*]]
spread_pins $registers north M5 $logic_left $logic_right

# South edge, at the channel mouths. Scan ports sit by the channel nearest
# their partitions, and clk_core at the middle of the channel between the
# bank columns, where its trunk starts.
lassign $plan(channel_merge_x) left right
set ports [concat [bit_range scan_in 12 13] [bit_range scan_out 12 13] \
    [bit_range scan_in 0 5] [bit_range scan_out 0 5]]
spread_pins $ports south M5 [expr {$left + 1}] [expr {$right - 1}]

lassign $plan(channel_column_x) left right
set middle [expr {($left + $right) / 2}]
spread_pins {rst_core_n test_mode scan_en} south M5 [expr {$left + 1}] [expr {$middle - 0.5}]
put_pin clk_core south M5 $middle
spread_pins {scan_in[14] scan_out[14]} south M5 [expr {$middle + 0.5}] [expr {$right - 1}]

lassign $plan(channel_east_x) left right
set ports [concat [bit_range scan_in 6 11] [bit_range scan_out 6 11]]
spread_pins $ports south M5 [expr {$left + 1}] [expr {$right - 1}]

spread_pins {clk_reg rst_reg_n scan_in[15] scan_out[15]} south M5 $logic_left $logic_right

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: $unplaced"
}
