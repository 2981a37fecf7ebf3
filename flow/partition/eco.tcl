# Timing ECO on the routed database of a level. It is a flow stage of its
# own: it reads base/6_final.odb with the SPEF of that run at both corners,
# repairs setup and hold with the routing in place, routes the touched nets
# again and writes 6_1_fill.odb in the variant "eco". ORFS's 6_report and gds
# steps on that variant then write the final database, SPEF, netlist and GDS.
#
# ECO_SOURCE  the routed run's results folder (base)
# ECO_SDC     the flow's SDC of the level
source $::env(SCRIPTS_DIR)/load.tcl

set source $::env(ECO_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source/6_final.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Fill cells come out, so that resized and new cells find room.
remove_fillers
log_cmd global_route -start_incremental

# Placement estimates first, then the SPEF over them: every routed net
# keeps its extracted parasitics, and the nets that the ECO creates or
# changes (clock splits, hold buffers) are estimated from placement. With
# the SPEF alone they were timed on wire-load models, with no wire at all:
# a split clock leaf in merge came out 38 ps late at FF after routing, and a
# counter bit behind it missed hold by 9.0 ps. The estimate comes after the
# incremental global route starts: before it, the route stopped with
# EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $source/6_final.spef
}

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/partition/delay_cells.tcl

proc eco_slack {label} {
    puts "ECO slack $label"
    report_worst_slack -max -digits 2
    report_tns -digits 2
    report_worst_slack -min -digits 2
}
eco_slack before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The chains are stitched after the flow buffered the ports, so the scan
# outputs leave straight from a flip-flop. Each gets an output buffer by its pin.
set units [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver ne "" && [string match BUF* [$driver getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set index [regsub -all {[^0-9]} [$bterm getName] ""]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]] \
        -buffer_name scan_out_buffer_$index -net_name scan_out_net_$index
}

# Clock leaves whose sinks lie far from their buffer miss the 60 ps clock
# slew limit at TT, which the flow does not load. The new leaf takes the
# tree's own leaf buffer: a BUFx12 on 19 flip-flops in merge gave 68.7 ps. Flip-flop clock pins more
# than 40 um from the buffer, by Manhattan distance, move to a new buffer at
# their centre. Only flip-flops move: a tree buffer or a clock gate moved
# behind a new buffer delays its whole subtree. In merge that put 34 ps on
# a gated branch behind clknet_1_0_0_clk_core, and a scan input into it
# missed hold by 23.5 ps after the ECO.
proc eco_flop_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && [regexp {^S?DFF|^SDF} [$master getName]]}]
}
# The tree builder's dummy loads (clkload*, a buffer that drives nothing)
# do not make a net a branch: in bank a gated leaf with one of them had its
# buffer 40 um from its twelve flip-flops and 67 ps of slew at TT.
proc eco_dummy_load {iterm} {
    set output [[$iterm getInst] findITerm Y]
    return [expr {$output ne "NULL" && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1)}]
}
# A group gets a copy of its leaf buffer on the leaf's own input net, so
# it keeps the leaf's depth. A buffer added below the leaf put a whole stage
# on its sinks: in merge a port register split off alone arrived 61.4 ps
# after the port registers' mean at SS, over the 58.8 ps port skew limit.
# A leaf driven by anything but a buffer gets a buffer below it, as before.
proc eco_clone_leaf {driver group iterms centre index} {
    set leaf [$driver getInst]
    set master [$leaf getMaster]
    set input [$leaf findITerm A]
    if {![string match BUF* [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        insert_buffer -load_pins $group -buffer_cell BUFx24_ASAP7_75t_L -location $centre \
            -buffer_name clock_split_$index -net_name clock_split_net_$index
        return
    }
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master clock_split_$index]
    set net [odb::dbNet_create $block clock_split_net_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$input getNet]
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [expr {round([lindex $centre 0] * $units)}] [expr {round([lindex $centre 1] * $units)}]
    $inst setPlacementStatus PLACED
}

set split 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[eco_flop_clock $iterm]} {
            lappend sinks $iterm
        } elseif {![eco_dummy_load $iterm]} {
            set leaf 0
        }
    }
    if {!$leaf} continue
    if {$driver eq "" || [llength $sinks] < 4} continue
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 40 * $units} {
            lappend far [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $iterm]
        }
    }

    # Far sinks can lie on both sides of the buffer: one new buffer at their
    # common centre left a merge leaf with sinks 90 um away and 75.6 ps of
    # slew at TT. Each group is the farthest sink left and those within
    # 30 um of it.
    while {[llength $far]} {
        set seed [lindex $far 0]
        set seed_distance 0
        foreach entry $far {
            lassign $entry x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $seed_distance} {
                set seed $entry
                set seed_distance $distance
            }
        }
        lassign $seed seed_x seed_y
        set group {}
        set group_iterms {}
        set rest {}
        set sum_x 0
        set sum_y 0
        foreach entry $far {
            lassign $entry x y pin iterm
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 30 * $units} {
                lappend group $pin
                lappend group_iterms $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set centre [list [expr {double($sum_x) / [llength $group] / $units}] [expr {double($sum_y) / [llength $group] / $units}]]
        eco_clone_leaf $driver $group $group_iterms $centre $split
        incr split
    }
}
puts "ECO $split clock leaves split"

