source $::env(SCRIPTS_DIR)/load.tcl

set level $::env(DESIGN_NAME)
set odb $::env(HOLD_CENSUS_ODB)
set spef [file rootname $odb].spef
set out $::env(HOLD_CENSUS_OUT)
foreach path [list $odb $spef $::env(SDC_FILE)] {
    if {![file exists $path]} { error "hold_census: $path is missing" }
}
file mkdir $out

# design as the ECO times it
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# hold cells and instance kinds
# repair_timing names each buffer or delay cell that its hold repair inserts
# hold<N>: in the tree step, in ORFS's repair after global routing and in
# the ECO. The tree step inserts HB4xp67 and the global route step, with no
# delay cells free, BUFx2, so the master alone does not tell them apart.
set block [ord::get_db_block]
set hold_cells {}
set masters {}
set kinds {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict set kinds $name [expr {[string match fake* $master] ? "macro" : "partition"}]
    } elseif {[string match ICG* $master]} {
        dict set kinds $name clock_gate
    }
    if {[regexp {^hold[0-9]+$} $name]} {
        lappend hold_cells $name
        dict set masters $name $master
    }
}
foreach cell [all_registers -cells] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $kinds $name]} { dict set kinds $name register }
}
if {![llength $hold_cells]} {
    error "hold_census: no instance named hold<N> in $odb"
}
set hold_cells [lsort -dictionary $hold_cells]
puts "hold_census: $level [llength $hold_cells] hold cells"

# clock tree, grouped as sign-off's power check does
set clock_tree {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    set inst [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[dict exists $kinds $inst] && [dict get $kinds $inst] ne "clock_gate"} continue
    if {![llength [get_property $pin clocks]]} continue
    dict set clock_tree $inst [get_property [$pin instance] ref_name]
}
set roles [open $out/$level.roles.tsv w]
puts $roles "instance\tmaster\trole"
foreach name $hold_cells {
    puts $roles "$name\t[dict get $masters $name]\thold"
}
foreach name [lsort -dictionary [dict keys $clock_tree]] {
    puts $roles "$name\t[dict get $clock_tree $name]\tclock_tree"
}
close $roles
puts "hold_census: $level [dict size $clock_tree] clock tree cells"

# endpoints behind each hold cell
set nets {}
set ends {}
set served {}
foreach name $hold_cells {
    set cell [get_cells $name]
    foreach pin [get_pins -of_objects $cell] {
        set net [$pin net]
        if {$net ne "NULL"} { dict set nets [string map {\\ {}} [get_full_name $net]] 1 }
    }
    set found {}
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter {direction == output}] -endpoints_only -flat] {
        set end [get_full_name $pin]
        dict set ends $end $pin
        lappend found $end
    }
    dict set served $name [lsort -unique $found]
}
puts "hold_census: $level [dict size $ends] endpoints behind them"

# {endpoint {slack_ps startpoint}} of the worst hold path at FF
proc census_worst {pins} {
    set worst {}
    foreach path [find_timing_paths -path_delay min -scenes fast -to $pins \
            -group_path_count [llength $pins] -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
        if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} continue
        dict set worst $end [list $slack [get_property $path startpoint]]
    }
    return $worst
}

proc census_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set inst [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[dict exists $::kinds $inst]} { return [dict get $::kinds $inst] }
    return logic
}

# timing as built
set after [census_worst [dict values $ends]]

