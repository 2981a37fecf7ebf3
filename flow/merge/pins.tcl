source $::env(PROJECT_ROOT)/flow/merge/plan.tcl

# ingress, west edge
foreach {stream from to} [list \
        evt $core_bottom $event_block_bottom \
        ref $reference_block_top $core_top] {
    set ports {}
    foreach field {tvalid tready tuser* tdata*} {
        lappend ports {*}[port_bits ${stream}_$field]
    }
    place_edge_pins $ports west {M4 M6} [expr {$from + 1}] [expr {$to - 1}] 2
}

# East edge, north to south: the buses to the north banks (u_bank0 and
# u_bank1), the event bus with clock, credits and test, then the buses to the
# south banks. Half the M4 and M6 tracks of the spine band stay free for the
# engine's own wires.
set ports {}
foreach bank {0 1} {
    foreach field {valid op set* tag* ts* quote* slot*} {
        lappend ports {*}[port_bits dispatch${bank}_$field]
    }
}
foreach name {credit_window* credit_slot late* ready clk_core reset_n scan_en scan_in* scan_out* \
        event_valid event_slot* event_record*} {
    lappend ports {*}[port_bits $name]
}
foreach bank {2 3} {
    foreach field {valid op set* tag* ts* quote* slot*} {
        lappend ports {*}[port_bits dispatch${bank}_$field]
    }
}
place_edge_pins [lreverse $ports] east {M4 M6} $spine_bottom $spine_top 2

check_pins_placed
