Revision exact_match on the routed bank
=======================================

The revision changes ``update_wins`` from ``>`` to ``>=``.

Run on the r8 base (commit 2122678)
------------------------------------

``make eco-exact_match-bank`` of commit 2122678 ran on bank's signed-off
database of run r8 (variant ``eco``, as ``ECO_BASE``, with its base netlist
as ``ECO_NETLIST``), three threads, beside run r8's top and merge's
revision, with the route in its own session (``eco_route.tcl``).

ABC restructured 674 of 9,181 points and 174 differ in function, as in the
earlier runs. Their cones came to 1,224 gates (283 nets proved equal to a
net of the routed database); the sweep removed 677 cells.

.. list-table:: Stage steps on bank, OpenROAD's slow and fast corners
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - change
   * - base, its SPEF
     - +35.4
     - +9.2
     -
   * - patch, placement estimate
     - -176.4
     - +1.6
     - 1,235 cells added, 677 removed, none moved or resized
   * - global route estimate
     - +74.4
     - -41.4
     - 5,074 nets to route: 2,269 changed, made again for new guides; 2,805 beside changed cells, on their stored guides
   * - detailed route, extracted
     - +4.4
     - +9.2
     - 0 violations after 9,479 in the first pass (nine passes); both slacks met, so no repair round ran

The detailed route took 8,888 s (148 minutes) at three threads on a loaded
machine, and the whole stage 153 minutes. The earlier run's detailed route
of about the same nets took 65 minutes: the nets made again get guides
from an incremental global route that sees no other net's usage, and the
router then starts from far more violations (9,479 against about 4,800).

``signoff run signoff/eco/exact_match/bank.layout.toml -j 3 --record``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1244 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
           note: survivor 1 (all): bank_decide.sv:90: u_lookup.window_way[0] stuck at 0 as the condition of 'window_way[0] ? prior_before_window0 : prior_before_read0', in the logic of u_decide.older1
           note: survivor 3 (all): bank_lookup.sv:79: u_lookup.prior_before_window0 stuck at 0
           note: survivor 5 (all): clock_gate.sv:12: '~reset_n' stuck at 0, in the logic of u_window.g_entry[1].u_gate.open
           note: survivor 19 (all): bank_decide.sv:113: the value after 'end else if (way_hit[1]) begin' stuck at 1, in the logic of u_decide.wins
           note: survivor 33 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_window.older
   SIGNOFF FAIL bank-exact_match-layout (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

Every layout, timing, power and equivalence check passed. The miss was the
revision bench's: five of the drawn mutants of the patched RTL survived it,
where the base bench catches 26 of 30 on the base RTL.

The bench then gained a directed step for survivor 33 (a window slot taken
again beside an older unwritten slot, commit 69c48f2; the bench record has
the cause and why the other four change no reachable output). On the same
layout, in a clone at commit b4da770 with the pending row removed:

.. code-block:: text

   signoff run signoff/eco/exact_match/bank.layout.toml --release -j 3
   PASS  mutants      2 of 2 items passed, 1128 s
   (all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside))
   SIGNOFF PASS bank-exact_match-layout: 30 passed; not applicable: antenna, rebuilt, levels, faults

