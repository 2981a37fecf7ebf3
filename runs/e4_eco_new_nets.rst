ECO hold misses on the nets that the ECO makes
=============================================

The first ECO pass (run record "Routed ECO of the partitions") left merge 39.5 ps short of
hold at FF after its full reroute, which was put down to the reroute of the
clock leaves. The ECO stage was run three more times on merge's routed
database of this pass, each time reading the flow's final report of the
variant ``eco`` (``reports/asap7/merge/eco/6_finish.rpt``).

Clock wires kept (commit 4de916c)
---------------------------------

The clock nets kept their routed wires; the data nets were routed again from
their guides. Hold still missed, at the slow corner:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk_core)
   Endpoint: u_event.clamp_record[73]$_DFF_P_
   ...
     43.52   12.42   95.13 ^ clock_split_17454/A (BUFx12_ASAP7_75t_L)
      2.60   13.10   33.97  129.10 ^ clock_split_17454/Y (BUFx12_ASAP7_75t_L)
     13.11    0.37  129.47 ^ clkbuf_leaf_8_clk_core/A (BUFx24_ASAP7_75t_L)
   ...
                                -23.47   slack (VIOLATED)

The ECO's clock split, meant for flip-flops far from their leaf buffer
(the clock slew limit at TT), had moved a tree buffer, ``clkbuf_leaf_8``,
behind a new buffer, and with it a clock gate and its whole branch: 34 ps
later than the tree had built it. The split now moves flip-flop clock
pins only, and only on nets whose sinks are all flip-flops; 5 leaves were
split in each partition, against 13 and 14.

Split restricted to flip-flops
------------------------------

Hold then missed by 9.0 ps at FF on a counter in the arbiter:

.. code-block:: text

   Startpoint: u_arbiter.g_window[1].count[2]$_SDFF_PN0_
   Endpoint: u_arbiter.g_window[1].count[3]$_SDFF_PN0_
   ...
      9.61    0.62  187.07 ^ clock_split_17454/A (BUFx12_ASAP7_75t_L)
     33.96   23.27   17.68  204.74 ^ clock_split_17454/Y (BUFx12_ASAP7_75t_L)
     63.39   20.37  225.11 ^ u_arbiter.g_window[1].count[3]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                                 -8.99   slack (VIOLATED)

The capture flop sits behind a split leaf whose routed wire adds 20 ps. The
ECO had timed that net on wire-load models, with no wire at all, because
only the SPEF was loaded and the SPEF does not hold the nets that the ECO
makes:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

A scratch session on merge's routed database compared the two ways of
loading parasitics, with a BUFx12 inserted on six sinks of
``clknet_leaf_19_clk_core_regs``:

.. list-table::
   :header-rows: 1

   * - parasitics
     - hold WNS, setup WNS before the insertion
     - the old leaf's wire capacitance
     - the new net's wire capacitance
   * - SPEF alone
     - -2.219 ps, +87.463 ps
     - 4.884 fF
     - 0.000 fF
   * - placement estimate, then the SPEF
     - -2.219 ps, +87.463 ps
     - 4.884 fF
     - 2.309 fF

The SPEF read over the estimate leaves every routed net as extracted and
gives the new nets a placement estimate, so the ECO now loads parasitics in
that order.

A second hold round on the global route's estimate, after the
incremental global route, was also tried. That estimate replaces the
routed clock nets' parasitics as well; it found 3,109 endpoints under a
15 ps margin and 149 under 5 ps, and both times the incremental global
route that followed stopped with ``[ERROR GRT-0116] Global routing finished
with congestion``. It was taken out.