# endpoint classes
# The first rule that matches decides: scan, level input, macro pin, output
# port, then the start of the worst hold path. At the top a level input is
# a partition's input pin.
set top [expr {"partition" in [dict values $kinds]}]
set classes {}
set starts {}
dict for {end pin} $ends {
    set start ""
    set start_name ""
    set start_kind none
    if {[dict exists $after $end]} {
        set start [lindex [dict get $after $end] 1]
        set start_name [get_full_name $start]
        set start_kind [census_kind $start]
    }
    dict set starts $end $start_name
    set end_kind [census_kind $pin]
    set pin_name $end
    if {$end_kind ne "port"} {
        regsub {\[.*} [get_property $pin lib_pin_name] "" pin_name
    }
    if {$pin_name in {SI SE} || [regexp {^scan_(in|en|out)} $pin_name] || [regexp {^scan_(in|en)} $start_name]} {
        set class scan
    } elseif {!$top && $start_kind eq "port"} {
        set class input
    } elseif {$end_kind eq "partition"} {
        set class input
    } elseif {$end_kind eq "macro"} {
        switch -glob $pin_name {
            *addr* { set class macro_address }
            wd_in - wdata_in { set class macro_data }
            default { set class macro_enable }
        }
    } elseif {$end_kind eq "port"} {
        set class output
    } elseif {$start eq ""} {
        set class unconstrained
    } elseif {$end_kind eq "clock_gate"} {
        set class clock_gate
    } elseif {$start_kind eq "partition"} {
        set class from_partition
    } elseif {$start_kind eq "port"} {
        set class chip_input
    } elseif {$end_kind eq "register" && $start_kind in {register macro}} {
        set class reg2reg
    } else {
        set class other
    }
    dict set classes $end $class
}

# worst path of each class
proc census_report {worst label file} {
    set reported {}
    dict for {end class} $::classes {
        if {![dict exists $worst $end]} continue
        set slack [lindex [dict get $worst $end] 0]
        if {[dict exists $reported $class] && [lindex [dict get $reported $class] 0] <= $slack} continue
        dict set reported $class [list $slack $end]
    }
    set channel [open $file a]
    puts $channel "### $label"
    close $channel
    foreach class [lsort [dict keys $reported]] {
        lassign [dict get $reported $class] slack end
        set channel [open $file a]
        puts $channel "## $class: worst endpoint $end, [format %.1f $slack] ps"
        close $channel
        report_checks -path_delay min -scenes fast -to [dict get $::ends $end] \
            -fields {slew capacitance input_pin} -digits 1 >> $file
    }
}
set paths $out/$level.paths.rpt
file delete $paths
census_report $after "after repair: SPEF on every net" $paths

# hold cells out, in this session only
# An empty or unmatched list makes remove_buffers strip every buffer in the
# design, clock tree included, so every name must match one cell first.
set cells [get_cells -quiet $hold_cells]
if {![llength $hold_cells] || [llength $cells] != [llength $hold_cells]} {
    error "hold_census: [llength $cells] of [llength $hold_cells] hold cells found by name; none removed"
}
remove_buffers {*}$hold_cells
set left [get_cells -quiet $hold_cells]
puts "hold_census: $level [expr {[llength $hold_cells] - [llength $left]}] hold cells removed, [llength $left] left"

# Nets that touched a hold cell are estimated from placement, the others
# keep the SPEF. The SPEF still holds such a net as extracted, up to a pin
# that is gone, so those nets are dropped from a copy of it that is read
# over the estimate. A coupling capacitor from a kept net to a dropped one
# stays on the kept net as a grounded one, as read_spef grounds them all.
estimate_parasitics -placement
set gone $nets
foreach name $hold_cells { dict set gone $name 1 }
set trimmed $out/$level.trimmed.spef
set source [open $spef]
set copy [open $trimmed w]
set map {}
set skip 0
set section ""
set dropped 0
set grounded 0
while {[gets $source line] >= 0} {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
        dict set map *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
        set name [expr {[dict exists $map $key] ? [dict get $map $key] : [string map {\\ {}} $key]}]
        set skip [dict exists $nets $name]
        incr dropped $skip
    } elseif {$line in {*CONN *CAP *RES}} {
        set section $line
    } elseif {!$skip && $section eq "*CAP" && [regexp {^(\d+) (\S+) (\S+) (\S+)\s*$} $line -> number node other value]} {
        foreach kept [list $other $node] end [list $node $other] {
            set key [lindex [split $end :] 0]
            set name [expr {[dict exists $map $key] ? [dict get $map $key] : [string map {\\ {}} $key]}]
            if {[dict exists $gone $name]} {
                set line "$number $kept $value"
                incr grounded
                break
            }
        }
    }
    if {!$skip} {
        puts $copy $line
    } elseif {$line eq "*END"} {
        set skip 0
    }
}
close $source
close $copy
puts "hold_census: $level [dict size $nets] nets on hold cells, $dropped of them dropped from the SPEF, $grounded coupling capacitors to them grounded"
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $trimmed
}
file delete $trimmed

set before [census_worst [dict values $ends]]
census_report $before "before repair: hold cells removed, their nets estimated from placement, SPEF on the rest" $paths

