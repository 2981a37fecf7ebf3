# Hold slack at FF (func) of every top endpoint fed from a partition output,
# timed two ways, for comparing the partitions' timing views with flat timing.
#
#   openroad -exit partition_hold_spread.tcl   (SPREAD_MODE=view)
#       SPREAD_TOP_ODB, SPREAD_TOP_SPEF: the top's routed database and FF SPEF
#       SPREAD_BANK_LIB, SPREAD_MERGE_LIB: the partitions' fast views
#   sta -exit partition_hold_spread.tcl        (SPREAD_MODE=flat)
#       SPREAD_TOP_NETLIST, SPREAD_BANK_NETLIST, SPREAD_MERGE_NETLIST and
#       SPREAD_TOP_SPEF, SPREAD_BANK_SPEF, SPREAD_MERGE_SPEF (FF)
#   SPREAD_OUT: a table of endpoint, startpoint and slack in ps
#
# The top's func SDC is read from constraints/engine. Every endpoint with a
# slack up to 200 ps is listed. A missing input stops the script.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set library /opt/orfs/flow/platforms/asap7/lib/NLDM
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "partition_hold_spread: $name is not set"
        exit 2
    }
    if {$name ne "SPREAD_OUT" && $name ne "SPREAD_MODE" && ![file exists $::env($name)]} {
        puts "partition_hold_spread: $name $::env($name) is missing"
        exit 2
    }
    return $::env($name)
}
set mode [need SPREAD_MODE]
set out [need SPREAD_OUT]
foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_FF_nldm_211120.lib.gz OA_${vt}_FF_nldm_211120.lib.gz \
            SIMPLE_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz SEQ_${vt}_FF_nldm_220123.lib] {
        read_liberty [file join $library asap7sc7p5t_$name]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty [file join $library $macro.lib]
}
set partitions {u_bank0 u_bank1 u_bank2 u_bank3 u_merge}
if {$mode eq "view"} {
    read_liberty [need SPREAD_BANK_LIB]
    read_liberty [need SPREAD_MERGE_LIB]
    read_db [need SPREAD_TOP_ODB]
    read_spef [need SPREAD_TOP_SPEF]
} elseif {$mode eq "flat"} {
    read_verilog [need SPREAD_BANK_NETLIST]
    read_verilog [need SPREAD_MERGE_NETLIST]
    read_verilog [need SPREAD_TOP_NETLIST]
    link_design engine
    read_spef [need SPREAD_TOP_SPEF]
    foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
        read_spef -path $instance [need SPREAD_BANK_SPEF]
    }
    read_spef -path u_merge [need SPREAD_MERGE_SPEF]
} else {
    puts "partition_hold_spread: SPREAD_MODE is view or flat, not '$mode'"
    exit 2
}
set ::clock_tree_built 1
source [file join $root constraints engine func.sdc]

set outputs {}
foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
}
if {![llength $outputs]} {
    puts "partition_hold_spread: no partition output pins"
    exit 2
}
set top_data {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match u_bank?/* $name] && ![string match u_merge/* $name]} {
        lappend top_data $pin
    }
}
set ends [find_timing_paths -through $outputs -to $top_data -path_delay min \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200]
if {![llength $ends]} {
    puts "partition_hold_spread: no path from a partition into the top's registers"
    exit 2
}
set channel [open $out w]
foreach end $ends {
    puts $channel [join [list [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] [format %.3f [get_property $end slack]]] \t]
}
close $channel
puts "partition_hold_spread: [llength $ends] endpoints in $out"
