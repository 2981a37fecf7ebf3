export DIE_AREA = 0 0 37.26 246.24
export CORE_AREA = 1.08 1.08 36.18 245.16
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
