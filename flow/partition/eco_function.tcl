# Functional ECO on the routed database of a level. The patched RTL's
# netlist (1_2_yosys.v of this variant) is compared with the base's by
# flow/partition/eco_cones.py, the changed cones are copied in with every
# existing cell locked, and only the changed nets are routed again. ORFS's
# 6_report and gds steps on the variant then write the final views.
source $::env(SCRIPTS_DIR)/load.tcl

set source $::env(ECO_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source/6_final.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
set db [ord::get_db]

# patch from the two netlists
set net_list $::env(OBJECTS_DIR)/eco_nets.txt
set listing [open $net_list w]
foreach net [$block getNets] { puts $listing [string map {\\ {}} [$net getName]] }
close $listing

set libraries [lsearch -all -inline -regexp $::env(SLOW_LIB_FILES) {asap7sc7p5t_(AO|OA|INVBUF|SIMPLE)_}]
set lefs [list {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
set patch $::env(OBJECTS_DIR)/eco_patch.tcl
puts [exec python3 $::env(ECO_CONES) $::env(ECO_BASE_NETLIST) \
    $::env(RESULTS_DIR)/1_2_yosys.v $patch --nets $net_list --lef {*}$lefs --liberty {*}$libraries 2>@1]
source $patch
if {[llength $eco_removed_flops]} {
    puts "ECO registers gone from the patched netlist stay in place, on their chains: $eco_removed_flops"
}

remove_fillers
log_cmd global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/partition/delay_cells.tcl

source $::env(ECO_PROCS)
eco_slack before

set before [eco_places]

# names without the escapes that the database keeps
set instances {}
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set instances $name $inst
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
        dict set registers [lindex [split $name \$] 0] $inst
    }
}
set nets {}
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}
set touched {}

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

proc eco_pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc eco_escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# database net of a leaf or a copied net
set tie_count 0
proc eco_net {leaf} {
    lassign $leaf kind name pin
    switch $kind {
        net {
            if {![dict exists $::nets $name]} {
                dict set ::nets $name [odb::dbNet_create $::block $name]
            }
            return [dict get $::nets $name]
        }
        base {
            return [dict get $::nets $name]
        }
        reg - new {
            set inst [dict get $::registers $name]
            return [eco_pin_net [$inst findITerm $pin] [$inst getName]_$pin]
        }
        macro {
            set inst [dict get $::instances $name]
            return [eco_pin_net [$inst findITerm $pin] eco_[$inst getId]_$pin]
        }
        port {
            set bterm [$::block findBTerm $name]
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        const {
            set cell [expr {$name ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}]
            set tie [odb::dbInst_create $::block [$::db findMaster [lindex $cell 0]] eco_tie_$::tie_count]
            set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
            incr ::tie_count
            [$tie findITerm [lindex $cell 1]] connect $net
            return $net
        }
    }
    error "ECO: leaf $leaf has no net in the database"
}

# new registers, as scan flip-flops like the flow's own
set scan_enable [[$block findBTerm scan_en] getNet]
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master connections
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive threshold]} {
        error "ECO: no scan twin for $master ($name)"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$threshold] [eco_escape $name]]
    dict set registers [lindex [split $name \$] 0] $inst
    dict set instances $name $inst
    lappend new_flops $inst
}

# copied gates
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend new_cells $inst
    foreach {pin leaf} $connections {
        [$inst findITerm $pin] connect [eco_net $leaf]
    }
}

# changed points take their new cones
set swept_nets {}
foreach point $eco_points {
    lassign $point kind name pin leaf
    set net [eco_net $leaf]
    if {$kind eq "cell"} {
        if {[dict exists $registers $name]} {
            set inst [dict get $registers $name]
        } else {
            set inst [dict get $instances $name]
        }
        set iterm [$inst findITerm $pin]
    } else {
        set bterm [$block findBTerm $name]
        set iterm ""
        foreach candidate [[$bterm getNet] getITerms] {
            if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
                set iterm [[$candidate getInst] findITerm A]
            }
        }
        if {$iterm eq ""} {
            eco_touch [$bterm getNet]
            lappend swept_nets [$bterm getNet]
            $bterm disconnect
            $bterm connect $net
            continue
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        lappend swept_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

foreach flop $eco_flops inst $new_flops {
    if {$flop eq ""} break
    foreach {pin leaf} [lindex $flop 2] {
        if {$pin in {CLK SE}} continue
        [$inst findITerm $pin] connect [eco_net $leaf]
    }
    [$inst findITerm SE] connect $scan_enable
}

# gates left without a load go, back to the registers
set removed 0
set work [lmap net $swept_nets {$net getName}]
while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend drivers $iterm }
    }
    if {$loads} continue
    foreach iterm $drivers {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                eco_touch [$input getNet]
                lappend work [[$input getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    if {![llength [$net getITerms]]} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "ECO $removed cells removed with no load left"

# Each new cell starts at the centre of the nets it connects to, placed
# cells first, then again with the new cells' first places. An input net
# counts at its driver and the output net at its loads, each net once: with
# every pin counted, a wide input net (a timestamp bit with twenty loads)
# drew a gate 14 um away from its only load.
proc eco_pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list $x $y]
}

proc eco_centre {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set input [$iterm isInputSignal]
        set net_x 0
        set net_y 0
        set pins 0
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
            if {$input != [$other isOutputSignal]} continue
            lassign [eco_pin_xy $other] x y
            set net_x [expr {$net_x + $x}]
            set net_y [expr {$net_y + $y}]
            incr pins
        }
        foreach bterm [$net getBTerms] {
            if {$input != ([$bterm getIoType] eq "INPUT")} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set net_x [expr {$net_x + [$box xCenter]}]
            set net_y [expr {$net_y + [$box yCenter]}]
            incr pins
        }
        if {!$pins} continue
        set sum_x [expr {$sum_x + double($net_x) / $pins}]
        set sum_y [expr {$sum_y + double($net_y) / $pins}]
        incr count
    }
    if {!$count} { return {} }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
