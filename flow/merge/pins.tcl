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

# East edge, north to south: the buses to the north bank row (u_bank0 west,
# u_bank2 east), the event bus with clock, credits and test, then the buses
# to the south bank row (u_bank3 east, u_bank1 west). Each bus leaves in the
# half of the spine band that faces its bank, and the bus to the nearer
# (west) bank column lies outermost, so no dispatch bus crosses another bus
# or the event bus on its way to its bank. Half the M4 and M6 tracks of the
# spine band stay free for the engine's own wires.
proc dispatch_ports {bank} {
    set ports {}
    foreach field {valid op set* tag* ts* quote* slot*} {
        lappend ports {*}[port_bits dispatch${bank}_$field]
    }
    return $ports
}
set ports [concat [dispatch_ports 0] [dispatch_ports 2]]
foreach name {credit_window* credit_slot late* ready clk_core reset_n scan_en scan_in* scan_out* \
        event_valid event_slot* event_record*} {
    lappend ports {*}[port_bits $name]
}
lappend ports {*}[dispatch_ports 3] {*}[dispatch_ports 1]
place_edge_pins [lreverse $ports] east {M4 M6} $spine_bottom $spine_top 2

check_pins_placed
