Revision crossed_quote on the routed top, up to routing
=======================================================

The top's functional ECO was run once on crossed_quote, on a copy of the
top's routed database (the variant ``base`` of this pass, its netlist and
the partitions' routed views of this pass), as far as the incremental global
route, which crashed. The detailed route was to be left out to fit the
time, so the run has no final database and no sign-off. The stage was a copy of
``flow/partition/eco_function.tcl`` that stops before the detailed route.

The patch set ``crossed_quote`` does not apply as it stands: hunk 17 of
``bench.patch`` fails on ``tb/engine_tb.sv``, so ``make
eco-crossed_quote-src`` stops. The tree was written by hand from the other
three patches, which apply, and the RTL is that of ``rtl.patch``. That RTL
still keeps a fourth flag bit for each of the 64 egress slots, so the
revision adds 72 registers here, where the revised patches add two.

The first run stopped in the port branch of the leaf lookup, which had one
bracket too many and which bank had never reached. The clock port of the
top feeds one buffer, so it was the first port leaf to take that branch.
With the bracket fixed, the run gave:

.. list-table:: ECO on the top, crossed_quote, before the detailed route
   :header-rows: 1

   * - figure
     - value
   * - points differing in structure, in function
     - 721, 325
   * - new registers
     - 72, each on its nearest clock leaf and ahead of a neighbour in its chain
   * - cells copied, removed
     - 1,263, 1,039
   * - cells added, resized, moved
     - 2,093, 29, 0
   * - nets to route again
     - 5,023 (2,953 changed, 2,070 beside changed cells)
   * - slack before, placement estimate of the patch
     - setup +71.2 ps, hold -10.1 ps; setup -1,150.9 ps, hold -155.7 ps

On the placement estimate ``repair_design`` inserted 116 buffers and
resized 10 cells, ``repair_timing`` found 262 setup endpoints, resized 179
cells, inserted 8 buffers and cloned one gate, and hold repair found 1,263
endpoints, inserted one buffer and stopped short of its margin (RSZ-0064). The 29 resized cells are existing
ones: only nets are held during repair, so an existing driver of a held net
can still be resized. ``scan_chains.tsv`` has the 72 new registers
(3,973 rows before, 4,045 after).

The incremental global route (``global_route -end_incremental``) then ran
for about 13 minutes and stopped with a segmentation fault in
``GlobalRouter::updateDirtyRoutes``. bank's run passed the same step in
31 s. The top's run differs in removing 1,039 cells and their nets while
the incremental route was open, and in the clock nets that the new
registers join. Which of them the router trips on was not found.

State after the repair step
---------------------------

The patch set now applies: ``make eco-crossed_quote-src`` wrote the tree
with all four patches at commit 0779299. The top was not run again, because
its stage would not have ended in the time of this pass, so the crash is
not resolved. Two facts from bank bear on it. A session that resized cells
with no incremental route open stopped in ``GlobalRouter::addDirtyNet``
(called from ``dbInst::swapMaster``), while bank's repair step, which opens
the incremental route before any change, resized and buffered and then
ended the route without fault. The top's run removed 1,039 cells and their
nets and resized 29 existing ones while the route was open, which bank's
patch (677 removed, none resized) did not. Sweeping the dead cells before
the incremental route opens, or a full ``global_route`` after the patch,
was not tried.
