Runs
====

One row per run that reached a stage. Slack at SS with 5% OCV unless noted;
hold at FF. Figures before the clock tree use ideal clocks and placement
parasitics. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - p1
     - 6e67336
     - bank
     - detailed placement
     - 0
     - 0
     - -11.6 (placement estimate)
     - not run
     - not run
     - 2,634
   * - p1
     - 6e67336
     - merge
     - detailed placement
     - 0
     - 0
     - -
     - not run
     - not run
     - 2,933
   * - p1
     - 6e67336
     - engine (partition stand-ins)
     - clock tree
     - -90.7
     - -4,735
     - repaired, 3,537 buffers
     - not run
     - not run
     - -
   * - c1
     - 6e67336
     - bank
     - clock tree, failed
     - -
     - -
     - -19.2 after 3,326 buffers
     - -
     - -
     - -
   * - c1
     - 6e67336
     - merge
     - clock tree, failed
     - -
     - -
     - -91.7 after 1,932 buffers
     - -
     - -
     - -

   * - c2
     - d59eeea
     - bank
     - clock tree, passed (chains grouped by clock branch)
     - 0
     - 0
     - +14.9
     - -
     - -
     - 3,079 (46.9%)
   * - c2
     - d59eeea
     - merge
     - clock tree, failed
     - -
     - -
     - not met after 4,165 buffers
     - -
     - -
     - -
   * - r1
     - d59eeea
     - bank
     - routed and finished (flow report, SS, flow SPEF)
     - -23.9
     - -331.3
     - +7.4
     - 0
     - 0
     - 48.0% utilization
   * - s1
     - 24c451d
     - bank
     - sign-off on r1 (base database, before the ECO)
     - -5.7
     - -11.0
     - +10.4
     - 0
     - 0 judged
     - 3,103
   * - e1
     - c909a98
     - bank
     - routed ECO, sign-off
     - -6.0
     - -6.0
     - +0.3
     - 0
     - 0 judged
     - 3,120 (48.2%)
   * - c3
     - 4177e44
     - merge
     - clock tree (clusters of 20 within 25 um, M5 estimate)
     - +11.5
     - 0
     - +15.0 after 3,477 buffers
     - -
     - -
     - 59% design utilization
   * - r2
     - 224b755
     - merge
     - routed without the global route's repair, finished (flow report)
     - -31.1
     - -
     - -0.6
     - 0
     - 0
     - 54.8% utilization
   * - e2
     - c909a98
     - merge
     - routed ECO, sign-off
     - +37.9
     - 0
     - -39.5 (33 endpoints)
     - 0
     - 0 judged
     - 3,711 (54.8%)
   * - c4
     - c909a98
     - engine
     - clock tree on routed bank views and merge's tree views
     - +12.5
     - 0
     - +15.0 after 4,068 buffers
     - -
     - -
     - registers at 296 to 868 ps
   * - e3
     - c909a98
     - bank
     - second routed ECO (15 ps setup margin), sign-off
     - +7.8
     - 0
     - -1.3 (4 endpoints)
     - 0
     - 0 judged
     - 3,121 (48.2%)
   * - r3
     - 926710b
     - engine
     - detailed routing, stopped at 81 violations
     - -
     - -
     - -
     - 0 (global route)
     - 81 after 6 iterations
     - -
   * - c5
     - cfabcbe
     - merge
     - clock tree, failed (RSZ-0060, buffers only)
     - -
     - -
     - -3.7 after 4,142 buffers
     - -
     - -
     - -
   * - c6
     - 5dedd99
     - bank
     - clock tree, delay cells free
     - 0
     - 0
     - +15.0 after 1,505 cells
     - -
     - -
     - 66% design utilization
   * - c6
     - 5dedd99
     - merge
     - clock tree, delay cells free
     - 0
     - 0
     - +15.0 after 3,664 cells
     - -
     - -
     - 59% design utilization
   * - c6
     - 5dedd99
     - engine
     - clock tree on the partitions' clock-tree views
     - 0
     - 0
     - +15.0 after 2,436 cells
     - -
     - -
     - registers at 346 to 718 ps (tree step's report)
   * - r4
     - 5dedd99
     - bank
     - routed and finished (flow report)
     - +34.9
     - 0
     - +9.0
     - 0
     - 0
     - 7,280 cells (67.6% design utilization)
   * - r4
     - 5dedd99
     - merge
     - routed without the global route's repair, finished (flow report)
     - +99.9
     - 0
     - -9.7
     - 0
     - 0
     - 5,449 cells (63.0% design utilization)
   * - r5
     - 5dedd99
     - engine
     - routed and finished on the partitions' clock-tree views (flow report)
     - +48.1
     - 0
     - -10.1
     - 0
     - 0 after 36 minutes (4 threads)
     - 58,720 (59.0% design utilization)
   * - e4
     - 4de916c
     - merge
     - routed ECO, clock wires kept (flow report)
     - +104.4
     - 0
     - -23.5 (a split clock branch)
     - 0
     - 0
     - -
   * - e4
     - a flip-flop-only split on 4de916c
     - merge
     - routed ECO (flow report)
     - +11.0
     - 0
     - -9.0 (a split leaf on wire-load models)
     - 0
     - 0
     - -
   * - e5
     - ca321c0
     - bank
     - routed ECO, full sign-off (SIGNOFF FAIL: TT clock slew 60.7 ps on 2 pins)
     - +38.0
     - 0
     - +13.7
     - 0
     - 0 judged
     - 3,037 (46.3%)
   * - e5
     - ca321c0
     - merge
     - routed ECO, full sign-off (SIGNOFF OPEN)
     - -5.6 (1 endpoint)
     - -5.6
     - +3.3
     - 0
     - 0 judged
     - 3,559 (52.5%)
   * - r6
     - d1f37dd
     - engine
     - rebuilt on the routed views, routed and finished, GDS (flow report; sign-off not run)
     - +64.3
     - 0
     - -2.4
     - 0
     - 0
     - drop 1.80% in the flow's analysis (52.29% before the row fix)
   * - s1
     - d1f37dd
     - engine
     - full sign-off of run r6 (FAIL, record "The top's first full sign-off")
     - +72.7
     - 0
     - -8.7 (5 endpoints); -2.4 at SS
     - 0
     - 144 V7.M7.EN.1 in 214 of 1,066 windows
     - IR 1.92% (re-run with the fixed bench)
   * - c7
     - 1d875df
     - bank
     - clock tree, chains stitched again by leaf
     - +29.9 at global route
     - 0
     - +15.0 after 1,218 cells
     - -
     - -
     - 311 leaves
   * - r7
     - 1d875df
     - bank
     - detailed route, finish
     - +33.5
     - 0
     - -
     - 0
     - 0
     - 45.6% utilization (routed)
   * - e6
     - d078089
     - bank
     - routed ECO (11 leaves split), views, full sign-off: SIGNOFF PASS
     - +34.4
     - 0
     - +14.0
     - 0
     - 0
     - 45.7% utilization, IR 0.81%, 16,616 cells
   * - c7
     - 5cd804f
     - merge
     - clock tree at 39.312 um, chains stitched again by leaf
     - +80.9 at global route
     - 0
     - +15.0 after 2,735 cells
     - -
     - -
     - -
   * - r7
     - 5cd804f
     - merge
     - detailed route, finish
     - +74.5
     - 0
     - -
     - 0
     - 0
     - 47.5% utilization (routed)
   * - e6
     - d078089
     - merge
     - routed ECO (5 leaves split), views, full sign-off: OPEN
     - +38.6
     - 0
     - +7.0
     - 0
     - 0
     - 48.0% utilization; TT clock slew 75.6 ps, IR 1.24%
   * - c7
     - d078089
     - engine
     - synthesis to clock tree on the e6 views, port registers aligned, own chains stitched again
     - -
     - -
     - +15.0 after 1,602 cells, 1,152 more at global route
     - -
     - -
     - -
   * - r7
     - d078089
     - engine
     - detailed route, finish on the e6 views
     - +46.8
     - 0
     - -
     - 0
     - 0
     - -
   * - e6
     - de1c0bb
     - engine
     - routed ECO (3 leaves split, 84 hold cells), GDS
     - +49.9
     - 0
     - -
     - 0
     - 0
     - 17,732 cells, 3,394 hold cells
   * - s2
     - de1c0bb
     - engine
     - full sign-off of the ECO database: every own check passes, OPEN on levels (merge)
     - +52.4
     - 0
     - +3.0
     - 0
     - 0 (214 of 1,066 windows)
     - IR 1.93%, insertion 579 ps, skew 94 ps, port skew 39 ps
   * - r1
     - bb80069, 61aca04
     - bank
     - release candidate from a clean clone; ECO again at 61aca04 (leaf copies); full sign-off PASS
     - +35.4
     - 0
     - +9.2
     - 0
     - 0
     - 16,627 cells, 1,560 hold cells, IR 0.81%, utilization 45.8%
   * - r1
     - bb80069, 61aca04
     - merge
     - release candidate; M5 straps at 4.05 um; first sign-off FAIL on port skew (61.4 ps at SS) after a one-sink split; ECO again at 61aca04; full sign-off PASS
     - +15.5
     - 0
     - +7.6
     - 0
     - 0
     - 21,711 cells, 3,075 hold cells, IR 0.70%, TT slew 33.2 ps, port skew 37.0 ps, utilization 48.1%
   * - r1
     - bb80069
     - engine
     - release candidate on the r1 partition views; first ECO round (hold margin 30 ps, 3,824 cells changed, every data net routed again); sign-off stopped after its timing groups
     - +20.1 (read on the extraction by the second round)
     - 0
     - -16.0 at sign-off (12 endpoints, u_bank1 to u_result_capture1)
     - 0
     - not run
     - LVS and IR passed in the stopped run
   * - r1
     - 8514cc1, 8122c90
     - engine
     - second ECO round (variant hold: 15 hold buffers, 30 nets routed, untouched wires kept), GDS; full sign-off PASS
     - +19.4
     - 0
     - +19.7
     - 0
     - 0 (214 of 1,066 windows)
     - 21,061 cells, 6,740 hold cells, IR 1.93%, insertion 560 ps, skew 92 ps, port skew 47 ps
   * - r1
     - 8122c90, 2d566ec
     - all
     - project checks: floorplan_check, scan_shift, reset_xcheck, flat_timing and targets.py all pass; make views VIEW_VARIANTS=base in 143 s
     - +28.3 (flat, SS)
     - 0
     - +3.6 (flat, FF)
     - -
     - -
     - 18 of 18 targets pass
   * - r8
     - 0374980
     - bank
     - one uninterrupted ``make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record VIEW_VARIANTS=base`` on a clean clone, empty build; full sign-off PASS; every figure equals r1's
     - +35.4
     - 0
     - +9.2
     - 0
     - 0
     - 16,627 cells, IR 0.81%, TT slew 44.9 ps, port skew 22 ps
   * - r8
     - 0374980
     - merge
     - same run; full sign-off PASS; every figure equals r1's
     - +15.5
     - 0
     - +7.6
     - 0
     - 0
     - 21,711 cells, IR 0.70%, TT slew 33.2 ps, port skew 37.0 ps
   * - r8
     - 0374980
     - engine
     - same run, on r8's partition views, both ECO rounds; full sign-off PASS (its DRC ran from 05:48 to 07:10 on 214 windows); every figure equals r1's
     - +19.4
     - 0
     - +19.7
     - 0
     - 0 (214 of 1,066 windows)
     - 21,061 cells, IR 1.93%, insertion 560 ps, skew 92 ps, port skew 47 ps, TT slew 34.2 ps
   * - r8
     - 0374980
     - all
     - project checks in the r8 build: floorplan_check, scan_shift, reset_xcheck, flat_timing and targets.py all pass (the make's own checks step, 07:10 to 07:24), then make views VIEW_VARIANTS=base; the whole run took 5 h 28 min (01:58 to 07:26)
     - +28.3 (flat, SS)
     - 0
     - +3.6 (flat, FF)
     - -
     - -
     - 18 of 18 targets pass; equal to r1's table
   * - x1
     - 2122678, c0d6549
     - merge, exact_match
     - functional ECO on r8's merge database, route in its own session; full sign-off PASS (first run FAIL on ``record`` alone, before its row was written)
     - +14.8
     - 0
     - +6.3
     - 0
     - 0
     - 754 added, 829 removed, 0 moved, 3,995 nets rerouted; scan shift passes
   * - x1
     - 2122678
     - bank, exact_match
     - functional ECO on r8's bank database; full sign-off FAIL on mutants alone (25 of 30, 83.3% against 85%)
     - +4.4
     - 0
     - +9.2
     - 0
     - 0
     - 1,235 added, 677 removed, 0 moved, 5,074 nets rerouted; scan shift passes
   * - x1
     - 2122678
     - engine, crossed_quote
     - functional ECO on r8's top (variant hold); the incremental global route now passes; in repair round 1's detailed route at the end of the pass; no sign-off
     - -227.8 after the route, extracted; -22.3 (estimate) after round 1's repair
     - -
     - -55.9 after the route; -28.1 (estimate) after round 1's repair
     - -
     - 0 after the ECO route (2,740 s)
     - 1,796 added, 912 removed, 11 resized, 5,705 nets rerouted
   * - x1
     - 2122678
     - engine, exact_match
     - functional ECO on r8's top with the revised partitions' views; in repair round 1's detailed route at the end of the pass; no sign-off
     - -5.8 after the route, extracted; one resize mends it
     - -
     - -9.2 after the route (``egress_tdata[268]``, untouched by the ECO)
     - -
     - 0 after the ECO route (2,468 s)
     - 40 added, 15 removed, 2 resized, 347 nets rerouted
   * - x2
     - b1b4283 to b4da770
     - engine, exact_match
     - ECO repair on x1's routed database with the SDC read after the extraction: no repair round; sign-off passes every check but ``record`` in the release run (power counted without, then with, the partitions' runs)
     - +29.1
     - 0
     - +18.0
     - -
     - 0
     - 40 added, 15 removed, 2 resized, 0 moved, 311 nets rerouted; scan shift passes
   * - x2
     - b1b4283 to b4da770
     - engine, crossed_quote
     - ECO repair on x1's routed database, three rounds, failing endpoint nets freed; sign-off FAIL on ``frozen`` (register name in the configuration) and ``levels``
     - +0.5
     - 0
     - +16.8
     - -
     - 0 (three repair routes of 1,674, 1,682 and 1,523 s)
     - 1,897 added, 912 removed, 45 resized, 12 moved, 6,138 nets rerouted; scan shift passes
   * - x2
     - b4da770
     - bank and merge, exact_match
     - sign-off again with the new bench step, then ``--release``: SIGNOFF PASS at both
     - +4.4, +14.8
     - 0
     - +9.2, +6.3
     - -
     - 0
     - bank mutants 26 of 30, merge 29 of 30
   * - x3
     - 123e33c
     - engine, exact_match
     - x2's layout, ``--record`` then ``--release`` in the clone holding the revised partitions' release runs: SIGNOFF PASS (31 passed, ``record`` and ``levels`` included)
     - +29.1
     - 0
     - +18.0
     - -
     - 0
     - 203.2 mW with the partitions (100.71 mW recorded before without them), IR 1.93%
   * - x3
     - 123e33c
     - engine, crossed_quote
     - x2's layout, ``--record`` then ``--release`` in r8's clone, whose build holds the base partitions' release runs: SIGNOFF PASS (31 passed, ``frozen`` and ``levels`` included)
     - +0.5
     - 0
     - +16.8
     - -
     - 0
     - 203.2 mW with the partitions (43.07 mW recorded before without them), IR 1.93%
   * - x4
     - 2987367
     - engine, both revisions
     - flat timing on the release runs (``FLAT_TIMING_RUNS``): crossed_quote PASS; exact_match FAIL, 1 of 56 rows (setup inside ``u_bank1``, +4.4 ps in the bank's own run)
     - -1.0 (exact_match), +0.5 (crossed_quote)
     - -
     - +3.0, +3.6 (FF, inside merge)
     - -
     - -
     - "Flat timing of the revised tops"
   * - x4
     - 2987367
     - bank, exact_match
     - repair stage again with a 10 ps exit margin (trial, not recorded); sign-off FAIL on ``record`` alone (setup moved from the recorded +4.4 ps); flat timing with it PASS
     - +39.6 (+34.2 flat)
     - 0
     - +9.2
     - -
     - 0
     - 2 added, 1 resized, 123 nets routed again in round 1; rounds 2 and 3 changed nothing
   * - rel1
     - 3b3cd59, 76816c0
     - bank
     - release 1.0: ``make signoff`` from empty (``--record``), continued once, then ``--release``: SIGNOFF PASS
     - +35.4
     - 0
     - +9.2
     - -
     - 0
     - 28 passed; figures equal r8's but mutants 27 of 30
   * - rel1
     - 3b3cd59, 76816c0
     - merge
     - release 1.0: ``make signoff`` from empty (``--record``), continued once, then ``--release``: SIGNOFF PASS
     - +15.5
     - 0
     - +7.6
     - -
     - 0
     - 28 passed; figures equal r8's
   * - rel1
     - 3b3cd59, 76816c0
     - engine
     - release 1.0: ``make signoff`` from empty (``--record``), continued once, then ``--release``: SIGNOFF PASS
     - +19.4
     - 0
     - +19.7
     - -
     - 0
     - 30 passed; figures equal r8's; IR 1.93%
   * - rel1
     - 3b3cd59, 76816c0
     - bank, exact_match
     - release 1.0: ``make signoff`` from empty (``--record``), continued once, then ``--release``: SIGNOFF PASS
     - +36.7
     - 0
     - +12.8
     - -
     - 0
     - 30 passed; 1,238 added, 1 resized, 677 removed, 0 moved
   * - rel1
     - 3b3cd59, 76816c0
     - merge, exact_match
     - release 1.0: ``make signoff`` from empty (``--record``), continued once, then ``--release``: SIGNOFF PASS
     - +15.0
     - 0
     - +10.3
     - -
     - 0
     - 30 passed; 757 added, 829 removed, 0 moved
   * - rel1
     - 3b3cd59, 76816c0
     - engine, exact_match
     - release 1.0: ``make signoff`` from empty (``--record``), continued once, then ``--release``: SIGNOFF PASS
     - +29.1
     - 0
     - +18.0
     - -
     - 0
     - 31 passed; flat timing PASS, worst setup +31.4, hold +2.3 (inside merge)
   * - rel1
     - 3b3cd59, 76816c0
     - engine, crossed_quote
     - release 1.0: ``make signoff`` from empty (``--record``), continued once, then ``--release``: SIGNOFF PASS
     - +0.5
     - 0
     - +16.8
     - -
     - 0
     - 31 passed; 1,897 added, 12 moved, 45 resized, 912 removed; flat timing PASS
   * - h1
     - 5733aeb
     - bank
     - release 1.0's layout built again from empty; sign-off SIGNOFF PASS
     - +35.4
     - 0
     - +9.2
     - -
     - 0
     - 28 passed; 1,560 hold cells; 25.59 mW
   * - h1
     - 5733aeb
     - merge
     - release 1.0's layout built again from empty; sign-off SIGNOFF PASS
     - +15.5
     - 0
     - +7.6
     - -
     - 0
     - 28 passed; 3,075 hold cells; 57.74 mW
   * - h1
     - 5733aeb
     - engine
     - release 1.0's layout built again; sign-off timing and power only (PARTIAL)
     - +19.4
     - 0
     - +19.7
     - -
     - not run
     - 6,740 hold cells; 203.04 mW; flat timing PASS, setup +28.3, hold +3.6
   * - h2
     - h1's placement, flow of this pass
     - engine
     - top from the tree with hold margins 5 ps before routing and 10 ps in both ECO rounds; sign-off timing and power only (PARTIAL)
     - +50.4
     - 0
     - +7.5
     - -
     - not run
     - 2,178 hold cells; 202.92 mW; flat timing PASS, setup +27.5, hold +1.6 (bank to top)
   * - h3
     - h1's placement, ``runs/trials/egress_clock_advance.patch``
     - engine
     - tree step only, egress macros clocked 50 ps early; not adopted
     - -
     - -
     - -
     - -
     - -
     - 927 hold cells after the tree (1,064 without); macro write data setup +12.3 (+42.3 without)
   * - h4
     - h1's routed merge, ``runs/trials/eco_small_hold_cells.patch``
     - merge
     - routed ECO with HB1xp67 and buffers for hold; sign-off timing only (PARTIAL); not adopted
     - +94.5
     - 0
     - +10.3
     - -
     - not run
     - 3,108 hold cells (33 more than h1)
   * - h5
     - h1's routed merge and bank, ``runs/trials/eco_port_buffers.patch``
     - merge
     - routed ECO with a BUFx2 by each input under the hold margin; sign-off timing only (PARTIAL); not adopted
     - +97.3
     - 0
     - +5.8
     - -
     - not run
     - 3,061 hold cells and 15 port buffers (one more than h1); flat timing FAIL, hold -5.6 at evt_tdata[61]; bank's ECO unchanged
   * - d1
     - b8aa887 (clone moved to 2fdf62b)
     - bank
     - the base from an empty folder, merge's dispatch pins facing their banks; sign-off SIGNOFF PASS (``--record``)
     - +35.4
     - 0
     - +9.2
     - -
     - 0
     - every recorded figure equal to the committed row
   * - d1
     - b8aa887 (clone moved to 2fdf62b)
     - merge
     - as above; sign-off SIGNOFF PASS (``--record``)
     - +69.9
     - 0
     - +7.8
     - -
     - 0
     - 3,449.9; 57.43 mW; 165,536 um of wire
   * - d1
     - b8aa887 (clone moved to 2fdf62b)
     - exact_match merge
     - revision ECO on d1's merge; sign-off SIGNOFF PASS (``--record``)
     - +67.6
     - 0
     - +10.4
     - -
     - 0
     - 3,437.2; 57.45 mW
   * - d1
     - b8aa887 (clone moved to 2fdf62b)
     - exact_match bank
     - revision ECO on d1's bank; sign-off SIGNOFF PASS (``--record``)
     - +36.7
     - 0
     - +12.8
     - -
     - 0
     - every recorded figure equal to the committed row
   * - d1
     - b8aa887 (clone moved to 2fdf62b)
     - engine
     - top to its ECO check (no change at its first extraction); floorplan check PASS; sign-off SIGNOFF PASS (``--record``)
     - +64.2
     - 0
     - +6.8
     - 0 (global route)
     - 0 (detailed route)
     - 2,708 hold cells; 202.67 mW; 400,244 um of wire
   * - d1
     - e682b4e (continued on the same folder)
     - base, checks
     - checks after sign-off, in a second clone beside the run: all pass but flat timing, FAIL (60 ingress inputs into merge under 0 at FF)
     - +23.5 (flat)
     - 0
     - -7.8 (flat)
     - -
     - -
     - run record "Inputs into merge at their flat hold"; both revisions' four-state reset PASS
   * - d1
     - e682b4e
     - crossed_quote engine
     - revision repair round 1: stopped in its route at DRT-1231, the pin name not found
     - -148.9 (routed_1)
     - -
     - -45.4 (routed_1)
     - -
     - not run
     - run stopped at 07:28 with exact_match's top in sign-off; superseded by f1
   * - f1
     - cd4d594, then 98c2895 (copy of d1's folder)
     - engine
     - ECO check with the inputs into the partitions at their flat hold; sign-off SIGNOFF PASS (``--record``); base checks PASS
     - +63.9
     - 0
     - +7.1
     - -
     - 0
     - 2,833 hold cells (125 for the inputs); 202.67 mW; 400,230 um of wire; flat timing hold +0.8 (SS)
   * - f1
     - 98c2895
     - exact_match bank, merge
     - repair made again (its script changed); sign-off SIGNOFF PASS (``--record``)
     - +36.7, +67.6
     - 0
     - +12.8, +10.4
     - -
     - 0
     - every recorded figure equal to d1's
   * - f1
     - 98c2895
     - crossed_quote engine
     - revision repair round 2: stopped at RSZ-0074 in setup repair
     - -2.44 (routed_2)
     - -
     - +6.44 (routed_2)
     - -
     - not run
     - 47 cells added in round 1
   * - f1
     - 98c2895
     - exact_match engine
     - revision ECO on the checked base, three repair rounds; sign-off SIGNOFF PASS (``--record``)
     - +63.8
     - 0
     - +7.0
     - -
     - 0
     - 47 cells added, 0 moved, 15 removed; 202.83 mW
   * - g1
     - 9829ac2 (one ``make signoff`` from an empty folder)
     - all seven levels
     - from 13:02:49 UTC on 2026-12-27; SIGNOFF PASS for bank, merge, engine and exact_match's bank and merge, equal to f1's, and for crossed_quote's top (+23.0 / +7.7 ps); exact_match's top in sign-off at 19:00, when the session ended the build
     - -
     - -
     - -
     - -
     - -
     - run record "Sign-off build g1"

Records of the runs that decided something are in this folder, by title:

* "Partition clock trees, first attempt": hold repair after the partitions' clock trees ran
  out of buffers.
* "Four-state reset simulation and the core reset length": the four-state reset simulation that lengthened
  the core reset.
* "merge clock tree, third attempt": merge's clock tree, trial trees and the settings
  that closed it.
* "Top clock tree on the routed partitions' views": the top's tree and why it misses the 400 ps cap.
* "Routed ECO of the partitions": the routed ECO of the partitions.
* "Top routing, first attempt": the top's detailed routing and the M6 shorts at
  merge's east-edge pins.
* "Partition trees with the delay cells free": merge's tree step out of hold buffers, and the
  kit's delay cells freed for repair.
* "Top routed, and its rows along the banks' spine edges": the top on the routed views, and its rows along the
  banks' spine edges cut off the grid.
* "ECO hold misses on the nets that the ECO makes": the ECO's hold misses on the nets it makes, and
  how the ECO now loads parasitics.
* "The top's first full sign-off": the top's first full sign-off and the fixes that
  followed.
* "Scan chains stitched again after the tree": the chains stitched again after the tree, the
  register-launched input minimum, and hold cells by level.
* "Benches of the functional revisions": the benches of the functional revisions on their
  patched RTL, the same benches on wrong RTL, the protocol models with the
  exact-match rules, and the bank mutants that the exact_match bench missed.
* "Revision exact_match on the routed bank": revision exact_match taken into bank's routed
  database by the functional ECO stage, and why its setup misses.
* "merge's static drop and the ECO's clock split": merge's static drop and its M5 straps, and the ECO
  clock split that now copies a leaf buffer.
* "The top's second ECO round": the top's first ECO round's hold miss after its
  full reroute, and the second round on its extraction.
* "Revisions on the routed top": both revisions taken into the top's routed
  database, the port budgets' reference register, and the repair rounds.
* "Release 1.0 build": the release build from empty, its stop and
  continuation, the ``--release`` round and the resume over the finished
  build.
* "Hold cells and power of release 1.0": release 1.0's layout built again,
  its hold cells by endpoint class with their slack before repair, and its
  power at TT by clock tree, macros, hold cells and other logic.
* "merge's setup slack between runs e6 and r8": why merge's setup fell from
  +38.6 to +15.5 ps, read on both layouts built again.
* "The top's hold repair on routed parasitics": the top's hold margins moved
  onto the routed layout (run h2), the egress macros clocked early (h3),
  merge's ECO with small hold cells (h4) and with port buffers (h5).
* "Flat timing of the revised tops": flat timing of both revised tops, exact_match's
  1 ps miss inside a bank, and the partitions' repair margin.
* "merge's dispatch buses facing their banks": the pin order mended, the
  floorplan check's new rule before and after the mend, and run d1, the
  base and both revisions built again from empty on it.
* "Inputs into merge at their flat hold": run d1's flat-timing miss on the
  ingress inputs, its cause in the port budgets' mean clock arrival, the
  top's check that repairs those inputs to their flat hold, and builds f1
  and f2.
* "Sign-off build g1": the one ``make signoff`` from an empty folder that
  is to sign the design off, its command and its progress.

The test command (``bash .ci/run`` with an empty HOME, on a clean clone of
commit 4f5b4b0) passed in 16 min 43 s: the model's tests, the design files,
bench, coverage and mutants of every level, the bank through placement and
its floorplan check, and the early check of every level, which ends PARTIAL
with every judged item passed.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=2, on
a clean clone of commit d1f37dd) passed in 527 s.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=2, on
a clean clone of commit 97afa3a, which includes both revisions' benches)
passed in 673 s. Later commits of this pass change documents only.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=2, on
a clean clone of commit 73f957b) passed in 1,007 s, and on commit c630778,
after the sub-makes were made to run their goals in order, in 719 s. The run
before them on commit 8f33170 had failed, because synthesis started before
canonicalization in a parallel make.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=2, on
a clean clone of commit 122f331) passed in 679 s. Later commits change
documents only.

