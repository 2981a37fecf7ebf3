# Chain order shared by the stitch at placement and the restitch after the
# tree. The flip-flops of one clock net go together, each net along a
# serpentine through bands of 20 rows, and the nets in the order of their
# centres along the same serpentine. A link inside one net needs no hold
# delay, so after the tree, when the nets are the tree's leaves, hold repair
# is left with about one link per leaf.
proc scan_serpentine_key {block x y} {
    set core_bottom [[$block getCoreArea] yMin]
    set band_height [expr {20 * 0.27 * [$block getDbUnitsPerMicron]}]
    set band [expr {int(($y - $core_bottom) / $band_height)}]
    return [list $band [expr {$band % 2 ? -$x : $x}]]
}

proc scan_order {block flops} {
    set members {}
    foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set clock [[$flop findITerm CLK] getNet]
        dict lappend members [$clock getName] [list {*}[scan_serpentine_key $block $x $y] $x $y $flop]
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
        lappend groups [list {*}[scan_serpentine_key $block [expr {$x / $count}] [expr {$y / $count}]] \
            [lmap entry $ordered_entries {lindex $entry 4}]]
    }
    set ordered {}
    foreach group [lsort -index 0 -integer [lsort -index 1 -integer $groups]] {
        lappend ordered {*}[lindex $group 2]
    }
    puts "scan: [llength $flops] flip-flops on [dict size $members] clock nets"
    return $ordered
}

# Chain k takes the k-th share of the order, lengths within one. A chain
# must not end on a synchronizer's first stage, whose output may be
# metastable when the capture clock pulses, so such a flop moves one place up.
proc scan_split {ordered chain_count} {
    set total [llength $ordered]
    set chains {}
    for {set k 0} {$k < $chain_count} {incr k} {
        set chain [lrange $ordered [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
        set last [lindex $chain end]
        if {[string match {*.stage1*} [$last getName]]} {
            set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        }
        if {[string match {*.stage1*} [[lindex $chain end] getName]]} {
            error "scan chain $k ends on synchronizer stage [[lindex $chain end] getName]"
        }
        lappend chains $chain
    }
    return $chains
}

# The net after a chain net: the scan input it feeds, else the one buffer
# that it feeds (a port buffer or a repair buffer on a link).
proc scan_next {net} {
    set scan {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend scan [[$inst findITerm QN] getNet]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend buffers [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $scan] > 1} {
        error "scan chain forks at net [$net getName]"
    }
    if {[llength $scan]} {
        return [list 1 [lindex $scan 0]]
    }
    if {[llength $buffers] == 1} {
        return [list 0 [lindex $buffers 0]]
    }
    return {}
}

# the port is on the net, or behind at most depth buffers
proc scan_reaches_port {net name depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
            [scan_reaches_port [[$inst findITerm Y] getNet] $name [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# walk each chain from its port to prove the stitching
proc scan_check {block chains} {
    dict for {k chain} $chains {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set length 0
        set reached 0
        for {set step 0} {$step < 4 * [llength $chain] + 16} {incr step} {
            if {[scan_reaches_port $net "scan_out\[$k\]" 32]} {
                set reached 1
                break
            }
            set next [scan_next $net]
            if {![llength $next]} break
            lassign $next is_flop net
            incr length $is_flop
        }
        if {!$reached} {
            error "scan chain $k does not reach scan_out\[$k\]"
        }
        if {$length != [llength $chain]} {
            error "scan chain $k has $length flip-flops, expected [llength $chain]"
        }
    }
}

# chain order, position 0 next to scan_in, for the shift simulation; rows
# of the chains not given stay as they are
proc scan_write_order {path chains} {
    set rows {}
    if {[file exists $path]} {
        set order [open $path]
        gets $order
        while {[gets $order line] >= 0} {
            if {![dict exists $chains [lindex [split $line \t] 0]]} { lappend rows $line }
        }
        close $order
    }
    dict for {k chain} $chains {
        set position 0
        foreach flop $chain {
            lappend rows "$k\t$position\t[string map {\\ {}} [$flop getName]]"
            incr position
        }
    }
    set order [open $path w]
    puts $order "chain\tposition\tinstance"
    puts $order [join [lsort -command scan_row_compare $rows] \n]
    close $order
}

proc scan_row_compare {a b} {
    lassign [split $a \t] chain_a position_a
    lassign [split $b \t] chain_b position_b
    if {$chain_a != $chain_b} { return [expr {$chain_a - $chain_b}] }
    return [expr {$position_a - $position_b}]
}

# A scan port gets a buffer beside its pin, so that the chain's first and
# last flip-flops see a short wire and the port sees one cell.
proc scan_port_buffer {block bterm name} {
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $inner
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    return $buffer
}
