global macro_clocks
set block [ord::get_db_block]

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaves of the register trees, which the builder names after their root
# net (clk_core_regs beside the partitions' clk_core tree)
proc register_leaves {net_name} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match "clknet_leaf_*_${net_name}*" [$net getName]]} {
            continue
        }
        set registers 0
        foreach sink [$net getITerms] {
            if {[[[$sink getInst] getMaster] isBlock]} {
                set registers 0
                break
            }
            incr registers
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# Each egress macro gets a clock buffer of its own beside its clock pins, a
# twin of a leaf buffer on the same input net. Of the six leaves nearest to
# the macro, the twin copies the one whose output comes closest to the
# registers' mean arrival, so the macro sits at the registers' depth. The
# leaves of the gated and free trees differ widely in arrival, so the
# nearest leaf alone can leave a macro far off its registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macros [dict create]
foreach entry $macro_clocks {
    lassign $entry inst_name pin net_name
    dict lappend macros $inst_name [list $pin $net_name]
}
set count 0
dict for {inst_name pins} $macros {
    set inst [$block findInst $inst_name]
    lassign [lindex $pins 0] pin net_name
    lassign [centre [$inst findITerm $pin]] x y

    set drivers {}
    set sinks {}
    foreach net [register_leaves $net_name] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [centre $iterm] driver_x driver_y
                lappend drivers [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $iterm]
            } else {
                lappend sinks [arrival $iterm]
            }
        }
    }
    if {![llength $drivers]} {
        error "no leaf of $net_name's tree for $inst_name"
    }
    set target [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    set chosen ""
    foreach entry [lrange [lsort -real -index 0 $drivers] 0 5] {
        set output [lindex $entry 1]
        set miss [expr {abs([arrival $output] - $target)}]
        if {$chosen eq "" || $miss < $best} {
            set chosen [$output getInst]
            set best $miss
        }
    }

    incr count
    set twin [odb::dbInst_create $block [$chosen getMaster] "clkbuf_egress_$count"]
    set leaf [odb::dbNet_create $block "clknet_egress_$count"]
    $leaf setSigType CLOCK
    foreach iterm [$chosen getITerms] {
        if {[$iterm isInputSignal]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        if {[$iterm isOutputSignal]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $leaf
        }
    }
    $twin setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
    $twin setPlacementStatus PLACED
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $leaf
    }
    puts "$inst_name on [$twin getName], twin of [$chosen getName]"
}

# Port registers within 25 ps of the mean arrival. The register tree spans
# the spine and the east strip, and the egress output registers came out
# up to 75 ps before the mean (sign-off, commit d1f37dd: 284 of 400 port
# registers over the 58.8 ps port skew limit). Each early leaf's port
# registers move behind one more buffer at a time, ahead of timing repair.
estimate_parasitics -placement

# flip-flops a port reaches through buffers and inverters alone
proc port_flops {net depth direction} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {($direction eq "in") != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $inst
        } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
            set next [$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]]
            lappend flops {*}[port_flops [$next getNet] [expr {$depth - 1}] $direction]
        }
    }
    return $flops
}

proc port_clock_pins {} {
    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(scan_|test_mode|rst_|clk_)} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        foreach inst [port_flops $net 4 $direction] {
            dict set pins [$inst getName] [$inst findITerm CLK]
        }
    }
    return [dict values $pins]
}

proc clock_mean {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq ""} continue
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

set aligned 0
for {set round 0} {$round < 4} {incr round} {
    set mean [clock_mean clk_core]
    set early {}
    set earliest $mean
    foreach iterm [port_clock_pins] {
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk_core"} continue
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        if {$arrival < $mean - 25} {
            dict lappend early [[$iterm getNet] getName] $pin
        }
    }
    puts "port registers: mean [format %.1f $mean] ps, earliest [format %.1f $earliest] ps"
    if {![dict size $early]} break
    dict for {net pins} $early {
        insert_buffer -load_pins $pins -buffer_cell BUFx24_ASAP7_75t_L \
            -buffer_name clock_port_${round}_$aligned -net_name clock_port_net_${round}_$aligned
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        incr aligned
    }
    estimate_parasitics -placement
    puts "port registers: round $round, [dict size $early] early leaves given a buffer"
}

# The top's own chains (14 on clk_core, 15 on clk_reg) are stitched again
# leaf by leaf, as in the partitions, on the leaves as aligned above.
# Chains 0 to 13 run through the partitions and stay as they are.
set ::scan_restitch_groups {14 15}
source $::env(PROJECT_ROOT)/flow/partition/scan_restitch.tcl

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement
report_clock_latency -clock clk_core

# delay cells free for hold repair, as in the partitions
source $::env(PROJECT_ROOT)/flow/partition/delay_cells.tcl
repair_timing_helper
detailed_placement
check_placement -verbose

# supplies of the macros' clock buffers and the repair's new cells
global_connect
