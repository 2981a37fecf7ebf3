proc eco_slack {label} {
    puts "ECO slack $label"
    report_worst_slack -max -digits 2
    report_tns -digits 2
    report_worst_slack -min -digits 2
}

proc eco_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Only new and resized cells move: the rest is locked around legalisation.
proc eco_legalize {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
            [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Routed with their wires kept, the data nets of cells beside new ones
# stopped the router with DRT-1231 (no access point) on their pins, so the
# data nets of every cell within a micron of a changed one are routed again.
proc eco_beside {changed_insts touched} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set bucket_size [expr {5 * $units}]
    set buckets {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend buckets [expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}] $inst
    }
    set halo $units
    set beside {}
    foreach inst $changed_insts {
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - $halo}]
        set x_high [expr {[$box xMax] + $halo}]
        set y_low [expr {[$box yMin] - 1}]
        set y_high [expr {[$box yMax] + 1}]
        for {set i [expr {$x_low / $bucket_size - 1}]} {$i <= $x_high / $bucket_size} {incr i} {
            for {set j [expr {$y_low / $bucket_size - 1}]} {$j <= $y_high / $bucket_size} {incr j} {
                if {![dict exists $buckets $i,$j]} continue
                foreach other [dict get $buckets $i,$j] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high ||
                        [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} continue
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                        if {![dict exists $touched [$net getName]]} { dict set beside [$net getName] $net }
                    }
                }
            }
        }
    }
    return $beside
}

proc eco_unroute {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
