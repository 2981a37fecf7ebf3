Release 1.0 build
=================

Release 1.0 is one ``make signoff`` of commit 3b3cd59 from an empty build,
on a clean clone with ``build/`` linked to an empty folder under
``/var/cache``:

.. code-block:: text

   make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
       ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

The base's stages keep run r8's thread counts (seven a partition, ten at
the top). Every sign-off run records its figures (``--record``), because
the revisions' layouts change with the repair margin and the recorded rows
of exact_match no longer hold. ``signoff run --release`` follows on each
level once every level of a variant has passed.

It started at 22:09:51 UTC on 2026-12-24.

Progress
--------

The table lists when each stage's result was written, by
``runs/scripts/stage_times.py`` on the build folder. At 02:22 UTC the base
top's sign-off run, exact_match's bank repair and crossed_quote's top ECO
route were running; crossed_quote's top ECO had started as soon as the
base top was built, beside the base top's sign-off, as planned.

.. list-table:: Stage ends, release build, as read at 02:22 UTC (runs/scripts/stage_times.py)
   :header-rows: 1

   * - level
     - stage
     - ended (UTC)
     - after start
   * - bank
     - synthesis
     - 22:10:41
     - 0 h 00 min
   * - bank
     - placement
     - 22:15:57
     - 0 h 06 min
   * - bank
     - clock tree
     - 22:17:19
     - 0 h 07 min
   * - bank
     - route
     - 22:54:53
     - 0 h 45 min
   * - bank
     - routed ECO
     - 23:41:47
     - 1 h 31 min
   * - bank
     - views
     - 23:42:47
     - 1 h 32 min
   * - merge
     - synthesis
     - 22:10:29
     - 0 h 00 min
   * - merge
     - placement
     - 22:15:48
     - 0 h 05 min
   * - merge
     - clock tree
     - 22:17:01
     - 0 h 07 min
   * - merge
     - route
     - 22:41:13
     - 0 h 31 min
   * - merge
     - routed ECO
     - 23:14:52
     - 1 h 05 min
   * - merge
     - views
     - 23:15:52
     - 1 h 06 min
   * - engine
     - synthesis
     - 23:43:34
     - 1 h 33 min
   * - engine
     - placement
     - 23:53:32
     - 1 h 43 min
   * - engine
     - clock tree
     - 23:55:19
     - 1 h 45 min
   * - engine
     - route
     - 00:39:31
     - 2 h 29 min
   * - engine
     - GDS
     - 00:44:55
     - 2 h 35 min
   * - engine
     - ECO round 1
     - 01:24:28
     - 3 h 14 min
   * - engine
     - ECO round 2
     - 02:00:01
     - 3 h 50 min
   * - exact_match bank
     - synthesis
     - 22:10:24
     - 0 h 00 min
   * - exact_match bank
     - patch and route
     - 01:46:27
     - 3 h 36 min
   * - exact_match bank
     - repair
     - not ended
     - -
   * - exact_match bank
     - GDS
     - not ended
     - -
   * - exact_match bank
     - views
     - not ended
     - -
   * - exact_match merge
     - synthesis
     - 22:10:51
     - 0 h 01 min
   * - exact_match merge
     - patch and route
     - 00:25:46
     - 2 h 15 min
   * - exact_match merge
     - repair
     - 01:30:24
     - 3 h 20 min
   * - exact_match merge
     - GDS
     - 01:32:38
     - 3 h 22 min
   * - exact_match merge
     - views
     - 01:33:51
     - 3 h 24 min
   * - exact_match engine
     - synthesis
     - not ended
     - -
   * - exact_match engine
     - patch and route
     - not ended
     - -
   * - exact_match engine
     - repair
     - not ended
     - -
   * - exact_match engine
     - GDS
     - not ended
     - -
   * - crossed_quote engine
     - synthesis
     - 02:00:41
     - 3 h 50 min
   * - crossed_quote engine
     - patch and route
     - not ended
     - -
   * - crossed_quote engine
     - repair
     - not ended
     - -
   * - crossed_quote engine
     - GDS
     - not ended
     - -
   * - bank
     - sign-off run
     - 00:45:37 (exit 0)
     - 2 h 35 min
   * - merge
     - sign-off run
     - 23:34:28 (exit 0)
     - 1 h 24 min
   * - engine
     - sign-off run
     - not ended
     - -
   * - exact_match.bank
     - sign-off run
     - not ended
     - -
   * - exact_match.merge
     - sign-off run
     - 01:55:50 (exit 0)
     - 3 h 45 min
   * - exact_match.engine
     - sign-off run
     - not ended
     - -
   * - crossed_quote.engine
     - sign-off run
     - not ended
     - -

The base ran as in run r8: bank's and merge's sign-off runs, with
``--record``, left their rows of ``runs/signoff.csv`` unchanged, and the
base top's layout took 3 h 50 min from the start against r8's 3 h 33 min
on a machine shared with exact_match's partition ECOs.

exact_match's merge now repairs to the margin. Its first extraction read
+18.51 ps of setup and +6.32 ps of hold, so one round ran (3 cells added,
70 nets routed again) and left +18.49 and +10.26 ps. Its sign-off run gave
SIGNOFF PASS (29 passed) with setup +15.0 ps at SS and hold +10.3 ps at
FF, against +14.8 and +6.3 ps before. exact_match's bank route repeated the
probe's first pass exactly (9,479 violations) and took 1 h 59 min at four
threads; its repair's first extraction read +4.39 and +9.20 ps, and its
first round added 3 cells, resized 1 and routed 138 nets again, as in the
scratch trial of the committed script.

Resume on the build
-------------------

With the base partitions finished (1 h 35 min in), a fresh clone of commit
3b3cd59 in another folder, with ``build/`` linked to the release build,
planned nothing for them:

.. code-block:: text

   $ make -n signoff-bank signoff-merge bank-views merge-views SIGNOFF_FLAGS=--record
   scripts/verdict.sh build/status/signoff.bank
   scripts/verdict.sh build/status/signoff.merge
   make: Nothing to be done for 'bank-views'.
   make: Nothing to be done for 'merge-views'.

With a line added to ``flow/partition/views.tcl`` the same command planned
both partitions' views again and nothing else (the sign-off runs read the
routed ECO's GDS, not the views), and with the line taken out it planned
nothing again, because ``make -n`` writes no stamp. The same command
without ``SIGNOFF_FLAGS=--record`` plans both sign-off runs again, because
the flags are part of a run's stamp. The check over the whole finished
build, and a change to a revision's ECO script, wait for the build's end.
