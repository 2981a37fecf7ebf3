Release 1.0 build
=================

Release 1.0 is one ``make signoff`` of commit 3b3cd59 from an empty build,
on a clean clone with ``build/`` linked to an empty folder under
``/var/cache``, continued once on the same folder after a stop, and then
``make signoff SIGNOFF_FLAGS=--release`` on that build at commit 76816c0,
which adds to 3b3cd59 only documents and the figures that the build
recorded:

.. code-block:: text

   make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
       ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record
   make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
       ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--release

The base's stages keep run r8's thread counts (seven a partition, ten at
the top). Every sign-off run of the first command records its figures
(``--record``), because the revisions' layouts change with the repair
margin and the recorded rows of exact_match no longer held. The second
command applies the release bars to every level.

Timeline (UTC)
--------------

.. list-table::
   :header-rows: 1

   * - time
     - event
   * - 2026-12-24 22:09:51
     - ``make signoff ... --record`` started at 3b3cd59 on an empty build
   * - 2026-12-25 04:31:53
     - crossed_quote's top ECO built; the last layout stage of the build
   * - between 04:31 and 04:50
     - the working session ended and stopped the build; both revised tops'
       sign-off runs were cut off. The build folder stayed on the machine,
       the clone did not
   * - 04:50
     - fresh clone of 3b3cd59 with ``build/`` linked to the same folder;
       ``make -n`` of the same command planned only the two revised tops'
       sign-off runs, the checks and the hand-off views (below)
   * - 04:51:15
     - the same command continued in that clone
   * - 04:51:45 to 04:55:59
     - ``make -k -j2 views`` with the same variables, started beside it,
       built the hand-off views of the base and both revisions; the
       command's own views step then found nothing to do
   * - 04:52:50 to 05:13:37
     - exact_match's bank and merge signed off again with ``--record``
       (``signoff run`` outside make, own ``--out`` folders): the rows that
       the build's own runs had written into ``runs/signoff.csv`` were lost
       with the first clone. Both gave SIGNOFF PASS (29 passed) with the
       same figures as the build's runs
   * - 06:28:25
     - both revised tops SIGNOFF PASS (30 passed each, ``--record``)
   * - 06:47:41
     - the command ended, exit 0: every sign-off run passed, every check
       passed, the views were built
   * - 06:48:14
     - commit 76816c0 (the recorded rows and documents);
       ``make signoff ... --release`` started in a clone of it on the same
       build. Its dry run planned the seven sign-off runs and the checks,
       and no layout stage and no view (below)
   * - 08:53:52
     - the ``--release`` command ended, exit 0: every level SIGNOFF PASS
       with the release bars, every check passed

The build took 8 h 38 min from its start to the first command's end,
stop included; its layout ended at 6 h 22 min, when crossed_quote's top
was built.

Resume on the partly finished build
-----------------------------------

After the stop, the fresh clone's dry run (``make -n`` of the first
command, 108 lines) planned the two revised tops' sign-off runs, the checks
and the views, and named the finished runs only through their verdict
lines. Excerpt:

.. code-block:: text

   make[2]: Nothing to be done for 'engine-gds'.
   make[2]: Nothing to be done for 'engine-eco'.
   make[2]: Nothing to be done for 'engine-hold'.
   scripts/verdict.sh build/status/signoff.bank
   scripts/verdict.sh build/status/signoff.merge
   make[2]: 'build/status/signoff.engine' is up to date.
   scripts/verdict.sh build/status/signoff.exact_match.bank
   scripts/verdict.sh build/status/signoff.exact_match.merge
   signoff run  signoff/eco/exact_match/engine.layout.toml -j 3 --record --out build/signoff/eco/exact_match.engine.layout; ...
   signoff run  signoff/eco/crossed_quote/engine.layout.toml -j 3 --record --out build/signoff/eco/crossed_quote.engine.layout; ...
   python3 scripts/checks/floorplan_check.py bank; ...
   (the other checks, then the hand-off views)

The dry run also printed ``No rule to make target
'build/status/signoff.exact_match.engine', needed by
'build/status/check.scan_shift.exact_match.engine'`` and the same for
crossed_quote: under ``make -n`` the revised tops' runs are not made, and
the checks' make (``CHECKS_ONLY``) has no rule for a missing run, so a
missing run fails its checks instead of being made. In the real run the
checks came after the runs and passed.

