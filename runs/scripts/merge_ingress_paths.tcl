set root [file normalize [file join [file dirname [info script]] .. ..]]
set sdc [file join $root constraints merge func.sdc]
if {[info exists ::env(MERGE_SDC)] && $::env(MERGE_SDC) ne ""} {
    set sdc $::env(MERGE_SDC)
}
if {![file exists $sdc]} {
    error "no SDC at $sdc: run from runs/scripts of a checkout, or set MERGE_SDC"
}
set out $::env(MERGE_OUT)
file mkdir $out
set library /opt/orfs/flow/platforms/asap7/lib/NLDM

# libraries by corner
define_corners slow fast
foreach {corner key} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${key}_nldm_211120.lib.gz OA_${vt}_${key}_nldm_211120.lib.gz \
                SIMPLE_${vt}_${key}_nldm_211120.lib.gz INVBUF_${vt}_${key}_nldm_220122.lib.gz \
                SEQ_${vt}_${key}_nldm_220123.lib] {
            read_liberty -corner $corner [file join $library asap7sc7p5t_$name]
        }
    }
    read_liberty -corner $corner [file join $library fakeregfile_64x64.lib]
}

read_db $::env(MERGE_DB)
source /opt/orfs/flow/platforms/asap7/setRC.tcl

# Placement estimates under the SPEF, so that a net the SPEF lacks is not
# timed on wire-load models.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
if {[info exists ::env(MERGE_SPEF)] && $::env(MERGE_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(MERGE_SPEF)
    }
}

# the port budgets count from the built tree
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# reference register of the budgets
foreach key [array names ::clock_arrival::chosen] {
    puts "REFERENCE $key"
}
lassign [::clock_arrival::measure clk_core] clock pins means
dict for {corner mean} $means {
    puts "MEAN $corner [ps $mean] ps over [dict size $pins] registers"
}

# worst setup at SS
set report [file join $out setup_ss.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap input_pins fanout} \
    -format full_clock_expanded -digits 1 > $report
report_worst_slack -max -digits 1

# worst setup at SS by where the path starts
proc worst_from {label from} {
    set ends [find_timing_paths -from $from -path_delay max -corner slow -group_path_count 1]
    if {![llength $ends]} { return }
    set end [lindex $ends 0]
    puts [format "WORST from %s: %.1f ps %s -> %s" $label [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
worst_from registers [all_registers -clock_pins]
worst_from "ingress inputs" [get_ports {evt_t* ref_t*}]
set others {}
foreach input [all_inputs -no_clocks] {
    if {![string match evt_t* [get_full_name $input]] && ![string match ref_t* [get_full_name $input]]} {
        lappend others $input
    }
}
worst_from "other inputs" $others

# worst setup endpoint, and its input port
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1] 0]
set start [get_full_name [get_property $worst startpoint]]
set finish [get_full_name [get_property $worst endpoint]]
puts [format "WORST setup %.1f ps %s -> %s" [get_property $worst slack] $start $finish]
set port $start
if {[info exists ::env(MERGE_PORT)] && $::env(MERGE_PORT) ne ""} {
    set port $::env(MERGE_PORT)
}

# budgets as read
set written [file join $out budgets.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set budget_lines {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set_input_delay} $line] && [string first "\{$port\}" $line] >= 0} {
        lappend budget_lines $line
    }
}
close $channel
foreach line $budget_lines {
    puts "BUDGET $line"
}

# Follow an input through buffers and delay cells to the register it feeds.
proc follow_input {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set net [$bterm getNet]
    set chain {}
    for {set depth 0} {$depth < 16} {incr depth} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks $iterm }
        }
        if {[llength $sinks] != 1} { return [list $chain {}] }
        set iterm [lindex $sinks 0]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential]} {
            return [list $chain "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
        if {![regexp {^(BUF|HB)} $master]} { return [list $chain {}] }
        lappend chain [list [$inst getName] $master]
        set net [[$inst findITerm Y] getNet]
    }
    return [list $chain {}]
}

proc arrival_at {pin corner side} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::edges $vertex rise $side]
    dict for {key time} $times {
        if {[lindex $key 1] eq $corner} { return $time }
    }
    return ""
}

