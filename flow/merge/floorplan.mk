export DIE_AREA = 0 0 37.584 246.24
export CORE_AREA = 1.08 1.08 36.504 245.16
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
