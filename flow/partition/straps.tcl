# Supply straps of the partitions' core grid, shared by the grid
# (flow/partition/pdn.tcl) and the edge-pin placement
# (flow/partition/floorplan.tcl), so that no pin is placed on a track that a
# strap of its own layer covers along the edge.
#
# Each entry: layer, width, spacing between the VDD and VSS strap of a pair,
# pitch of the pairs, and offset of the first strap's centre line from the
# core's lower left corner, in microns. pdngen puts the first strap of a pair
# with its centre line at the offset and the second strap one width plus the
# spacing above (or east of) it.
# A partition may set the pitch and offset of its M5 pairs
# (STRAP_M5_PITCH, STRAP_M5_OFFSET; merge's floorplan.mk derives its own).
proc strap_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set ::partition_straps [list \
    [list M5 0.12  0.072 [strap_setting STRAP_M5_PITCH 5.4] [strap_setting STRAP_M5_OFFSET 0.3]] \
    {M6 0.288 0.096 5.4 0.513}]

# Spans of the strap pairs of one layer along the core, in microns, from
# low to high: {low high} of each pair across the direction of the strap.
proc strap_spans {layer_name core_low core_high} {
    foreach entry $::partition_straps {
        lassign $entry layer width spacing pitch offset
        if {$layer ne $layer_name} {
            continue
        }
        set spans {}
        set pair [expr {2 * $width + $spacing}]
        for {set low [expr {$core_low + $offset - $width / 2}]} {$low < $core_high} {set low [expr {$low + $pitch}]} {
            lappend spans [list $low [expr {$low + $pair}]]
        }
        return $spans
    }
    return {}
}
