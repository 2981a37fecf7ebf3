merge's setup slack between runs e6 and r8
==========================================

merge met setup at SS by +38.6 ps in run e6 and by +15.5 ps in run r8 and
release 1.0. Both layouts were built again for this study. merge alone was
rebuilt at commit d078089 (``make merge-eco PARTITION_CORES=2`` in a cache
folder), and ``signoff run signoff/merge.toml --only timing`` on it gives
+38.6 ps of setup, +7.0 ps of hold and 75.6 ps of TT clock slew, which are
e6's figures. The release layout was built again from commit 5733aeb, and
the same command on its merge gives +15.5 ps and +7.6 ps, which are r8's
figures. Both databases were then timed in stand-alone sessions with
``runs/scripts/merge_ingress_paths.tcl`` on the flow's extraction.

Cause
-----

The mechanism is the same in both builds. The worst path is an ingress
input whose third ``HB4xp67`` was added by the routed ECO's hold repair. The
tree step gives every ingress bit one or two of these cells (505 on the
256 ``evt_tdata`` bits, all ``HB4xp67``), because the input's minimum
delay is 0 from the reference register and the capture registers are
clocked later. After routing, a few bits met hold at FF but fell just under
the flow's 15 ps margin. The ECO (``flow/partition/eco.tcl``) then gave
each of them one more ``HB4xp67`` (14 bits in r8, 8 in e6), about 45 ps at
FF. The repair checks only that setup stays above its own 15 ps setup
margin, and these bits had about 160 ps of setup:

.. code-block:: text

   r8   evt_tdata[244]  before the ECO: setup +164.5 ps, hold +13.9 ps
                        after:          setup  +19.9 ps, hold +69.2 ps (hold6598 added)
   e6   ref_tdata[25]   before the ECO: setup +162.8 ps, hold +15.4 ps
                        after:          setup  +38.2 ps, hold +57.3 ps (hold6661 added)

So the hold cells are of the partition-input class: cells for an input's
minimum delay, topped up by the ECO. No macro pin, scan path or register
path is involved. The worst path that starts at a register has +156.1 ps
(r8) and +186.4 ps (e6). Both builds have the same clock tree: the capture
clock runs through ``delaybuf_44`` to ``delaybuf_47`` and ``clkbuf_regs_0``
at the same depth and arrives at 282.1 ps in r8 against 279.0 ps in e6.
The SDC did not change either.

Sign-off reads the budget as ``-max 0.7056`` and ``-min 0`` ns from
``u_reference.u_queue.g_entry[3].value[123]$_DFF_P_/CLK`` in r8 and from
``g_entry[2].value[176]`` in e6. Both are gated registers near the mean,
launching at 297.0 and 297.6 ps. Against the mean, the ingress capture
registers are clocked 14.4 to 37.0 ps late (``evt``) and -3.3 to +29.7 ps
(``ref``) at SS in r8, and 2.2 to 41.9 ps and -4.4 to +30.7 ps in e6.

The 23.1 ps between the two builds is the cost of the ECO's cell. This
depends on where the legalizer put it in the event ingress corner, which
is 68% full:

.. code-block:: text

   e6  hold6661  at x = 4.482 um (pin at 0.128)   1.34 fF  0.1140 ns, slew 44.3 ps
       hold3800  next HB4xp67                               0.1125 ns
   r8  hold6598  at x = 8.316 um (pin at 0.096)   2.54 fF  0.1278 ns, slew 63.8 ps
       hold3917  next HB4xp67, at x = 1.188 um              0.1232 ns

These two cells account for 24.5 ps. The later capture clock gives 3.1 ps
back. The port wire, the input buffer, the setup time and sign-off's
reference register make up the rest. The denser M5 grid of commit bb80069 rebuilt
merge from its floorplan. That changed which bits fell under the margin and
where their cells landed, but it did not touch the tree or the budgets.

Fix
---

The justified fix is in the ECO's top-up. With ``hold6598`` swapped for
another cell in place on the extraction:

