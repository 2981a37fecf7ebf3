Revision exact_match on the routed bank
=======================================

The functional ECO stage (``make eco-exact_match-bank``, commit 1929d3e)
was run on a copy of bank's routed ECO database of this pass, given as
``ECO_BASE`` with its base netlist as ``ECO_NETLIST``, three threads. The
revision changes ``update_wins`` from ``>`` to ``>=``.

Synthesis of the patched tree took 35 s. Synthesis of the base tree with
the same settings gave the base netlist byte for byte, so the two netlists
differ by the change and by what ABC made of it. ABC restructured far beyond
the change: 674 of 9,181 points differ in structure, and 174 in function
once the rest were proved equal. The changed points are the window's age
order (``older``, 90 points), its hold, newest, used, visible and written
flags and its ten clock-gate enables, the lookup's win and way flags, the
credit counter, and the metadata and quote write enables. The write data
(``meta_wdata``, ``quote_wdata``) differ in structure only. Their cones came to 2,300 gates when copied down to registers with
structural matches alone, and to 1,224 with 283 nets proved equal to a net
of the routed database. The copy is mostly the new compares (about a
hundred gates for each of the window entries and lookup ways), since
``T >= S`` is not held anywhere in the base.

.. list-table:: ECO on bank, exact_match
   :header-rows: 1

   * - figure
     - stage report
     - sign-off (frozen)
   * - cells added
     - 1,234 (1,224 copied, 10 repair buffers)
     - 1,234
   * - cells removed
     - 677
     - 677
   * - cells moved, resized
     - 0, 0
     - 0, 0
   * - nets rerouted
     - 4,987 (2,268 changed, 2,719 beside changed cells)
     - 5,328
   * - detailed route
     - 1 h 7 min, 0 violations after 6,779 in the first iteration
     -
   * - whole stage, then 6_report and GDS
     - 69 min, then 2 min
     -

``signoff run`` with ``--only lock,design,equiv,frozen,slack`` on a copy of
``signoff/eco/exact_match/bank.layout.toml`` whose ``[frozen]`` start names
the development database took 1 min 47 s:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  frozen       5 of 5 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 62 s
   FAIL  slack        34 of 36 items passed, 104 s
           fail setup/func/SS: -0.59835 ns (at least 0), decide_ts[26]$_DFF_P_/QN
             to u_window.g_entry[9].u_gate.u_icg/ENA; 169 of 8902 endpoints miss,
             by 31.75 ns in all
           fail setup/func/TT: -0.13569 ns (at least 0), ...
   figures: period_ns=1.176 setup_slack_ns=-0.59835 hold_slack_ns=0.009782

Equivalence passes against the patched netlist, and the ports, pins, pin
order, outline and clock tree are those of the start. Hold passes at every
corner (+9.8 ps at FF). Setup misses by 598 ps at SS.

``eco_cones.py`` was also given the patched netlist with one output port
added (``spare_flag``, tied low). It stopped with exit status 1 before any
proof:

.. code-block:: text

   eco_cones: new ports spare_flag, which the routed level cannot take

Cause
-----

Repair did not see the miss. Before repair the placement estimate read
-123.5 ps, and after ``repair_design`` had buffered three nets
``repair_timing`` found no setup violation on the placement estimate. The
routed paths are far slower. On the worst path a new ``NAND2x1``
(``eco_cell_100``) takes 358 ps to drive a two-pin net whose pins are 14 um
apart, so its wire runs a long way round the kept wiring. On the final
database with its SPEF, ``repair_timing`` with the same nets held found 171
endpoints to repair.

A second setup round on the global route's estimate, before the detailed
route, was tried on the same database: the estimate read +75.5 ps and
``repair_timing`` again found nothing to repair, so that round was taken
out. The miss only shows with the detailed routes. The stage needs a repair
after the detailed route on extracted parasitics, with the held nets, then
an incremental detailed route of what it changed. That was not written or
run in this pass.

Not run
-------

The rest of the sign-off (bench, DRC, LVS, antenna, power, the goals among
them) was not run on the revision. The scan shift check was not run, but
the chains are unchanged (``scan_chains.tsv`` equals the base's), since the
revision adds no register. merge and the top were not taken through the
stage.
