Release 1.1 build
=================

Release 1.1 is one ``make signoff`` from an empty build, on a clean clone
with ``build/`` linked to an empty folder under ``/var/cache``, then the
same command with ``SIGNOFF_FLAGS=--release`` on that build. The command
is release 1.0's:

.. code-block:: text

   make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
       ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record
   make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
       ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release

This record is written while the build runs; a section that says "not yet"
has not been measured.

Starts
------

* **First start**, 2026-12-26 00:35:11 UTC, in a clean clone of 7a97558.
  Two changes entered it during the build (1755340 at 00:49, 1680e56 at
  04:18: sections Partition views at the fast corner and A hold miss at
  the top). It had signed off the four partitions, built the top to its
  checked database and was signing it off when its working session ended
  (about 06:14). The machine was then replaced, and the build folder with
  it: none of its databases or logs remain. Its figures below are those
  written into this record while it ran.
* **Second start**, 2026-12-26 06:28:50 UTC, from empty, in a clean clone
  of fd9bb6f (``/work/r11``), ``build/`` linked to the empty folder
  ``/var/cache/aje-r11``, the same command, log
  ``/var/cache/aje-r11.log``. fd9bb6f holds both changes of the first
  start; the commits after 1680e56 change documents only. The flow pins
  every thread count, so the second start should repeat the first start's
  layouts; where both have a figure, the table Before and after gives
  both.

First start: timeline (UTC)
---------------------------

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - 2026-12-26 00:35:11
     - ``make signoff ... --record`` started in a clean clone of 7a97558
       (``/work/r11``), ``build/`` linked to the empty folder
       ``/var/cache/aje-r11``; log kept beside it
   * - 00:46
     - both base partitions past global routing, in detailed routing;
       exact_match's partitions in their patch and route stages
   * - 00:49:15
     - the clone moved to 1755340 (``git pull --ff-only``), which changes
       one stage input, ``flow/partition/views.tcl`` (section Partition
       views at the fast corner). No views stage had run; every views
       stage of the build runs the new script. The views stamps that make wrote
       when it read the Makefile held the old script's content; a sub-make
       that read it again at 02:01:01 rewrote both with the new content
       (03:45 below)
   * - 01:39:57, 02:01:01
     - merge's and bank's routed ECO and views ended. Both partitions'
       netlists equal run h1's (release 1.0's layout built again) byte for
       byte (``cmp`` of ``eco/6_final.v``), and so do their slow views;
       their fast views equal the rewritten views of the trial above
   * - 01:55:28, 02:46:50
     - merge and bank SIGNOFF PASS (``--record``), with release 1.0's
       figures: merge setup +15.5 ps at SS and hold +7.6 ps at FF, bank
       +35.4 and +9.2 ps, 21,711 and 16,627 placed cells, 57.74 and
       25.59 mW
   * - 02:11:58
     - the top's tree step ended: 1,066 endpoints under the 5 ps hold
       margin, 1,016 hold cells (run h2, on the late views: 922 and 1,064)
   * - 02:39:19
     - the top's route ended; its repair after global routing had added
       860 hold cells for 511 endpoints
   * - 02:44:33
     - the top's GDS before the ECO rounds. ECO round 1 read -17.2 ps of
       hold and +44.0 ps of setup, repaired 378 hold endpoints with 90
       cells (386 cells added, resized or moved; 765 nets to route again;
       h2: 209, 51, 216 and 428). Its detailed route with the untouched
       wires kept stopped with DRT-1231 (a scan-enable pin of
       ``u_egress_buffer.flags[9]``), and the round routed all 18,779 data
       and clock nets again, as it is written to do
   * - 03:51
     - the top's second ECO round ended. It started at -39.4 ps of hold
       (``u_result_capture1.evt_ts[8]/D``, after the first round's full
       reroute), repaired 69 endpoints with 26 cells (66 changed, 132 nets
       routed again) and read +10.06 ps on its estimate. The top's
       sign-off run and crossed_quote's top ECO started on it
   * - 03:55
     - the top's sign-off timing read hold -1.95 ps at FF and -1.35 ps at
       SS on a scan link, ``u_egress_output.egress_tdata[305]`` to
       ``u_egress_output.entry[0].word[1]/SI`` (section A hold miss at the
       top). Both runs on that database were stopped (04:00); exact_match's
       partitions went on
   * - 03:45 to 03:47
     - the top's sign-off sub-make made bank's and merge's views again: both
       stamps had been rewritten with the new script's content at 02:01:01,
       after merge's views (01:39:57) and bank's (02:01:01) were written,
       and so were newer than the views. The views came out byte for byte the same (``cmp`` of the
       fast views with the trial's); it happens once, and delayed
       crossed_quote's top synthesis by two minutes
   * - 04:17:39
     - exact_match's bank repair ended (one round: 3 cells added, 1
       resized, 138 nets routed again, as in release 1.0)
   * - 04:18:43
     - the command was stopped, with exact_match's bank in its report and
       GDS step; the clone moved to 1680e56 (the top's ECO check, commit
       42025d3, and documents)
   * - 04:18:48
     - the same command continued on the same build folder
       (``/var/cache/aje-r11.log2``). It made exact_match's bank report,
       GDS and views again, and started the top's ECO check
   * - 04:19 to 05:11
     - the top's ECO check. Extraction 1 read hold -1.95 ps (the scan
       link) and setup +43.04 ps; round 1 freed the 2 nets under 5 ps, put
       an ``HB4xp67`` on ``u_egress_buffer.flags[108]/SI`` (+0.84 ps) and
       none on the scan link, which its repair then read at +7.9 ps or more
       with no cell on it, as the second round had read it, and routed 2
       nets again. Extraction 2 read the link at -0.22 ps.
       Round 2 put an ``HB4xp67`` on it (``hold9928``) and routed 2 nets
       again. Extraction 3 read hold +7.92 ps
       (``u_egress_output.egress_tdata[117]/SI``, untouched) and setup
       +42.24 ps, over the 5 ps margin, and the check ended
   * - 05:02
     - exact_match's bank and merge SIGNOFF PASS (``--record``) with
       release 1.0's figures: setup +36.7 and +15.0 ps at SS, hold +12.8 and
       +10.3 ps at FF, 17,188 and 21,639 placed cells

