Sign-off build g1
=================

Purpose
-------

The design is signed off when one ``make signoff`` from a clean checkout
gives SIGNOFF PASS at every level and the project's checks pass. Build f1 gave six of seven levels, but
its folder was carried across four commits and two clones, with stamps
written again by hand (run record "Inputs into merge at their flat hold").
Build g1 is the one run that is to stand: one commit, one command, one
folder that starts empty and that nothing else writes.

The run
-------

* Commit 9829ac2, in a clean clone (``git clone`` of main), with
  ``build/`` a link to a new, empty folder under ``/var/cache``.
* Started 13:02:49 UTC on 2026-12-27, at nice 0, with the release command
  at four jobs::

      make -j4 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
          ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

* A first start at 13:01:20 on commit 7e19242 was stopped after 90 s,
  in synthesis, and its folder deleted, so that the build's commit holds
  the flow's comments as they stand (commit 9829ac2 changes comment
  lines only).
* Beside it on the machine: the test command on a clean clone of 9829ac2
  at nice 10 from 13:03:50. Build f2's revised-top route was ended by the
  out-of-memory killer while a second build shared the machine, so
  nothing else of that size runs beside g1.

Rule for this build: if it stops for a cause that is not a change of the
tree (the working session's end, the machine), it goes on with the same
command, on the same folder, in a clean clone of the same commit. Nothing
in the folder is written by hand, copied in, or made by a make with other
settings. A change of the flow means a new commit and a new build from
empty.

Progress
--------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - event
   * - 13:02:49
     - ``make signoff`` started on 9829ac2, empty folder
   * - 14:10
     - merge's routed ECO and timing views written; merge's sign-off starts
   * - 14:29:21
     - merge: SIGNOFF PASS (``--record``)
   * - 14:38
     - the top's floorplan starts on the partitions' views
   * - 14:52:46
     - bank: SIGNOFF PASS
   * - 15:40:19
     - exact_match's merge: SIGNOFF PASS
   * - 16:03
     - the top's ECO check: flat-hold table written; check.sdc reads 467 of 474 inputs into the partitions at their flat hold (largest change 36.1 ps)
   * - 16:20
     - the check ends after two rounds: routed_1 setup +61.61, hold -7.82 ps; routed_2 setup +61.55, hold +5.06 ps
   * - 16:24
     - the top's sign-off starts; crossed_quote's top starts its functional ECO on the checked top
   * - 16:55:07
     - exact_match's bank: SIGNOFF PASS; exact_match's top starts its functional ECO on the checked top and exact_match's partitions
   * - 17:37:00
     - the top: SIGNOFF PASS
   * - 17:36 to 17:49
     - crossed_quote's top: repair round 2 (sizing only) runs through; routed_2 setup -2.44, hold +6.44 ps; routed_3 setup +23.04, hold +6.23 ps, which ends the repair
   * - 17:53
     - crossed_quote's top: sign-off starts
   * - 18:07
     - exact_match's top: repair ends after three rounds (routed_1 +61.64 / +4.34, routed_2 +61.63 / +4.99, routed_3 +61.65 / +5.02 ps)
   * - 18:10
     - exact_match's top: sign-off starts
   * - 18:56
     - crossed_quote's top: SIGNOFF PASS; setup +23.0 ps at SS, hold +7.7 ps, 202.76 mW, 17,888 placed cells; 1,545 cells added, 6 moved, 32 resized, 814 removed, 4,855 nets rerouted
   * - 19:00
     - the working session ends the build; exact_match's top is in sign-off (DRC), and the checks and hand-off views have not started

Figures so far
--------------

Every sign-off that has ended in g1 gives the same figures as build f1's
run of the same level (``signoff/LEVEL/report.json`` of both folders,
read with the same script):

.. code-block:: text

   bank                 PASS setup +35.4 hold +9.2  power 25.59 mW  placed 16,627  drop 0.81%
   merge                PASS setup +69.9 hold +7.8  power 57.43 mW  placed 21,738  drop 0.70%
   engine               PASS setup +63.9 hold +7.1  power 202.67 mW placed 17,157  drop 1.93%
   exact_match bank     PASS setup +36.7 hold +12.8 power 25.62 mW  placed 17,188  drop 0.84%
   exact_match merge    PASS setup +67.6 hold +10.4 power 57.45 mW  placed 21,652  drop 0.70%

The top's check and exact_match's top repair read the same slacks round
by round as in f1. crossed_quote's top, which stopped at RSZ-0074 in f1,
ran its three repair rounds; its last extraction (+23.04 ps setup,
+6.23 ps hold) equals the trial from f1's round-1 database, and its
sign-off gives SIGNOFF PASS:

.. code-block:: text

   crossed_quote engine PASS setup +23.0 hold +7.7  power 202.76 mW placed 17,888  drop 1.93%
                        1,545 added, 6 moved (limit 200), 32 resized, 814 removed, 4,855 nets rerouted

In release 1.0 this top met setup by +0.5 ps and in the release 1.1 build
by +13.7 ps; on the new base it meets it by +23.0 ps.

Continuing
----------

The build goes on with the same command on the same folder
(``/var/cache/aje-g1``), in a clean clone of 9829ac2 with ``build/``
linked to it. ``make -n`` with that command should plan exact_match's
top's sign-off, then the checks, ``make records`` and the views, and no
stage before them.
