# Timing and layout views of a finished partition for the top, one corner a
# session. With several corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top, so the Makefile runs this
# script once for each corner with CORNERS set to that corner alone.
#
# VIEW_DIR     folder of the hand-off views
# VIEW_RESULTS folder of the database (default RESULTS_DIR)
# VIEW_SOURCE  stem of the database (default 6_final)
# VIEW_SDC     the view's constraints: the clock alone
# VIEW_LEF     1 in the one session that writes the abstract LEF
source $::env(SCRIPTS_DIR)/util.tcl

# Early clock-to-output arcs for the hold corner's timing view.
#
# write_timing_model gives each output the late (max) arrival of its
# clock-to-output path, even with one corner loaded: at FF the bank's result
# outputs read 7 to 13 ps later in the view than on their fastest path (the
# late path takes the other output edge, the larger pin capacitances and the
# slower slews down the clock tree). The top checks hold at the fast corner
# on this view, so it read the partitions' outputs that much later than flat
# timing does. This rewrites, in the view that write_timing_model wrote, each
# output's rising_edge and falling_edge tables: every value less the
# difference between the late and the early arrival at that output, for that
# output edge, at that table's load, timed in this same session. Setup read
# on the fast view is then up to that much optimistic; setup binds at the
# slow corner, hundreds of ps away from the fast corner's, and the slow view
# keeps the late arcs that it needs.
#
# view_hold_arcs LIB_FILE rewrites LIB_FILE in place; stops with an error on
# any table or line that it cannot read, and on an arc that it cannot time.
proc view_hold_arcs {lib_file} {
    # the clock of each clock port
    set clock_of [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of [get_full_name $source] $clock
        }
    }
    set channel [open $lib_file r]
    set lines [split [read $channel] \n]
    close $channel

    # first pass: the tables to rewrite, by pin, related pin and edge
    set pin ""
    set related ""
    set type ""
    set table ""
    set wanted [dict create]
    set loads_of [dict create]
    set positions ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
            if {$type in {rising_edge falling_edge}} {
                set these [lmap value [split $index ,] {string trim $value}]
                if {![dict exists $loads_of $pin]} {
                    dict set loads_of $pin $these
                } elseif {[dict get $loads_of $pin] ne $these} {
                    error "view_hold_arcs: $pin $table has loads {$these}, not {[dict get $loads_of $pin]}"
                }
                if {$positions eq ""} {
                    set positions [llength $these]
                } elseif {[llength $these] != $positions} {
                    error "view_hold_arcs: $pin $table has [llength $these] loads, not $positions"
                }
                if {![dict exists $clock_of $related]} {
                    error "view_hold_arcs: $pin's arc is related to $related, which has no clock"
                }
                dict set wanted $pin,$related,$table 1
            }
        } elseif {[regexp {^\s*values\(} $line]} {
            set table ""
        }
    }
    if {![dict size $wanted]} {
        error "view_hold_arcs: $lib_file has no clock-to-output arc"
    }

    # the late and early arrival of each wanted arc at each load
    set shift [dict create]
    set late_of [dict create]
    set worst_offset 0.0
    set ports {}
    dict for {key -} $wanted {
        lassign [split $key ,] port
        lappend ports $port
    }
    set ports [lsort -unique $ports]
    for {set position 0} {$position < $positions} {incr position} {
        foreach port $ports {
            set_load [lindex [dict get $loads_of $port] $position] [get_ports $port]
        }
        dict for {key -} $wanted {
            lassign [split $key ,] port related table
            set load [lindex [dict get $loads_of $port] $position]
            set edge [expr {$table eq "cell_rise" ? "-rise_to" : "-fall_to"}]
            set arrival {}
            foreach delay {max min} {
                set ends [find_timing_paths -from [dict get $clock_of $related] $edge [get_ports $port] \
                    -path_delay $delay -unconstrained -group_path_count 1]
                if {![llength $ends]} {
                    error "view_hold_arcs: no $delay path from [get_full_name [dict get $clock_of $related]] to $port ($table)"
                }
                lappend arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
            }
            lassign $arrival late early
            if {$early > $late} {
                error "view_hold_arcs: $port ($table) is early at $early and late at $late"
            }
            dict lappend shift $key [expr {$late - $early}]
            dict set late_of $key,$load $late
        }
    }
    set_load 0 [get_ports $ports]

    # second pass: rewrite the values
    set out {}
    set pin ""
    set related ""
    set table ""
    set changed 0
    set largest 0.0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set related ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
        } elseif {[regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> lead values tail]} {
            set key $pin,$related,$table
            if {[dict exists $wanted $key]} {
                set old [lmap value [split $values ,] {string trim $value}]
                set deltas [dict get $shift $key]
                if {[llength $old] != [llength $deltas]} {
                    error "view_hold_arcs: $key has [llength $old] values for [llength $deltas] loads"
                }
                set new {}
                foreach value $old delta $deltas load [dict get $loads_of $pin] {
                    set offset [expr {abs($value - [dict get $late_of $key,$load])}]
                    if {$offset > $worst_offset} {
                        set worst_offset $offset
                    }
                    lappend new [format %.5f [expr {$value - $delta}]]
                    if {$delta > $largest} {
                        set largest $delta
                    }
                }
                set line "${lead}values(\"[join $new ,]\")$tail"
                incr changed
            }
            set table ""
        }
        lappend out $line
    }
    if {$changed != [dict size $wanted]} {
        error "view_hold_arcs: rewrote $changed of [dict size $wanted] tables"
    }
    # the tables and this session's timing must be in one time unit; they
    # differed by up to 2.9 ps on bank, 8.4 ps on merge and 36 ps on the
    # top's scan outputs
    if {$worst_offset > 50.0} {
        error "view_hold_arcs: the late arrival differs from the table by $worst_offset, over 50"
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts [format "view_hold_arcs: %d tables of %d outputs set to the early arrival; largest shift %.2f ps; the late arrival differs from the table by up to %.2f ps" \
        $changed [llength $ports] $largest $worst_offset]
}


set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    error "views.tcl: CORNERS must name one corner, not '$view_corner'"
}
set stem [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
set level $::env(DESIGN_NAME)
set out $::env(VIEW_DIR)
file mkdir $out

set results [expr {[info exists ::env(VIEW_RESULTS)] ? $::env(VIEW_RESULTS) : $::env(RESULTS_DIR)}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $results/$stem.odb

# A view of the clock-tree database lets the top start before the partition
# is routed. It is estimated from placement, and is replaced by the routed
# partition's view before the top is signed off.
if {[file exists $results/$stem.spef]} {
    log_cmd read_spef $results/$stem.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    log_cmd estimate_parasitics -placement
}

# The view carries the partition's own delays only, so it is written from
# constraints/LEVEL/view.sdc and not from the flow's SDC: that SDC puts a
# BUFx4 driver on every input, the clock included, which write_timing_model
# would count into every arc (about 25 ps) and so make hold at the top look
# better than the layout is; and its derates are the top's to apply, since
# the top's SDC derates every cell, this one included.
log_cmd read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

log_cmd write_timing_model -library_name ${level}_$view_corner -cell_name $level \
    $out/${level}_$view_corner.lib

# The fast view serves hold, so its clock-to-output arcs are the early ones
# (view_hold_arcs, above).
if {$view_corner eq "fast"} {
    view_hold_arcs $out/${level}_$view_corner.lib
}

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
    log_cmd write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
