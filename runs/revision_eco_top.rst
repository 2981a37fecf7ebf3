Revisions on the routed top
===========================

Runs on the r8 base (commit 2122678)
-------------------------------------

Both top revisions ran on run r8's signed-off top (variant ``hold``), with
the route in a session of its own (``flow/partition/eco_route.tcl``), in a
clone of commit 2122678 whose ``build/`` took r8's databases by
``ECO_BASE_LEVEL`` and ``ECO_NETLIST_LEVEL``. crossed_quote ran on six
threads and on r8's partition views; exact_match on four threads and on
the revised bank and merge views (``make eco-exact_match-bank-views``,
``make eco-exact_match-merge-views``).

crossed_quote
~~~~~~~~~~~~~

``eco_cones.py`` found 294 points changed in function: the data inputs of
the 96 outcome counter bits (their enable moved into the outcome pulses),
of the 64 egress flag registers and of the three outcome pulses, 128 write
data bits of the egress quote register files, two register read bits and
``egress_tuser[3]``, with two new registers (``crossed_en`` and
``output_crossed``). Each new register joined its nearest clock leaf and
chain 14.

.. list-table:: crossed_quote on the top, OpenROAD's slow and fast corners
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - change
   * - base, its SPEF
     - +18.2
     - +19.7
     -
   * - patch, placement estimate
     - -638.6
     - -185.2
     - 1,095 gates copied, 912 cells removed
   * - repair before routing
     - +1.0 (estimate)
     - -182.5 (estimate; RSZ-0064 after one buffer)
     - 124 buffers for slew, 13 for setup, 47 cells resized; 1,796 cells added and 11 existing ones resized in all
   * - global route estimate
     - -281.8
     - -43.2
     - 5,705 nets to route (2,392 changed, 3,313 beside changed cells); 2,390 made again for new guides
   * - detailed route, extracted
     - -227.8
     - -55.9
     - 0 violations after 5,702 in the first pass, in 2,740 s
   * - repair round 1, on the extraction
     - -22.3 (estimate, 3 endpoints)
     - -28.1 (estimate, at ``u_egress_buffer.quote_word[0]`` write address; RSZ-0064)
     - 94 cells added, 150 resized, 2,008 nets routed again

The incremental global route that crashed in the earlier run ended in
5 s: in the route session no cell is removed, and the nets are made again
before it ends. Repair round 1 routed its 2,008 nets again; the stage was
still in that round's detailed route when this record was written, so it
has no final database and no sign-off yet.

exact_match
~~~~~~~~~~~

The top's only change is the identifier constant (``ID_VALUE``
0x414A4502): two points changed in function, 33 gates copied, 15 cells
removed, 40 added and 2 resized, 347 nets to route (99 changed, 248
beside). On the revised partition views and the base's SPEF the top reads
+18.2 ps of setup and +19.7 ps of hold, as on the base views. The detailed route of the 347 nets took 2,468 s (0
violations). On the extraction of the routed database the top then read
-5.8 ps of setup (``u_egress_output.queue_count[0]``, mended by one
resize) and -9.2 ps of hold at ``egress_tdata[268]``, an output path that
the ECO did not touch: 221 endpoints were under the 15 ps margin, and repair,
which holds every net outside the changed set, could not reach them
(RSZ-0064). crossed_quote's round shows the same kind of miss at the
egress quote register file's write address. Why the top's own extraction
after the ECO reads hold on untouched paths below the base's sign-off
(+19.7 ps) was not found. The stage was in its first repair round's
detailed route when this record was written; it has no final database and
no sign-off yet.

Earlier run (an earlier pass's base)
----------------------------------------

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

State after the earlier run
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
