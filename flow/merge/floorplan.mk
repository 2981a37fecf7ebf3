# The routed strip came out at 50.5% against the 48% target at 37.584 um
# (commit 1d875df, before its ECO): 3,421 um2 of cells on 6,774 um2 of core
# less macros. 48% asks for about 7,130 um2, or 1.45 um more width at
# 244.08 um of core height, so the strip takes four more sites (1.728 um,
# 47.5% before the ECO) from the top's east strip.
export DIE_AREA = 0 0 39.312 246.24
export CORE_AREA = 1.08 1.08 38.232 245.16
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