set new_insts [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]
set core [$block getCoreArea]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set centre [eco_centre $inst $placed]
        if {![llength $centre]} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} {
        $inst setLocation [$core xCenter] [$core yCenter]
        $inst setPlacementStatus PLACED
    }
}

# New flip-flops join the nearest leaf of their own clock and enter the
# scan chain ahead of the nearest flip-flop on that leaf, so that the link
# needs no hold delay.
proc eco_clock_leaves {net} {
    set leaves {}
    set work [list $net]
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        set flops {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                lappend flops [$iterm getInst]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
                }
            }
        }
        if {[llength $flops]} { lappend leaves [list $net $flops] }
    }
    return $leaves
}

set scan_rows {}
set chain_file $source/scan_chains.tsv
set chains [open $chain_file]
gets $chains
while {[gets $chains line] >= 0} { lappend scan_rows [split $line \t] }
close $chains

foreach flop $eco_flops inst $new_flops {
    if {$flop eq ""} break
    set clock_net [eco_net [dict get [lindex $flop 2] CLK]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance ""
    foreach leaf [eco_clock_leaves $clock_net] {
        lassign $leaf net flops
        foreach other $flops {
            if {$other eq $inst} continue
            lassign [$other getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $net $other]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "ECO: no clock leaf for [$inst getName]" }
    lassign $best leaf_net neighbour
    [$inst findITerm CLK] connect $leaf_net
    eco_touch $leaf_net

    set link [[$neighbour findITerm SI] getNet]
    [$neighbour findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    [$neighbour findITerm SI] connect [eco_pin_net [$inst findITerm QN] [$inst getName]_QN]
    eco_touch $link
    eco_touch [[$inst findITerm QN] getNet]

    set neighbour_name [string map {\\ {}} [$neighbour getName]]
    set index [lsearch -exact -index 2 $scan_rows $neighbour_name]
    lassign [lindex $scan_rows $index] chain position
    set scan_rows [linsert $scan_rows $index [list $chain $position [string map {\\ {}} [$inst getName]]]]
    puts "ECO [$inst getName] on [$leaf_net getName], scan chain $chain ahead of $neighbour_name"
}
set order [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order "chain\tposition\tinstance"
set counters {}
foreach row $scan_rows {
    lassign $row chain position name
    dict incr counters $chain
    puts $order "$chain\t[expr {[dict get $counters $chain] - 1}]\t$name"
}
close $order

eco_legalize $before
estimate_parasitics -placement
eco_slack patched

# Repair reaches the new logic alone: every net that the patch did not
# touch is dont_touch. Held as instances instead, repair_design stopped
# (RSZ-3006) on a reused base net whose old loads it could not buffer.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
repair_design -slew_margin 15
repair_timing -setup -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -repair_tns 100
foreach net $held { $net setDoNotTouch 0 }
eco_legalize $before

# report of the change, then every changed net loses its wires
set added 0
set moved 0
set resized 0
set changed_insts {}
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
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
}

set beside [eco_beside $changed_insts $touched]
eco_unroute $touched
eco_unroute $beside

set report [open $::env(REPORTS_DIR)/eco_function.rpt w]
foreach line [list "cells added $added" "cells moved $moved" "cells resized $resized" \
                  "cells removed $removed" "nets rerouted [expr {[dict size $touched] + [dict size $beside]}]" \
                  "nets rerouted, changed [dict size $touched]" \
                  "nets rerouted, beside changed cells [dict size $beside]" \
                  "registers added [llength $new_flops]" "points changed [llength $eco_points]"] {
    puts "ECO $line"
    puts $report $line
}
close $report

# The patched, legalized database goes to a session of its own for routing
# (flow/partition/eco_route.tcl). On the top (crossed_quote), ending the
# incremental global route in this session, after 1,039 cells and their nets
# had been removed with it open, stopped with a segmentation fault in
# GlobalRouter::updateDirtyRoutes.
set listing [open $::env(RESULTS_DIR)/6_0_eco_route.txt w]
foreach name [lsort [concat [dict keys $touched] [dict keys $beside]]] { puts $listing $name }
close $listing

# the changed nets, for the repair after routing
set listing [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $listing $name }
close $listing
write_db $::env(RESULTS_DIR)/6_0_eco_patched.odb
