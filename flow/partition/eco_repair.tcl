# Timing repair of a functional ECO on its routed wires. Each round extracts
# the routed database, repairs setup and hold on the changed logic alone,
# legalizes with the rest locked and routes again what it changed, until
# both slacks reach the level's exit margins or three rounds are spent.
#
# Each round runs in its own session (ECO_REPAIR_ROUND, 1 to 3, from
# flow/Makefile.eco), from the routed database and the changed nets that the
# round before it wrote, since a repair carried on in one session can stop
# on a route tree that an earlier round left stale (RSZ-0074). The session
# that ends the repair fills and writes the result.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set round [expr {[env_var_exists_and_non_empty ECO_REPAIR_ROUND] ? $::env(ECO_REPAIR_ROUND) : 1}]
if {$round < 1 || $round > 3} { error "ECO repair: round $round is not 1, 2 or 3" }
if {$round == 1} {
    log_cmd read_db $::env(RESULTS_DIR)/6_0_eco.odb
} else {
    log_cmd read_db $::env(OBJECTS_DIR)/eco_repair_[expr {$round - 1}].odb
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/partition/delay_cells.tcl
source $::env(ECO_PROCS)

set changed {}
if {$round == 1} {
    set listing [open $::env(RESULTS_DIR)/6_0_eco_nets.txt]
} else {
    set listing [open $::env(OBJECTS_DIR)/eco_repair_changed_[expr {$round - 1}].txt]
}
while {[gets $listing name] >= 0} { dict set changed $name 1 }
close $listing

# Routed wires are extracted with the platform's RCX rules, as the final
# report and sign-off do. Nets that repair changes are estimated from their
# placement until the next round extracts them. Extraction runs on a copy in
# its own session, because it rewrites the wires that it reads: the router
# then read zero-length segments and broken nets (DRT "pin not visited",
# 688,000 markers in its first pass).
proc eco_extract {label} {
    set ::env(ECO_EXTRACT_DB) $::env(OBJECTS_DIR)/eco_$label.odb
    set ::env(ECO_EXTRACT_SPEF) $::env(OBJECTS_DIR)/eco_$label.spef
    write_db $::env(ECO_EXTRACT_DB)
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(ECO_EXTRACT) >@ stdout 2>@ stderr
    file delete $::env(ECO_EXTRACT_DB)
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
    }

    # The port budgets take their reference register from the clock
    # arrivals at the time the SDC is read. Read before any parasitics, they
    # named a register 29 ps later than the routed layout's mean and read
    # -9.2 ps of hold at an untouched output (exact_match, egress_tdata[268],
    # +18.2 ps once read after them). Later rounds change no clock net.
    if {![info exists ::eco_sdc_read]} {
        log_cmd read_sdc $::env(ECO_SDC)
        set_propagated_clock [all_clocks]
        set ::eco_sdc_read 1
    }
    eco_slack $label
    return [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $::eco_exit_margin &&
                  [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::eco_exit_hold_margin}]
}

# A partition's repair ends only at a margin. Its paths read 4 to 6 ps worse
# in flat timing at the top than in its own run, because the top's tree, not
# the ideal driver of its own constraints, drives its clock pin: exact_match's
# bank read +4.4 ps of setup alone and -1.0 ps flat (inside u_bank1), and the
# base's merge +7.6 ps of hold alone and +3.6 ps flat. ECO_EXIT_MARGIN_PS
# (default 0, in the library's unit) is that margin; flow/Makefile.eco gives
# every level 10, the top too, so that a revised top keeps room for a later
# change.
set ::eco_exit_margin [expr {[env_var_exists_and_non_empty ECO_EXIT_MARGIN_PS] ? $::env(ECO_EXIT_MARGIN_PS) : 0}]

# ECO_EXIT_HOLD_MARGIN_PS (default: the exit margin) sets the hold side
# apart. A revised top starts from the checked base, which ends at 5 ps
# (ENGINE_CHECK_MARGIN_PS) and leaves untouched links between 5 and 10 ps:
# with 10 ps on both sides, exact_match's top spent three rounds on one of
# them (u_egress_output.egress_tdata[143] to egress_tdata[117]/SI, +7.92 ps
# in each) and changed no cell.
set ::eco_exit_hold_margin [expr {[env_var_exists_and_non_empty ECO_EXIT_HOLD_MARGIN_PS] ?
                                  $::env(ECO_EXIT_HOLD_MARGIN_PS) : $::eco_exit_margin}]
