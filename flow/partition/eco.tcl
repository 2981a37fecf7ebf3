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
foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $source/6_final.spef
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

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

# Fill cells come out, so that resized and new cells find room.
remove_fillers
log_cmd global_route -start_incremental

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

# Slew and capacitance first (the scan enable tree among them), then setup
# with the flow's hold margin kept, then hold.
repair_design
repair_timing -setup -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100

# Only new and resized cells move: the rest is locked around legalisation.
set locked {}
foreach inst [$block getInsts] {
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

# Every net on a cell that was added, resized or moved loses its wires, and
# so do the nets of its neighbours in the same and the adjacent rows. A new
# cell can take the access point of a neighbour's pin, and the router then
# stops with DRT-1231 on a net that was not otherwise touched.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    }
    lappend changed $inst
}
set reach [expr {round(1.0 * $units)}]
set row_height [expr {round(0.27 * $units)}]
set boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        dict lappend boxes $near [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
}
set touched {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $boxes $row]} continue
    set near 0
    foreach span [dict get $boxes $row] {
        if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} { set near 1; break }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
puts "ECO [llength $changed] cells added, resized or moved"
puts "ECO [dict size $touched] nets to route again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

estimate_parasitics -global_routing
eco_slack groute

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
log_cmd detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
