# The top's routed database, as its ECO check (flow/Makefile.eco) starts
# from it: the second ECO round's result with the filler cells out, as
# flow/partition/eco_repair.tcl expects of its 6_0_eco.odb, no net listed as
# changed, and the scan chain order beside it.
#
# ECO_SOURCE  the second round's results folder (hold)
set source $::env(ECO_SOURCE)
foreach name {6_final.odb scan_chains.tsv} {
    if {![file exists $source/$name]} {
        error "check_prepare.tcl: $source/$name is missing"
    }
}
read_db $source/6_final.odb
remove_fillers
write_db $::env(RESULTS_DIR)/6_0_eco.odb
close [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
file copy -force $source/scan_chains.tsv $::env(RESULTS_DIR)/scan_chains.tsv