puts "ECO repair round $round ends at a setup slack of $::eco_exit_margin and a hold slack of $::eco_exit_hold_margin"

# The router can stop with DRT-1231 (a pin with no access point) on a net
# whose wires were kept beside the repair. Each such net is routed again
# from its guides, with the data nets of the cells beside its pin, and the
# route run again. The pin is read from this session's log.
proc eco_detailed_route {drc_report route_args} {
    set block [ord::get_db_block]
    set log_path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {![catch {log_cmd detailed_route -output_drc $drc_report {*}$route_args} message]} return
        if {$attempt == 4 || ![string match *DRT-1231* $message]} { error $message }
        set log_file [open $log_path]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log_file]]
        close $log_file
        set unrouted {}
        foreach {line pin} $pins {
            # The database may keep a name's escapes as the log prints them,
            # or, for a name from the RTL, none.
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ {}} $pin]] }
            if {$iterm eq "NULL"} { error "ECO route: pin $pin of DRT-1231 is not in the database" }
            set inst [$iterm getInst]
            dict set unrouted [[$iterm getNet] getName] [$iterm getNet]
            dict for {name net} [eco_beside [list $inst] {}] { dict set unrouted $name $net }
        }
        if {![dict size $unrouted]} { error "ECO route: DRT-1231 named no pin in $log_path" }
        puts "ECO detailed route stopped with DRT-1231, attempt $attempt: [dict size $unrouted] nets routed again"
        eco_unroute $unrouted
    }
}

# An endpoint can fail on a net outside the changed set, where its path
# shares cells that repair sped up (crossed_quote: -28 ps of hold at a
# register file's write address after setup repair on its write data), so
# the net into each endpoint below the exit margin joins the changed set.
# Within a round, where the rest is already held, the net and its driver are
# released too.
proc eco_free_failing {sides release} {
    upvar changed changed
    set freed {}
    foreach side $sides {
        set margin [expr {$side eq "min" ? $::eco_exit_hold_margin : $::eco_exit_margin}]
        foreach path_end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 10000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set sta_net [get_nets -quiet -of_objects [get_property $path_end endpoint]]
            if {$sta_net eq ""} continue
            set net [sta::sta_to_db_net $sta_net]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $changed [$net getName]]} continue
            dict set changed [$net getName] 1
            lappend freed $net
            if {!$release} continue
            $net setDoNotTouch 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] && [$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
                    $inst setDoNotTouch 0
                    lappend freed $inst
                }
            }
        }
    }
    return $freed
}

# Signal nets with two or more pins and no wires. Repair's trial moves, undone,
# can leave a net without its wires: exact_match's top lost those of _02037_
# (egress_tdata[143] to egress_tdata[117]/SI) in a round that changed no
# cell, and its sign-off found the net without parasitics and -1.6 ps of
# hold on it at FF.
proc eco_open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { dict set open [$net getName] $net }
    }
    return $open
}

set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]

# Setup is repaired to twice the exit margin, as the partitions' flow margin
# (20 ps) does, so that the routed result clears the exit margin in one round.
set setup_margin [expr {max($setup_margin, 2 * $::eco_exit_margin)}]

