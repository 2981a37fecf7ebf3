# Runs flow/partition/pin_clearance.tcl, the floorplan's pin rule, on a saved
# database, for its fault input (pin_in_strap_span.py):
# PIN_CLEARANCE_ODB=FILE openroad -no_init -no_splash -exit tests/faults/pin_clearance_alone.tcl
read_db $::env(PIN_CLEARANCE_ODB)
source [file join [file dirname [info script]] .. .. flow partition pin_clearance.tcl]
