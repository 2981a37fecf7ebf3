# Flat timing of the top with every partition's netlist and parasitics, from
# each level's sign-off run (build/signoff/LEVEL by default).
#   FLAT_TIMING_RUNS  "LEVEL=FOLDER ...": another sign-off run folder for a
#                     level, as for a revision (layout/final.v and
#                     parasitics/CORNER.spef are read from it)
#   FLAT_TIMING_WORK  folder of the logs (default build/checks/flat_timing)
#   FLAT_TIMING_NETLISTS "LEVEL=NETLIST ...": netlists alone, an estimate
set root [file normalize [file join [file dirname [info script]] .. ..]]
set work [file join $root build checks flat_timing]
if {[info exists ::env(FLAT_TIMING_WORK)]} {
    set work [file normalize $::env(FLAT_TIMING_WORK)]
}
set signoff [file join $root build signoff]
set levels {engine bank merge}
foreach level $levels {
    set run($level) [file join $signoff $level]
}
if {[info exists ::env(FLAT_TIMING_RUNS)]} {
    foreach entry $::env(FLAT_TIMING_RUNS) {
        lassign [split $entry =] level path
        if {[lsearch -exact $levels $level] < 0 || $path eq ""} {
            puts "flat_timing: FAIL, cannot run: FLAT_TIMING_RUNS entry '$entry' names no level of $levels and a folder"
            exit 2
        }
        set run($level) [file normalize $path]
    }
}
set modes {func shift}
set corners {SS FF}
set crossings {
    merge bank
    bank merge
    bank engine
    engine bank
    merge engine
    engine merge
}

if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
} else {
    set flow_home /opt/orfs/flow
}
set library [file join $flow_home platforms asap7 lib NLDM]

set build [file dirname [file normalize [file join $root build x]]]

proc shown {path} {
    global root build
    return [string map [list $build/ build/ $root/ {}] [file normalize $path]]
}

