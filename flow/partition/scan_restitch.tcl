# The chains are stitched at placement, before the tree exists, so a chain
# crosses between leaves wherever its serpentine does, and each such link
# needs hold delay: 1,356 of merge's 1,585 hold cells on scan inputs sat on
# links between two leaves (commit d1f37dd, ECO database). Once the tree is
# built the chains are stitched again, leaf by leaf, before hold repair.
source $::env(PROJECT_ROOT)/flow/partition/scan_order.tcl
set block [ord::get_db_block]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}

# Chains of one group share their flip-flops out again. A level with more
# than one clock domain names its groups, one domain each.
if {[info exists ::scan_restitch_groups]} {
    set groups $::scan_restitch_groups
} else {
    set groups [list [lsearch -all [lrepeat $chain_count x] x]]
}

proc restitch_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the net feeds a scan input, or does behind at most depth buffers
proc restitch_leads_to_scan {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
        set inst [$iterm getInst]
        if {$depth > 0 && [restitch_is_buffer $inst] &&
            [restitch_leads_to_scan [[$inst findITerm Y] getNet] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# chains as stitched at placement
set flops {}
set heads {}
set tails {}
set touched {}
foreach k [concat {*}$groups] {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set head ""
    set last ""
    set tail ""
    while {$tail eq ""} {
        set scan_input ""
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set scan_input $iterm
            } elseif {[restitch_is_buffer [$iterm getInst]]} {
                lappend buffers $iterm
            }
        }
        if {$scan_input ne ""} {
            if {$head eq ""} { set head $net }
            set last [$scan_input getInst]
            dict lappend flops $k $last
            set net [[$last findITerm QN] getNet]
            dict set touched [$net getName] $net
            continue
        }
        if {$last ne "" && [scan_reaches_port $net "scan_out\[$k\]" 32]} {
            set tail [$block findBTerm "scan_out\[$k\]"]
            break
        }
        set buffers [lmap iterm $buffers {
            expr {[restitch_leads_to_scan [[[$iterm getInst] findITerm Y] getNet] 32] ? $iterm : [continue]}
        }]
        if {[llength $buffers] != 1} {
            error "scan_restitch: chain $k stops at net [$net getName]"
        }
        set net [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
        if {$head ne ""} { dict set touched [$net getName] $net }
    }
    dict set heads $k $head
    dict set tails $k $tail
}

set chains {}
foreach group $groups {
    set members [concat {*}[lmap k $group {dict get $flops $k}]]
    foreach flop $members {
        [$flop findITerm SI] disconnect
    }
    foreach k $group chain [scan_split [scan_order $block $members] [llength $group]] {
        dict set chains $k $chain
    }
}

dict for {k chain} $chains {
    set previous [dict get $heads $k]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }
    set tail [dict get $tails $k]
    set old [$tail getNet]
    dict set touched [$old getName] $old
    $tail disconnect
    $tail connect $previous
}

# Buffers left on the old links, and nets left with a driver alone, go.
set removed 0
set work [dict keys $touched]
while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend drivers $iterm }
    }
    if {$loads} continue
    foreach iterm $drivers {
        set inst [$iterm getInst]
        if {[restitch_is_buffer $inst]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} { lappend work [$input getName] }
            odb::dbInst_destroy $inst
            incr removed
        } else {
            $iterm disconnect
        }
    }
    odb::dbNet_destroy $net
}

# Each scan output leaves the chain's new last flip-flop through a buffer
# of its own. The old path to the port may run through buffers that also
# drive logic, so only the port is moved, and the old path's buffers went
# above where nothing else needed them. A scan input feeding a flip-flop
# straight gets its buffer too.
dict for {k chain} $chains {
    set scan_out [dict get $tails $k]
    set name scan_out_buffer_$k
    if {[$block findInst $name] ne "NULL"} { set name scan_out_buffer_${k}_leaf }
    scan_port_buffer $block $scan_out $name
    if {[dict get $heads $k] eq [[$block findBTerm "scan_in\[$k\]"] getNet]} {
        scan_port_buffer $block [$block findBTerm "scan_in\[$k\]"] scan_in_buffer_$k
    }
}
global_connect

scan_check $block $chains
scan_write_order $::env(RESULTS_DIR)/scan_chains.tsv $chains
puts "scan: restitched after the tree, chains [join [lmap {k chain} $chains {expr {"$k ([llength $chain])"}}] {, }], $removed link buffers removed"
