# Trial: round 2 of the ECO repair of a revised top, from the round-1 routed
# database, in a new session (run record "Release 1.1 build", section Second
# start: continuation on 4b061e2). Run through the ORFS run target of the
# revision (RUN_SCRIPT=this file) with TRIAL_DB, TRIAL_SPEF, TRIAL_NETS (the
# changed-net list) and TRIAL_VARIANT: A as the script does, A2 with a global
# route started and ended first, B with the estimate and SPEF read again after
# the incremental route starts, C as A2 with TRIAL_CELL resized and back under
# it, D as C and B.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/partition/delay_cells.tcl
source $::env(ECO_PROCS)
set changed {}
set listing [open $::env(TRIAL_NETS)]
while {[gets $listing name] >= 0} { dict set changed $name 1 }
close $listing
set variant $::env(TRIAL_VARIANT)
proc read_par {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(TRIAL_SPEF) }
}
if {$variant in {C D}} {
  global_route -start_incremental
  set i [$block findInst $::env(TRIAL_CELL)]; set m [$i getMaster]
  $i swapMaster [[ord::get_db] findMaster $::env(TRIAL_OTHER_MASTER)]; $i swapMaster $m
  global_route -end_incremental
}
puts "TRIAL have_routes [grt::have_routes]"
read_par
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
if {$variant in {B D}} { read_par }
puts "TRIAL have_routes at repair [grt::have_routes]"
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[$net getSigType] eq "CLOCK" || ![dict exists $changed [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set free 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [dict exists $changed [$net getName]]} { set free 1; break }
    }
    if {!$free} { $inst setDoNotTouch 1 }
}
repair_design -slew_margin 15
repair_timing -setup -setup_margin 20 -hold_margin 10 -repair_tns 100 -max_passes 20 -sequence "vt_swap,sizeup,buffer"
puts "TRIAL $variant setup repair finished"
report_worst_slack -max
