# Opens a routed ECO round's session as flow/partition/eco.tcl does, times one
# endpoint at each corner, replays the round's repair (the same commands and
# margins) without writing anything, and times the endpoint again.
#
# Run through ORFS's run target with the top's configuration and a work
# folder of its own:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/engine/config.mk WORK_HOME=SCRATCH \
#       FLOW_VARIANT=replay ECO_SOURCE=ROUND_INPUT ECO_SDC=constraints/engine/engine.sdc \
#       RUN_SCRIPT=runs/scripts/eco_round_replay.tcl RUN_LOG_NAME_STEM=replay run
# with REPLAY_ENDPOINT (a pin name) in the environment.
#
# ECO_SOURCE       the round's input results folder (6_final.odb and .spef)
# REPLAY_ENDPOINT  the endpoint pin to time
# ECO_HOLD_MARGIN  the round's hold margin (the top's configuration sets it)
foreach name {ECO_SOURCE ECO_SDC REPLAY_ENDPOINT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_round_replay.tcl: $name is not set"
    }
}
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set endpoint [get_pins -quiet $::env(REPLAY_ENDPOINT)]
if {$endpoint eq ""} {
    error "eco_round_replay.tcl: no pin $::env(REPLAY_ENDPOINT)"
}

proc replay_report {label} {
    global endpoint
    foreach corner $::env(CORNERS) {
        puts "REPLAY $label corner $corner"
        report_checks -to $endpoint -path_delay min -corner $corner -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 3
    }
    report_worst_slack -min -digits 3
}
replay_report before

set hold_margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/partition/delay_cells.tcl
repair_design -slew_margin 15
repair_timing -setup -setup_margin 15 -hold_margin $hold_margin -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin $hold_margin -setup_margin 15 -repair_tns 100
replay_report "after repair"
