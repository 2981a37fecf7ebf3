export DIE_AREA = 0 0 127.656 88
export CORE_AREA = 1.08 1.08 126.576 86.94
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
