Revision exact_match on the routed merge
========================================

In merge the revision changes ``event_first`` from ``<=`` to ``<``, so that
on equal timestamps the reference leaves first. It reaches merge's routed
ECO database through ``make eco-exact_match-merge`` of commit 3cd4e7f, run
on a copy of that database of this pass (``ECO_BASE``) with its base
netlist (``ECO_NETLIST``), three threads. The stage is the one that closed
bank (``runs/revision_eco_bank.rst``), unchanged.

Synthesis of the patched tree took 25 s. ABC restructured 1,447 of 12,525
points, and 3 differ in function: the data inputs of the arbiter's
``event_floor_first``, ``floor_reference_first`` and ``heads_first``
registers. Their cones came to 743 gates, with 218 nets proved equal to a
net of the routed database, and the sweep removed 831 cells that were left
without a load.

Results
-------

.. list-table:: Stage steps on merge, OpenROAD's slow and fast corners
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - change
   * - base, its SPEF
     - +38.2
     - +7.3
     -
   * - patch, placement estimate
     - +58.2
     - -21.2
     - 743 copied, 831 removed, 7 repair buffers
   * - global route estimate
     - +63.2
     - -57.7
     - 3,906 nets to route (1,547 changed, 2,359 beside changed cells)
   * - detailed route, extracted
     - -9.5
     - +10.7
     - one endpoint misses (``u_arbiter.heads_first``)
   * - repair round 1
     - +37.0
     - +10.7
     - 31 buffers on 27 slew and 18 capacitance violations, 2 cells resized, 734 nets rerouted (67 changed)

As on bank, the global-route estimate read setup better than the
extraction of the routed database (+63.2 against -9.5 ps), and repair on
the extracted routes was needed. Hold on the estimates reads far worse than
on the extraction. Hold repair before routing found 843 endpoints under its
15 ps margin and stopped short of it (RSZ-0064) after 4 buffers. The base
itself keeps 7.3 ps.

The whole stage took 78 min: synthesis, then the patch and route in 42 min
(36 min of it the detailed route, 0 violations after 4,793 in the first
pass), then one repair round in 42 min (0 violations after 2,671), then
6_report and GDS. Antenna checks after both routes found no violation.

``signoff run`` with ``--only lock,design,equiv,frozen,slack`` on a copy of
``signoff/eco/exact_match/merge.layout.toml`` whose ``[frozen]`` start names
the base database took 1 min 16 s:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  frozen       5 of 5 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 39 s
   PASS  slack        36 of 36 items passed, 73 s
   figures: period_ns=1.176 setup_slack_ns=0.039305 hold_slack_ns=0.011011

.. list-table:: Sign-off figures, merge, exact_match
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed
     - 781, 831
   * - cells moved, resized
     - 1, 2
   * - nets rerouted
     - 4,428
   * - setup slack SS, TT, FF (ps)
     - +39.3, +186.7, +265.2
   * - hold slack SS, TT, FF (ps)
     - +22.7, +15.5, +11.0

The worst setup path runs from ``ref_tdata[25]`` to
``u_reference.port_tdata[25]``, and the worst hold path at FF from
``scan_in[0]`` to ``u_event.port_tdata[64]``.

Not run
-------

The rest of the sign-off (bench, DRC, LVS, antenna, power, the goals among
them) was not run on the revision. The scan chains are unchanged
(``scan_chains.tsv`` equals the base's), but the scan shift check was not
run. The revision's merge views, and the top with them, were not built.
