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

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
    log_cmd write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
