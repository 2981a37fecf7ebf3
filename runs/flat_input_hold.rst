Inputs into merge at their flat hold
====================================

The miss
--------

Run d1 (run record "merge's dispatch buses facing their banks") went on at
06:49 UTC on 2026-12-27 in a clean clone of e682b4e, on its own build
folder, with its own command. Beside it, in a second clean clone of the
same commit on the same folder, ``make records`` and then ``make -k checks
CHECKS_ONLY=1`` with the revisions' four-state reset checks and the scan
shift of exact_match's partitions ran, and then the hand-off views of the
base and of exact_match's partitions. Every base check passed but flat
timing:

.. code-block:: text

   floorplan_check bank: PASS
   floorplan_check merge: PASS
   floorplan_check engine: PASS          (14 rows, bus halves included)
   scan_shift bank: PASS
   scan_shift merge: PASS
   scan_shift engine: PASS
   reset_xcheck: PASS on rtl/, rst_core_n falling at 0.1 ns
   reset_xcheck: PASS on rtl/ with eco/exact_match/rtl.patch, rst_core_n falling at 0.1 ns
   reset_xcheck: PASS on rtl/ with eco/crossed_quote/rtl.patch, rst_core_n falling at 0.1 ns
   scan_shift bank: PASS                 (exact_match's bank)
   scan_shift merge: PASS                (exact_match's merge)
   targets: every row passes
   func   FF     hold   overall            -0.0078  ref_tdata[64] -> u_merge/u_reference.port_tdata[64]$_DFF_P_/D  MISS
   shift  FF     hold   overall             0.0030  ref_tdata[64] -> u_merge/u_reference.port_tdata[64]$_DFF_P_/D
   flat_timing: FAIL, 1 of 56 rows missed; paths in build/checks/flat_timing

The other 54 rows passed; the worst setup was +23.5 ps at SS (func, from
``scan_in[0]`` into ``u_bank0``), and hold between the levels was +12.7 ps
at FF or more (bank to top).

The path, from flat timing's report (func, FF):

.. code-block:: text

   clock clk_core, clock network delay (propagated)       321.573
   input external delay                                     0.000
   ref_tdata[64] (in)                                     322.014
   input867/Y (BUFx2_ASAP7_75t_L)                 11.609  333.623
   u_merge/hold4656/Y (HB4xp67_ASAP7_75t_R)       47.999  381.622
   u_merge/input994/Y (BUFx2_ASAP7_75t_L)         14.401  396.023
   u_merge/u_reference.port_tdata[64]$_DFF_P_/D           396.085  arrival
   capture clock network delay 390.400, uncertainty 8.000, library hold 5.504
                                                          403.904  required
                                                           -7.819  slack

The top's own sign-off read the same input at +27.2 ps (``slack min hold``
at ``u_merge/ref_tdata[64]``, func at FF, in its ``sta.tsv``).

A flat session of the same sign-off netlists and parasitics
(``find_timing_paths -from [all_inputs]`` at FF in func, 2 threads) found
60 endpoints under zero, all at merge's ingress port registers: 32 from
``ref_tdata`` and 28 from ``evt_tdata``, the worst -7.8 ps. At SS and in
shift at FF none was under 0.015 ps.

The cause
---------

The port budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off command's ``sdc.tcl``, sourced by
``constraints/engine/engine.sdc``). In the top's sign-off the partitions
are abstracts, so the mean is that of the top's own registers: sign-off
names ``u_result_check.write_slot[4]$_DFF_P_/CLK`` as the reference, at
352.8 ps at FF. Flat timing sources the same constraints on the flat
netlist, where the mean is over all 25,900 clock pins, 22,059 of them in
the partitions, and lies at 321.6 ps. The reference pin of sign-off reads
352.8 ps in the flat session too. Flat timing therefore launches every
input 31.2 ps earlier than the top's sign-off and repair did. Against the
top's reference, the flat path above would have +23.4 ps; the top's view
of merge reads it 3.8 ps better than that, which is the gap that the
partitions' repair margin covers elsewhere.

The integration manual (section Port budgets) states the budgets against
the mean arrival of the block's registers, which is flat timing's reading,
and the requirements ask for flat timing across the hierarchy to pass. The
inputs were therefore repaired, and the check was left as it is.

The repair
----------

Commit cd4d594 puts the inputs' flat hold into the top's ECO check and
into each revised top's repair (``flow/Makefile.eco``):

* ``flow/engine/flat_hold.tcl`` (sta) times the second ECO round's routed
  top flat with the partitions' routed netlists and parasitics from their
  views folders, func and shift at SS and FF, one session each, and writes
  each input's worst hold slack into a partition for each corner.
