source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/$stage.summary.txt w]

# cells by kind
set cells 0
set flops 0
set super_low 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(SDFH|DFF)} [$master getName]]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr super_low
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts $out [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] \
    [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]
puts $out [format "cells %d, flip-flops %d, SLVT %d (%.1f%%)" $cells $flops $super_low \
    [expr {100.0 * $super_low / $cells}]]
puts $out [format "cell area %.1f um2, macros %.1f um2, utilization %.1f%% of the core less the macros" \
    $cell_area $macro_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
# timing at the slow corner, with the scan enable fan-out in a group of its own
group_path -name scan_enable -from [get_ports scan_en]
set timing $::env(REPORTS_DIR)/$stage.timing.txt
report_wns -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
foreach group {clk_core scan_enable} {
    report_checks -path_delay max -scenes slow -path_group $group -group_path_count 40 \
        -endpoint_path_count 1 -format end >> $timing
}

# worst path of each kind, in full
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
        lappend inputs $port
    }
}
foreach {kind from to} [list \
        register [all_registers -clock_pins] [all_registers -data_pins] \
        input $inputs [all_registers -data_pins] \
        output [all_registers -clock_pins] [all_outputs] \
        "macro read" $macros [all_registers -data_pins] \
        "macro write" [all_registers -clock_pins] $macros] {
    set handle [open $timing a]
    puts $handle "\nworst $kind path"
    close $handle
    report_checks -path_delay max -scenes slow -from $from -to $to \
        -fields {fanout capacitance slew} -digits 1 >> $timing
}

close $out

# congestion estimate from a global route that is not saved
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/$stage.congestion.rpt
