# routing
# The global route's own repair ended in an incremental route that had not
# finished after 30 minutes, so the routed database is repaired by the ECO
# stage instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_DIR)/route_pre.tcl