* ``flow/engine/check.sdc`` sources the flow's constraints and, for each
  input in that table, finds the corner where its flat slack is least,
  reads the top's worst hold slack into a partition pin there, and takes
  the difference off the input's minimum delay with a second ``-min
  -add_delay``. The check's repair then reads those inputs at their flat
  slack and pads the nets at the top that feed the partition pins.
* A revised top does the same in its repair, with the table timed on the
  checked base top and the partitions that the revision is built on.

A first form took the largest difference over both corners. In a trial on
run d1's top (variant ``checkflat``, stopped in its first round's route),
the slow corner's difference (up to 84.8 ps) made the fast corner read
-52.5 ps: 462 endpoint nets were freed and 555 cells added, where 60 to 61
inputs miss. One delay serves both corners, so the binding corner now sets
it; the inputs' flat hold at SS is 49 ps or more.

The same commit mends the repair's recovery from DRT-1231. crossed_quote's
top repair in run d1 stopped in its first round's route on
``u_egress_buffer.data_record\[54\]$_DFF_P_/SI``: the recovery took the
escapes out of the pin name that the router printed, and the database,
which keeps them, had no such pin. It now looks the name up as printed
first.

Build f1
--------

The change is an input of the top's check and of everything after it, and
of exact_match's partition repairs (through ``eco_repair.tcl``). Run d1 was
stopped at 07:28 UTC, while exact_match's top was in sign-off, and its
folder was copied (``cp -a``) to a new one for build f1, so that d1's
results stay as they were. A make without ``SIGNOFF_FLAGS`` had rewritten
the sign-off stamps in d1's folder (the checks-only make beside it, at
06:50), which would have run every sign-off again; in f1's copy the stamps
were written again with ``--record`` by ``make records`` and dated before
the sign-off runs, and ``make -n`` then planned no base partition's
sign-off. Build f1 started at 07:27:33 UTC in a clean clone of cd4d594,
with release 1.0's command:

.. code-block:: text

   make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
       ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

The first try of the top's check measured each input's difference anew
in every repair session. Its first round read -7.82 ps, freed 125
endpoint nets and added 125 delay cells; its second round read -7.82 ps
again and added 84 more, because the top's slack now held the first
round's padding while the flat table did not, so the difference took the
padding back. That check was stopped in its second round, and commit
98c2895 measures the differences once, in the first round, on the layout
that the table was timed on, and keeps them beside the table
(``flat_hold.tsv.offsets``) for the later rounds. The check was then made
again from its start by ``make engine-checked`` in a clean clone of
98c2895 on the same folder (08:03 to 08:36 UTC), while the first clone's
make went on with exact_match's partitions; that make was stopped at
08:36, in exact_match's bank sign-off, and the same command went on at
08:37:03 UTC in the clone of 98c2895 with ``-j4`` for ``-j3`` (make's job
count orders the stages and sets no thread count).

The top's check, from its log:

.. code-block:: text

   flat_hold: 474 ports into the partitions; worst -7.82 ps ({ref_tdata[64]} FF func {u_merge/u_reference.port_tdata[64]$_DFF_P_/D})
   check.sdc: 467 of 474 inputs into the partitions read at their flat hold; largest change 36.1 ps (measured)
   ECO slack routed_1: worst slack max 61.61, worst slack min -7.82
   ECO round 1 endpoint nets freed 125, cells added 125, nets rerouted 461
   check.sdc: ... largest change 36.1 ps (read from flat_hold.tsv.offsets)
   ECO slack routed_2: worst slack max 61.55, worst slack min 5.06
   M7 signal shapes: 177; reserved M7 tracks: clear

``flat_hold.tcl`` run by hand on the checked top's netlist and
parasitics, with the same partition views, then read every input into a
partition at +6.23 ps of hold or more at FF (``evt_tdata[200]``), and at
+49.3 ps or more at SS.

The top signed off at 10:17 (SIGNOFF PASS, ``--record``): setup +63.9 ps
at SS, hold +7.1 ps (SS; +7.2 ps at FF), 202.67 mW at TT, 17,157 placed
cells (run d1: 17,032), 2,833 hold cells (d1: 2,708), 400,230 um of wire,
1.93% of static drop. Its partitions are run d1's (bank and merge signed
off in d1, every figure unchanged), and exact_match's partitions, made
again because their repair script changed, signed off at 07:56 (merge)
and 09:00 (bank) with every recorded figure equal to run d1's.

The project's checks of the base, run at 10:20 in the clone of 98c2895
with the build's ``SIGNOFF_FLAGS`` and ``CHECKS_ONLY=1`` (``make -k checks``
with exact_match's partition scan shifts and both revisions' four-state
reset checks; those that d1's checks had run on unchanged inputs were not
run again): every one passed. Flat timing of the base:

