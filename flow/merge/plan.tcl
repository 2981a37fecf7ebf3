source $::env(PROJECT_ROOT)/flow/partition/floorplan.tcl

# Each stream enters at one end of the west edge, events at the south end and
# references at the north end. Its four FIFO macros stand in a 2 x 2 block
# just inside that end, and the middle of the height is left for the hash,
# the prefetch queues, the arbiter and the dispatch registers, level with the
# engine's spine.
lassign [core_box] core_left core_bottom core_right core_top
set ingress_height 30.0
set event_block_bottom [expr {$core_bottom + $ingress_height}]
set reference_block_top [expr {$core_top - $ingress_height}]

set spine_height 70.0
set spine_bottom [expr {($core_bottom + $core_top - $spine_height) / 2}]
set spine_top [expr {$spine_bottom + $spine_height}]