Partition views at the fast corner
----------------------------------

Run h2's flat timing read the worst hold of the block at +1.6 ps at FF, from
``u_bank0/result_ref_ts[40]`` into ``u_result_capture0.ref_ts[40]``, where
the top's own run on the bank's view read +11.3 ps. The cause was read on
h2's layout without a flow change:

* The view's arc. ``bank_fast.lib`` gives ``result_ref_ts[40]`` a
  clock-to-output of 227.1 ps (falling, at the pin's 2.149 fF), 215.7 ps
  after the top's 0.95 early derate. Flat timing reaches the same pin
  through the bank's clock tree, the register, an inverter and the output
  buffer 10 ps sooner.
* The bank alone, timed as the view is written (one corner, FF, the
  routed SPEF, ``constraints/bank/view.sdc``), reaches that output at
  215.0 ps on its early path (register output falling, output rising) and
  at 227.7 ps on its late path (the other edge, the larger pin
  capacitances, slower slews down the clock tree: the register's clock
  pin at 163.5 ps against 155.0 ps). The view's table equals the late
  path. ``write_timing_model`` writes each output's late arrival, with one
  corner loaded as with several.
* Over all 237 bank outputs the late arrival exceeds the early one by 7.1
  to 12.7 ps (median 11.2 ps); over merge's 1,094 outputs by up to
  13.1 ps. The views' input arcs were checked on three bank inputs
  (``dispatch_op``, ``dispatch_valid``, ``dispatch_quote[5]``): their hold
  constraints equal the early data path against the late clock, to the
  last digit (88.754 ps for ``dispatch_op``), so they are right.

The top's hold check at FF, and its ECO rounds, therefore read every
partition output up to about 12 ps late, which is the spread between the
top's run and flat timing that the 10 ps margin was covering.

The fix, ``view_hold_arcs`` in ``flow/partition/views.tcl`` (commit
1755340), rewrites the fast view only: each output's rising_edge and
falling_edge table, every value less the late-minus-early difference of
that output and edge at that table's load, timed in the session that
wrote the view. The slow view keeps the late arcs, which setup needs; setup
at FF, which the fast view now reads up to 13 ps optimistic, is hundreds of
picoseconds from binding. The top's own hand-off view, written by the same
script, gets the same treatment (largest shift 25.3 ps, on
``egress_tvalid``).

``runs/scripts/partition_hold_spread.tcl`` times every top endpoint fed
from a partition output at FF, on the views (openroad) or flat (sta), and
``runs/scripts/partition_hold_spread.py`` compares them. On h2's top
(``signoff/engine/layout`` and ``parasitics/FF.spef`` of its sign-off run)
with release 1.0's partitions (run h1's bank and merge sign-off runs, and
their fast views as built and as rewritten):

.. code-block:: text

   SPREAD_MODE=view SPREAD_TOP_ODB=... SPREAD_TOP_SPEF=... SPREAD_BANK_LIB=... \
       SPREAD_MERGE_LIB=... SPREAD_OUT=late.tsv openroad -exit runs/scripts/partition_hold_spread.tcl
   (the same with the rewritten views, SPREAD_OUT=early.tsv)
   SPREAD_MODE=flat SPREAD_TOP_NETLIST=... SPREAD_BANK_NETLIST=... SPREAD_MERGE_NETLIST=... \
       SPREAD_TOP_SPEF=... SPREAD_BANK_SPEF=... SPREAD_MERGE_SPEF=... SPREAD_OUT=flat.tsv \
       sta -exit runs/scripts/partition_hold_spread.tcl
   runs/scripts/partition_hold_spread.py flat.tsv late.tsv early.tsv

.. code-block:: text

   late views (as built):  1196 endpoints in both
     from u_bank:  932 endpoints, flat minus view min -9.7 median -0.0 max +6.8 ps
     from u_merge: 264 endpoints, flat minus view min -3.2 median +4.1 max +14.3 ps
     view >= 10 ps but flat < 10 ps: 130; view < 10 ps: 1; flat < 10 ps: 131; view < 0: 0; flat < 0: 0
   early views (view_hold_arcs):
     from u_bank:  932 endpoints, flat minus view min +1.4 median +10.6 max +17.7 ps
     from u_merge: 264 endpoints, flat minus view min +8.1 median +14.5 max +24.8 ps
     view >= 10 ps but flat < 10 ps: 0; view < 10 ps: 206; flat < 10 ps: 131; view < 0: 2; flat < 0: 0

The Tcl script stopped with exit 2 when a view was not named, and the
comparison stopped on a table line of two fields.

On the rewritten views no endpoint reads better than in flat timing. They
read worse by a median of 12.5 ps, because a lumped load on a view's
output delays a long top-level net's driver more than its RC network does
(merge's outputs into the egress buffer, up to 24.8 ps); that part stays
pessimistic. On h2's layout the top's ECO would then repair about 205 more
endpoints to its 10 ps margin, and flat timing would read each of them at
11.4 ps or more. The hold at SS is still read on the late arcs of the slow
view, up to the slow corner's spread optimistic; flat timing reads it (h2:
+9.1 ps, bank to top).

