ENGINE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ENGINE_DIR)/../..)

export PLATFORM = asap7
export PROJECT_ROOT
export ENGINE_DIR
export DESIGN_NAME = engine
export DESIGN_NICKNAME = engine

# partitions' hand-off views (make bank-views merge-views), unless pointed elsewhere
BANK_VIEWS ?= $(PROJECT_ROOT)/build/views/bank
MERGE_VIEWS ?= $(PROJECT_ROOT)/build/views/merge
MACRO_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv)) \
                       $(PROJECT_ROOT)/rtl/common/clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/regfile_64x64.sv \
                       $(PROJECT_ROOT)/rtl/common/reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/common/sync_bit.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/engine/engine.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDITIONAL_LEFS = $(BANK_VIEWS)/bank.lef \
                         $(MERGE_VIEWS)/merge.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/bank_slow.lib \
                         $(MERGE_VIEWS)/merge_slow.lib \
                         $(MACRO_VIEWS)

# Repair sees setup at SS and hold at FF. The partitions bring a view of
# each corner, and the egress macros' typical view stands in at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/bank_slow.lib \
                        $(MERGE_VIEWS)/merge_slow.lib $(MACRO_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/bank_fast.lib \
                        $(MERGE_VIEWS)/merge_fast.lib $(MACRO_VIEWS)

# floorplan
export PRE_FLOORPLAN_TCL = $(ENGINE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(ENGINE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_DIR)/macros.tcl
# the macro placer only checks the fixed macros, halo included, against the core
export MACRO_PLACE_HALO = 1 1
# Rows stop 2.5 um from the partitions' north and south edges. The grid's
# M5 straps stop 2 um from a partition (its macro grid's halo, which keeps
# them off the banks' M5 pins) and end on the via grid at up to 2.43 um, so
# with rows to 1 um from the edge, the five rows along each bank row's
# spine edge reached the grid only through 250 um of M1 and M2 rail: the
# flow's drop analysis read 52% at their east end.
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2.5
export PDN_TCL = $(ENGINE_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(ENGINE_DIR)/layer_rc.tcl
# scan flip-flops in place of the plain ones, stitched after global placement
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/partition/scan_swap.tcl

# placement and routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(ENGINE_DIR)/scan_stitch.tcl

# clock tree, repaired in the hook once the port budgets follow the tree
export PRE_CTS_TCL = $(ENGINE_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(ENGINE_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ENGINE_SDC = $(SDC_FILE)
# Hold is repaired where the parasitics are sign-off's. The flow's SPEF is
# sign-off's extraction line for line, so on routed wires the ECO's estimate
# is sign-off's figure. Before routing, the estimates called for cells that
# the routed layout did not need: of the 2,906 hold cells that release 1.0
# had before its ECO rounds, 358 served partition input pins that met hold
# by 22 ps without them (run record "Hold cells and power of release 1.0").
# The tree step and the repair after global routing therefore keep only a
# small margin, and the ECO rounds repair the routed layout to the margin
# that flat timing needs: boundary paths read up to 9 ps worse flat than in
# the top's own run on the partition views.
export HOLD_SLACK_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export TNS_END_PERCENT = 100

export ADDITIONAL_GDS = $(BANK_VIEWS)/bank.gds $(MERGE_VIEWS)/merge.gds
export GDS_ALLOW_EMPTY = fake.*
