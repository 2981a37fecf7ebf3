source $::env(ENGINE_DIR)/plan.tcl
engine_plan
global plan

set ::env(DIE_AREA) $plan(die)
set ::env(CORE_AREA) $plan(core)

report_plan
set notes [open $::env(REPORTS_DIR)/engine_plan.txt w]
report_plan $notes
close $notes
