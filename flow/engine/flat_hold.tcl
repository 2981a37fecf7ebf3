# Hold of the block's inputs into the partitions, timed flat, for the top's
# ECO check (flow/Makefile.eco).
#
# The port budgets count from the mean clock arrival at the registers
# (constraints/engine/engine.sdc). In the top's own sessions the partitions
# are abstracts, so that mean is the top's own registers'; timed flat it is
# every register's, and the partitions' registers are clocked earlier on
# average than the top's. An input that runs straight into a partition is
# therefore launched earlier flat than the top's repair assumes, and only
# flat timing gives its true hold margin.
#
# This script writes, for every input port whose paths end inside a
# partition, its worst hold slack there for each corner, the worst over
# the modes func and shift. flow/engine/check.sdc reads the table and
# lowers each such port's minimum input delay in the check's repair by
# the difference between the top's slack and this one, so that the repair
# sees the flat slack.
#
# Run with sta. Environment:
#   FLAT_HOLD_TOP      the top's results folder (6_final.v, 6_final.spef)
#   FLAT_HOLD_BANK     bank's views folder (bank.v, bank.spef)
#   FLAT_HOLD_MERGE    merge's views folder (merge.v, merge.spef)
#   FLAT_HOLD_TABLE    the table to write
#   FLAT_HOLD_THREADS  threads of each session (default 2)
# The kit has one set of extraction rules, so one SPEF serves both corners.
set script [file normalize [info script]]
set root [file normalize [file join [file dirname $script] .. ..]]
set modes {func shift}
set corners {SS FF}
if {[info exists ::env(FLOW_HOME)]} {
    set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
} else {
    set library /opt/orfs/flow/platforms/asap7/lib/NLDM
}

if {[info exists ::env(FLAT_HOLD_SESSION)]} {
    set mode $::env(FLAT_HOLD_MODE)
    set corner $::env(FLAT_HOLD_CORNER)
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                SIMPLE_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty [file join $library asap7sc7p5t_$name]
        }
    }
    foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
        read_liberty [file join $library $macro.lib]
    }
    read_verilog [file join $::env(FLAT_HOLD_BANK) bank.v]
    read_verilog [file join $::env(FLAT_HOLD_MERGE) merge.v]
    read_verilog [file join $::env(FLAT_HOLD_TOP) 6_final.v]
    link_design engine
    read_spef [file join $::env(FLAT_HOLD_TOP) 6_final.spef]
    foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
        read_spef -path $instance [file join $::env(FLAT_HOLD_BANK) bank.spef]
    }
    read_spef -path u_merge [file join $::env(FLAT_HOLD_MERGE) merge.spef]
    set ::clock_tree_built 1
    source [file join $root constraints engine $mode.sdc]

    set inside {}
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[string match u_merge/* $name] || [string match u_bank?/* $name]} {
            lappend inside $pin
        }
    }
    if {![llength $inside]} {
        puts "flat_hold: no partition register in the flat netlist"
        exit 2
    }
    set count 0
    foreach end [find_timing_paths -from [all_inputs] -to $inside -path_delay min -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set port [get_full_name [get_property $end startpoint]]
        set slack [get_property $end slack]
        if {![info exists worst($port)] || $slack < [lindex $worst($port) 0]} {
            set worst($port) [list $slack [get_full_name [get_property $end endpoint]]]
        }
        incr count
    }
    foreach port [lsort [array names worst]] {
        puts [format "FLAT %s %s %s %.2f %s" $mode $corner $port [lindex $worst($port) 0] [lindex $worst($port) 1]]
    }
    puts "flat_hold: $mode $corner, $count endpoints, [array size worst] ports"
    exit 0
}

foreach name {FLAT_HOLD_TOP FLAT_HOLD_BANK FLAT_HOLD_MERGE FLAT_HOLD_TABLE} {
    if {![info exists ::env($name)]} {
        puts "flat_hold: $name is not set"
        exit 2
    }
}
set inputs [list [file join $::env(FLAT_HOLD_TOP) 6_final.v] [file join $::env(FLAT_HOLD_TOP) 6_final.spef] \
    [file join $::env(FLAT_HOLD_BANK) bank.v] [file join $::env(FLAT_HOLD_BANK) bank.spef] \
    [file join $::env(FLAT_HOLD_MERGE) merge.v] [file join $::env(FLAT_HOLD_MERGE) merge.spef]]
foreach input $inputs {
    if {![file exists $input]} {
        puts "flat_hold: $input is missing"
        exit 2
    }
}
set threads [expr {[info exists ::env(FLAT_HOLD_THREADS)] ? $::env(FLAT_HOLD_THREADS) : 2}]
set table $::env(FLAT_HOLD_TABLE)
file mkdir [file dirname $table]
# the differences that flow/engine/check.sdc measured on the last table
file delete -force $table.offsets

# one sta a mode and corner, all four at once
set ::env(FLAT_HOLD_SESSION) 1
set running {}
foreach mode $modes {
    foreach corner $corners {
        set ::env(FLAT_HOLD_MODE) $mode
        set ::env(FLAT_HOLD_CORNER) $corner
        set log $table.${mode}_$corner.log
        lappend running [list $mode $corner $log \
            [open "|sta -no_init -no_splash -exit -threads $threads $script 2>@1" r]]
    }
}
# each session's output is read to its end in turn; the others run on
foreach session $running {
    lassign $session mode corner log channel
    set text [read $channel]
    set output [open $log w]
    puts -nonewline $output $text
    close $output
    if {[catch {close $channel} message]} {
        puts "flat_hold: the $mode $corner session stopped: [string range $message 0 200]; see $log"
        exit 2
    }
}

# worst over the modes, for each port and corner
set ports {}
foreach session $running {
    lassign $session mode corner log
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line "^flat_hold: $mode $corner, \\d+ endpoints, (\\d+) ports$" $text -> found] || !$found} {
        puts "flat_hold: the $mode $corner session gave no table; see $log"
        exit 2
    }
    foreach {line port slack endpoint} [regexp -all -inline -line {^FLAT \S+ \S+ (\S+) (\S+) (\S+)$} $text] {
        dict lappend ports $port $corner $slack $endpoint
        if {![info exists worst($port,$corner)] || $slack < [lindex $worst($port,$corner) 0]} {
            set worst($port,$corner) [list $slack $endpoint $mode]
        }
    }
}
set channel [open $table w]
puts $channel "# port corner flat_hold_slack_ps mode endpoint (flow/engine/flat_hold.tcl)"
set least ""
foreach port [lsort [dict keys $ports]] {
    foreach corner $corners {
        if {![info exists worst($port,$corner)]} {
            puts "flat_hold: $port has no path at $corner"
            exit 2
        }
        lassign $worst($port,$corner) slack endpoint mode
        puts $channel "$port $corner $slack $mode $endpoint"
        if {$least eq "" || $slack < [lindex $least 0]} {
            set least [list $slack $port $corner $mode $endpoint]
        }
    }
}
close $channel
puts "flat_hold: [dict size $ports] ports into the partitions; worst [lindex $least 0] ps ([lrange $least 1 end])"
exit 0