# endpoints
set table {}
set lines [open $out/$level.endpoints.tsv w]
puts $lines "endpoint\tclass\tstart_after\tbefore_ps\tafter_ps"
dict for {end class} $classes {
    dict incr table $class,endpoints
    set shown {}
    foreach timing [list $before $after] side {before after} {
        if {![dict exists $timing $end]} {
            lappend shown -
            continue
        }
        set slack [lindex [dict get $timing $end] 0]
        lappend shown [format %.1f $slack]
        if {![dict exists $table $class,$side] || $slack < [dict get $table $class,$side]} {
            dict set table $class,$side $slack
        }
        if {$slack < 0} { dict incr table $class,$side,negative }
    }
    puts $lines [join [list $end $class [dict get $starts $end] {*}$shown] \t]
}
close $lines

# cells by their worst endpoint before repair
set lines [open $out/$level.cells.tsv w]
puts $lines "cell\tmaster\tclass\tendpoints\tclasses\tworst_endpoint\tbefore_ps\tafter_ps"
foreach name $hold_cells {
    set seen {}
    set worst ""
    set worst_slack 0
    foreach end [dict get $served $name] {
        dict set seen [dict get $classes $end] 1
        foreach timing [list $before $after] {
            if {![dict exists $timing $end]} continue
            set slack [lindex [dict get $timing $end] 0]
            if {$worst eq "" || $slack < $worst_slack} {
                set worst $end
                set worst_slack $slack
            }
            break
        }
    }
    set class [expr {$worst eq "" ? "unconstrained" : [dict get $classes $worst]}]
    dict incr table $class,cells
    if {[dict size $seen] > 1} { dict incr table $class,mixed }
    set shown {}
    foreach timing [list $before $after] {
        lappend shown [expr {$worst ne "" && [dict exists $timing $worst] ? [format %.1f [lindex [dict get $timing $worst] 0]] : "-"}]
    }
    puts $lines [join [list $name [dict get $masters $name] $class [llength [dict get $served $name]] \
        [join [lsort [dict keys $seen]] ,] $worst {*}$shown] \t]
}
close $lines

# summary
proc census_value {key {format %d}} {
    if {![dict exists $::table $key]} { return [expr {$format eq "%d" ? 0 : "-"}] }
    return [format $format [dict get $::table $key]]
}
set summary [open $out/$level.hold_census.txt w]
set row "%-15s %6s %6s %9s %11s %9s %11s %9s"
puts $summary [format $row class cells mixed endpoints before_ps before<0 after_ps after<0]
set total_cells 0
set total_mixed 0
set total_ends 0
foreach class {input macro_data macro_address macro_enable scan reg2reg output clock_gate from_partition chip_input other unconstrained} {
    if {![dict exists $table $class,endpoints] && ![dict exists $table $class,cells]} continue
    puts $summary [format $row $class [census_value $class,cells] [census_value $class,mixed] \
        [census_value $class,endpoints] [census_value $class,before %+.1f] \
        [census_value $class,before,negative] [census_value $class,after %+.1f] \
        [census_value $class,after,negative]]
    incr total_cells [census_value $class,cells]
    incr total_mixed [census_value $class,mixed]
    incr total_ends [census_value $class,endpoints]
}
puts $summary [format $row total $total_cells $total_mixed $total_ends "" "" "" ""]
puts $summary ""
puts $summary "level $level, [file normalize $odb], hold at FF (scene fast), flow SDC [file tail $::env(SDC_FILE)]"
puts $summary "hold cells: instances named hold<N>, [llength $hold_cells]; removed for 'before': [expr {[llength $hold_cells] - [llength $left]}]"
puts $summary "after: the database as built, SPEF ([file tail $spef]) on every net"
puts $summary "before: hold cells removed; the [dict size $nets] nets on them estimated from placement, SPEF on the rest"
puts $summary "endpoints: the timing endpoints that the hold cells fan out to, each in one class"
puts $summary "cells: counted in the class of their worst endpoint before repair; mixed: their endpoints span several classes"
if {[llength $left]} {
    puts $summary "not removed by remove_buffers, so still in 'before': [join [lmap cell $left {get_full_name $cell}] {, }]"
}
close $summary