At commit 76816c0 the dry run of the ``--release`` command planned every
sign-off run again, since the flags are part of a run's stamp, then the
checks, and nothing else:

.. code-block:: text

   make[2]: Nothing to be done for 'engine-gds'.
   make[2]: Nothing to be done for 'engine-eco'.
   make[2]: Nothing to be done for 'engine-hold'.
   signoff run signoff/bank.toml -j 3 --release --out build/signoff/bank; ...
   signoff run signoff/merge.toml -j 3 --release --out build/signoff/merge; ...
   signoff run signoff/engine.toml -j 3 --release --out build/signoff/engine; ...
   signoff run  signoff/eco/exact_match/bank.layout.toml -j 3 --release ...
   signoff run  signoff/eco/exact_match/merge.layout.toml -j 3 --release ...
   signoff run  signoff/eco/exact_match/engine.layout.toml -j 3 --release ...
   signoff run  signoff/eco/crossed_quote/engine.layout.toml -j 3 --release ...
   (the checks)

Results
-------

``runs/scripts/release_table.py`` on the build folder after the
``--release`` round prints (setup at SS, hold at the worst corner; cells
from sign-off's figures):

.. code-block:: text

   | variant | level | verdict | release bars | setup at SS (ps) | hold, worst corner (ps) | synthesis cells | placed cells |
   | --- | --- | --- | --- | --- | --- | --- | --- |
   | base | bank | SIGNOFF PASS | yes | +35.4 | +9.2 | 14,152 | 16,627 |
   | base | merge | SIGNOFF PASS | yes | +15.5 | +7.6 | 15,785 | 21,711 |
   | base | engine | SIGNOFF PASS | yes | +19.4 | +19.7 | 11,651 | 21,061 |
   | exact_match | bank | SIGNOFF PASS | yes | +36.7 | +12.8 | 14,226 | 17,188 |
   | exact_match | merge | SIGNOFF PASS | yes | +15.0 | +10.3 | 15,535 | 21,639 |
   | exact_match | engine | SIGNOFF PASS | yes | +29.1 | +18.0 | 11,625 | 21,086 |
   | crossed_quote | engine | SIGNOFF PASS | yes | +0.5 | +16.8 | 12,039 | 22,046 |

   | revision, level | cells added | moved (limit 200) | resized | removed | nets rerouted |
   | --- | --- | --- | --- | --- | --- |
   | exact_match, bank | 1,238 | 0 | 1 | 677 | 5,566 |
   | exact_match, merge | 757 | 0 | 0 | 829 | 4,470 |
   | exact_match, engine | 40 | 0 | 2 | 15 | 311 |
   | crossed_quote, engine | 1,897 | 12 | 45 | 912 | 6,138 |

Sign-off verdicts of the ``--release`` round (last line of each run):

.. code-block:: text

   SIGNOFF PASS merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS bank-exact_match-layout: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge-exact_match-layout: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS engine-crossed_quote-layout: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS engine-exact_match-layout: 31 passed; not applicable: antenna, rebuilt, faults

Each ``--release`` run's figures equal those of the same level's
``--record`` run (the ``record`` check passed in every one). The first
round's runs gave SIGNOFF PASS with 27 passed (base partitions), 29 (base
top, exact_match's partitions) and 30 (revised tops); the ``--release``
round also judges ``record`` (the figures against ``runs/signoff.csv``),
which is not applicable to a run that writes them.

The project's checks passed in both rounds. Flat timing, worst rows of the
``--release`` round (``scripts/checks/flat_timing.tcl``):

.. list-table::
   :header-rows: 1

   * - variant
     - setup at SS (ps)
     - hold at FF (ps)
     - where
   * - base
     - +28.3
     - +3.6
     - setup inside ``u_bank1`` (``u_lookup.prior_way[1]`` to a window
       clock gate); hold inside merge (``u_event.clamp_record[53]`` to
       ``port_tdata[55]``, a scan link)
   * - exact_match
     - +31.4
     - +2.3
     - setup inside ``u_bank1`` (``read_meta[111]`` to
       ``u_window.visible[9]``, the path that missed by 1.0 ps before the
       margin); hold on the same link inside merge
   * - crossed_quote
     - +0.5
     - +3.6
     - setup in the top (``u_result_check.check_difference[7]`` to
       ``u_egress_buffer.flags[39]``); hold as the base

Scan shift passed through every chain of every level of the three
variants, with the chain lengths of run r8 (crossed_quote's chain 14 two
longer, 3,837).


Stage ends
----------

``runs/scripts/stage_times.py`` on the build folder after the
``--release`` round. A sign-off run or a check is dated by its status
file, so those rows give the ``--release`` round's ends; the first round's
sign-off runs ended at 23:34:28 (merge), 00:45:37 (bank), 01:55:50
(exact_match merge), 02:58:04 (exact_match bank), 03:33:43 (base top) and
by 06:28:25 (both revised tops, after the continuation), and its checks
between 06:28:29 and 06:47:40. The "after start" column counts from
22:09:51 and includes the stop.

.. code-block:: text

   level | stage | ended (UTC) | after start
   bank | synthesis | 22:10:41 | 0 h 00 min
   bank | placement | 22:15:57 | 0 h 06 min
   bank | clock tree | 22:17:19 | 0 h 07 min
   bank | route | 22:54:53 | 0 h 45 min
   bank | routed ECO | 23:41:47 | 1 h 31 min
   bank | views | 23:42:47 | 1 h 32 min
   merge | synthesis | 22:10:29 | 0 h 00 min
   merge | placement | 22:15:48 | 0 h 05 min
   merge | clock tree | 22:17:01 | 0 h 07 min
   merge | route | 22:41:13 | 0 h 31 min
   merge | routed ECO | 23:14:52 | 1 h 05 min
   merge | views | 23:15:52 | 1 h 06 min
   engine | synthesis | 23:43:34 | 1 h 33 min
   engine | placement | 23:53:32 | 1 h 43 min
   engine | clock tree | 23:55:19 | 1 h 45 min
   engine | route | 00:39:31 | 2 h 29 min
   engine | GDS | 00:44:55 | 2 h 35 min
   engine | ECO round 1 | 01:24:28 | 3 h 14 min
   engine | ECO round 2 | 02:00:01 | 3 h 50 min
   exact_match bank | synthesis | 22:10:24 | 0 h 00 min
   exact_match bank | patch and route | 01:46:27 | 3 h 36 min
   exact_match bank | repair | 02:35:24 | 4 h 25 min
   exact_match bank | GDS | 02:37:24 | 4 h 27 min
   exact_match bank | views | 02:38:18 | 4 h 28 min
   exact_match merge | synthesis | 22:10:51 | 0 h 01 min
   exact_match merge | patch and route | 00:25:46 | 2 h 15 min
   exact_match merge | repair | 01:30:24 | 3 h 20 min
   exact_match merge | GDS | 01:32:38 | 3 h 22 min
   exact_match merge | views | 01:33:51 | 3 h 24 min
   exact_match engine | synthesis | 02:58:29 | 4 h 48 min
   exact_match engine | patch and route | 03:28:57 | 5 h 19 min
   exact_match engine | repair | 03:29:44 | 5 h 19 min
   exact_match engine | GDS | 03:34:33 | 5 h 24 min
   crossed_quote engine | synthesis | 02:00:41 | 3 h 50 min
   crossed_quote engine | patch and route | 02:48:36 | 4 h 38 min
   crossed_quote engine | repair | 04:27:02 | 6 h 17 min
   crossed_quote engine | GDS | 04:31:53 | 6 h 22 min
   bank | sign-off run | 07:03:44 (exit 0) | 8 h 53 min
   merge | sign-off run | 07:03:00 (exit 0) | 8 h 53 min
   engine | sign-off run | 08:18:54 (exit 0) | 10 h 09 min
   exact_match.bank | sign-off run | 07:04:53 (exit 0) | 8 h 55 min
   exact_match.merge | sign-off run | 07:20:46 (exit 0) | 9 h 10 min
   exact_match.engine | sign-off run | 08:33:32 (exit 0) | 10 h 23 min
   crossed_quote.engine | sign-off run | 08:20:12 (exit 0) | 10 h 10 min
   base bank | hand-off views | 04:52:25 | 6 h 42 min
   base merge | hand-off views | 04:52:24 | 6 h 42 min
   base engine | hand-off views | 04:54:03 | 6 h 44 min
   exact_match bank | hand-off views | 04:53:09 | 6 h 43 min
   exact_match merge | hand-off views | 04:53:53 | 6 h 44 min
   exact_match engine | hand-off views | 04:55:38 | 6 h 45 min
   crossed_quote engine | hand-off views | 04:55:59 | 6 h 46 min
   floorplan.bank | check | 08:33:36 (exit 0) | 10 h 23 min
   floorplan.merge | check | 08:33:37 (exit 0) | 10 h 23 min
   floorplan.engine | check | 08:33:41 (exit 0) | 10 h 23 min
   scan_shift.bank | check | 08:34:05 (exit 0) | 10 h 24 min
   scan_shift.merge | check | 08:34:21 (exit 0) | 10 h 24 min
   scan_shift.engine | check | 08:42:31 (exit 0) | 10 h 32 min
   reset_xcheck | check | 06:29:07 (exit 0) | 8 h 19 min
   flat_timing | check | 08:40:05 (exit 0) | 10 h 30 min
   targets | check | 08:34:42 (exit 0) | 10 h 24 min
   scan_shift.exact_match.bank | check | 08:35:13 (exit 0) | 10 h 25 min
   scan_shift.exact_match.merge | check | 08:35:57 (exit 0) | 10 h 26 min
   scan_shift.exact_match.engine | check | 08:53:51 (exit 0) | 10 h 44 min
   scan_shift.crossed_quote.engine | check | 08:44:46 (exit 0) | 10 h 34 min
   flat_timing.exact_match | check | 08:46:22 (exit 0) | 10 h 36 min
   flat_timing.crossed_quote | check | 08:49:03 (exit 0) | 10 h 39 min


The base ran as in run r8: its sign-off figures equal r8's in every figure
but the bank's mutant score (27 of 30, against 26 before the bench's
freed-slot step), and its hand-off LEF, netlist and Liberty views equal
r8's byte for byte. The base top's layout took 3 h 50 min from the start
against r8's 3 h 33 min, on a machine shared with exact_match's partition
ECOs.

