Revision exact_match on the routed merge
========================================

In merge the revision changes ``event_first`` from ``<=`` to ``<``, so that
on equal timestamps the reference leaves first.

Run on the r8 base (commit 2122678)
------------------------------------

``make eco-exact_match-merge`` of commit 2122678 ran on merge's signed-off
database of run r8 (variant ``eco``, given as ``ECO_BASE``, with its base
netlist as ``ECO_NETLIST``), three threads, beside run r8's top. It is the
first run of the stage with the route in a session of its own
(``flow/partition/eco_route.tcl``).

ABC restructured 1,447 of 12,525 points, and 3 differ in function: the data
inputs of the arbiter's ``event_floor_first``, ``floor_reference_first`` and
``heads_first`` registers. Their cones came to 743 gates, with 218 nets
proved equal to a net of the routed database, and the sweep removed 829
cells that were left without a load.

.. list-table:: Stage steps on merge, OpenROAD's slow and fast corners
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - change
   * - base, its SPEF
     - +19.9 (sign-off: +15.5)
     - +7.6
     -
   * - patch, placement estimate
     - +43.3
     - -20.6
     - 754 cells added, 829 removed, none moved or resized
   * - global route estimate
     - +39.8
     - -20.5
     - 3,995 nets to route: 1,556 changed, made again for new guides; 2,439 beside changed cells, on their stored guides
   * - detailed route, extracted
     - +16.4
     - +6.3
     - 0 violations after 5,316 in the first pass and 17 at the fifth; both slacks met, so no repair round ran

In the route session the incremental global route took seconds and the
detailed route 4,435 s (74 minutes) at three threads, beside run r8's top on
the same machine. The whole stage took 78 minutes. Antenna checks found no violation.

A first try of the route session marked the listed nets by taking one pin
off each and putting it back. The incremental global route then reported
"rerouting 0 nets", and ``estimate_parasitics -global_routing`` stopped
with EST-0005. A probe on the same database showed the same for a cell
moved one site and back, and 10 nets made again under their own names
routed ("rerouting 10 nets"). The session now makes each changed net again.

Sign-off
--------

``signoff run signoff/eco/exact_match/merge.layout.toml -j 3`` gave SIGNOFF
FAIL on ``record`` alone ("runs/signoff.csv has no row"); run again with
``--record`` it gave:

.. code-block:: text

   SIGNOFF PASS merge-exact_match-layout: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, merge, exact_match (run r8 base)
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed
     - 754, 829
   * - cells moved, resized
     - 0, 0
   * - nets rerouted
     - 3,995
   * - setup slack SS, TT, FF (ps)
     - +14.8, +169.8, +253.1
   * - hold slack SS, TT, FF (ps)
     - +28.7, +22.1, +6.3
   * - IR drop, clock slew at TT, port skew
     - 0.70%, 34.0 ps, 37.1 ps
   * - placed cells
     - 21,636

The bench's new exact_match step (commit 69c48f2) reaches merge too, so the
same layout was signed off again in a clone at commit b4da770, first with
``--record`` and then as a release:

.. code-block:: text

   signoff run signoff/eco/exact_match/merge.layout.toml --record -j 2
   SIGNOFF PASS merge-exact_match-layout: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/eco/exact_match/merge.layout.toml --release -j 2
   SIGNOFF PASS merge-exact_match-layout: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal the table's; mutants caught 29 of 30 (96.7%) and 19 of
20 in control logic.

``python3 scripts/checks/scan_shift.py merge --work
build/checks/scan_shift/exact_match.merge --odb
build/flow/merge/results/asap7/merge/exact_match/6_final.odb`` passed: two
chains of 2,555 and 2,556 flip-flops. The first try failed as unable to run,
because the relative ``--work`` folder reached iverilog as a relative path;
the script now resolves it.

Earlier run (d078089 base)
--------------------------

The stage first ran on merge's routed ECO database of commit d078089, with
the route in the patching session. The global-route estimate then read
+63.2 ps of setup where the extraction read -9.5 ps, and one repair round
on the extracted routes took setup to +39.3 ps and hold to +11.0 ps at FF
(781 cells added, 831 removed, 1 moved, 2 resized, 4,428 nets rerouted).
Only lock, design, equiv, frozen and slack were run on it.