.. code-block:: text

   func   SS     setup  overall     0.0234  scan_in[0] -> u_bank0/port_tag[0]$_DFF_P_/SI
   func   SS     hold   overall     0.0008  scan_in[14] -> u_egress_output.egress_tdata[41]$_DFF_P_/SI
   func   FF     hold   overall     0.0062  u_merge/u_event.clamp_record[97]$_DFF_P_/QN -> u_merge/u_event.port_tdata[61]$_DFF_P_/SI
   func   FF     hold   bank->engine 0.0133 u_bank0/result_quote[117]$_DFF_P_/QN -> u_result_capture0.quote[117]$_DFF_P_/D
   shift  FF     hold   overall     0.0100  u_register_port.core_rdata[7]$_SDFFCE_PN0P_/QN -> u_register_file.u_late_count.count[27]$_SDFF_PN0_/SI
   flat_timing: PASS; paths in build/checks/flat_timing

The ingress inputs no longer bind. The thinnest row, +0.8 ps at SS, is a
block input into a top register (``scan_in[14]`` to the egress output's
chain), which the check stage's table does not cover: it holds the inputs
into the partitions only. The same row read +1.1 ps in run d1.

crossed_quote's repair at RSZ-0074
----------------------------------

crossed_quote's top in build f1: patch and route from 08:41, repair round
1 from its extraction (setup -148.9 ps, hold -45.4 ps; 47 cells added),
round 2 in a new session from its extraction (setup -2.44 ps, hold
+6.44 ps). The round's setup repair (``-sequence vt_swap,sizeup,buffer``)
failed to rebuffer ``eco_cell_568/Y`` ten times and
``u_result_check.check_quote[65]$_DFF_P_/QN`` once (RSZ-0075), then
stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_result_check.check_difference\[25\]$_DFF_P_/QN' and net '_02978_' at grid (267615, 154755): found route to 1 pins, expected 2

Two trials ran round 2 again from f1's round-1 database, in a scratch
variant (``cqtrial``) of the same work folder, through the ORFS ``run``
target with the round's own settings and a copy of the repair script:

* a full ``global_route -allow_congestion`` before the incremental start:
  the same RSZ-0075 warnings and the same RSZ-0074, on the same net;
* setup repair with ``-sequence vt_swap,sizeup`` from round 2 on: the round
  ran through (30 cells resized, 2 hold cells added, 12 nets left without
  wires by the resizer routed again with the rest, 581 nets rerouted), and
  round 3, run the same way, read +23.04 ps of setup and +6.23 ps of hold
  at its extraction, over both exit margins.

The second form is in ``flow/partition/eco_repair.tcl`` since commit
c7408db. It changes the script that every ECO
stage reads, so the next build makes again the base top's check and
sign-off, exact_match's partition repairs and sign-off, and both revised
tops.

exact_match's top repaired in three rounds (hold +4.34, +4.99, then
+5.02 ps at extraction; 7 and 1 cells) and signed off at 12:26 (SIGNOFF
PASS, ``--record``): setup +63.8 ps at SS, hold +7.0 ps, 202.83 mW, 17,189
placed cells; 47 cells added, none moved, 15 removed, 356 nets rerouted.
Its flat timing passed (``flat_timing: PASS``): worst hold +3.6 ps at SS
(``scan_in[14]`` into the top), +6.4 ps at FF (``evt_tdata[190]`` into
merge), worst setup +23.8 ps at SS. Its scan shift was running when this
was written.

Build f2
--------

Build f2 is a copy (``cp -a``) of f1's folder taken at 11:19 UTC, while
f1's make signed off exact_match's top, with the trial variant removed,
and the same command at ``nice -n 5`` in a clean clone of cc03af3 from
11:20:18 UTC. ``make -n`` planned the top's check and everything after it,
exact_match's partition repairs and sign-offs, and both revised tops, and
no base partition's sign-off.

At 12:13 UTC the kernel's out-of-memory killer ended crossed_quote's
functional-ECO route at the top (15.4 GB), while build f1's second clone
ran exact_match's top checks and views on the same machine (``dmesg``).
The make went on with the rest until the working session ended at about
12:36 UTC, when exact_match's merge had given SIGNOFF PASS (``--record``)
and the top's check was in its second repair round (467 of 474 inputs
into the partitions read at their flat hold, largest change 36.1 ps).
Nothing else had signed off. Its folder was deleted: build g1, one
``make signoff`` from an empty folder, takes its place (run record
"Sign-off build g1").
