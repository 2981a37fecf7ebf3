# The constraints of one mode on the final database, written out whole
# (procedures evaluated, every budget a number), for chip integration.
#
# HANDOFF_MODE    func or shift
# HANDOFF_RESULTS folder of the final database
# HANDOFF_SDC     the file to write
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(HANDOFF_RESULTS)/6_final.odb
log_cmd read_spef $::env(HANDOFF_RESULTS)/6_final.spef

# budgets follow the built tree, as in the flow
set ::clock_tree_built 1
log_cmd read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)/$::env(HANDOFF_MODE).sdc
log_cmd write_sdc -digits 3 $::env(HANDOFF_SDC)
