Revisions on the routed top
===========================

Record and release runs of both revised tops (commit 123e33c)
-------------------------------------------------------------

The layouts are those of the repair runs below, not built again. Each
configuration was run with ``--record`` and then ``--release`` (``-j 7``
each, the two tops side by side), in clones at commit 123e33c with an empty
pending list:

* exact_match's top in the clone that holds the revised partitions' runs,
  whose ``--release`` runs pass (``levels`` read
  ``build/signoff/eco/exact_match.bank.release`` and
  ``build/signoff/eco/exact_match.merge.release``);
* crossed_quote's top in the clone of r8's base, whose ``build/signoff``
  holds the base partitions' release runs (``levels`` read
  ``build/signoff/bank.release`` and ``build/signoff/merge.release``), with
  the revision's results folder and patched tree taken from the other clone.

.. list-table:: Revised tops, record runs (about 40 min each, side by side)
   :header-rows: 1

   * - figure
     - exact_match
     - crossed_quote
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - setup, hold (ps)
     - +29.1, +18.0
     - +0.5, +16.8
   * - power at TT, workload (mW)
     - 203.2 (recorded before as 100.71, without the partitions)
     - 203.2 (recorded before as 43.07, without the partitions)
   * - static drop
     - 1.93%
     - 1.93%
   * - cells added, removed, resized, moved; nets rerouted
     - 40, 15, 2, 0; 311
     - 1,897, 912, 45, 12; 6,138
   * - cells in all levels (``levels``)
     - 78,731
     - 78,905
   * - DRC
     - 0 violations (258 rules)
     - 0 violations (258 rules)

The ``--release`` runs that followed, in the same clones with the rows that
the record runs wrote (``runs/signoff.csv``), gave SIGNOFF PASS with 31
checks passed each (``record`` included) and none open. They took 76 min
each; their DRC took 4,560 s and 4,575 s, with a third build sharing the
machine.

Repair and sign-off on the r8 base (commits b1b4283 to b4da770)
-----------------------------------------------------------------

Both tops restarted their repair stage from the routed databases of the
runs below (``6_0_eco.odb``), in the same clone.

The hold miss at ``egress_tdata[268]``, an output that exact_match does not
touch, came from the order of reading. The port budgets take their
reference register from the clock arrivals when the SDC is read
(``at_mean_arrival``), and the repair session read the SDC before any
parasitics. The reference then landed on ``bank_reset_n[1]``, 29 ps later
than the routed mean. Read after the extraction, the same database gives:

.. list-table:: exact_match top, first extraction, OpenROAD's slow and fast corners
   :header-rows: 1

   * - SDC read
     - setup (ps)
     - hold (ps)
   * - before the parasitics
     - -5.8
     - -9.2 (``egress_tdata[268]``)
   * - after the parasitics
     - +29.2
     - +18.2

Repair and route now read the SDC after the parasitics (commit b1b4283), so
exact_match's top needed no repair round. Its sign-off in the release run
gave setup +29.1 ps and hold +18.0 ps, IR 1.93%, 0 cells moved, and
passed every check but ``record``: the ``--record`` run before it had
failed ``levels`` (bank's revision run still failed on a stale pending row),
so it recorded 100.71 mW without the partitions' power, and the release
run read 203.2 mW with it. A new ``--record`` run was not made.

crossed_quote's first repair round left -28.1 ps of hold at
``u_egress_buffer.quote_word[0].u_regfile.u_macro/waddr_in[3]``. Setup
repair had swapped cells that the write address shares with the write
data, and the address net was held. The repair now frees the net into each
failing endpoint, before a round and again for hold after setup repair
(commit ff24525). One try of the stage was killed by the kernel (OOM at
17.3 GB) while three sign-off runs shared the machine. The run that ended:

.. list-table:: crossed_quote top, repair rounds
   :header-rows: 1

   * - extraction
     - setup (ps)
     - hold (ps)
     - round's change
   * - after the ECO route
     - -227.8
     - -55.9
     - 70 endpoint nets freed, 2 more after setup repair; 94 added, 149 resized, 1,989 nets routed again (1,674 s)
   * - after round 1
     - -63.0
     - +16.9
     - 7 added, 18 resized, 406 nets (1,682 s)
   * - after round 2
     - -3.5
     - +17.0
     - 3 resized, 53 nets (1,523 s)
   * - after round 3
     - +0.5
     - +17.0
     -

Each round's estimate read better than the next extraction (round 1:
+0.015 ps estimated, -63.0 ps extracted), because nets that repair changes
are estimated from placement until they are routed. Sign-off in the
release run gave setup +0.5 ps, hold +16.8 ps, IR 1.93%, 1,897 cells
added, 12 moved, 45 resized, and failed ``frozen`` and ``levels``. The
configuration's ``frozen.except`` named the new egress flag register
``output_flags*3*``, and the flow names it ``output_crossed``. With that
mended, ``--only frozen`` on the same layout passes (6 of 6 items); the
full run was not repeated. ``levels`` found no run of the base partitions in that
clone's build folder, since they ran in another clone. The detailed route
during repair raised no DRT-1231, so its retry was not exercised.

Both revised tops pass scan shift through their 16 chains, and their
hand-off views were built. Both layout configurations also lacked the
base's ``[[allow]]`` and ``[[crossing]]`` entries, which failed
``structure`` and ``crossings`` in exact_match's first run; they were added
(commit b4da770).

Runs on the r8 base (commit 2122678)
------------------------------------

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
