# First detailed-route pass of a revised partition's ECO route, outside the
# flow. PROBE_RESULTS is the stage's results folder (6_0_eco_patched.odb and
# the net lists of eco_function.tcl), PROBE_DIR a folder for the probe's
# files. PROBE_MODE: "ecoroute" remakes the nets as eco_route.tcl does,
# "guides" does the same after loading every net's stored guides into the
# global router, and "unchanged" routes PROBE_ODB, a routed database, as it
# stands.
set mode $::env(PROBE_MODE)
if {$mode eq "unchanged"} {
    read_db $::env(PROBE_ODB)
} else {
    read_db $::env(PROBE_RESULTS)/6_0_eco_patched.odb
}
set block [ord::get_db_block]

proc read_names {path} {
    set names {}
    set listing [open $path]
    while {[gets $listing name] >= 0} { lappend names $name }
    close $listing
    return $names
}

if {$mode eq "guides"} {
    set out [open $::env(PROBE_DIR)/guides.txt w]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set guides [$net getGuides]
        if {![llength $guides]} continue
        puts $out [$net getName]
        puts $out "("
        foreach guide $guides {
            set box [$guide getBox]
            puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
        }
        puts $out ")"
    }
    close $out
    read_guides $::env(PROBE_DIR)/guides.txt
}

if {$mode ne "unchanged"} {
    set changed {}
    foreach name [read_names $::env(PROBE_RESULTS)/6_0_eco_nets.txt] { dict set changed $name 1 }
    puts "probe: global router holds routes [grt::have_routes]"
    global_route -start_incremental
    set remade 0
    foreach name [read_names $::env(PROBE_RESULTS)/6_0_eco_route.txt] {
        set net [$block findNet $name]
        if {[llength [$net getGuides]] && ([$net getSigType] eq "CLOCK" || ![dict exists $changed $name])} continue
        set fresh [odb::dbNet_create $block eco_route_$remade]
        $fresh setSigType [$net getSigType]
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} { $fresh setNonDefaultRule $rule }
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $fresh
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $fresh
        }
        odb::dbNet_destroy $net
        $fresh rename $name
        incr remade
    }
    global_route -end_incremental
    puts "probe: $remade nets remade"
}

detailed_route -droute_end_iter 1 -verbose 1