``view_hold_arcs`` was run through the flow's own ``run`` target on
release 1.0's bank and merge and on h2's top, and gave the same files as
the probe session. It stops with an error on a table that it cannot read
or time; it was seen to stop on a values line one value short, on a view
with no clock-to-output arc, and, before it took each pin's own loads, on
the top's view, whose scan outputs use larger loads than its other pins.

A hold miss at the top
----------------------

The top's sign-off run on the second ECO round's database read, at FF,
-1.95 ps of hold at ``u_egress_output.entry[0].word[1]/SI`` from
``u_egress_output.egress_tdata[305]`` (-1.35 ps at SS), and +0.84 ps at
``u_egress_buffer.flags[108]/SI``: a scan link between the egress output
registers' clock branch and entry 0's gated branch, where the capture
clock arrives 51 ps after the launch clock at FF. 15 endpoints were under
10 ps at FF and none under 0 but that one. Setup was met everywhere.

The second round's session was opened again on its input database
(``eco/6_final.odb`` and its SPEF, both corners, ``engine.sdc``, as
``flow/partition/eco.tcl`` opens it; ``runs/scripts/eco_round_replay.tcl``,
which stopped with an error when no endpoint was named): it read the endpoint at -2.09 ps at
FF and -1.15 ps at SS, and its worst hold at -39.427 ps, the round's own
figure. Its repair, replayed there, found the same 69 endpoints and added
the same 26 cells, and afterwards read this endpoint at +12.1 ps with no
cell on its net: the register's QN delay rose from 47.6 to 57.4 ps and the
wire from 2.8 to 4.2 ps, because the net became one whose parasitics the
session estimates from placement once the repair changed a cell on it. The
routed database reads the net as its extraction gives it, and the endpoint
at -1.95 ps. The round's routed result is not timed again in the flow, so
nothing caught it before sign-off.

Fix (commit 42025d3): a check stage after the second round,
``engine-checked`` in ``flow/Makefile.eco``. It takes the second round's
database with its filler cells out (``flow/engine/check_prepare.tcl``)
through the revisions' repair, ``flow/partition/eco_repair.tcl``, which
extracts the routed database, frees the nets into endpoints under
``ENGINE_CHECK_MARGIN_PS`` (5 ps), repairs hold on them to the top's
10 ps with everything else held, routes what changed, and extracts again,
until setup and hold both reach 5 ps or three rounds are spent. Sign-off
of the top, both revised tops (their ECO starts from the checked database,
and their frozen checks compare with it), the hand-off views and the
project's checks read the checked database. The change touches no input of
the partitions' stages or of the top's earlier stages, so the build goes
on from the second round's database: a dry run of the release command on
42025d3 over the build planned the check stage, the top's sign-off, both
revised tops and the exact_match bank stages still running, and nothing
else of the layout.

The checked top (first start)
-----------------------------

The top's sign-off run on the checked database (``--record``, started
05:11) read, in its timing step: setup +43.5 ps at SS (func,
``egress_tready`` to ``u_egress_output.write_pointer[1]``), hold +7.9 ps
at FF (``u_egress_output.egress_tdata[143]`` to ``egress_tdata[117]/SI``,
a scan link that no round touched) and +11.2 ps at SS. Its verdict was not
in when this was written.

Flat timing (``scripts/checks/flat_timing.tcl``, run by hand beside the
build with ``FLAT_TIMING_WORK`` of its own, on the build's sign-off
folders: the partitions' finished runs and the top's run above, whose
layout and parasitics steps had ended) passed: setup +20.2 ps at SS
(``scan_in[0]`` to ``u_bank0/port_tag[0]/SI``), hold +3.6 ps at FF inside
merge (``u_event.clamp_record[53]`` to ``port_tdata[55]/SI``, as in release
1.0), bank to top +12.4 ps at FF (``u_bank0/result_quote[57]`` into
``u_result_capture0``; +1.6 ps in h2, +13.6 ps in release 1.0), merge to
top +51.3 ps.

