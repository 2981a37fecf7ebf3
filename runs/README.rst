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
     - detailed routing, not finished in this pass
     - -
     - -
     - -
     - 0 (global route, 29.9% of resources)
     - 6,907 in the third pass
     - -

Records of the runs that decided something are in this folder:

* ``c1_partition_cts.rst``: hold repair after the partitions' clock trees ran
  out of buffers.
* ``rtl_reset_length.rst``: the four-state reset simulation that lengthened
  the core reset.

The test command (`bash .ci/run` with an empty HOME, on a clean clone of
commit f8bfb57) passed in 17 min 56 s: bench, coverage and mutants of every
level pass, the bank places and passes its floorplan check, and the early
check of every level ends PARTIAL with every judged item passed.
