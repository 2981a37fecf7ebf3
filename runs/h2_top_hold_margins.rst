The top's hold repair on routed parasitics
==========================================

Release 1.0's census (run record "Hold cells and power of release 1.0")
showed that the top's hold cells follow its margins, not its misses: the
repairs before routing worked on estimates that called for cells the routed
layout does not need, and the first ECO round repaired 4,409 endpoints to
30 ps and then routed every data net again, so that a second round had to
mend the misses that the reroute made. The flow's SPEF is sign-off's
extraction, so on routed wires the ECO's estimate is sign-off's figure. The
repair was therefore moved onto the routed layout.

Run h2 took the top from release 1.0's placement (run h1, the same
database) through the tree, routing and both ECO rounds with
``runs/trials/top_margin_trial.sh`` at five threads, on release 1.0's
partition views:

* the tree step and ORFS's repair after global routing keep a 5 ps hold
  margin (``HOLD_SLACK_MARGIN``, was 15 ps);
* both ECO rounds repair hold to 10 ps (``ECO_HOLD_MARGIN``, was 30 ps in
  the first round and 15 ps in the second);
* the first round keeps every wire that it does not touch
  (``ECO_KEEP_WIRES=1``, as the second round already did), so only the
  428 nets around its 216 changed cells are routed again.

The 10 ps is the spread that remains once the estimate is sign-off's: flat
timing reads the top's boundary paths worse than the top's own run on the
partition views, by up to 9 ps in the earlier builds (the flow settings'
comment gives the cases). Both rounds ran as planned and DRT-1231 did not
occur.

.. code-block:: text

   tree step      [INFO RSZ-0046] Found 922 endpoints with hold violations.   (1431 at 15 ps)
   ECO round 1    worst slack min -17.64 before; Found 209 endpoints; Inserted 51 hold buffers
                  ECO repair: 216 cells added, resized or moved / 428 nets to route again
   ECO round 2    worst slack min -19.99 before (u_result_capture1.evt_ts[42]/SI)
                  Found 46 endpoints; 44 cells added, resized or moved; final +10.003

The second round started 30 ps below the first round's estimate on a
scan link of the result capture registers: the first round's new cells and
split clock leaves are estimated from placement, and their routes move the
arrivals. The second round, on its own extraction, mends that, so it stays.

Results
-------

Sign-off of h2's top ran as ``signoff run signoff/engine.toml --only
parasitics,slack,clocks,power`` (PARTIAL by design: the function, layout
and deck checks were not run on the trial), and flat timing
(``scripts/checks/flat_timing.tcl``) on h2's top with h1's partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (h1)
     - h2
   * - top hold cells
     - 6,740
     - 2,178
   * - after the tree step, after global routing
     - 1,856, 2,906
     - 1,064, 1,928
   * - after ECO round 1
     - 6,725
     - 2,134
   * - setup at SS, the top's sign-off
     - +19.4 ps
     - +50.4 ps
   * - hold, worst corner, the top's sign-off
     - +19.7 ps
     - +7.5 ps
   * - power at TT, the top's sign-off
     - 203.04 mW
     - 202.92 mW
   * - flat timing
     - passes; setup +28.3 ps, hold +3.6 ps
     - passes; setup +27.5 ps, hold +1.6 ps
   * - top stages from the tree to the second round (threads)
     - 1 h 45 min (10)
     - 2 h 12 min (5)

Power at TT fell by 0.12 mW: the hold cells draw 0.10 mW against 0.23 mW,
and the clock tree 2.742 mW against 2.758 mW
(``runs/scripts/power_split.py`` on the power run, which read the
partitions' own runs of h1).

.. code-block:: text

   h2 top, hold classes (hold/6_final.odb; before and after repair at FF, ps)
   class            cells  mixed endpoints   before_ps  before<0    after_ps   after<0
   input               50      0        50       +22.2         0       +34.0         0
   macro_data         707      0       382       -87.3       375       +11.5         0
   macro_address       12      6        42       -59.3        25       +22.3         0
   macro_enable         1      0         8       -13.2         4       +43.9         0
   scan               147      5       137       -79.5       104        +7.5         0
   reg2reg            707      3       643       -52.5        42        +9.9         0
   from_partition     500      0       500       -31.8        94       +23.4         0
   chip_input          54      3        60       -56.1        57       +18.9         0
   total             2178     17      1822

Flat timing passes, but its worst hold fell from +3.6 ps (inside merge)
to +1.6 ps at FF, from ``u_bank0``'s result outputs into
``u_result_capture0`` (bank to top was +13.6 ps in h1):

.. code-block:: text

   flat, h2 against h1 (ns)       h2       h1
   func SS hold bank->engine    0.0091   0.0302
   func FF hold bank->engine    0.0016   0.0136
   func FF hold merge->engine   0.0577   0.0503
   func FF hold overall         0.0016   0.0036
   func SS setup overall        0.0275   0.0283

The ECO rounds met these endpoints at 10 ps on the bank's timing view, and
flat timing reads them about 8 ps worse, which is the spread that the
margin was set to cover. It held, with 1.6 ps left; a margin of its own for
the partition-to-top class, or the cause of the spread in the views, is
the next step.

The top's worst hold is now +7.5 ps at FF on a scan link inside the egress
logic (``u_egress_output.egress_tdata[34]`` to ``u_egress_buffer.flags[108]``),
2.5 ps under the second round's estimate after its 88 nets were routed.
The 50 input cells left at the top still meet hold by 22 ps without
them, and most of the 707 register-to-register cells serve endpoints that
meet hold without them too (42 of 643 miss): the 5 ps margin before routing
still adds cells on estimates. These are the next classes to take out.

The settings of h2 are now the flow's (``flow/engine/config.mk`` and
``flow/Makefile.engine``). They were not built in a full release build,
and the revisions were not built on them.

