Flat timing of the revised tops
===============================

``scripts/checks/flat_timing.tcl`` times the top with every partition's
netlist and extracted parasitics, one mode and corner a session, as it does
for the base in ``make checks``. It gained ``FLAT_TIMING_RUNS``, which names
another sign-off run folder for a level, and ``FLAT_TIMING_WORK`` (commit
2987367). An entry naming no level, and a folder without the run's netlist
and parasitics, each stop it with exit code 2 (both were run once to see
it). ``make checks-revisions`` now runs it on both revised tops.

It was run by hand on the revisions' release runs (run x3 for the tops;
exact_match's partitions from their release runs at commit b4da770,
crossed_quote's from the base's release runs of r8's build):

.. list-table:: Flat timing, worst rows (ps)
   :header-rows: 1

   * - row
     - base (r8)
     - exact_match
     - crossed_quote
   * - setup, overall (func, SS)
     - +28.3
     - -1.0, inside ``u_bank1`` (``read_meta[109]`` to ``u_window.visible[9]``)
     - +0.5, inside the top (``check_difference[7]`` to ``flags[39]``)
   * - hold, overall (FF)
     - +3.6, inside ``merge``
     - +3.0, inside ``merge`` (a scan input)
     - +3.6, inside ``merge`` (a scan input)
   * - hold, bank to engine (func, FF)
     - +13.6
     - +14.2
     - +13.6
   * - verdict
     - PASS
     - FAIL, 1 of 56 rows
     - PASS

exact_match's bank read +4.4 ps of setup in its own sign-off run and
-1.0 ps flat. On the missed path the launch clock arrives at 591.8 ps and
the capture clock at 515.9 ps, with 30.8 ps of reconvergence credit: in
flat timing the top's tree, not the ideal driver of the bank's own
constraints, drives the bank's clock pin. The base's merge shows the same
kind of gap for hold (+7.6 ps alone, +3.6 ps flat). The bank's ECO repair
had run no round, because its exit test took any positive slack.

The repair's exit test now asks for ``ECO_EXIT_MARGIN_PS`` of slack, 10 ps
for a revised partition and 0 at the top (``flow/Makefile.eco``), and frees
the net into each endpoint below it. A round that changes nothing still
routes again (about 10 minutes at a bank); since commit 11ac61c such a
round ends the repair without routing.

Trial on exact_match's bank
---------------------------

The repair stage was run again on exact_match's bank (``make
eco-exact_match-bank`` in the clone of run x2, with the script of commit
2987367, which still freed only failing endpoints):

.. list-table:: exact_match bank, repair with a 10 ps exit margin
   :header-rows: 1

   * - extraction
     - setup (ps)
     - hold (ps)
     - round's change
   * - before (the signed-off layout)
     - +4.39
     - +9.20
     - 2 added, 1 resized, 123 nets routed again
   * - after round 1
     - +39.60
     - +9.19 (``u_window.g_entry[5].ts[35]`` scan input, on a held net)
     - nothing (rounds 2 and 3)

The same stage with the committed script, which also frees the net into
each endpoint below the margin, ran in a scratch copy of the clone's build folder
(not signed off): round 1 freed that hold endpoint's net,
added 3 cells, resized 1 and routed 138 nets again, and the next extraction
read +36.75 ps of setup and +12.83 ps of hold, so the repair ended after one
round and the stage wrote its database.

The repaired layout (the first trial's) was judged alone (``signoff
run`` on ``signoff/eco/exact_match/bank.layout.toml``, 18 min at ``-j 8``):
every check passes but ``record``, which finds setup at +39.6 ps against
the recorded +4.4 ps; hold reads +9.2 ps. Flat timing with that bank run,
exact_match's top and merge from their release runs then passes every row
(worst setup +34.2 ps at SS inside ``u_bank1``, worst hold +3.0 ps at FF
inside ``merge``). The bank's views and GDS changed with it, so exact_match's
top was not signed off on it: the signed-off exact_match remains the layout
with +4.4 ps, and the next build of the revision takes the new repair.