Hold cells of the checked top by class (``runs/scripts/hold_census.sh``,
at FF with the flow's SDC on the early views):

.. code-block:: text

   class            cells  mixed endpoints   before_ps  before<0    after_ps   after<0
   input               54      0        54       +22.4         0       +34.2         0
   macro_data         751      0       384       -95.4       384        +8.8         0
   macro_address       12      6        42       -65.6        24       +21.2         0
   macro_enable         1      0         8       -19.0         4       +39.7         0
   scan               149      6       137       -87.8       100       +12.0         0
   reg2reg            708      3       644       -52.3        70       +10.1         0
   from_partition     780      0       776       -52.2       649       +13.5         0
   chip_input          54      4        58       -57.3        56       +18.4         0
   total             2509     19      2103

2,509 cells against release 1.0's 6,740 and h2's 2,178. The 331 more than
h2 are mostly the partition-to-top class (780 against 500): on the early
views 649 of its 776 endpoints miss without their cells, and the views
read those paths a median 12.5 ps below flat timing (section Partition
views at the fast corner). The 54 input cells and most register-to-register
cells are still margin, as in h2.

Before and after
----------------

Release 1.0 from its run records ("Release 1.0 build"; "Hold cells and
power of release 1.0"); release 1.1 from this record: first start,
second start to 12:00, and the second start continued on 4b061e2 (section
Second start: continuation on 4b061e2), which made the top's check, every
revision's repair and all after them again.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1, first start
     - release 1.1, second start
     - release 1.1, continued on 4b061e2
   * - hold cells, bank (input, macro data, macro address, macro enable,
       scan, register to register)
     - 1,560 (328, 340, 18, 9, 355, 510)
     - 1,560, the same netlist (``cmp``)
     - 1,560 (328, 340, 18, 9, 355, 510)
     - not made again
   * - hold cells, merge (same classes)
     - 3,075 (910, 706, 45, 5, 425, 984)
     - 3,075, the same netlist (``cmp``)
     - 3,075 (910, 706, 45, 5, 425, 984)
     - not made again
   * - hold cells, top (input, macro data, macro address, macro enable,
       scan, register to register, from partition, block input)
     - 6,740 (358, 839, 19, 1, 3,376, 1,131, 905, 111)
     - 2,509 (54, 751, 12, 1, 149, 708, 780, 54)
     - 2,509 (54, 751, 12, 1, 149, 708, 780, 54)
     - 2,509, class by class the same
   * - top power at TT, sign-off (partitions, egress macros, clock tree,
       hold cells, other)
     - 203.04 mW (160.1, 37.31, 2.76, 0.23, 2.66)
     - not measured (its sign-off run did not end)
     - 202.93 mW (160.1, 37.31, 2.75, 0.11, 2.68)
     - 202.93 mW, the same split
   * - setup at SS, base: bank, merge, top; flat
     - +35.4, +15.5, +19.4; +28.3 ps
     - +35.4, +15.5, +43.5 (timing step; verdict not in); +20.2 ps
     - +35.4, +15.5, +43.5; +20.2 ps
     - +35.4, +15.5, +43.5; +17.7 ps
   * - hold, worst corner, base: bank, merge, top; flat
     - +9.2, +7.6, +19.7; +3.6 ps (bank to top +13.6 ps)
     - +9.2, +7.6, +7.9 (timing step); +3.6 ps (bank to top +12.4 ps)
     - +9.2, +7.6, +7.9; +3.6 ps (bank to top +12.4 ps)
     - +9.2, +7.6, +7.9; +3.6 ps (bank to top +12.3 ps)
   * - exact_match: setup bank, merge, top; flat / hold the same
     - +36.7, +15.0, +29.1; +31.4 / +12.8, +10.3, +18.0; +2.3 ps
     - partitions +36.7, +15.0 / +12.8, +10.3 ps; top and flat not yet
     - partitions +36.7, +15.0 / +12.8, +10.3 ps; top and flat not yet
     - +36.7, +15.0, +67.0; +14.7 / +12.8, +10.3, +7.9; +0.6 ps
   * - crossed_quote top: setup; flat / hold; flat
     - +0.5; +0.5 / +16.8; +3.6 ps
     - not yet
     - stopped in its repair (RSZ-0074)
     - +13.7; +13.7 / +5.6; +3.2 ps
   * - placed cells: bank, merge, top (base)
     - 16,627; 21,711; 21,061
     - 16,627; 21,711; top not yet
     - 16,627; 21,711; 16,838
     - 16,627; 21,711; 16,838
   * - layout from start to the last layout stage; whole first command;
       ``--release`` round
     - 6 h 22 min; 8 h 38 min (one stop); 2 h 06 min
     - not yet
     - not yet
     - not yet

First start: stage ends
-----------------------

``runs/scripts/stage_times.py /var/cache/aje-r11 2026-12-26T00:35:11Z`` at
05:58 UTC, stages that had ended only. A stage is dated by its result, so
bank's and merge's views show their second making (03:45, above), and
exact_match's bank GDS and views their making after the continuation.

.. code-block:: text

   level | stage | ended (UTC) | after start
   bank | synthesis | 00:36:08 | 0 h 00 min
   bank | placement | 00:40:47 | 0 h 05 min
   bank | clock tree | 00:42:04 | 0 h 06 min
   bank | route | 01:21:35 | 0 h 46 min
   bank | routed ECO | 02:00:07 | 1 h 24 min
   bank | views | 03:46:15 | 3 h 11 min
   merge | synthesis | 00:36:00 | 0 h 00 min
   merge | placement | 00:40:28 | 0 h 05 min
   merge | clock tree | 00:41:38 | 0 h 06 min
   merge | route | 01:06:22 | 0 h 31 min
   merge | routed ECO | 01:39:06 | 1 h 03 min
   merge | views | 03:47:14 | 3 h 12 min
   engine | synthesis | 02:01:41 | 1 h 26 min
   engine | placement | 02:10:31 | 1 h 35 min
   engine | clock tree | 02:11:58 | 1 h 36 min
   engine | route | 02:39:19 | 2 h 04 min
   engine | GDS | 02:44:33 | 2 h 09 min
   engine | ECO round 1 | 03:18:56 | 2 h 43 min
   engine | ECO round 2 | 03:44:38 | 3 h 09 min
   engine | ECO check | 05:10:27 | 4 h 35 min
   exact_match bank | synthesis | 00:35:48 | 0 h 00 min
   exact_match bank | patch and route | 03:35:48 | 3 h 00 min
   exact_match bank | repair | 04:17:39 | 3 h 42 min
   exact_match bank | GDS | 04:20:59 | 3 h 45 min
   exact_match bank | views | 04:21:59 | 3 h 46 min
   exact_match merge | synthesis | 00:36:23 | 0 h 01 min
   exact_match merge | patch and route | 02:30:18 | 1 h 55 min
   exact_match merge | repair | 03:23:42 | 2 h 48 min
   exact_match merge | GDS | 03:25:41 | 2 h 50 min
   exact_match merge | views | 03:26:41 | 2 h 51 min
   exact_match engine | synthesis | 05:11:23 | 4 h 36 min
   exact_match engine | patch and route | 05:49:54 | 5 h 14 min
   crossed_quote engine | synthesis | 03:47:41 | 3 h 12 min
   bank | sign-off run | 02:46:50 (exit 0) | 2 h 11 min
   merge | sign-off run | 01:55:28 (exit 0) | 1 h 20 min
   exact_match.bank | sign-off run | 04:43:31 (exit 0) | 4 h 08 min
   exact_match.merge | sign-off run | 03:45:18 (exit 0) | 3 h 10 min

At 05:58 these were running: the top's sign-off run (``--record``; its
timing, power and parasitics steps done, the deck on 48 of its windows),
exact_match's top repair, and crossed_quote's top patch and route, which
had started again at 05:11 on the checked top. Not started: both revised
tops' sign-off, the checks, the hand-off views and the ``--release``
round.

Second start: timeline (UTC)
----------------------------

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - 2026-12-26 06:28:50
     - ``make signoff ... --record`` started from empty in a clean clone of
       fd9bb6f (section Starts)
   * - 07:36:14, 07:57:14
     - merge's and bank's routed ECO and views ended, 1 min and 1 min later
       than in the first start after its start
   * - 07:54:01, 08:41:47
     - merge and bank SIGNOFF PASS (``--record``) with release 1.0's
       figures, as in the first start: merge setup +15.5 ps at SS and hold
       +7.6 ps at FF, bank +35.4 and +9.2 ps, 21,711 and 16,627 placed
       cells, 57.74 and 25.59 mW; ``runs/signoff.csv`` unchanged by their
       rows. Their hold cells by class (``runs/scripts/hold_census.sh`` on
       each ``eco/6_final.odb``) equal release 1.0's class by class
   * - 08:39:18
     - the top's GDS before the ECO rounds (2 h 10 min after the start;
       2 h 09 min in the first start)
   * - 09:10:23
     - the top's ECO round 1 ended. As in the first start, its detailed
       route with the untouched wires kept stopped with DRT-1231 on
       ``u_egress_buffer.flags[9]$_DFFE_PP_/SE``, and the round routed all
       18,779 nets again
   * - 09:32:57
     - the top's ECO round 2 ended (3 h 04 min; the first start's second
       round ended 3 h 09 min after its start)
   * - 09:34:28
     - exact_match's merge SIGNOFF PASS (``--record``): setup +15.0 ps at
       SS, hold +10.3 ps at FF, 21,639 placed cells, as in the first start
   * - 10:09:18
     - the top's ECO check ended (3 h 40 min after the start; in the first
       start it was added at 04:18 and ended 4 h 35 min after the start).
       It went as in the first start: extraction 1 read hold -1.95 ps and
       setup +43.04 ps, round 1 added one cell, extraction 2 read -0.22 ps,
       round 2 added one cell, extraction 3 read hold +7.92 ps and setup
       +42.24 ps. Its two detailed routes of 2 nets each took 1,014 s and
       819 s
   * - 10:06 to 10:10
     - the top's sign-off run (``--record``) started, with both revised
       tops' synthesis (crossed_quote's ended 10:10:00, exact_match's
       10:19:47)
   * - 10:19:24
     - exact_match's bank SIGNOFF PASS (``--record``): setup +36.7 ps at
       SS, hold +12.8 ps at FF, 17,188 placed cells, as in the first start.
       ``runs/signoff.csv`` is unchanged by the four partitions' rows.
       exact_match's partitions hold 1,566 and 3,084 hold cells
       (``hold_census.sh`` on each repaired ``6_final.odb``, at 11:40:
       bank 328, 339, 18, 9, 357, 515 and merge 910, 706, 45, 4, 430, 989
       by the classes of the table Before and after)
   * - 10:41
     - the top's sign-off timing step had ended, with the first start's
       figures: setup +43.5 ps at SS (+192.0 ps at TT, +264.7 ps at FF),
       hold +7.9 ps at FF, +11.2 ps at SS, +16.4 ps at TT; shift mode
       setup +404.0 ps at SS. Its deck was on 40 of its 214 windows. The
       top's hold cells by class (``runs/scripts/hold_census.sh`` on the
       checked database) equal the first start's class by class: 2,509
   * - 10:45 to 10:50
     - flat timing of the base (``scripts/checks/flat_timing.tcl`` by hand,
       ``FLAT_TIMING_WORK`` of its own, on the build's sign-off folders: the
       partitions' finished runs and the top's run, whose layout and
       parasitics steps had ended) passed with the first start's figures:
       setup +20.2 ps at SS (``scan_in[0]`` to ``u_bank0/port_tag[0]/SI``),
       hold +3.6 ps at FF inside merge
       (``u_event.clamp_record[53]`` to ``port_tdata[55]/SI``), bank to top
       +12.4 ps at FF (``u_bank0/result_quote[57]`` into
       ``u_result_capture0``), merge to top +51.3 ps at FF
   * - 10:48:10
     - exact_match's top patch and route ended; its repair started
       (below, The revised tops' repair and the base's hold)
   * - 11:23:31
     - crossed_quote's top patch and route ended. Its repair's first
       extraction read setup -204.67 ps and hold -57.03 ps at the added
       cone; round 1 added 119 cells, resized 93 and routed 1,648 nets
       again
   * - 11:29:05
     - the top SIGNOFF PASS (``--record``, 1 h 23 min): setup +43.5 ps at
       SS, hold +7.9 ps at FF, 202.93 mW at TT, 16,838 placed cells
       (release 1.0: 21,061), 11,651 synthesis cells, 414,275 um of wire.
       Its rows are committed in ``runs/signoff.csv``
   * - by 12:00
     - exact_match's top repair: extraction 3, after round 2's detailed
       route (1,322 s), read setup +66.00 ps and hold +7.92 ps, the base's
       link still its worst; its third and last round started.
       crossed_quote's top repair: extraction 2, after round 1's detailed
       route (1,633 s), read setup -6.73 ps and hold +3.40 ps; its second
       round started

