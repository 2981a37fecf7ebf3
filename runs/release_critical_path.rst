The release run's critical path
===============================

By run r8's stage times a full ``make signoff`` with both revisions takes
about 7 h 30 min. The revisions' ECO routes stood out: exact_match's bank
spent 148 minutes in detailed route, and each detailed route of a revised
top took about 25 minutes however few nets changed (1,523 s for 53 nets).
Each cause was looked at on the databases of runs r8 and x2, with
``runs/scripts/eco_route_probe.tcl`` (the first two passes of the router on
a copy of the stage's input, outside the flow).

Global route of the remade nets
-------------------------------

The ECO route remakes each changed net so that the incremental global route
gives it new guides. ``grt::have_routes`` reads 0 after ``global_route
-start_incremental`` on the patched database, so the global router indeed
holds no route of the other nets and sees none of their usage. Loading
every net's stored guides first (``read_guides``, probe mode ``guides``)
gives it that usage, and ``have_routes`` then reads 1. The router's first
pass was no better for it:

.. list-table:: exact_match bank, first pass of the ECO route, six threads
   :header-rows: 1

   * - probe
     - violations after pass 0
     - pass 0 (wall, CPU)
   * - as the stage runs (``ecoroute``)
     - 9,479
     - 9 min 56 s, 57 min 28 s
   * - other nets' guides loaded (``guides``)
     - 9,561
     - 9 min 56 s, 57 min 34 s
   * - the signed-off base bank, unchanged (``unchanged``, eight threads)
     - 87
     - 4 min 51 s, 36 min 52 s

The stage's own run had the same 9,479 violations after its first pass,
at three threads on a loaded machine (23 min 56 s), so the probe repeats
it. The third row is the cause. On a routed bank with nothing changed, the
router's first pass takes the whole die apart and routes it again, making
87 violations of its own, and its second pass sweeps the whole die again.
The ECO route's time is two whole-die passes, whatever the guides of the
changed nets, and the base bank's own route from scratch took 6 min 29 s
for its first pass at seven threads. The usage was therefore not given to
the stage; the violations come from routing around 1,235 new cells in a
full layout, not from the guides.

Where the top's ECO route spends its time
-----------------------------------------

crossed_quote's first repair round (``6_1_eco_repair.log`` of run x2, ten
threads) routed 1,989 nets:

.. list-table:: Detailed route of a revised top's repair round
   :header-rows: 1

   * - step
     - wall time
   * - pin access (all cells)
     - 1 min 31 s
   * - reading 213,682 guides
     - 8 s
   * - pass 0, whole die
     - 10 min 36 s (3,098 violations)
   * - pass 1, whole die
     - 11 min 9 s (288 violations)
   * - passes 2 to 7, regions with violations
     - 3 min 50 s

Both whole-die passes happen on any change, as the bank probe shows, and
``detailed_route`` in this OpenROAD takes no region or net list. What the
scripts control is how often the router runs and with how many threads.

Fixes
-----

* A repair round that changes no cell now ends the repair without routing
  again (``eco_repair.tcl``); it had cost a full detailed route, about 10
  minutes at a bank.
* ``ECO_CORES_bank``, ``ECO_CORES_merge`` and ``ECO_CORES_engine`` set each
  revised level's threads, so the revised tops' routes can take more
  threads than the partitions' while they run beside each other.
* The Makefile orders a partition's views ahead of its own sign-off run, so
  the top, which waits for the views, starts first; exact_match's partition
  ECOs follow the base partitions' routed ECO and run beside the base top's
  layout, and both revised tops' ECOs follow the base top's layout and run
  beside its sign-off.

Not done: holding the unchanged nets out of the router, as special nets in
a scratch session whose new wiring is copied back, as the sign-off tool's
closing notes (section ECOs) describe. It would remove the two whole-die
passes, but it rewrites the layout outside the flow and could not be built
and proved before the release run had to start.
