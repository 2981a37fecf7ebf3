set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# One tie net holds every SI low until the chains are stitched after global placement.
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm $tie_pin] connect $tie_net

# Each DFFHQN becomes the SDFH of the same drive and threshold under the same
# name. SDFH has QN only, like DFFHQN, so the chains invert at every stage.
# scan_replace is not used because it fails on this kit.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive threshold]} {
        continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}

# anything else with state would stay off the chains
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}

puts "scan: swapped $swapped flip-flops for scan flip-flops"
