set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "no scan flip-flops to stitch"
}

if {![[lindex $flops 0] isPlaced]} {
    error "the scan flip-flops are not placed yet"
}

# The tree builder balances the gated clock branches only coarsely, so a link
# between flip-flops of different branches needs hold buffers. The chains
# therefore take the flip-flops of one clock net together, each net along a
# serpentine through bands of 20 rows, and the nets in the order of their
# centres along the same serpentine.
set units [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set band_height [expr {20 * 0.27 * $units}]

proc serpentine_key {x y} {
    upvar 1 core_bottom core_bottom band_height band_height
    set band [expr {int(($y - $core_bottom) / $band_height)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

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

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "no scan_in ports"
}

# chain k runs from scan_in[k] to scan_out[k], lengths within one
set total [llength $ordered]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend chains [lrange $ordered [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
}

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable when the capture clock pulses. Move such a flop one place up.
set first_stage_pattern {*.stage1*}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set last [lindex $chain end]
    if {[string match $first_stage_pattern [$last getName]]} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        lset chains $k $chain
    }
    if {[string match $first_stage_pattern [[lindex $chain end] getName]]} {
        error "scan chain $k ends on synchronizer stage [[lindex $chain end] getName]"
    }
}

# stitch
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $previous
    }

    foreach flop [lindex $chains $k] {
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

    # The RTL ties each scan output low. Drop that tie and drive the port from the chain.
    set scan_out [$block findBTerm "scan_out\[$k\]"]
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

set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
    odb::dbInst_destroy $tie
}
set tie_net [$block findNet scan_tie]
if {$tie_net ne "NULL"} {
    odb::dbNet_destroy $tie_net
}

# walk each chain back from its port to prove the stitching
for {set k 0} {$k < $chain_count} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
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
            error "scan chain $k forks at net [$net getName]"
        }
        set net [[[lindex $next 0] findITerm QN] getNet]
        incr length
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$k\]"] < 0} {
        error "scan chain $k does not reach scan_out\[$k\]"
    }
    if {$length != [llength [lindex $chains $k]]} {
        error "scan chain $k has $length flip-flops, expected [llength [lindex $chains $k]]"
    }
}

# chain order, position 0 next to scan_in, for the shift simulation
set order [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $order "chain\tposition\tinstance"
for {set k 0} {$k < $chain_count} {incr k} {
    set position 0
    foreach flop [lindex $chains $k] {
        puts $order "$k\t$position\t[string map {\\ {}} [$flop getName]]"
        incr position
    }
}
close $order
puts "scan: $total flip-flops on [dict size $members] clock nets in $chain_count chains of [join [lmap chain $chains {llength $chain}] {, }]"
