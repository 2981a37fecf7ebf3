source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set macros [get_cells -hierarchical *u_regfile.u_macro]
foreach pattern {wdata_in* waddr_in* wen_in raddr_in* ren_in} {
    set pins [get_pins -of_objects $macros -filter "name =~ $pattern"]
    set worst_setup 1e9
    set worst_hold 1e9
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "INF" && $setup < $worst_setup} { set worst_setup $setup }
        if {$hold ne "INF" && $hold < $worst_hold} { set worst_hold $hold }
    }
    if {![llength $pins]} { error "no macro pin matches $pattern" }
    puts "macro pins $pattern: [llength $pins], worst setup $worst_setup, worst hold $worst_hold"
}
report_worst_slack -max
report_worst_slack -min
