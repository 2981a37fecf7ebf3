PARTITION_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PARTITION_DIR)/../..)

export PLATFORM = asap7
export PROJECT_ROOT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Both corners are loaded from here on, so repair sees setup at SS and hold at FF.
# The macros ship one typical view, which stands in at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl

# The levels place their macros by script. rtl_macro_placer still runs after
# it and refuses a macro that does not fit the core with this halo around it.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(PARTITION_DIR)/scan_swap.tcl
export POST_PDN_TCL = $(PARTITION_DIR)/pin_clearance.tcl

# placement
# The chains are stitched after global placement, where the placement with
# pins has settled. Stitched after the placement without pins instead, merge
# routed globally with 215 mm of wire against 183 mm, and the pins are placed
# in the floorplan, so ORFS skips that placement anyway.
export POST_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/scan_stitch.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree, repaired in the hook once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_DIR)/post_cts.tcl
export PARTITION_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
# Hold repair keeps this much setup slack. Repaired against placement
# estimates with none kept, merge's ingress bit evt_tdata[139] took three
# HB4xp67 cells (+72.8 ps of hold at FF) and missed setup by 5.6 ps at
# sign-off.
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

export GDS_ALLOW_EMPTY = fake.*