It followed a run with ``--record`` (``-j 2``), which reported FAIL on the
pending row alone
(``fail pending/*: nothing fails under the pending row
bank-exact_match-layout:mutants: remove the row``); every check passed.

.. list-table:: Sign-off figures, bank, exact_match (run r8 base)
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed
     - 1,235, 677
   * - cells moved, resized
     - 0, 0
   * - nets rerouted
     - 5,074
   * - setup slack SS, TT, FF (ps)
     - +4.4, +207.2, +276.5
   * - hold slack SS, TT, FF (ps)
     - +30.8, +20.6, +9.2
   * - IR drop, clock slew at TT, port skew
     - 0.83%, 45.0 ps, 23.0 ps
   * - placed cells
     - 17,185

``scripts/checks/scan_shift.py bank`` on the revision passed: three chains of 1,410,
1,410 and 1,411 flip-flops, as in the base.

Earlier runs (d078089 base)
---------------------------

The revision changes ``update_wins`` from ``>`` to ``>=``. It reaches bank's
routed ECO database through ``make eco-exact_match-bank``, run on a copy of
that database of this pass (``ECO_BASE``) with its base netlist
(``ECO_NETLIST``), three threads. The stage patches and routes
(``eco_function.tcl``, written to ``6_0_eco.odb``) and then repairs setup
and hold on the extracted routes (``eco_repair.tcl``). The patched netlist
is the one synthesized for the earlier run, because the patched tree has not
changed.

Synthesis of the patched tree took 35 s in the earlier run. Run on the base
tree, it gives the base netlist byte for byte, so the two netlists differ by
the change and by what ABC made of it. ABC restructured far beyond the change: 674 of
9,181 points differ in structure, and 174 in function once the rest were
proved equal. The changed points are the window's age order (``older``, 90
points), its hold, newest, used, visible and written flags and its ten
clock-gate enables, the lookup's win and way flags, the credit counter, and
the metadata and quote write enables. Their cones came to 1,224 gates, with
283 nets proved equal to a net of the routed database. The copy is mostly
the new compares (about a hundred gates for each window entry and lookup
way), since ``T >= S`` is not held anywhere in the base.

Results of the earlier runs
---------------------------

The earlier run is that of commit 1929d3e, with the base database of its
day. The run of this record is the patch and route of commit 0779299 and
the repair of commit 3cd4e7f, whose scripts for the patch and route are the
same. Sign-off figures are from ``signoff run`` with ``--only
lock,design,equiv,frozen,slack`` on a copy of
``signoff/eco/exact_match/bank.layout.toml`` whose ``[frozen]`` start names
the base database.

.. list-table:: ECO on bank, exact_match, sign-off figures
   :header-rows: 1

   * - figure
     - earlier run (1929d3e)
     - this run (0779299, 3cd4e7f)
   * - cells added
     - 1,234
     - 1,252 (1,224 copied, 28 repair buffers)
   * - cells removed
     - 677
     - 677
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 1
   * - nets rerouted
     - 5,328
     - 5,466
   * - setup slack SS, TT, FF (ps)
     - -598.4, -135.7, +111.2
     - +23.1, +204.1, +275.7
   * - hold slack SS, TT, FF (ps)
     - +30.0, +21.5, +9.8
     - +31.1, +23.0, +13.7

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  frozen       5 of 5 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  slack        36 of 36 items passed, 92 s
   figures: period_ns=1.176 setup_slack_ns=0.023116 hold_slack_ns=0.013679

The worst setup path runs from ``read_meta[109]`` to
``u_window.visible[9]``, and the worst hold path at FF from
``u_window.g_entry[5].set[1]`` to ``memory_address[1]``.
The stage's figures on OpenROAD's slow and fast corners were:

.. list-table:: Stage steps of this run
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - change
   * - base, its SPEF
     - +34.4
     - +14.0
     -
   * - patch, placement estimate
     - -176.4
     - +4.2
     - 1,224 copied, 677 removed, 8 repair buffers
   * - global route estimate
     - +0.9
     - -41.4
     - 5,066 nets to route (2,266 changed, 2,800 beside changed cells)
   * - detailed route, extracted
     - -38.5
     - +10.3
     -
   * - repair round 1, extracted after its route
     - +23.1
     - +10.2
     - 20 buffers on 19 slew violations, 1 VT swap, 644 nets rerouted (40 changed)

The patch and route took 70 min (65 min of it the detailed route, 0
violations after 6,024 in the first pass), the repair 47 min (43 min of it
the detailed route, 0 violations after 2,267), and 6_report and GDS 2 min.
The sign-off subset took 1 min 35 s. The router's first passes cover the
whole block however few nets are open, so a repair round costs about as
much as the first route. Antenna checks after both routes found no
violation.

Cause and fix
-------------

The miss came from placement. A new cell started at the mean of every pin
on every net it touched, so a wide input net outweighed the cell's own
load. ``eco_cell_100`` (``NAND2x1``) reads ``decide_ts[26]``, a 22-pin net
whose ten window registers sit near y = 60 um, and it was placed at y =
47.3 um, 14 um from its only load (``eco_cell_99``, y = 33.5 um). Its
two-pin net cost 358 ps at SS. Each net now counts once, an input net at
its driver and the output net at its loads. With that, the routed and
extracted slack after the patch was -38.5 ps.

Repair had run only on placement estimates, which miss the detours around
the kept wiring. Each repair round now extracts the routed database with
the platform's RCX rules, as the final report and sign-off do. OpenROAD's
``estimate_parasitics`` has only placement and global-route estimates, and
the global route read this run +0.9 ps where the extraction read -38.5 ps.
A trial extraction of the earlier run's database read -598.35 ps, the
figure of sign-off at SS. A round holds every net outside the changed set, and every
cell with no pin on it, so only new cells and cells on changed nets change.
It legalizes with every cell that repair left alone locked, destroys the
wires of the nets it changed and of their neighbours' data nets, and
routes them through the incremental global route and the detailed route.
Rounds stop when both slacks are met, after three at most. One was needed.

Two hazards were met on the way. A pin swap on a cell of a changed net
reconnects a held net on its other pins, which the database refuses
(ODB-0372), so repair sizes and buffers only. RCX rewrites the wires that
it reads. The repair of commit 44238f3 extracted in the session that
routes, and its first detailed route then read zero-length segments and
broken nets (3,232 pins not visited, 688,202 markers in its first pass) and
stopped. The extraction now runs on a written copy in a session of its own.

Not run in the earlier runs
---------------------------

The rest of the sign-off (bench, DRC, LVS, antenna, power, the goals among
them) was not run on the revision. The scan chains are unchanged
(``scan_chains.tsv`` equals the base's), since the revision adds no
register, but the scan shift check was not run. Hold at FF keeps 13.7 ps,
under the flow's 15 ps hold margin, and hold repair reported that it could
not reach the margin everywhere (RSZ-0064). The second and third repair
rounds were not exercised.