.. code-block:: text

   HB4xp67 (as built)  setup +19.9 ps   hold +69.2 ps
   HB1xp67             setup +106.2 ps  hold +43.0 ps
   BUFx2               setup +126.3 ps  hold +33.6 ps

The largest shortfall the ECO repaired on an ingress bit was 12 ps
(``evt_tdata[61]``, at +3.0 ps), so a ``BUFx2`` covers every case seen. On
placement estimates, a ``BUFx2`` placed beside the pin still gives 35.4 ps
of hold and +124.0 ps of setup. The fix is to give each ingress input under
the hold margin a ``BUFx2`` by its pin before ``repair_timing -hold``, as
the scan outputs already get theirs. The ECO's other 318 hold insertions
stay as they are. merge's worst setup would then move to the next ingress
bit, about +99 ps in the flow's extraction (``ref_tdata`` with the two
tree-step cells). Because the tree is not touched, the port skew (37.0 ps
against 58.8 ps) does not change. Utilization does not move either: at
most 14 cells change, and a ``BUFx2`` is smaller than an ``HB4xp67``.

Raising merge's minimum input delay for ``evt_*`` and ``ref_*`` is not
justified on what can be measured now. These are chip inputs that the top
wires straight to ``u_merge``, with no register in the top. The SDFHx1
clock-to-output derivation that gives ``credit_*`` 20 ps therefore does not
apply. The top budgets these inputs at 0 from its own reference register,
and sign-off's port bar for them is 0 (``signoff/merge.toml``). A nonzero
minimum would need proof from flat timing of the top's pin-to-merge path:
its port buffer, its wire and the skew between the two levels' registers.
``scripts/checks/flat_timing.tcl`` times only register crossings and the
overall worst path, so it has no row for this yet. Removing the ingress
hold cells would also cost area: there are 904 ``HB4xp67`` cells
(92.3 um2) on the ingress. Without them merge's routed utilization would
fall from 48.1% to about 46.8%, under the 47.5% floor, and their hold
would move to the top.

.. list-table:: merge, runs e6 and r8 built again
   :header-rows: 1

   * - figure
     - e6 (d078089)
     - r8, release 1.0
   * - sign-off setup at SS, hold
     - +38.6 ps, +7.0 ps
     - +15.5 ps, +7.6 ps
   * - worst path
     - ``ref_tdata[25]``
     - ``evt_tdata[244]``
   * - its setup and hold before the ECO (flow's extraction)
     - +162.8 ps, +15.4 ps
     - +164.5 ps, +13.9 ps
   * - after the ECO
     - +38.2 ps, +57.3 ps
     - +19.9 ps, +69.2 ps
   * - ingress bits given a cell by the ECO
     - 8
     - 14
   * - capture clock at SS, mean of the registers
     - 279.0 ps, 274.3 ps
     - 282.1 ps, 273.5 ps
   * - worst setup from a register
     - +186.4 ps
     - +156.1 ps
   * - port skew at SS
     - 50.2 ps
     - 37.0 ps

A wider form of the fix, the ECO's hold round with ``HB1xp67`` and plain
buffers only, was built on the release database as run h4 (run record
"The top's hold repair on routed parasitics"): merge's setup rose to
+94.5 ps and its hold to +10.3 ps, but the ECO put in 365 cells against
332, so merge would hold 33 more hold cells than release 1.0, and the
change was not applied. The ``BUFx2`` by each ingress pin under the margin
was built as run h5: setup +97.3 ps and hold +5.8 ps, with 15 port buffers
in place of 14 delay cells, one hold cell more than release 1.0, and flat
timing with it fails on ``evt_tdata[61]`` (-5.6 ps of hold at FF), so it
was not applied either.

Not checked
-----------

The fix was not built, so its sign-off, its effect on the ECO's route and
the figures of the next worst path are estimates. Flat timing did not run,
because the release build had no top database or sign-off runs when this
was written. e6's own build folder is gone. The rebuild at two threads
matched its sign-off figures exactly, but it is still a rebuild. Setup at
TT and FF was not looked at.