exact_match's merge now repairs to the margin. Its first extraction read
+18.51 ps of setup and +6.32 ps of hold, so one round ran (3 cells added,
70 nets routed again) and left +18.49 and +10.26 ps. Its sign-off gives
setup +15.0 ps at SS and hold +10.3 ps at FF, against +14.8 and +6.3 ps
before. exact_match's bank route repeated the probe's first pass exactly
(9,479 violations) and took 1 h 59 min at four threads; its repair's first
extraction read +4.39 and +9.20 ps, and its one round added 3 cells,
resized 1 and routed 138 nets again, as in the scratch trial of the
committed script. Its sign-off gives setup +36.7 ps and hold +12.8 ps.
exact_match's top needed no repair round; crossed_quote's top ran three
(101 cells added, 170 resized, 2,448 nets routed again in all), as in run
x2, and its repair stage took 1 h 38 min of the build's 6 h 22 min.

Resume over the finished build
------------------------------

After the ``--release`` round, a fresh clone of 76816c0 with ``build/``
linked to the finished build planned nothing for ``make -n signoff`` with
the release command (exit 0, 29 lines): every layout stage and view was
"Nothing to be done", every sign-off run "up to date", and the rest were
verdict lines:

.. code-block:: text

   make[2]: Nothing to be done for 'engine-gds'.
   make[2]: Nothing to be done for 'engine-eco'.
   make[2]: Nothing to be done for 'engine-hold'.
   scripts/verdict.sh build/status/signoff.bank
   scripts/verdict.sh build/status/signoff.merge
   make[2]: 'build/status/signoff.engine' is up to date.
   make[2]: 'build/status/signoff.exact_match.engine' is up to date.
   make[2]: 'build/status/signoff.crossed_quote.engine' is up to date.
   make[1]: Nothing to be done for 'signoff-bank'.
   make[1]: Nothing to be done for 'signoff-merge'.
   scripts/verdict.sh build/status/check.floorplan.bank ... (every check)
   make[1]: Nothing to be done for 'views'.

A line added at the head of ``eco/crossed_quote/rtl.patch`` (outside every
hunk, so the patched tree is unchanged but the input's content is not)
made the same dry run plan crossed_quote's patched tree, its top's
synthesis, ECO, repair and GDS stages, its sign-off run and its hand-off
views, and nothing of the base or of exact_match (66 lines). The
revision's checks were not in that plan: under ``make -n`` the run's
status file is not rewritten, so the checks' make, a sub-make of its own,
sees it unchanged; their rules depend on that file, so in a real run they
follow it. With the line taken out, the dry run's output equalled the
first one line for line (``cmp``). Nothing was built in either case.