Run h3: egress macros clocked early
-----------------------------------

The egress macros ask for 50 ps of hold on their write pins and give their
read data 196 ps after the clock at FF, so clocking them early would take
their write data's hold cells out at no hold cost on the read side.
``runs/trials/egress_clock_advance.patch`` lets ``cts_post.tcl`` twin a
tree buffer up to three levels above the nearest leaves, whichever comes
closest to the registers' mean arrival less ``EGRESS_CLOCK_ADVANCE``. Run
h3 ran the tree step alone on h1's placement with h2's margins and an
advance of 50 ps, and ``runs/trials/macro_pin_slack.tcl`` read the macro
pins on both tree databases (placement parasitics):

.. code-block:: text

                     hold cells   wdata_in setup   wdata_in hold   tree-step hold misses
   h2 (no advance)   1,064        +42.3 ps         +3.7 ps         922, worst -82.2 ps
   h3 (50 ps)          927        +12.3 ps         +4.3 ps         891, worst -54.0 ps

The macros' write data paths had only 42 ps of setup before the advance
and 12 ps after it. 137 cells were not worth
30 ps of setup on a path that must keep 10 ps; the patch was not applied.

Run h4: the ECO's hold cells on merge
-------------------------------------

merge's worst setup path carries a third ``HB4xp67`` that the routed ECO
added for a shortfall below its 15 ps margin (run record "merge's setup
slack between runs e6 and r8"). ``runs/trials/eco_small_hold_cells.patch``
bars ``HB2xp67`` to ``HB4xp67`` in the ECO's hold round, so it repairs with
``HB1xp67`` and plain buffers. Run h4 ran merge's ECO so
(``runs/trials/partition_eco_trial.sh merge WORK runs/trials/eco_small_hold_cells.patch``) on h1's routed merge, and sign-off
timing (``--only parasitics,slack,clocks``) read it:

.. code-block:: text

                  ECO hold cells   merge hold cells   setup at SS   hold at FF
   h1 (HB4xp67)   332              3,075              +15.5 ps      +7.6 ps
   h4 (HB1xp67)   365              3,108              +94.5 ps      +10.3 ps

Setup went up by 79 ps and the hold cells' area went down (``HB1xp67`` is
0.058 um2, ``HB4xp67`` 0.102 um2), but merge gained 33 cells, against the
target of no more cells than release 1.0. The patch was not applied.

Run h5: a buffer by each input under the margin
-----------------------------------------------

``runs/trials/eco_port_buffers.patch`` gives each input port whose paths
are under the ECO's hold margin a ``BUFx2`` by its pin before the hold
round (``hold_port_N``), as the scan outputs already get theirs, and leaves
the round's cells as they are. Run h5 ran it on h1's routed merge and bank
(``runs/trials/partition_eco_trial.sh``). In bank no input was under the
margin, so its ECO was unchanged (1,560 hold cells, and its final netlist
equal to h1's byte for byte). In merge 15 inputs got a buffer:

.. code-block:: text

   ECO 15 inputs under the hold margin given a buffer by their pin
   [INFO RSZ-0046] Found 315 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 318 hold buffers.

                  ECO cells          merge hold cells        setup at SS   hold at FF
   h1             332 HB4xp67        3,075                   +15.5 ps      +7.6 ps
   h5             15 BUFx2 + 318     3,061 + 15 = 3,076      +97.3 ps      +5.8 ps

The input class fell from 910 to 896 delay cells. merge's worst setup is
now an ingress bit with its tree-step cells only (``ref_tdata[106]``), and
its worst hold is ``evt_tdata[61]``, the input with the largest shortfall
(12 ps), for which one ``BUFx2`` gave 1.8 ps less than the repair's cell.
Flat timing with h5's merge, h1's banks and h1's top fails on that input:

.. code-block:: text

   func   FF     hold   overall    -0.0056  evt_tdata[61] -> u_merge/u_event.port_tdata[61]$_DFF_P_/D  MISS
   flat_timing: FAIL, 1 of 56 rows missed

The patch was not applied: merge would have one hold cell more than
release 1.0, and the block's input into merge misses hold by 5.6 ps in
flat timing. A port buffer sized to each input's shortfall, judged by flat
timing, is the next form to try.

Not checked
-----------

h2 was timed by sign-off's timing and power checks and by flat timing
only. Its DRC, LVS, IR drop, routing and function checks were not run, and
the revised tops were not built on it. h3 stopped at the tree step, and
h4 and h5 were not built into the top; their sign-off ran for timing only.
