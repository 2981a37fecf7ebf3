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
its M6 supply straps (5.4 um pitch) run to the same edge, so where a strap
ends beside a pin the top's wire into that pin shorts or crowds the strap.
The fix belongs to merge's floorplan: keep the pins off the M6 tracks next
to each strap, or stop the straps short of the pin band. It was not made in
this pass, so the top has no routed database, and its sign-off, flat timing
and the targets that read the routed top were not run.