``signoff run --release`` on the r1 build at commit 122f331 gave SIGNOFF
PASS for bank and merge (28 passed each) and engine (30 passed; its DRC
took 4,235 s).

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=2, on
a clean clone of commit c0d6549) passed in 858 s, beside run r8's top
sign-off and the revisions' ECO runs on the same machine.

``signoff run --release`` on r8's base (clone at commit b1b4283) gave
SIGNOFF PASS for bank and merge (28 passed each) and engine (30 passed).

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4, on
a clean clone of commit 965fbcd) passed in 499 s. Later commits change the
pending list and documents only.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4, on
a clean clone of commit 8bafdc0) passed in 867 s, while a full ``make
signoff`` ran at low priority on the same machine.

``signoff run --record``, then ``--release``, on both revised tops (run x3,
clones at commit 123e33c with the rows and pending list of commit 8bafdc0)
gave SIGNOFF PASS, 31 passed each.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4, on
a clean clone of commit 01feab0) passed in 596 s. Later commits change
documents only.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4, on
a clean clone of commit dfe603d) passed in 484 s. Later commits change
documents only.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4, on
a clean clone of commit 91dea76) passed in 497 s, and on a clean clone of
commit 3b3cd59 in 601 s, beside the release build (run record "Release 1.0 build")
on the same machine.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4, on
a clean clone of commit 76816c0, the release commit) passed in 603 s,
beside the release's ``--release`` round on the same machine (run record
"Release 1.0 build").

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4, on
a clean clone of commit ed04734, which records release 1.0) passed in
565 s. Later commits change documents only.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4)
passed on a clean clone of commit 7401d7f in 576 s and on a clean clone of
commit 0da5896 in 572 s, the first beside run h5's ECO routes on the same machine. Later
commits change documents only.

The test command (``bash .ci/run`` with an empty HOME) passed on a clean
clone of commit 1680e56 in 833 s beside the release 1.1 build, and on
clean clones of commit 8292d12 in about 23 min and of commit 3fef95c in
722 s, both beside that build's second start.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4)
passed on a clean clone of commit 4dc73c8 in 849 s and on a clean clone
of commit dc76fb2 in 855 s, each beside run d1 on the same machine. Later
commits change documents only.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4)
passed on a clean clone of commit cd4d594 in 1,432 s and on a clean clone
of commit 98c2895 in 2,244 s, both at nice 10 beside build f1 on the same
machine, and on a clean clone of commit cc03af3 (the ECO repair's mend
included) in 2,097 s, at nice 10 beside builds f1 and f2. Later commits
change documents only.

The test command (``bash .ci/run`` with an empty HOME and SIGNOFF_JOBS=4)
passed on a clean clone of commit 9829ac2 in 778 s, at nice 10 beside
build g1's partition runs on the same machine. Later commits change
documents only.
