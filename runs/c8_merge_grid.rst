merge's static drop and the ECO's clock split
==============================================

Static drop
-----------

The full sign-off of merge's ECO database of commit d078089 failed the drop
limit of 1.0% on both rails:

.. code-block:: text

   drop/VDD  1.11 % (at most 1)
   drop/VSS  1.24 % (at most 1), 8.69 mV at delaybuf_31_clk_core (26.946, 70.74)

The worst points lay at the east end of the rows between the two macro
columns, which run from 11.448 to 27.864 um. The M5 straps of the shared
grid (pitch 5.4 um, offset 0.3 um) left their nearest pair at 22.92 um, and
the next pair fell into the macros' halo and was cut. A rail (M1 and M2 at
18 nm, about 28 ohm/um together) therefore carried the current of the cells
at that end for up to 4.8 um. The tree builder had stacked six BUFx24 of its
delay chain in adjacent rows at x = 26.136 um, two of them on one VSS rail
at 43 uW each, against a mean drop of 0.05%.

The fix is in the grid, not the tree: merge's M5 pairs take a pitch of
4.05 um and an offset of 0.255 um (``flow/merge/floorplan.mk``), which puts
four pairs across the channel with their outer edges 1.98 um from both row
ends, so no rail runs more than 2 um to a strap. The shared grid script
reads the pitch and offset from the level's settings, and bank keeps the
old ones. M5's share taken by straps rises from 5.8 to 7.7%, and merge
still routed with no violation.

.. list-table:: merge's static drop
   :header-rows: 1

   * - run
     - flow's own analysis (VDD, VSS)
     - sign-off (VDD, VSS)
   * - ECO database of commit d078089, 5.4 um pitch
     - 1.38%, 1.41%
     - 1.11%, 1.24%
   * - ECO database of commit bb80069, 4.05 um pitch
     - 0.68%, 0.66%
     - 0.66%, 0.70%

The worst points now sit at the macros' supply pins (5.26, 73.104 um), not
at the rows.

Clock split
-----------

The same sign-off run (commit bb80069) passed the TT clock slew limit with
39.4 ps, against 75.6 ps before the split grouped far sinks within 30 um
(commit de1c0bb). It failed the port skew limit at SS by 2.6 ps on one
register:

.. code-block:: text

   port_skew/func/SS/clk_core  0.061361 ns (at most 0.0588),
       u_event.late$_SDFF_PN0_/CLK at 0.3343, mean 0.273; 1 of 1559 port registers over

The register was the only far sink of its group, and the split had put a
new BUFx24 below its leaf buffer (``clock_split_2``), a whole stage of
57 ps at SS on top of the leaf's own delay. The split now copies the leaf
buffer onto the leaf's input net at the group's centre, so the group keeps
the leaf's depth (``flow/partition/eco.tcl``, commit 59f28fd and its
follow-ups). A leaf driven by anything but a buffer still gets a buffer
below it. The copies are made in odb, so the script estimates the
parasitics again and reads the SPEF after them, because the next repair
stopped with EST-0104 (inconsistent parasitics state) without that.
