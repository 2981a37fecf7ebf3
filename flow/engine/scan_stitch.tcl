set block [ord::get_db_block]
set chain_of_clock {clk_core 14 clk_reg 15}

# clock port behind a net, through repeaters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return ""
        }
        set cell [[lindex $drivers 0] getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        error "the scan flip-flops are not placed yet"
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_of_clock $root]} {
        error "[$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
}

# Each domain is ordered as in the partitions. The flops of one clock net
# (root or gate output) stay together along a serpentine through bands of 20
# rows, and the nets follow in the order of their centres, because the tree
# builder balances the gated branches only coarsely.
set units [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set band_height [expr {20 * 0.27 * $units}]

proc serpentine_key {x y} {
    upvar 1 core_bottom core_bottom band_height band_height
    set band [expr {int(($y - $core_bottom) / $band_height)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc serpentine_order {flops core_bottom band_height} {
    set members {}
    foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set clock [[$flop findITerm CLK] getNet]
        dict lappend members [$clock getName] [list {*}[serpentine_key $x $y] $x $y $flop]
    }

    set groups {}
    dict for {clock entries} $members {
        set x 0
        set y 0
        foreach entry $entries {
            set x [expr {$x + [lindex $entry 2]}]
            set y [expr {$y + [lindex $entry 3]}]
        }
        set count [llength $entries]
        set ordered_entries [lsort -index 0 -integer [lsort -index 1 -integer $entries]]
        lappend groups [list {*}[serpentine_key [expr {$x / $count}] [expr {$y / $count}]] \
            [lmap entry $ordered_entries {lindex $entry 4}]]
    }

    set ordered {}
    foreach group [lsort -index 0 -integer [lsort -index 1 -integer $groups]] {
        lappend ordered {*}[lindex $group 2]
    }
    return [list [dict size $members] $ordered]
}

set chains {}
set net_counts {}
dict for {clock chain} $chain_of_clock {
    if {![dict exists $domains $clock]} {
        error "no scan flip-flops on $clock"
    }
    lassign [serpentine_order [dict get $domains $clock] $core_bottom $band_height] net_count ordered
    dict set chains $chain $ordered
    dict set net_counts $chain $net_count
}

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable when the capture clock pulses. Move such a flop one place up.
set first_stage_pattern {*.stage1*}
dict for {chain flops} $chains {
    set last [lindex $flops end]
    if {[string match $first_stage_pattern [$last getName]]} {
        set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
        dict set chains $chain $flops
    }
    if {[string match $first_stage_pattern [[lindex $flops end] getName]]} {
        error "scan chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
    }
}

# stitch
dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }

    # the RTL ties the top's own scan outputs low
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set ties {}
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        }
        if {!$loads} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tied
        }
    }
}

# the swap's tie must be left with no load
set tie_net [$block findNet scan_tie]
if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            error "[[$iterm getInst] getName] is still held by scan_tie"
        }
    }
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}

# walk each chain from its port
dict for {clock chain} $chain_of_clock {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {![llength $next]} {
            break
        }
        if {[llength $next] > 1} {
            error "scan chain $chain forks at net [$net getName]"
        }
        set flop [lindex $next 0]
        set root [clock_root [[$flop findITerm CLK] getNet]]
        if {$root ne $clock} {
            error "scan chain $chain reaches [$flop getName] on $root"
        }
        set net [[$flop findITerm QN] getNet]
        incr length
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] < 0} {
        error "scan chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length != [llength [dict get $chains $chain]]} {
        error "scan chain $chain has $length flip-flops, expected [llength [dict get $chains $chain]]"
    }
}

# chain order, position 0 next to scan_in
set order [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order "chain\tposition\tinstance"
dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
        puts $order "$chain\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
    }
}
close $order

dict for {clock chain} $chain_of_clock {
    puts "scan: chain $chain on $clock, [llength [dict get $chains $chain]] flip-flops on\
        [dict get $net_counts $chain] clock nets"
}
