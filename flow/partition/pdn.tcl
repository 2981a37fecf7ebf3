# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells, with the block's supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source $::env(PROJECT_ROOT)/flow/partition/straps.tcl
foreach entry $::partition_straps {
    lassign $entry layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supply pins are M4 bars across the whole macro. M5 straps over each
# macro pick them up and reach the core grid's M6.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}
if {[llength $macro_masters]} {
    define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
        -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}
}