The top's power at TT
---------------------

``runs/scripts/power_split.py`` on the top's sign-off run of the second
start (``build/signoff/engine``, ``signoff/engine.toml``, the roles that
``hold_census.sh`` wrote for the checked database):

.. code-block:: text

   part               cells         mW   share
   clock tree           657     2.7520   1.36%
   macros                 6    37.3084  18.38%
   hold cells         2,509     0.1078   0.05%
   other logic       13,672     2.6777   1.32%
   fill and taps    145,766     0.0000   0.00%
   partition bank         4   102.3600  50.44%
   partition merge        1    57.7400  28.45%
   total            162,615   202.9460
   report.json power_mw 202.9323, difference +0.0137 mW

202.93 mW against release 1.0's 203.04 mW: the target (below 203.0 mW) is
met by 0.07 mW. The hold cells draw 0.11 mW (0.23 mW in release 1.0), and
the partitions and the egress macros, which release 1.1 does not change,
draw 197.4 mW of the total; the top's own logic and clock tree are 5.5 mW.

The revised tops' repair and the base's hold
--------------------------------------------

A revised top's repair (``flow/partition/eco_repair.tcl``) ends only when
setup and hold both reach ``ECO_EXIT_MARGIN_PS_engine``, 10 ps, a margin
set for crossed_quote's setup. The base top's check ends at 5 ps
(``ENGINE_CHECK_MARGIN_PS``), and the checked top meets hold by +7.92 ps on
an untouched egress scan link (``u_egress_output.egress_tdata[143]`` to
``egress_tdata[117]/SI``). Every revised top therefore starts under its
exit margin on the base's own endpoints. exact_match's top, whose change
met setup by +66.1 ps, spent its repair on them: round 1 put 10 hold cells
on 11 endpoints between 7.92 and 10 ps (read +10.05 ps on its estimate),
routed 83 nets again in a detailed route of 1,836 s, and its extraction
read +7.92 ps again; round 2 found 4 endpoints and added 3 cells, routed in 1,322 s, and
extraction 3 read +7.92 ps once more. In release 1.0 (exit margin 0) the
same repair ended at once.