# clock arrival of each ingress capture register against the mean
set table [open [file join $out ingress_arrivals.tsv] w]
puts $table "port\tregister\thold_cells\thold_cell_names\tslow_offset_ps\tfast_offset_ps\tsetup_ss_ps\thold_ff_ps"
set groups {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(evt|ref)_t} $name]} continue
    lassign [follow_input $name] chain register
    if {$register eq ""} continue
    set clock_pin [regsub {/[^/]+$} $register /CLK]
    if {![dict exists $pins [get_pins $clock_pin]]} continue
    set corners [dict get $pins [get_pins $clock_pin]]
    set slow_offset [expr {[dict get $corners slow] - [dict get $means slow]}]
    set fast_offset [expr {[dict get $corners fast] - [dict get $means fast]}]
    set held {}
    foreach link $chain {
        lassign $link inst master
        if {[string match HB* $master]} { lappend held $inst }
    }
    set setup [get_property [lindex [find_timing_paths -from [get_ports $name] -to [get_pins $register] \
        -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [get_ports $name] -to [get_pins $register] \
        -path_delay min -corner fast] 0] slack]
    puts $table [join [list $name $register [llength $held] [join $held ,] [ps $slow_offset] [ps $fast_offset] \
        [format %.1f $setup] [format %.1f $hold]] \t]
    set group [regsub {\[.*} $name ""]
    dict lappend groups $group [list [llength $held] $slow_offset $fast_offset $setup $hold]
    set followed($name) [list $chain $register]
}
close $table

dict for {group entries} $groups {
    set cells 0
    set with 0
    set offsets {}
    set setups {}
    set holds {}
    foreach entry $entries {
        lassign $entry count slow_offset fast_offset setup hold
        incr cells $count
        if {$count} { incr with }
        lappend offsets $slow_offset
        lappend setups $setup
        lappend holds $hold
    }
    set offsets [lsort -real $offsets]
    puts [format "INGRESS %-10s %4d bits, %4d with hold cells, %5d hold cells, SS offset %s to %s ps, setup SS from %.1f ps, hold FF from %.1f ps" \
        $group [llength $entries] $with $cells [ps [lindex $offsets 0]] [ps [lindex $offsets end]] \
        [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
}

# the followed bit: its chain, clock arrival and slacks
if {![info exists followed($port)]} {
    puts "FOLLOW $port: no ingress register found"
    exit 0
}
lassign $followed($port) chain register
set clock_pin [regsub {/[^/]+$} $register /CLK]
puts "FOLLOW $port -> $register"
foreach link $chain {
    puts "FOLLOW cell [lindex $link 0] [lindex $link 1]"
}
foreach corner {slow fast} {
    foreach side {min max} {
        set time [arrival_at $clock_pin $corner $side]
        puts "FOLLOW clock $corner $side [ps $time] ps, mean [ps [dict get $means $corner]] ps"
    }
}

proc path_slacks {label port register} {
    set setup [get_property [lindex [find_timing_paths -from [get_ports $port] -to [get_pins $register] \
        -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [get_ports $port] -to [get_pins $register] \
        -path_delay min -corner fast] 0] slack]
    puts [format "SLACK %s: setup SS %.1f ps, hold FF %.1f ps" $label $setup $hold]
}

set detail [file join $out followed.rpt]
report_checks -from [get_ports $port] -to [get_pins $register] -path_delay max -corner slow \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 > $detail
report_checks -from [get_ports $port] -to [get_pins $register] -path_delay min -corner fast \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 >> $detail
path_slacks "with hold cells" $port $register

# the named hold cell at each delay cell's size, in this session only
if {[info exists ::env(MERGE_TRY)] && $::env(MERGE_TRY) ne ""} {
    set inst [get_cells $::env(MERGE_TRY)]
    set original [get_full_name [get_lib_cells -of_objects $inst]]
    foreach master {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        path_slacks "$::env(MERGE_TRY) as $master" $port $register
    }
    replace_cell $inst [lindex [get_lib_cells $original] 0]

    # A placement estimate after replace_cell stops with EST-0104, so the
    # removal below needs a session of its own.
    exit 0
}

# without the hold cells, in this session only
# The merged net keeps only its own part of the SPEF, so these figures are
# near, not exact.
set held {}
foreach link $chain {
    lassign $link inst master
    if {[string match HB* $master]} { lappend held $inst }
}
if {[llength $held]} {
    remove_buffers {*}$held
    estimate_parasitics -placement
    if {[info exists ::env(MERGE_SPEF)] && $::env(MERGE_SPEF) ne ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(MERGE_SPEF)
        }
    }
    path_slacks "without [llength $held] hold cells" $port $register
    report_checks -from [get_ports $port] -to [get_pins $register] -path_delay min -corner fast \
        -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 >> $detail
}
exit 0
