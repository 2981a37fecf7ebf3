# Frees the kit's hold delay cells for repair. The platform bars every cell
# matching *xp*_ASAP7*, its weak drive strengths, and the delay cells
# HB1xp67 to HB4xp67 with them; hold repair with buffers alone took more
# than 20% of merge's instances (flow/partition/post_cts.tcl). Sourced after
# set_dont_use, in the tree step and in the ECO.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
if {![llength $delay_cells]} {
    error "delay_cells.tcl: no HB delay cell in the loaded libraries"
}
unset_dont_use $delay_cells
puts "delay_cells: [llength $delay_cells] delay cells free for repair"