Planned fix, not made in this build: a revised top's hold exit margin
equal to the base check's 5 ps, with 10 ps kept for setup, so that a
revision repairs its own misses and not the base's margin. It changes
``eco_repair.tcl``, which exact_match's partition repairs read too, so
made now it would redo those stages in a continued build; in a build from
empty it costs nothing. The other form, the base check ending at 10 ps,
adds check rounds at the base top, each a detailed route of 14 to 17 min.

Build time against a working session
------------------------------------

From the stage ends of release 1.0's build, of the first start and of the
second start so far, the longest chain of the record round is: both
partitions to their views (1 h 28 min in the second start, bank's routed
ECO last), the top to its GDS (about 45 min), its two ECO rounds (about
1 h) and its check (36 min in the second start), then crossed_quote's top:
patch and route (48 min in release 1.0), repair (1 h 38 min in release
1.0) and sign-off (about 1 h 40 min after the continuation in release
1.0), then the checks (about 20 min). That
is about 8 h 15 min from the start, and the ``--release`` round adds about
2 h (2 h 06 min in release 1.0). A working session lasts at most 8 h and
lands within 6 h, so one build needs at least two sessions on the same
machine and its build folder. When the machine is replaced between
sessions, as after the first start, the build starts again from empty and
cannot end within a session. The largest single stage is crossed_quote's
top repair, whose detailed route takes the whole die apart twice for a
small change (README, Open); holding the unchanged nets out of the router
is the fix that would shorten the chain most, and it is not built.

Second start: stage ends
------------------------

``runs/scripts/stage_times.py /var/cache/aje-r11 2026-12-26T06:28:50Z`` at
11:39 UTC, stages that had ended only:

.. code-block:: text

   level | stage | ended (UTC) | after start
   bank | synthesis | 06:29:56 | 0 h 01 min
   bank | placement | 06:35:29 | 0 h 06 min
   bank | clock tree | 06:37:04 | 0 h 08 min
   bank | route | 07:17:18 | 0 h 48 min
   bank | routed ECO | 07:56:33 | 1 h 27 min
   bank | views | 07:57:14 | 1 h 28 min
   merge | synthesis | 06:29:44 | 0 h 00 min
   merge | placement | 06:35:22 | 0 h 06 min
   merge | clock tree | 06:36:37 | 0 h 07 min
   merge | route | 07:04:21 | 0 h 35 min
   merge | routed ECO | 07:35:17 | 1 h 06 min
   merge | views | 07:36:14 | 1 h 07 min
   engine | synthesis | 07:57:51 | 1 h 29 min
   engine | placement | 08:06:25 | 1 h 37 min
   engine | clock tree | 08:07:50 | 1 h 39 min
   engine | route | 08:33:55 | 2 h 05 min
   engine | GDS | 08:39:18 | 2 h 10 min
   engine | ECO round 1 | 09:10:23 | 2 h 41 min
   engine | ECO round 2 | 09:32:57 | 3 h 04 min
   engine | ECO check | 10:09:18 | 3 h 40 min
   exact_match bank | synthesis | 06:29:41 | 0 h 00 min
   exact_match bank | patch and route | 09:24:06 | 2 h 55 min
   exact_match bank | repair | 10:00:37 | 3 h 31 min
   exact_match bank | GDS | 10:02:12 | 3 h 33 min
   exact_match bank | views | 10:02:59 | 3 h 34 min
   exact_match merge | synthesis | 06:30:11 | 0 h 01 min
   exact_match merge | patch and route | 08:25:31 | 1 h 56 min
   exact_match merge | repair | 09:14:22 | 2 h 45 min
   exact_match merge | GDS | 09:16:01 | 2 h 47 min
   exact_match merge | views | 09:16:57 | 2 h 48 min
   exact_match engine | synthesis | 10:19:47 | 3 h 50 min
   exact_match engine | patch and route | 10:48:10 | 4 h 19 min
   crossed_quote engine | synthesis | 10:10:00 | 3 h 41 min
   crossed_quote engine | patch and route | 11:23:31 | 4 h 54 min
   bank | sign-off run | 08:41:47 (exit 0) | 2 h 12 min
   merge | sign-off run | 07:54:01 (exit 0) | 1 h 25 min
   engine | sign-off run | 11:29:05 (exit 0) | 5 h 00 min
   exact_match.bank | sign-off run | 10:19:24 (exit 0) | 3 h 50 min
   exact_match.merge | sign-off run | 09:34:28 (exit 0) | 3 h 05 min

