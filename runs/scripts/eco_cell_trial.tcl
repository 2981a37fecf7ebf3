# Placement estimates only, so compare the rows with each other rather
# than with the extracted figures.
set library /opt/orfs/flow/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner key} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach name [list AO_${vt}_${key}_nldm_211120.lib.gz OA_${vt}_${key}_nldm_211120.lib.gz \
                SIMPLE_${vt}_${key}_nldm_211120.lib.gz INVBUF_${vt}_${key}_nldm_220122.lib.gz \
                SEQ_${vt}_${key}_nldm_220123.lib] {
            read_liberty -corner $corner [file join $library asap7sc7p5t_$name]
        }
    }
    read_liberty -corner $corner [file join $library fakeregfile_64x64.lib]
}
read_db $::env(MERGE_DB)
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(MERGE_SDC)
set_propagated_clock [all_clocks]

set port [get_ports $::env(MERGE_PORT)]
set register [get_pins $::env(MERGE_REGISTER)]
proc slacks {label} {
    global port register
    set setup [get_property [lindex [find_timing_paths -from $port -to $register -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from $port -to $register -path_delay min -corner fast] 0] slack]
    puts [format "TRIAL %-40s setup SS %6.1f ps, hold FF %6.1f ps" $label $setup $hold]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set inst [$block findInst $::env(MERGE_CELL)]
set original [[$inst getMaster] getName]
lassign [$inst getLocation] x y
lassign $::env(MERGE_NEAR) near_x near_y

foreach {place px py} [list "as placed" $x $y "near the pin" [expr {round($near_x * $units)}] [expr {round($near_y * $units)}]] {
    $inst setLocation $px $py
    foreach master [list $original BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R] {
        replace_cell [get_cells $::env(MERGE_CELL)] [lindex [get_lib_cells */$master] 0]
        estimate_parasitics -placement
        slacks "$master $place"
    }
    replace_cell [get_cells $::env(MERGE_CELL)] [lindex [get_lib_cells */$original] 0]
}