proc level_of {name} {
    if {[string match u_merge/* $name]} {
        return merge
    }
    if {[string match u_bank?/* $name]} {
        return bank
    }
    return engine
}

if {[info exists ::env(FLAT_TIMING_SESSION)]} {
    set mode $::env(FLAT_TIMING_MODE)
    set corner $::env(FLAT_TIMING_CORNER)

    # libraries of the corner; the macros have a typical view only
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

    # the partitions' netlists first, so that the top links to them and not to an abstract
    foreach level {bank merge engine} {
        read_verilog $::env(FLAT_TIMING_NETLIST_$level)
    }
    link_design engine

    if {$::env(FLAT_TIMING_SPEF) eq "yes"} {
        read_spef [file join $run(engine) parasitics $corner.spef]
        foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
            read_spef -path $instance [file join $run(bank) parasitics $corner.spef]
        }
        read_spef -path u_merge [file join $run(merge) parasitics $corner.spef]
        set ::clock_tree_built 1
    }
    source [file join $root constraints engine $mode.sdc]

    # registers of each level
    set clock_pins [dict create engine {} bank {} merge {}]
    set data_pins [dict create engine {} bank {} merge {}]
    foreach pin [all_registers -clock_pins] {
        dict lappend clock_pins [level_of [get_full_name $pin]] $pin
    }
    foreach pin [all_registers -data_pins] {
        dict lappend data_pins [level_of [get_full_name $pin]] $pin
    }
    foreach level {engine bank merge} {
        puts "REGISTERS $level [llength [dict get $clock_pins $level]]"
    }

    set report [file join $work ${mode}_$corner.rpt]
    set channel [open $report w]
    close $channel
    foreach {check delay} {setup max hold min} {
        foreach {from to} [concat $crossings [list all all]] {
            if {$from eq "all"} {
                set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
            } elseif {[llength [dict get $clock_pins $from]] && [llength [dict get $data_pins $to]]} {
                set ends [find_timing_paths -from [dict get $clock_pins $from] -to [dict get $data_pins $to] \
                    -path_delay $delay -group_path_count 1 -sort_by_slack]
            } else {
                set ends {}
            }
            set worst ""
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < [get_property $worst slack]} {
                    set worst $end
                }
            }
            if {$worst eq ""} {
                puts "RESULT $check $from $to none"
                continue
            }
            set start [get_full_name [get_property $worst startpoint]]
            set finish [get_full_name [get_property $worst endpoint]]
            set slack [expr {[sta::time_ui_sta [get_property $worst slack]] * 1e9}]
            puts [format "RESULT %s %s %s %.4f %s %s" $check $from $to $slack $start $finish]
            if {$from eq "all"} {
                report_checks -path_delay $delay -fields {slew capacitance fanout} -digits 3 >> $report
            } else {
                report_checks -from [dict get $clock_pins $from] -to [dict get $data_pins $to] -path_delay $delay \
                    -fields {slew capacitance fanout} -digits 3 >> $report
            }
        }
    }
    exit 0
}

# inputs
file mkdir $work
set missing {}
if {[info exists ::env(FLAT_TIMING_NETLISTS)]} {
    set parasitics no
    foreach entry $::env(FLAT_TIMING_NETLISTS) {
        lassign [split $entry =] level path
        set netlist($level) [file normalize $path]
    }
    foreach level $levels {
        if {![info exists netlist($level)]} {
            puts "flat_timing: FLAT_TIMING_NETLISTS names no $level netlist"
            exit 2
        }
    }
} else {
    set parasitics yes
    foreach level $levels {
        set netlist($level) [file join $run($level) layout final.v]
        foreach corner $corners {
            set spef [file join $run($level) parasitics $corner.spef]
            if {![file exists $spef]} {
                lappend missing $spef
            }
        }
    }
}
foreach level $levels {
    if {[info exists netlist($level)] && ![file exists $netlist($level)]} {
        lappend missing $netlist($level)
    }
}
if {[llength $missing]} {
    foreach item $missing {
        puts "flat_timing: missing [shown $item]"
    }
    puts "flat_timing: FAIL, cannot run: [llength $missing] inputs missing (signoff writes them under its run folder, build/signoff/LEVEL/ by default)"
    exit 2
}
foreach level $levels {
    puts "flat_timing: $level [shown $netlist($level)]"
}
if {$parasitics eq "no"} {
    puts "flat_timing: ESTIMATE, no parasitics and ideal clocks; no figure here is a sign-off result"
}

# one session each
# A session with both corners gives every view the slow clock tree, so each
# mode and corner is timed in an sta of its own, started from here.
set rows {}
set failures 0
foreach mode $modes {
    foreach corner $corners {
        set ::env(FLAT_TIMING_SESSION) 1
        set ::env(FLAT_TIMING_MODE) $mode
        set ::env(FLAT_TIMING_CORNER) $corner
        set ::env(FLAT_TIMING_SPEF) $parasitics
        foreach level $levels {
            set ::env(FLAT_TIMING_NETLIST_$level) $netlist($level)
        }
        set log [file join $work ${mode}_$corner.log]
        set status [catch {exec sta -no_init -no_splash -exit -threads 3 [info script] > $log 2>@1} error]
        set channel [open $log]
        set text [read $channel]
        close $channel
        set results [regexp -all -inline -line {^RESULT .*$} $text]
        if {$status || [llength $results] != 2 * ([llength $crossings] / 2 + 1)} {
            puts "flat_timing: FAIL, the $mode $corner session stopped; see [shown $log]"
            foreach line [lrange [split [string trim $text] \n] end-4 end] {
                puts "    $line"
            }
            exit 2
        }
        foreach line $results {
            lappend rows [concat $mode $corner [lrange $line 1 end]]
        }
    }
}

# table
puts [format "%-6s %-6s %-6s %-16s %10s  %s" mode corner check crossing "slack ns" "worst path"]
foreach row $rows {
    lassign $row mode corner check from to slack start finish
    set crossing [expr {$from eq "all" ? "overall" : "$from->$to"}]
    if {$slack eq "none"} {
        puts [format "%-6s %-6s %-6s %-16s %10s  %s" $mode $corner $check $crossing none "no path: MISS"]
        incr failures
        continue
    }
    set mark [expr {$slack < 0 ? "  MISS" : ""}]
    puts [format "%-6s %-6s %-6s %-16s %10.4f  %s -> %s%s" $mode $corner $check $crossing $slack $start $finish $mark]
    if {$slack < 0} {
        incr failures
    }
}
set reports [shown $work]
if {$failures} {
    puts "flat_timing: FAIL, $failures of [llength $rows] rows missed; paths in $reports"
    exit 1
}
if {$parasitics eq "no"} {
    puts "flat_timing: PASS as an estimate only; paths in $reports"
} else {
    puts "flat_timing: PASS; paths in $reports"
}
exit 0