# the leaf copies are made in odb, which the parasitics estimate does not follow
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $source/6_final.spef
}

# Slew and capacitance first (the scan enable tree among them), then setup
# with the flow's hold margin kept, then hold. The setup margin covers the
# difference between this extraction and sign-off's: after the first round
# sign-off still found a 6 ps miss on a path the flow had met. Slew is
# repaired with a 15% margin: after the first round's reroute, sign-off read
# 0.421 ns against 0.32 on three long scan links in merge that the global
# route's estimate had passed.
# The hold margin is the flow's unless the level sets ECO_HOLD_MARGIN (the
# top does, flow/engine/config.mk).
set eco_hold_margin $::env(HOLD_SLACK_MARGIN)
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_design -slew_margin 15
repair_timing -setup -setup_margin 15 -hold_margin $eco_hold_margin \
    -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 15 -repair_tns 100

# Only new and resized cells move: the rest is locked around legalisation.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
            [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# every net on a cell that was added, resized or moved loses its wires
proc eco_unroute_changed {before label} {
    set changed 0
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    puts "ECO $label: $changed cells added, resized or moved"
    puts "ECO $label: [dict size $touched] nets to route again"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

eco_legalize $before
eco_unroute_changed $before "repair"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

estimate_parasitics -global_routing
eco_slack groute

# The estimate above replaces the clock nets' routed parasitics with the
# global route's, and so reads hold on the old clock arrivals wrongly: in
# merge it read -39.4 ps on scan links where the SPEF read +15. A second
# hold round on it changed 1,424 cells at a 15 ps margin and 73 at 5 ps, and
# each time the incremental global route then overflowed (GRT-0116). The
# clock nets keep their routed wires below, so the SPEF's arrivals stand.

# Routed incrementally, the router stopped with DRT-1231 on pins next to the
# new cells, on nets whose wires had been kept, so every data wire is
# destroyed and the design is routed again from the global route's guides.
# The clock nets keep their wires unless the ECO touched them: rerouted, the
# leaves moved the arrivals at neighbouring flops apart, and short scan links
# that met hold with the flow's margin missed it at sign-off (bank -1.3 ps,
# merge -39.5 ps at FF after the first full reroute). Should the router stop
# with the clock wires in place, they are destroyed too and the route runs
# again, as before.
proc eco_destroy_wires {keep_clocks} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {$keep_clocks && [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
set kept 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { incr kept }
}
# ECO_KEEP_WIRES=1 keeps every untouched wire, for a round of few changes
# whose parasitics must stand as extracted (the top's second round).
if {[env_var_exists_and_non_empty ECO_KEEP_WIRES] && $::env(ECO_KEEP_WIRES)} {
    puts "ECO untouched wires kept, $kept clock nets among them"
} else {
    puts "ECO [eco_destroy_wires 1] data nets to route again from their guides, $kept clock nets keep their wires"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[catch {log_cmd detailed_route {*}$route_args} message]} {
    puts "ECO detailed route with the clock wires kept stopped: $message"
    puts "ECO [eco_destroy_wires 0] nets to route again, clock nets included"
    log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach stem {6_1_fill 6_final} {
    file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/$stem.sdc
}
if {[file exists $source/scan_chains.tsv]} {
    file copy -force $source/scan_chains.tsv $::env(RESULTS_DIR)/scan_chains.tsv
}