At 11:39 these were running: exact_match's top repair (round 2 of at most
three) and crossed_quote's top repair (round 1). Not started: both revised
tops' GDS, views and sign-off, the checks, the hand-off views and the
``--release`` round.

Second start: continuation on 4b061e2
-------------------------------------

The working session ended at about 12:05 with the command running; the
machine and ``/var/cache/aje-r11`` stayed. Its log shows what the last
minutes did:

* exact_match's top repair ended its third round with "changed no cell"
  and went on to its GDS (11:52) and its sign-off run, which was cut off
  after its checks of parasitics and timing had failed: net ``_02037_``
  (``u_egress_output.egress_tdata[143]/QN`` to
  ``egress_tdata[117]/SI``) had no parasitics at any corner, and hold at
  FF read -1.557 ps on that link, in both modes. The repaired database
  (``exact_match/6_final.def``) holds the net with no wires; after round
  2 (``eco_repair_2.odb``) it had them, and no signal net of two or more
  pins was without wires. Round 3's hold repair tried the link, undid
  its move, and left the net's wires destroyed; its estimate then read
  the link at +10.15 ps. A round that changed no cell ended the repair
  without routing, so nothing routed the net again.
* crossed_quote's top repair stopped at the start of its second round's
  setup repair with ``RSZ-0074``: "Failed to build tree from global
  routes for pin 'eco_cell_568/Y' and net 'eco_net_568' ... found route
  to 1 pins, expected 2", and make stopped the revision (exit 2).

Five trial sessions (``/var/cache/aje-probe/s3``, two threads each)
opened crossed_quote's round-1 database (``eco_repair_1.odb``) with the
round's SPEF and ran round 2's setup repair as the script does: as
written, with a global route started and ended first, and with the
placement estimate and SPEF read again after the incremental route
started; two more did the same after resizing ``eco_cell_568`` and back
under an incremental route. All five started from -6.73 ps, the round's
own figure, ran through and repaired setup to +24.37 ps (the first three)
and +26.00 ps (the last two) on estimates; none reproduced the stop, so the stop comes from
state that the first round leaves in its session, and its cause in the
router was not read further.

Changes (commit 4b061e2), to the repair's inputs only
(``flow/partition/eco_repair.tcl``, ``flow/Makefile.eco``):

* Each repair round runs in its own session, from the routed database
  and the changed-net list that the round before it wrote
  (``ECO_REPAIR_ROUND``; logs ``6_1_eco_repair_1.log`` to ``_3``). The
  session that ends the repair fills and writes ``6_1_fill.odb``.
* After each round's repair, signal nets of two or more pins that have no
  wires are routed again with the round's changes, and a round that
  changed no cell still routes them. The repair stops with an error if
  any such net is left at its end. That check, run on exact_match's
  repaired top above, found ``_02037_`` and would have stopped.
* A revised top's repair ends hold at 5 ps, where the checked base ends
  (``ECO_EXIT_HOLD_MARGIN_PS_engine``); setup keeps 10 ps at every level,
  and the partitions keep 10 ps on both sides.

``eco_repair.tcl`` is an input of the top's check and of every revision's
repair, so the continuation makes those again, with every stage after
them: the top's check, GDS and sign-off; exact_match's partition repairs,
GDS, views and sign-off; both revised tops from their patch and route.
``make -n`` with the release command planned those and nothing before
them. The command continued at 12:20:43 in a clean clone of 4b061e2
(``/work/r12``) on the same build folder, log ``/var/cache/aje-r11-c2.log``.

The top's check, run again, found in its first round what had made its
second round necessary in both starts: one net left without wires by an
undone move ("nets without wires after repair 1"), the scan link that the
first start's check had read at +7.9 ps or more on the round's estimate
and at -0.22 ps once extracted.

