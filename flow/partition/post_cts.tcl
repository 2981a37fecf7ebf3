# The port budgets count from the mean arrival of the built tree, so the SDC
# is read again before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
