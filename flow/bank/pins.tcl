source $::env(PROJECT_ROOT)/flow/partition/floorplan.tcl

# Every port sits on the south edge, which faces the spine. West to east they
# follow the data: credits back to merge, the dispatch bus, clock and test,
# then the result bus and the eviction pulse toward egress.
set ports {}
lappend ports {*}[port_bits credit_window]
foreach field {valid op set* tag* ts* quote* slot*} {
    lappend ports {*}[port_bits dispatch_$field]
}
foreach name {clk_core reset_n scan_en scan_in* scan_out*} {
    lappend ports {*}[port_bits $name]
}
foreach field {valid slot* found ref_ts* quote* evt_ts*} {
    lappend ports {*}[port_bits result_$field]
}
lappend ports {*}[port_bits evict]

# The quote macros stand against the west and east edges, so the pins keep
# clear of them and of their halo.
lassign [core_box] core_left core_bottom core_right core_top
set quote_width [lindex [macro_size [lindex [macros_of fakeram_256x128] 0]] 0]
set from [expr {$core_left + $quote_width + 4}]
set to [expr {$core_right - $quote_width - 4}]

place_edge_pins $ports south M5 $from $to 2
check_pins_placed