Continuation: timeline (UTC)
----------------------------

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - 12:20:43
     - the command continued in ``/work/r12`` (4b061e2) on
       ``/var/cache/aje-r11``
   * - 12:20 to 13:07
     - the top's check. Round 1: extraction read hold -1.95 ps and setup
       +43.04 ps, as before; one cell added, one net left without wires
       and routed again (3 nets routed). Round 2, in a new session:
       extraction read hold -0.22 ps and setup +42.40 ps; one cell added,
       2 nets routed. Round 3's session: extraction read hold +7.92 ps and
       setup +42.42 ps (+42.24 ps in the second start), and the check
       ended. GDS at 13:12
   * - 12:58:54, 13:21:11
     - exact_match's merge repair ended after one round (extraction 2:
       setup +18.87 ps, hold +10.26 ps), views at 13:02; SIGNOFF PASS
       (``--record``) at 13:21:11 with rows equal to the committed ones
   * - 13:07:10, 13:29:17
     - exact_match's bank repair ended after one round (extraction 2:
       setup +36.75 ps, hold +12.83 ps), views at 13:10; SIGNOFF PASS
       (``--record``) at 13:29:17, rows equal to the committed ones
   * - 13:59 to 14:05
     - exact_match's top patch and route ended (13:59); its repair's first
       extraction read setup +65.96 ps and hold +7.92 ps, over both exit
       margins (10 and 5 ps), so it ended at once; GDS at 14:05 and its
       sign-off run started
   * - 14:20
     - the top's hold cells by class (``runs/scripts/hold_census.sh`` on
       the new checked database): 2,509, class by class as before; the
       slacks after repair moved by up to 0.2 ps
   * - 14:34:42
     - the top SIGNOFF PASS (``--record``, started 13:12): setup +43.54 ps at SS (+43.48
       before), hold +7.92 ps at FF, 202.93 mW, 414,279 um of wire
       (414,275 before); its other rows unchanged
   * - 14:36:27, 15:40:08
     - crossed_quote's top patch and route ended (14:36:27); repair to
       15:40:08. Round 1: extraction read setup -209.34 ps and hold
       -57.66 ps at the added cone; it freed 44 endpoint nets (59 with the
       10 ps hold exit), repaired setup to +21.5 ps on estimates with 94
       resized cells, then hold with 37 cells, added 99 cells, resized 93
       and routed 1,524 nets again. Round 2, in a new session:
       extraction read setup -22.11 ps
       (``u_egress_buffer.quote_word[1].u_regfile.u_macro/wdata_in[33]``)
       and hold +5.58 ps. Its setup repair ran through; where the first
       build's second round had stopped with RSZ-0074 on ``eco_net_568``,
       this session's resizer warned RSZ-0075 (no buffered net for the
       drivers ``eco_cell_568/Y`` and ``u_result_check.check_quote[22]/QN``)
       and went on. It resized 18 cells (setup +20.4 ps on estimates),
       added one hold cell and routed 324 nets again. Round 3's session:
       extraction read setup +13.66 ps and hold +5.59 ps, over both exit
       margins, and the repair ended. Totals: 100 cells added, 111
       resized, 1,848 nets routed again. GDS at 15:45:33 and its sign-off
       run started
   * - 15:32:10
     - exact_match's top SIGNOFF PASS (``--record``): setup +67.0 ps at SS,
       hold +7.92 ps at FF, 203.09 mW at TT, 16,860 placed cells; against
       the base 37 cells added, 15 removed, 2 resized, none moved
       (release 1.0: setup +29.1 ps, hold +18.0 ps, 203.20 mW)
   * - 15:47 to 15:56
     - flat timing of exact_match (``scripts/checks/flat_timing.tcl`` by
       hand on the three sign-off runs, ``FLAT_TIMING_WORK`` of its own):
       PASS; setup +14.7 ps at SS (``scan_in[0]`` to
       ``u_bank0/port_tag[0]/SI``), hold +0.6 ps at FF from the block's
       input ``ref_tdata[148]`` into ``u_merge/u_reference.port_tdata[148]``
       (release 1.0: +31.4 and +2.3 ps); bank to top +13.0 ps at FF. Flat
       timing of the base, run the same way on the new sign-off runs
       (14:47 to 14:57): PASS, setup +17.7 ps at SS on the same scan-in
       path (+20.2 ps in the second start), hold +3.6 ps inside merge,
       bank to top +12.3 ps
   * - 17:24:21
     - crossed_quote's top SIGNOFF PASS (``--record``, 1 h 39 min): setup
       +13.66 ps at SS (release 1.0: +0.5 ps), hold +5.59 ps at FF,
       203.05 mW at TT, 17,819 placed cells, 447,269 um of wire; against
       the base 1,827 cells added, 846 removed, 32 resized and 5 moved.
       Every level's rows then came back with ``make records``
       (``scripts/record_rows.py restore`` on the folder's record files)
       and are committed (44e9f53): the four partitions' rows unchanged,
       the top's setup and wire, both revised tops' new figures
   * - 17:24 to 17:50
     - the command's checks. Passed by 17:50: floorplan at every base
       level, reset cross-check, targets, scan shift through the base's
       three levels, exact_match's partitions and crossed_quote's top,
       and flat timing of all three. Flat timing of the base and of
       exact_match read what the runs by hand had read (above). Flat
       timing of crossed_quote: setup +13.7 ps at SS on its own worst
       path (``u_result_check.check_quote[22]`` to the regfile's
       ``wdata_in[38]``), hold +3.2 ps at FF (the block input
       ``evt_tdata[7]`` into ``u_merge/u_event.port_tdata[7]``), bank to
       top +11.3 ps at FF. Still running at 17:50: scan shift through
       exact_match's top, then the hand-off views

Continuing
----------

The build folder is ``/var/cache/aje-r11``; at 17:50 the ``--record``
command was still making exact_match's top scan-shift check and the
hand-off views. If the folder is still on the machine, the build
continues in a fresh clone of the latest commit (after 4b061e2 the commits
change documents and ``runs/signoff.csv`` only) with ``build/`` linked to
it: ``make -n signoff`` with the ``--record`` command should plan only the
cut-off check and views, then the command itself; ``make records`` should
leave ``runs/signoff.csv`` as committed. Then the ``--release`` round on
the same build at that commit, the project's checks (``make checks``,
``make checks-revisions``), the hand-off views that changed, and a dry run
of the release command that plans nothing. If the folder is lost, the
build starts again from empty at the latest commit.
