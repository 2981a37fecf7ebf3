# The top's constraints for its ECO check (flow/Makefile.eco): the flow's
# constraints, and, for each input that runs into a partition, a minimum
# input delay lowered so that the check's repair reads that input's hold
# as flat timing does.
#
# The port budgets count from the mean clock arrival at the registers. With
# the partitions as abstracts that mean is the top's own registers'; timed
# flat it is every register's, which is earlier, so an input into a
# partition reads better hold at the top than flat. For each port in the
# table of flow/engine/flat_hold.tcl, at the flow corner (CORNERS) where its
# flat slack is least, the top's worst hold slack into a partition pin less
# the flat slack is taken, where positive, off the port's minimum input
# delay by a second -min delay (-add_delay keeps the smaller). One delay
# serves both corners, taken at the binding corner, since the slow corner's
# difference is far larger and would pad inputs that meet hold flat.
# Sign-off and the hand-off constraints read constraints/engine/engine.sdc
# by mode, not this file.
#
# FLAT_HOLD_TABLE  the table of flow/engine/flat_hold.tcl; unset or empty,
#                  this file is the flow's constraints alone. The
#                  differences are kept in FLAT_HOLD_TABLE.offsets, which
#                  flat_hold.tcl removes when it writes the table.
source [file join [file dirname [file normalize [info script]]] .. .. constraints engine engine.sdc]

if {[info exists ::env(FLAT_HOLD_TABLE)] && $::env(FLAT_HOLD_TABLE) ne ""} {
    set flat_corner_of {slow SS fast FF}
    set flat_slack [dict create]
    set channel [open $::env(FLAT_HOLD_TABLE)]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} {
            close $channel
            error "check.sdc: cannot read '$line' in $::env(FLAT_HOLD_TABLE)"
        }
        lassign $line port corner slack
        dict set flat_slack $port $corner $slack
    }
    close $channel
    if {![dict size $flat_slack]} {
        error "check.sdc: $::env(FLAT_HOLD_TABLE) names no port"
    }

    # The difference belongs to the views against the flat netlist, not to
    # the input's wire, so it is measured once, in the first session that
    # reads the table, and kept beside it: measured again in a later round,
    # it would take back what the earlier rounds padded.
    set offsets_file $::env(FLAT_HOLD_TABLE).offsets
    set offsets [dict create]
    if {[file exists $offsets_file]} {
        set channel [open $offsets_file]
        while {[gets $channel line] >= 0} {
            if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                close $channel
                error "check.sdc: cannot read '$line' in $offsets_file"
            }
            dict set offsets {*}$line
        }
        close $channel
        if {[dict size $offsets] != [dict size $flat_slack]} {
            error "check.sdc: $offsets_file has [dict size $offsets] ports, the table [dict size $flat_slack]"
        }
        set measured 0
    } else {
        set partition_pins [get_pins -of_objects [get_cells {u_merge u_bank0 u_bank1 u_bank2 u_bank3}] \
                                -filter "direction == input"]
        dict for {port by_corner} $flat_slack {
            # the corner where the port's flat hold slack is least binds
            set binding ""
            foreach name $::env(CORNERS) {
                if {![dict exists $flat_corner_of $name]} {
                    error "check.sdc: corner $name is neither slow nor fast"
                }
                set flat_name [dict get $flat_corner_of $name]
                if {![dict exists $by_corner $flat_name]} {
                    error "check.sdc: $port has no flat slack at $flat_name"
                }
                if {$binding eq "" ||
                    [dict get $by_corner $flat_name] < [dict get $by_corner [dict get $flat_corner_of $binding]]} {
                    set binding $name
                }
            }
            set ends [find_timing_paths -from [get_ports $port] -to $partition_pins -path_delay min \
                          -scenes $binding -group_path_count 1]
            if {![llength $ends]} {
                error "check.sdc: no hold path from $port into a partition at $binding"
            }
            dict set offsets $port [expr {[get_property [lindex $ends 0] slack] -
                                          [dict get $by_corner [dict get $flat_corner_of $binding]]}]
        }
        set channel [open $offsets_file w]
        dict for {port lower} $offsets { puts $channel [list $port $lower] }
        close $channel
        set measured 1
    }

    set lowered 0
    set largest 0.0
    dict for {port lower} $offsets {
        if {$lower > 0} {
            # every input into a partition has its budget on clk_core
            if {[string match reg_* $port] || $port in {rst_reg_n scan_in[15]}} {
                error "check.sdc: $port has its budget on clk_reg, and no path into a partition was expected"
            }
            set_input_delay {*}$core_outside -min -add_delay [expr {-$lower}] [get_ports $port]
            incr lowered
            set largest [expr {max($largest, $lower)}]
        }
    }
    puts [format "check.sdc: %d of %d inputs into the partitions read at their flat hold; largest change %.1f ps (%s)" \
              $lowered [dict size $flat_slack] $largest [expr {$measured ? "measured" : "read from [file tail $offsets_file]"}]]
}
