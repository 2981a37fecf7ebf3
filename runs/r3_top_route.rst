Top routing, first attempt
==========================

The top (commit 926710b, on the first routed bank views and merge's
clock-tree views) passed global routing and started detailed routing with
6 threads beside the partitions' ECO runs. The violations fell from 6,084
to 85 in four iterations and then stayed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.

The run was stopped in its seventh iteration, about 75 minutes in, because
the remaining violations do not move. Of the 81 in the report after the
fifth iteration, 80 are on M6 and 76 of them lie at x = 41.704 um, merge's
east edge (58 shorts, 23 spacing):

.. code-block:: text

   srcs: net:dispatch_quote\[101\] net:VDD
   srcs: net:event_record\[117\] net:VDD
   srcs: net:dispatch_quote\[202\] net:VSS
   bbox = (41.7040, 111.4880) - (41.9040, 111.5200) on Layer M6

merge's east-edge pins sit on every second M6 track of a 70 um band, and
its M6 supply straps (0.288 um wide, 5.4 um pitch) run east to 36.504 um in
its own frame. In merge's abstract LEF several pins lie within the y span of
a strap, 0.82 um east of its end:

.. code-block:: text

   VDD                  (1.08, 93.633) - (36.504, 93.921)   M6
   dispatch3_quote[41]  (37.328, 93.888) - (37.584, 93.92)  M6
   dispatch3_quote[44]  (37.328, 93.76) - (37.584, 93.792)  M6
   dispatch3_quote[45]  (37.328, 93.632) - (37.584, 93.664) M6

The violations are 0.2 um long and as tall as a pin, on the pins
themselves, so the supply shapes that the top joins to the strap ends and
the top's wires into those pins meet there. The report was read, but which
supply shape of the top's grid overlaps each pin was not traced.
The fix belongs to merge's floorplan: keep the pins off the M6 tracks next
to each strap, or stop the straps short of the pin band. It was not made in
this pass, so the top has no routed database, and its sign-off, flat timing
and the targets that read the routed top were not run.

Follow-up
---------

merge's edge pins now keep one track pitch clear of the span of every core
strap pair of their layer (``flow/partition/floorplan.tcl``, commit
191ead5), and ``flow/partition/pin_clearance.tcl`` stops a partition's
floorplan on a pin that breaks the rule. On the top's new floorplan a
scratch query found no top-level supply shape on M4 to M6 within 0.1 um of
any partition's outline; the top's own M6 straps stop 2.16 um east of
merge's edge. The top then routed with no violation left (run r5):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 333.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.

Which supply shape the old pins were shorted to was still not traced.
