# The routed strip came out at 50.5% against the 48% target at 37.584 um
# (commit 1d875df, before its ECO): 3,421 um2 of cells on 6,774 um2 of core
# less macros. 48% asks for about 7,130 um2, or 1.45 um more width at
# 244.08 um of core height, so the strip takes four more sites (1.728 um,
# 47.5% before the ECO) from the top's east strip.
export DIE_AREA = 0 0 39.312 246.24
export CORE_AREA = 1.08 1.08 38.232 245.16
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl

# M5 supply straps. Between the two macro columns the rows run from 11.448
# to 27.864 um. At the shared pitch of 5.4 um and offset of 0.3 um the
# nearest pair to the rows' east end stood at 22.92 um, 4.8 um away, and
# the pair that would have served it fell into the macros' halo. The
# tree's delay buffers (BUFx24) stacked at that end, at x = 26.9 um, and
# static drop there was 1.24% on VSS and 1.11% on VDD against the 1.0%
# limit (sign-off run on the ECO database of commit d078089), against a
# mean of 0.05%. The rails (M1 and M2 at 18 nm, about 28 ohm/um together)
# carry a cell's current to the nearest strap, so the drop grows with that
# distance. A pitch of 4.05 um puts four pairs across the channel, and an
# offset of 0.255 um centres them: their outer edges lie 1.98 um from both
# row ends (13.425 to 25.887 um), no rail runs more than 2 um to a strap,
# and the core's full-width rows get nine pairs, the first and last 2.2 um
# from the core's edges. M5's share taken by straps rises from 5.8 to 7.7%.
export STRAP_M5_PITCH = 4.05
export STRAP_M5_OFFSET = 0.255
