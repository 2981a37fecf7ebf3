source $::env(PROJECT_ROOT)/flow/partition/scan_restitch.tcl

# The port budgets count from the mean arrival of the built tree, so the SDC
# is read again before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
# the platform's *xp* pattern bars with its weak cells. With buffers alone,
# merge's ingress bits and FIFO write data, which need about 60 ps of hold
# each against an input budget whose minimum is 0 at the mean arrival,
# stopped the tree step at the resizer's buffer limit (RSZ-0060, 4,146 hold
# buffers, -3.7 ps left; with the limit at 30% of the instances, 6,214
# buffers and -23.5 ps).
source $::env(PROJECT_ROOT)/flow/partition/delay_cells.tcl
repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
