# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's rows, as in the partitions, under a mesh of M8 and M9 over the
# whole die. The mesh's M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are single tracks, a VSS strap on x = 0.016 + 0.576 k and a VDD
# strap one track east of it. Both stay off the tracks kept free for the
# chip's buses (x = 0.144 + 0.192 k). A wider strap would need 72 nm of
# space to the next track and so would cover a free one. The offset runs
# from the core's edge, which is off the M7 grid, to the first strap's
# centre line.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $units}]
set m7_offset [expr {0.016 + 0.192 * ceil(($core_left - 0.016) / 0.192) - $core_left}]
# The M7 straps are one cut wide, so a V7 cut needs its enclosure from the
# strap's ends. Trimmed to the outermost M8 straps, they ended flush with the
# last cut there (sign-off, commit d1f37dd: V7.M7.EN.1 at y = 1.76 and
# 243.52), so they run to the die's edges.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 0.576 -offset $m7_offset \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0

# Above M6 the default via arrays break the rule deck's cut spacing, so V6
# and V8 get explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions bring their supply as M6 straps. The core grid's M7
# straps cross them and drop a via stack at every crossing. The halo keeps
# the top's M5 and M6 straps off the partitions' pin edges.
define_pdn_grid -name partitions -macro -cells {merge bank} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The egress macros' supply pins are M4 bars across the macro, picked up by
# the core grid's M5 straps over them.
define_pdn_grid -name egress -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid egress -layers {M4 M5}