# the top keeps a small margin before routing and repairs its routed layout to ECO_HOLD_MARGIN
set hold_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
set route_args [list -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
set report [open $::env(REPORTS_DIR)/eco_repair.rpt [expr {$round == 1 ? "w" : "a"}]]

# This session's round. The repair ends at the exit margins, after a round
# that changed nothing, or after the third round; otherwise the next round
# follows in a new session.
set ends 1
set rounds_run [expr {$round - 1}]
if {![eco_extract routed_$round]} {
    set freed [llength [eco_free_failing {min max} 0]]
    puts "ECO round $round endpoint nets freed $freed"
    puts $report "round $round endpoint nets freed $freed"
    log_cmd global_route -start_incremental
    set before [eco_places]

    # Only new cells and cells on changed nets may change. Clock nets are
    # held with the rest, so the frozen tree stays as it is.
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} continue
        if {[$net getSigType] eq "CLOCK" || ![dict exists $changed [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        set free 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" &&
                [dict exists $changed [$net getName]]} {
                set free 1
                break
            }
        }
        if {!$free} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_design -slew_margin 15

    # Pin swaps, clones and buffer removal reconnect the held nets on a free
    # cell's other pins, which the database refuses (ODB-0372), so repair
    # sizes and buffers.
    set moves "vt_swap,sizeup,buffer"
    # From the second round on it only sizes: rebuffering on routed wires
    # can fail (RSZ-0075) and stop the repair on a net whose route tree it
    # left incomplete (RSZ-0074). The first round keeps the buffer, which
    # the patched cones need.
    if {$round > 1} { set moves "vt_swap,sizeup" }
    repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin \
        -repair_tns 100 -max_passes 20 -sequence $moves
    set late [eco_free_failing min 1]
    puts "ECO round $round hold endpoint nets freed after setup repair [llength $late]"
    puts $report "round $round hold endpoint nets freed after setup repair [llength $late]"
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -repair_tns 100
    foreach object $held { $object setDoNotTouch 0 }
    eco_legalize $before

    set touched {}
    set changed_insts {}
    set added 0
    set moved 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } else {
            lassign [dict get $before $name] master location
            if {$master ne [[$inst getMaster] getName]} {
                incr resized
            } elseif {$location ne [$inst getLocation]} {
                incr moved
            } else {
                continue
            }
        }
        lappend changed_insts $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
            dict set changed [$net getName] 1
        }
    }
    # nets that repair left without wires are routed again with the rest
    set opened {}
    dict for {name net} [eco_open_nets] {
        if {![dict exists $touched $name]} { dict set opened $name $net }
    }
    puts "ECO round $round nets without wires after repair [dict size $opened]"
    puts $report "round $round nets without wires after repair [dict size $opened]"

    if {![llength $changed_insts] && ![dict size $opened]} {
        # a round that changed nothing leaves the wires as they are, and the
        # next round would repair the same paths again
        puts "ECO round $round changed no cell, repair ends"
        puts $report "round $round changed no cell, repair ends"
        log_cmd global_route -end_incremental
    } else {
        set beside [eco_beside $changed_insts $touched]
        eco_unroute $touched
        eco_unroute $beside
        set rerouted [expr {[dict size $touched] + [dict size $beside] + [dict size $opened]}]
        foreach line [list "round $round cells added $added" "round $round cells moved $moved" \
                          "round $round cells resized $resized" "round $round nets rerouted $rerouted" \
                          "round $round nets rerouted, changed [dict size $touched]"] {
            puts "ECO $line"
            puts $report $line
        }
        flush $report

        log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_repair_congestion_$round.rpt
        eco_detailed_route $::env(REPORTS_DIR)/eco_repair_route_drc_$round.rpt $route_args
        write_db $::env(OBJECTS_DIR)/eco_repair_$round.odb
        set rounds_run $round
        if {$round < 3} {
            set listing [open $::env(OBJECTS_DIR)/eco_repair_changed_$round.txt w]
            foreach name [lsort [dict keys $changed]] { puts $listing $name }
            close $listing
            set ends 0
        } else {
            eco_extract routed_final
        }
    }
}
if {!$ends} {
    close $report
    puts "ECO round $round ends; round [expr {$round + 1}] runs in a new session"
    exit
}

# The whole repair's totals, from the rounds' lines in the report.
puts $report "rounds run $rounds_run"
close $report
set totals {added 0 moved 0 resized 0 rerouted 0}
set listing [open $::env(REPORTS_DIR)/eco_repair.rpt]
while {[gets $listing line] >= 0} {
    if {[regexp {^round \d+ cells (added|moved|resized) (\d+)$} $line -> key value] ||
        [regexp {^round \d+ nets (rerouted) (\d+)$} $line -> key value]} {
        dict incr totals $key $value
    }
}
close $listing
set report [open $::env(REPORTS_DIR)/eco_repair.rpt a]
dict for {key value} $totals { puts $report "cells or nets $key $value" }
close $report

# no signal net leaves the repair without wires
set open [eco_open_nets]
if {[dict size $open]} {
    error "ECO repair: [dict size $open] signal nets have no wires: [lrange [dict keys $open] 0 9]"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach stem {6_1_fill 6_final} {
    file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/$stem.sdc
}
