Scan chains stitched again after the tree
=========================================

The first full pass added about 12,000 hold cells in the tree and ECO steps,
and merge routed at 52.5% against its 48%. Counting the hold cells of the ECO
databases of commit d1f37dd by the pin that each chain of them ends on showed
where they sat:

.. list-table:: Hold cells by the pin they end on, merge, commit d1f37dd
   :header-rows: 1

   * - load pin
     - cells
   * - scan input of a flip-flop (``SDFHx1/SI``)
     - 1,586
   * - inverter after a flip-flop output (``INVx1/A``, ``INVx2/A``)
     - 949
   * - ingress input buffer (``BUFx2/A``)
     - 744
   * - data input of a flip-flop (``SDFHx1/D``)
     - 424
   * - gates and macro write data
     - 328

Of the 1,585 scan inputs with hold cells in merge, 1,356 sat on links
between two clock leaves; in bank, 499 of 621. The chains were stitched at
placement, grouped by clock net, but before the tree the ungated registers
share one net, so the serpentine crossed between the leaves that the tree
later built. A link between two leaves carries the skew between them, and
merge's tree had 86 ps of skew.

Fixes
-----

- ``flow/partition/scan_restitch.tcl`` stitches the chains again in the tree
  step, after the tree and before hold repair, with the same serpentine
  order (``scan_order.tcl``), now over the tree's leaves. Buffers left on the
  old links are removed. The top does the same for its own chains 14 and
  15, after its port registers are aligned.
- Every scan port gets a buffer beside its pin, at the stitch and again at
  the restitch where needed (merge's ``scan_in[0]`` had none).
- Inputs launched by a register of another level carry a minimum input
  delay of 20 ps: SDFHx1's clock-to-output at FF is at least 26.8 ps
  (25.5 ps after the early derate), and 5.5 ps is left for the skew between
  the levels. The chip's inputs and the scan ports keep 0.
- Hold repair keeps 20 ps of setup slack (``SETUP_SLACK_MARGIN``), which
  would have kept the three HB4xp67 cells off ``evt_tdata[139]``.

Results
-------

.. list-table:: Hold cells, before and after
   :header-rows: 1

   * - level
     - tree step, before (5dedd99)
     - ECO database, before (d1f37dd)
     - tree step, after
     - ECO database, after
   * - bank
     - 1,505
     - 1,956
     - 1,218 (1d875df)
     - 1,561 (d078089)
   * - merge
     - 3,664
     - 4,031
     - 2,735 (5cd804f)
     - 3,037 (d078089)
   * - engine
     - 2,436
     - 2,436 and 335 at global route, no ECO
     - see the run table
     - see the run table

After the restitch, bank's tree step still put 226 cells on scan inputs, 212
of them on links between leaves (about one for each of its 311 leaves, where
the serpentine passes from one leaf to the next) and 13 inside a leaf, where
the flow's 15 ps hold margin and 8 ps of uncertainty exceed SDFHx1's
clock-to-output less its scan hold time. Most of the rest sit on
register-to-register copies between leaves (626 cells before an inverter
after a flip-flop output) and on inputs (323), and follow from the tree's
skew (80 ps in bank), which this pass did not change.

bank's utilization at the routed ECO database is 45.8% (target 46%), with
16,628 placed cells (17,012 before). merge was widened by four sites for its
48% (specification, Outline at freeze) and routed at 48.0% after its ECO,
with 21,667 cells (22,713 before). The hold cells fell by a fifth in bank and
a quarter in merge.
