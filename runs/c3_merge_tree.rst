merge clock tree, third attempt
===============================

The second attempt (run record "Partition clock trees, first attempt") stopped in hold repair. Trial
trees were then built on merge's placed database (commit 24c451d) in
OpenROAD sessions outside the flow, and the clock arrival of every register
was measured against the mean with the same procedure that sign-off's SDC
helper uses (``/opt/signoff/sdc.tcl``). Port registers are those reached
from an input or reaching an output through buffers.

With the stock settings the tree fell into two groups about 85 ps apart.
The ungated register tree (675 sinks, among them the 461 ingress registers
and every clock gate) spans the whole 246 um strip, with a level-1 net of
15 sinks over 107 um. The gated trees are local. At the slow corner the
ingress registers were clocked 41 ps before the mean and the egress
registers, all behind clock gates, 43 ps after it. Sign-off holds port
registers to 5% of the period or 30 ps of the mean, so both groups missed.
In the flow the reference register that the port budgets count from was a
gated one, and a 175 ps leaf buffer on the ungated tree put the ingress
registers 120 ps after it, so every ingress bit needed a hold buffer.

.. list-table:: Trial trees, deviation from the mean arrival (ps)
   :header-rows: 1

   * - settings
     - ingress, slow
     - ingress, fast
     - egress, slow
     - egress, fast
     - worst hold before repair
   * - stock
     - -41 to -41
     - -21 to -21
     - -42 to +46
     - -21 to +27
     - -119.7 ps
   * - ``-balance_levels``
     - -76 to +49
     - -51 to +74
     - -78 to +32
     - -53 to +54
     - -119.7 ps
   * - M5 clock RC
     - -10 to +46
     - -6 to +49
     - -9 to +47
     - -10 to +49
     - -87.1 ps
   * - M5, buffers every 30 um
     - -35 to +27
     - -23 to +38
     - -35 to +29
     - -22 to +39
     - -72.2 ps
   * - M5, 30 um, clusters of 20 within 25 um
     - -7 to +22
     - -1 to +26
     - -7 to +20
     - -8 to +18
     - -58.8 ps
   * - M5, 20 um, clusters of 12 within 15 um
     - 0 to +27
     - +2 to +28
     - -25 to +17
     - -18 to +17
     - -69.9 ps

The fifth row was taken (``flow/merge/cts.mk``): the clock tree is
estimated with M5's resistance (``flow/partition/cts_pre.tcl``), buffered
every 30 um, and clustered by 20 sinks within 25 um, and the clock nets are
routed on M4 to M6 so that the estimate holds (``flow/partition/route_pre.tcl``).

In the flow (commit 4177e44) the tree step then closed:

.. code-block:: text

   [INFO RSZ-0046] Found 3110 endpoints with hold violations.
       final |       0 |    3477 |            0 |   +10.0% |  15.003 |   0.000 | u_reference.clamp_record[160]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3477 hold buffers.

Setup was met after the tree with 11.5 ps to spare. The 3,477 hold buffers
add 10% to the cell area. Many of them sit on ``SE`` pins: the flow's SDC
leaves ``scan_en`` free, as an input with a minimum delay of zero from the
mean arrival, so every scan-enable pin behind a late branch is repaired at
the functional period although sign-off holds ``scan_en`` by case analysis
in both modes. Constraining ``scan_en`` at the shift period in the flow was
not tried in this pass.

The global route's own repair then ended in an incremental global route
that had not finished after 30 minutes, and was stopped. Routing was started
again with ``SKIP_INCREMENTAL_REPAIR`` (``flow/merge/route.mk``), and the
routed database is repaired by the ECO stage.
