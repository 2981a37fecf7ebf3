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

source $::env(PROJECT_ROOT)/flow/partition/scan_order.tcl
set ordered [scan_order $block $flops]

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    error "no scan_in ports"
}

set chains {}
foreach k [lsearch -all [lrepeat $chain_count x] x] chain [scan_split $ordered $chain_count] {
    dict set chains $k $chain
}

# stitch
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $previous
    }

    foreach flop [dict get $chains $k] {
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

# port buffers
for {set k 0} {$k < $chain_count} {incr k} {
    scan_port_buffer $block [$block findBTerm "scan_in\[$k\]"] scan_in_buffer_$k
    scan_port_buffer $block [$block findBTerm "scan_out\[$k\]"] scan_out_buffer_$k
}

scan_check $block $chains
scan_write_order $::env(RESULTS_DIR)/scan_chains.tsv $chains
puts "scan: [llength $ordered] flip-flops in $chain_count chains of [join [lmap {k chain} $chains {llength $chain}] {, }]"
