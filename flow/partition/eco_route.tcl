# Routing of a functional ECO, in a session of its own after
# flow/partition/eco_function.tcl. That session leaves the patched,
# legalized database (6_0_eco_patched.odb), whose changed nets and the nets
# beside changed cells have lost their wires, and lists them
# (6_0_eco_route.txt, the changed ones alone in 6_0_eco_nets.txt). On the
# top (crossed_quote), ending the incremental global route in the patching
# session, after 1,039 cells and their nets had been removed with it open,
# stopped with a segmentation fault in GlobalRouter::updateDirtyRoutes.
#
# Here no cell is removed. A net freshly read is not routed again by the
# incremental global route when its pins are taken off and put back, nor
# when a cell on it moves ("rerouting 0 nets", seen on merge); a net made in
# the open incremental route is. So each changed data net, and each net
# with no guide (the patch's new nets), is remade under its own name with
# the same pins and kind, and the global route gives it new guides. The
# nets beside changed cells, and changed clock nets, which keep their pins
# and places, keep their stored guides, which the detailed route follows.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_0_eco_patched.odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set block [ord::get_db_block]
source $::env(ECO_PROCS)

proc eco_read_names {path} {
    set names {}
    set listing [open $path]
    while {[gets $listing name] >= 0} { lappend names $name }
    close $listing
    return $names
}
set names [eco_read_names $::env(RESULTS_DIR)/6_0_eco_route.txt]
set changed {}
foreach name [eco_read_names $::env(RESULTS_DIR)/6_0_eco_nets.txt] { dict set changed $name 1 }

log_cmd global_route -start_incremental
set remade 0
set kept 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO route: net $name of 6_0_eco_route.txt is not in the database" }
    if {[$net getWire] ne "NULL"} { error "ECO route: net $name still has its wires" }
    set guided [llength [$net getGuides]]
    if {$guided && ([$net getSigType] eq "CLOCK" || ![dict exists $changed $name])} {
        incr kept
        continue
    }
    set fresh [odb::dbNet_create $block eco_route_$remade]
    $fresh setSigType [$net getSigType]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { $fresh setNonDefaultRule $rule }
    if {[$net isDoNotTouch]} { $fresh setDoNotTouch 1 }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    incr remade
}
puts "ECO route: $remade nets remade for the global route, $kept keep their stored guides"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
# with no net remade the global route has nothing of its own to estimate
# the SDC follows the parasitics, as its port budgets take their reference
# register from the clock arrivals when it is read
if {$remade} {
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    log_cmd read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    eco_slack groute
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[catch {log_cmd detailed_route {*}$route_args} message]} {
    puts "ECO detailed route with the other wires kept stopped: $message"
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "ECO $count data nets to route again from their guides"
    set report [open $::env(REPORTS_DIR)/eco_function.rpt a]
    puts $report "data nets routed again after DRT stop $count"
    close $report
    log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/6_0_eco.odb
