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
