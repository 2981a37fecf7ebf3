# Guimbard-AJE as-of join engine

The as-of join engine enriches a stream of trades (events) with the latest
quote (reference) for the same key at the trade's timestamp. It is one engine
of a market-data enrichment accelerator, built in ASAP7 for an 850 MHz core
clock as a two-level hierarchy: the top level `engine` holds one `merge`
partition, which orders the two ingress streams and hashes the keys, and four
`bank` partitions, each a two-way, 256-set latest-record store with a
forwarding window. The top checks the tolerance and restores event order in a
64-entry egress buffer. There are 30 SRAM macros.

![engine, routed](doc/images/engine_routed.png)

The picture is the routed top after its ECO check, from run d1 (the layout
of commit b8aa887, with merge's dispatch pins facing their banks; the
flow's final routing picture, resized as `make readme-picture` does):
merge is the strip on the west edge, the four banks stand in two rows on
either side of the spine, and the east strip holds the top's own logic and
the six egress macros. The partitions are drawn as their abstracts. Their
own pictures are `doc/images/merge_routed.png` (run d1's routed ECO) and
`doc/images/bank_routed.png` (release 1.0; bank's layout is unchanged), and
the top revised by crossed_quote is `doc/images/engine_crossed_quote_routed.png`,
from release 1.0, on the earlier pin order.

**Status: release 1.0 is made, at commit 76816c0; the base layout has
changed since. The new base gives SIGNOFF PASS at bank, merge and the top
(run d1, `--record`), exact_match's partitions too; the revised tops and
the checks after sign-off on it are not done.**
Release 1.0's base and both revisions give SIGNOFF PASS with `signoff run
--release` at every level (base bank, merge and engine; exact_match bank,
merge and engine; crossed_quote engine, on the base partitions). In that
build the project's own checks passed: floorplan and scan at every base
level, scan shift through every chain of every level, four-state reset of
the base RTL, flat timing across the levels of all three (exact_match's on
its repaired bank) and targets. The revisions' RTL did not go through the
four-state reset check in release 1.0. All of it comes from one build:
`make signoff` of commit 3b3cd59 from an empty build folder, stopped once
and continued on the same folder with the same command, then `make
signoff SIGNOFF_FLAGS=--release` on that build at commit 76816c0, which
adds to 3b3cd59 only documents and the figures that the build recorded
(section Release 1.0). The hand-off views of the base and both revisions
were built in that build. `signoff/pending` is empty. RTL freeze: declared
at commit 24c451d, with the RTL as last changed in commit 7256892; the base
RTL has not changed since.

Since release 1.0 the flow has changed (section Towards release 1.1), and
merge's east-edge pins now send each dispatch bus out in the half of the
spine that faces its bank (section Dispatch pins). The base is therefore
being laid out again, and each revision made again by its ECO on it, from
an empty build folder (run d1); that build has not ended, and its
figures so far stand only in section Dispatch pins, not in the targets,
cell count, revision or release tables. `make checks-revisions` now also runs the
four-state reset check on each revision's RTL; no build has run it yet.
Release 1.1 is not made. What stays open is listed under Open.

The figures below are release 1.0's. The base's equal those of runs r1 and
r8 (earlier builds of the same flow at the same thread counts) in every
sign-off figure but the bank's mutant score, which the bench's freed-slot
step raised from 26 to 27 of 30, and the simulator's run time (compared
with r8's sign-off reports); the flow repeats exactly at fixed thread
counts.

## Targets and results

| target | limit | measured (release 1.0, base) | source |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | bank PASS, merge PASS, engine PASS | `signoff run` on each level |
| core clock, setup at SS | slack >= 0 at 1.176 ns | bank +35.4 ps, merge +15.5 ps, engine +19.4 ps | same |
| hold, worst corner | slack >= 0 | bank +9.2 ps, merge +7.6 ps, engine +19.7 ps | same |
| flat timing across the levels | slack >= 0, both corners and modes | every row passes; worst hold +3.6 ps at FF inside merge, bank to engine +13.6 ps, merge to bank +37.1 ps; worst setup +28.3 ps (exact_match +31.4 and +2.3 ps, crossed_quote +0.5 and +3.6 ps) | `scripts/checks/flat_timing.tcl` |
| throughput | 1.0 record/cycle | 1.0 | bench, every sign-off run |
| latency, event beat to egress | 21 cycles | 19 | same |
| coverage, lines and branches | 90% | passes at every level | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass at every level (bank 27 of 30) | sign-off `mutants` |
| outline | 1.6:1, 100,230 to 100,235 um2 | 400.464 x 250.290 um, 100,232 um2, 1.6000:1 | `targets.py`, sign-off goals |
| plain channels | <= 12 um | 6.048, 10.584, 6.048 um | `targets.py` |
| bank utilization (routed) | 46% +- 0.5 | 45.8% | `floorplan_check.py bank` |
| merge utilization (routed) | 48% +- 0.5 | 48.1% | `floorplan_check.py merge` |
| pin sides, macro orientation, routing layers, chains | as planned | pass at every level | `floorplan_check.py` |
| SLVT share | <= 32% of cells | 8.1% over the block | `targets.py` |
| reserved M7 tracks | every third free | clear | `targets.py`, `check_tracks.tcl` |
| clock insertion at SS | partitions <= 400 ps; top <= 650 ps (derived) | bank 273 ps, merge 273 ps, engine 560 ps | `targets.py` from sign-off |
| clock skew | recorded | bank 45 ps, merge 80 ps, engine 92 ps | same |
| port skew at SS | <= 58.8 ps | bank 22 ps, merge 37 ps, engine 47 ps | sign-off `clocks` |
| clock slew at TT | <= 60 ps | bank 44.9 ps, merge 33.2 ps, engine 34.2 ps | sign-off `clocks` |
| static IR drop | partitions 1.0%, engine 2.0% | bank 0.81%, merge 0.70%, engine 1.93% | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | pass at every level | sign-off |
| scan shift | every chain | passes at every level | `scripts/checks/scan_shift.py` |
| four-state reset | no control output unknown after reset | passes on the base RTL | `scripts/checks/reset_xcheck.py` |

The full targets table is the run record "Targets table".

## Cell counts

| level | planned | synthesis | placed (final database) |
| --- | --- | --- | --- |
| bank (each of four) | 25,000 | 14,152 | 16,627 |
| merge | 18,000 | 15,785 | 21,711 |
| engine, own logic | 10,000 | 11,651 | 21,061 |
| block | about 128,000 | 84,044 | 109,280 |

The planned figure assumed banks of 25,000 cells; with the window at its
deepest accepted depth the block synthesizes to about 84,000 cells, and the
specification (Latency and throughput) states that size. Placed counts leave
out taps and filler. Hold cells among them (release 1.0, as in run r8):
bank 1,560, merge 3,075, top 6,740. The top's count doubled from 3,394 on the build before, because its
first ECO round repaired hold to a 30 ps margin (run record "The top's second ECO round"). The run
record "Hold cells and power of release 1.0" counts them by endpoint class. The flow now repairs
the top's hold on its routed layout to 10 ps, which left 2,178 at the top in run h2 (section
Towards release 1.1).

## Using the repository

The project needs the machine's `signoff` command (the sign-off tool), and
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
OpenROAD and OpenSTA on the path. `make model` also needs Rumur (Debian
package `rumur`).

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's tests, checks that `designs/*.json` are current,
runs the bench, coverage and mutants of every level, takes `bank` through
placement and holds it to its floorplan and scan targets, and runs the early
constraint check of every level. It also builds the two functional
revisions, `exact_match` and `crossed_quote`, as patched copies of the base,
runs their model tests and runs the bench of each on its patched RTL.
`make window-probe`, part of the test command, runs `test=hot_bank` of the
base and of each revision with a probe of the bank windows
(Project checks, section Freed window slot).

The revisions are kept as patches in `eco/NAME/` and never change the base's
files. `make eco-NAME-src` writes the patched tree to `build/eco/NAME/src`;
after editing that tree, `make eco-NAME-patches` regenerates its cases and
rewrites the patches. `make eco-function` runs the bench of every revision
configuration in `signoff/eco/`.

`make signoff` builds every level to GDS (partitions through their routed
ECO and views, then the top), and each revision's layout by its functional
ECO on the base's routed databases (`make eco-NAME-LEVEL`). It runs the
sign-off command on each base level (`signoff/LEVEL.toml`) and on each
revision's layout (`signoff/eco/NAME/LEVEL.layout.toml`), then the
project's own checks (`make checks`, and `make checks-revisions` for the
revisions' scan chains), then the hand-off views of the base and both
revisions (`make views`). A level that fails does not stop the others,
but each top is judged after its partitions' runs (its `levels` check
reads them), and a partition whose run fails stops the tops built on it.
Each revised top's ECO stage took up to about 18 GB while routing in runs
x1 and x2, and the two can run at once beside the base top's sign-off. It
takes several hours; `VIEW_VARIANTS=base` leaves the revisions' views out.
`build/` is where every result goes; it may be a link to a cache folder.
A build resumes where it stopped. Every layout stage, every sign-off run
and every check runs again only when the content of its inputs changes
(`scripts/stamp.sh`, `flow/Makefile.stamps`), not their dates, so a new
checkout of the same commit with `build/` linked to a finished build plans
nothing (`make -n signoff`). A sign-off run or a check that has ended
leaves its exit status in `build/status/`, is not run again on unchanged
inputs, and a recorded failure still fails `make`. A stage that was
stopped halfway starts again from its beginning. If the build folder is
gone, the build starts again from empty. With `SIGNOFF_FLAGS=--record`,
each run's rows of `runs/signoff.csv` are kept beside its status
(`scripts/record_rows.py`) and written back into the checkout's
`runs/signoff.csv` at the end of `make signoff`, so a build continued on
a new checkout keeps the rows of the runs made before the stop without
signing those levels off again (`make records` writes them back alone).

The test command passed with an empty HOME and `SIGNOFF_JOBS=4` on a
clean clone of commit dc76fb2 in 855 s, beside run d1 on the same
machine; later commits change documents only. Earlier passes are listed
at the end of the run table (`runs/README.rst`).

## Layout

| folder | content |
| --- | --- |
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one folder a level, wrappers in `rtl/common`, macro models in `rtl/models` |
| `tb/` | the top-level bench, which also tests the partitions where they stand |
| `model/` | the transaction-level reference model and its tests |
| `formal/` | Murphi models of the bank pipeline and the level exchange |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hook scripts by level |
| `scripts/checks/` | the project's own checks: floorplan and scan, four-state reset, scan shift, flat timing, targets, freed window slot |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and records |
| `tests/` | test inputs (`cases/`) and fault inputs for the own checks (`faults/`) |
| `eco/` | the functional revisions as patches on the base, and their design files |

## Revisions

Each revision is built by its functional ECO stage on the base's routed
databases of the same build (the partitions' routed ECO and, since commit
42025d3, the top's ECO check; in release 1.0 the top's second ECO round). crossed_quote changes only the top, so its partitions
are the base's. The figures are sign-off's, from release 1.0's `--release`
runs (printed by `runs/scripts/release_table.py`); moved cells stand
against the specification's limit of 200 per level, and nets rerouted is
sign-off's count.

| revision, level | cells added | moved (limit 200) | resized | removed | nets rerouted |
| --- | --- | --- | --- | --- | --- |
| exact_match, bank | 1,238 | 0 | 1 | 677 | 5,566 |
| exact_match, merge | 757 | 0 | 0 | 829 | 4,470 |
| exact_match, engine | 40 | 0 | 2 | 15 | 311 |
| crossed_quote, engine | 1,897 | 12 | 45 | 912 | 6,138 |

The revised partitions now repair to 10 ps of slack, which took
exact_match's bank from +4.4 to +36.7 ps of setup at SS and its merge's
hold from +6.3 to +10.3 ps, against the earlier build of the revisions on
r8's base (runs x2 and x3 in the run table; those figures are not release
1.0's). Both revised tops read 203.2 mW at TT on the workload with the
partitions' power, and 1.93% of static drop. Flat timing across the levels
(`scripts/checks/flat_timing.tcl`, in `make checks-revisions`) passes for
both: exact_match's worst setup is +31.4 ps at SS inside `u_bank1` and its
worst hold +2.3 ps at FF inside merge; crossed_quote's worst setup is
+0.5 ps at SS in the top (`u_result_check` to the egress buffer's flags)
and its worst hold +3.6 ps at FF inside merge. Scan shift passes through
every chain of every revised level. `make checks-revisions` now also runs
the four-state reset check on each revision's RTL (`reset_xcheck.py
--patch eco/NAME/rtl.patch`); both passed when run by hand on commit
6f9dd7c, outside a build, and no build has run them yet.

## Dispatch pins

merge's east edge carries, north to south, `dispatch0` and `dispatch2` to
the north bank row (`u_bank0` west, `u_bank2` east), the event bus with
clock, credits and test, then `dispatch3` and `dispatch1` to the south row
(`u_bank3` east, `u_bank1` west). Each dispatch bus so leaves in the half
of the spine that faces its bank and crosses no other bus (commit b8aa887;
merge's floorplan notes, section Pins). The floorplan check holds this
(`[engine.bus_halves]` in `scripts/checks/floorplan_rules.toml`). On tops
placed on early partition views it missed on the earlier order (commit
7c5b8e4, `dispatch1` and `dispatch2` wholly in the wrong half) and passes
on this one, and the dispatch nets' wire at placement fell from 119,657 to
106,961 um, their vertical part from 23,732 to 11,037 um (run record
"merge's dispatch buses facing their banks"). Release 1.0 and the release
1.1 build were laid out with the earlier order.

The new layout is built by release 1.0's release command,

    make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
        ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

from an empty build folder, in a clean clone of b8aa887 started at
00:36:10 UTC on 2026-12-27 (run d1, run record "merge's dispatch buses
facing their banks"). At about 00:50 the clone moved to 2fdf62b, which
changes checks and documents only, none of them read by a layout stage.
The build takes longer than a working session (run record "Release 1.1
build", section Build time against a working session) and goes on after
this commit. What it had reached:

| level | state | setup at SS (ps) | hold, worst corner (ps) | power at TT (mW) | hold cells |
| --- | --- | --- | --- | --- | --- |
| bank | SIGNOFF PASS (03:48), every recorded figure equal to the committed row | +35.4 | +9.2 | 25.59 | 1,560 (1,560) |
| merge | SIGNOFF PASS (02:19) | +69.9 (release 1.0: +15.5) | +7.8 (+7.6) | 57.43 (57.74) | 3,131 (3,075) |
| engine (top) | SIGNOFF PASS (06:17) | +64.2 (+19.4) | +6.8 (+19.7) | 202.67 (203.04) | 2,708 (6,740) |
| exact_match merge | SIGNOFF PASS (04:15) | +67.6 (+15.0) | +10.4 (+10.3) | 57.45 (57.76) | |
| exact_match bank | SIGNOFF PASS (05:33), every recorded figure equal to the committed row | +36.7 | +12.8 | 25.62 | |
| exact_match top, crossed_quote top | patch and route not ended | | | | |

The top's floorplan check passes on its checked database, the new
`bus halves` rule included. Not yet run in this build: the revised tops,
the project's checks after sign-off (`make checks`, `make
checks-revisions`, the revisions' four-state reset among them), the
hand-off views and the `--release` round.

## Releases

| release | commit | built by | hold cells (bank, merge, top) | power at TT (top, sign-off) | setup at SS (bank, merge, top; flat) | hold, worst corner (bank, merge, top; flat) |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 76816c0 | `make signoff` from empty, then `--release` (section Release 1.0) | 1,560, 3,075, 6,740 | 203.0 mW | +35.4, +15.5, +19.4 ps; +28.3 ps | +9.2, +7.6, +19.7 ps; +3.6 ps |
| 1.1 | not made (section Release 1.1) | | | | | |

Release 1.0's revisions read, in the same order: exact_match +36.7, +15.0,
+29.1 ps of setup (flat +31.4 ps) and +12.8, +10.3, +18.0 ps of hold (flat
+2.3 ps); crossed_quote's top +0.5 ps of setup and +16.8 ps of hold (flat
+0.5 and +3.6 ps). Release 1.0 builds from its commit with the command
below. Release 1.1 is not made: its flow changes are committed (section
Towards release 1.1) but have not been built from empty, and its targets
are not all met.

## Release 1.0

Release 1.0 is commit 76816c0 (run record "Release 1.0 build"). The
repository holds no tag for it. It was built by

    make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
        ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

on a clean clone of commit 3b3cd59 with `build/` linked to an empty
folder, from 22:09:51 UTC on 2026-12-24. The end of a working session
stopped it after crossed_quote's top ECO was built (04:31 UTC), with both
revised tops' sign-off runs under way. Their build folder stayed on the
machine; at 04:51 UTC the same command continued on it in a fresh clone of
3b3cd59, after a dry run that planned only the two cut-off sign-off runs,
the checks and the views. It ended at 06:47:41 UTC with exit 0: 8 h 38 min
from the start, stop included, with the last layout stage at 6 h 22 min.
The hand-off views were built beside it by `make views` with the same
variables (04:51 to 04:56). Commit 76816c0 adds to 3b3cd59 the figures
that the build recorded (`runs/signoff.csv`) and documents only; the same
command with `SIGNOFF_FLAGS=--release` then ran on the same build at that
commit from 06:48 to 08:54 UTC, and planned the seven sign-off runs and
the checks only.

| variant | level | verdict | release bars | setup at SS (ps) | hold, worst corner (ps) | synthesis cells | placed cells |
| --- | --- | --- | --- | --- | --- | --- | --- |
| base | bank | SIGNOFF PASS | yes | +35.4 | +9.2 | 14,152 | 16,627 |
| base | merge | SIGNOFF PASS | yes | +15.5 | +7.6 | 15,785 | 21,711 |
| base | engine | SIGNOFF PASS | yes | +19.4 | +19.7 | 11,651 | 21,061 |
| exact_match | bank | SIGNOFF PASS | yes | +36.7 | +12.8 | 14,226 | 17,188 |
| exact_match | merge | SIGNOFF PASS | yes | +15.0 | +10.3 | 15,535 | 21,639 |
| exact_match | engine | SIGNOFF PASS | yes | +29.1 | +18.0 | 11,625 | 21,086 |
| crossed_quote | engine | SIGNOFF PASS | yes | +0.5 | +16.8 | 12,039 | 22,046 |

Cell counts are sign-off's: synthesis of the level's netlist, and the
level's placed cells without taps and filler. The project's checks of the
`--release` round passed on the base and both revisions (`make checks`,
`make checks-revisions`): floorplan and scan at every base level, scan
shift through every chain of every level, four-state reset of the base
RTL, flat timing of the base, exact_match and crossed_quote, and targets.

A fresh clone of 76816c0 with `build/` linked to the finished build plans
nothing for `make -n signoff` with the release command, and a change to
one revision's ECO input plans that revision's stages and runs only (run
record "Release 1.0 build", section Resume over the finished build).

## Release 1.1

Release 1.1 is not made. Its build (run record "Release 1.1 build") laid
out the base with merge's earlier dispatch-pin order, and its folder was
lost with its machine before its last steps ran, so the figures of this
section describe that layout and not the one that the flow now builds
(section Dispatch pins). The release command of release 1.0 first started at 00:35:11 UTC on 2026-12-26 in a
clean clone of 7a97558 with `build/` linked to an empty folder. That
build was lost with its machine after its working session ended (about
06:14 UTC), while the top's sign-off ran; the command started again from
empty at 06:28:50 UTC in a clean clone of fd9bb6f, which holds both
changes below and otherwise documents only. Two changes were made during
the first start, each to the inputs of stages that had not run or had to
run again:

- At 00:49, before any views stage had run, the clone moved to 1755340:
  the partitions' fast timing views now carry each output's early
  clock-to-output arc (next paragraph).
- The top's sign-off on its second ECO round read -1.95 ps of hold at FF
  (-1.35 ps at SS) on a scan link in the egress output registers: the
  round's repair had read the net on a placement estimate 10 ps slower
  than its routed wire, and the routed result was not timed again. The
  runs on that database were stopped at 04:18, and the same command went
  on at commit 1680e56, which adds an ECO check stage after the second
  round (`engine-checked`, flow/Makefile.eco): extraction of the routed
  database, and repair of what is under 5 ps, in rounds, as a revision's
  repair does. Sign-off, the revisions and the hand-off views read the
  checked database.

In the first start the partitions were built to the same netlists as
release 1.0 and signed off with its figures (SIGNOFF PASS, `--record`);
the top reached its checked database, and its sign-off's timing step read
+43.5 ps of setup at SS and +7.9 ps of hold at FF. The second start
repeated every figure that the first start had reached. By 11:39 UTC
(5 h 10 min after its start) it had signed off, with `--record`, the
first five rows below; the continuation on 4b061e2 (next paragraphs)
signed off the top, exact_match's partitions again, and both revised
tops, the last two rows:

| level | verdict | setup at SS (ps) | hold, worst corner (ps) | placed cells | power at TT (mW) | hold cells |
| --- | --- | --- | --- | --- | --- | --- |
| bank | SIGNOFF PASS | +35.4 | +9.2 | 16,627 | 25.59 | 1,560 |
| merge | SIGNOFF PASS | +15.5 | +7.6 | 21,711 | 57.74 | 3,075 |
| engine (top) | SIGNOFF PASS | +43.5 | +7.9 | 16,838 | 202.93 | 2,509 |
| exact_match bank | SIGNOFF PASS | +36.7 | +12.8 | 17,188 | 25.62 | 1,566 |
| exact_match merge | SIGNOFF PASS | +15.0 | +10.3 | 21,639 | 57.76 | 3,084 |
| exact_match engine (top), continued | SIGNOFF PASS | +67.0 | +7.9 | 16,860 | 203.09 | |
| crossed_quote engine (top), continued | SIGNOFF PASS | +13.7 | +5.6 | 17,819 | 203.05 | |

Flat timing of the base passed when run by hand on those sign-off runs
(setup +20.2 ps at SS, hold +3.6 ps at FF inside merge, bank to top
+12.4 ps). The top's power at TT splits into 160.1 mW of partitions,
37.31 mW of egress macros, 2.75 mW of clock tree, 0.11 mW of hold cells
and 2.68 mW of other logic. The top's rows are committed in
`runs/signoff.csv`; the partitions' rows equal the committed ones.

The working session ended at about 12:05 with both revised tops in their
repair, and the build folder stayed. Both had stopped: exact_match's top
repair left one net without wires in a round that changed no cell
(`_02037_`, a scan link), and its sign-off failed on it (no parasitics,
-1.6 ps of hold at FF); crossed_quote's top repair stopped in its second
round with RSZ-0074 (no global route tree for a net), which five trial
sessions from that round's database did not reproduce. Commit 4b061e2
changes the repair's inputs only: each round runs in its own session,
nets left without wires are routed again and the repair stops if any is
left, and a revised top ends hold repair at 5 ps, where the checked base
ends (setup keeps 10 ps). The same command continued on the build folder
at 12:20:43 UTC in a clean clone of 4b061e2. It made again the stages
that read the repair script and all stages after them: the top's check
and sign-off, exact_match's partition repairs, views and sign-off, and
both revised tops from their patch and route. The top's check found the
same kind of unwired net in its first round (the scan link that its
second round then repaired, as in both starts). exact_match's partitions
signed off again with rows equal to the committed ones; the top signed
off again (SIGNOFF PASS, 14:34) with setup +43.54 ps at SS (+43.48 ps
before), 414,279 um of wire (414,275), and its other rows and its hold
cells by class unchanged. exact_match's top then met both exit margins at
its first extraction (setup +65.96 ps, hold +7.92 ps), repaired nothing,
and signed off (SIGNOFF PASS, 15:32) with setup +67.0 ps at SS, hold
+7.92 ps at FF, 203.09 mW and 16,860 placed cells. crossed_quote's top
repair ran its three rounds in three sessions without a stop and ended at
setup +13.66 ps and hold +5.59 ps on its extraction (15:40), and signed
off (SIGNOFF PASS, 17:24) with setup +13.7 ps at SS (release 1.0:
+0.5 ps), hold +5.6 ps at FF, 203.05 mW, 17,819 placed cells and 5 base
cells moved. Every level of the base and both revisions is signed off
with `--record`, and the rows are committed (`runs/signoff.csv`). Flat
timing, run by hand on the new sign-off runs, passed for the base (setup
+17.7 ps at SS, hold +3.6 ps at FF) and for exact_match (setup +14.7 ps,
hold +0.6 ps at FF from the block input `ref_tdata[148]` into merge).
The command's own checks then passed, flat timing of all three among
them (crossed_quote: setup +13.7 ps, hold +3.2 ps at FF). Not done before
the folder was lost: scan shift through exact_match's top, the hand-off
views, and the `--release` round.
The build takes about 8 h 15 min to the end of its first command, and the
`--release` round about 2 h more (run record "Release 1.1 build", section
Build time against a working session): it needs its build folder to
outlive the working session.

The top read hold at FF from the partitions' outputs up to about 12 ps
later than flat timing does, because `write_timing_model` writes each
output's late clock-to-output arrival (7.1 to 12.7 ps over the early one
on bank's outputs, up to 13.1 ps on merge's). On run h2's layout the top's
own run read +11.3 ps where flat timing read +1.6 ps. `flow/partition/views.tcl`
now rewrites the fast view's output arcs to the early arrival, timed in
the same session; on h2's layout the top then reads every one of 1,196
partition-to-top endpoints 1.4 to 24.8 ps below flat timing, never above
it (`runs/scripts/partition_hold_spread.tcl`). The slow view keeps the
late arcs that setup needs.

## Towards release 1.1

Release 1.0's layout was built again from empty (run h1) and gave release
1.0's figures. Its hold cells were counted by endpoint class, with each
class's slack before and after repair, and its power at TT was split into
clock tree, macros, hold cells and other logic
(`runs/scripts/hold_census.sh`, `runs/scripts/power_split.py`; run record
"Hold cells and power of release 1.0"). Hold cells draw 0.23 mW of the
top's 203.0 mW. The partitions draw 160.1 mW of it and the egress macros
37.3 mW. At the top, the hold cells follow the margins more than the
misses: the repairs before routing add cells that the routed layout does
not need, and the first ECO round's 30 ps margin doubled the count.

The flow's SPEF is sign-off's extraction line for line, so the top now
repairs hold where the parasitics are sign-off's: 5 ps before routing,
10 ps in both routed ECO rounds, the first keeping every untouched wire.
Run h2 took release 1.0's placed top through those stages (run record
"The top's hold repair on routed parasitics"):

| top | release 1.0 (h1) | h2 |
| --- | --- | --- |
| hold cells | 6,740 | 2,178 |
| setup at SS, own sign-off | +19.4 ps | +50.4 ps |
| hold, own sign-off | +19.7 ps | +7.5 ps |
| power at TT, own sign-off | 203.04 mW | 202.92 mW |
| flat timing | setup +28.3 ps, hold +3.6 ps (bank to top +13.6 ps) | setup +27.5 ps, hold +1.6 ps (bank to top) |

A revised top's ECO now repairs to the same 10 ps exit margin as a revised
partition's. merge's setup loss since run e6 is a routed-ECO hold cell on
an ingress input (run record "merge's setup slack between runs e6 and
r8"). A repair with the smallest delay cell took merge to +94.5 ps of
setup but added 33 cells (run h4), and a buffer by each input pin under
the margin took it to +97.3 ps with one cell more and a flat-timing hold miss of 5.6 ps
on `evt_tdata[61]` (run h5), so neither was applied. None of these
changes has been built from empty, and neither revision has been built on
them.

## Open

- The base laid out with merge's dispatch pins facing their banks, and
  both revisions made again on it, are not wholly signed off: the build
  from empty (run d1, section Dispatch pins) had signed off bank, merge,
  exact_match's partitions and the top when this was written, and both
  revised tops were still running; the checks
  after sign-off (the revisions' four-state reset and the new bus rule
  among them), the hand-off views and the `--release` round had not
  started. `runs/signoff.csv`, the targets table and the release tables
  hold the earlier pin order's figures. The integration manual's tables
  of hard instances and pins hold for both layouts (the fix moves no
  partition and no top pin); its other figures are the earlier layout's.
- Release 1.1 is not made: its build on the earlier pin order (section
  Release 1.1) had signed off all seven levels with `--record` (SIGNOFF
  PASS; rows committed) and was running its checks and hand-off views
  when its folder was lost with its machine; the `--release` round never
  ran. Its targets so far, all met: top hold cells 2,509 against at most 3,400; bank and merge
  unchanged (1,560, 3,075); setup of 10 ps or more at every level of the
  base and both revisions (+13.7 ps worst, crossed_quote's top) and in
  flat timing of all three (+13.7 ps worst);
  hold at or above 0 everywhere measured; top power 202.93 mW against
  below 203.0 mW. crossed_quote's flat timing passes (+13.7 ps setup,
  +3.2 ps hold). Thin:
  exact_match's flat hold, +0.6 ps at FF from the block input
  `ref_tdata[148]` into merge, and the top's power margin (0.07 mW).
- The cause of RSZ-0074 in crossed_quote's second repair round, in the
  same session as its first, was not found: five trial sessions from the
  round's database ran through. Running each round in its own session
  (commit 4b061e2) avoids the state that the first round leaves, at the
  cost of loading the database once more per round (about 2 min at the
  top). The repair's undone trial moves can destroy a net's wires; the
  repair now routes such nets and stops if one is left, but why the
  resizer leaves them was not read.
- crossed_quote's top met setup at SS by +0.5 ps in release 1.0; with
  its repair ending at 10 ps it meets it by +13.7 ps in the release 1.1
  build, on the regfile write data that its cone feeds
  (`u_egress_buffer.quote_word[1].u_regfile.u_macro/wdata_in`). Its
  first repair round read +21.5 ps on estimates and -22.1 ps once routed,
  after 37 hold cells on the same macro inputs; the estimate-to-route gap
  on that cone was not read further.
- The partitions' fast views now carry early clock-to-output arcs
  (section Release 1.1): flat hold from bank to top went from +1.6 ps
  (run h2) to +12.4 ps in the release build. The early views are
  pessimistic by a median 12.5 ps on h2's layout (a lumped load on a long
  top-level net), so the top repairs partition-to-top endpoints that flat
  timing would pass (780 cells in that class against h2's 500). Hold at
  SS is still read on the slow view's late arcs; flat timing reads it.
- The top's routed ECO rounds repair on placement estimates for the nets
  that they change, and read a scan link 12 ps better than its routed
  wire; the ECO check stage catches such endpoints, but it took two of
  its rounds for one link. The first round's route with kept wires
  stopped with DRT-1231 and routed all 18,779 nets again, after which the
  second round started at -39.4 ps. The top's own hold is +7.9 ps at FF
  on an untouched egress scan link. Hold inside merge is
  the thinnest margin in flat timing: +3.6 ps at FF in the base and in
  crossed_quote, +2.3 ps in exact_match, on merge's event-port scan
  links, against +7.6 ps (base) and +10.3 ps (exact_match) in merge's
  own sign-off runs.
- Hold cells that the routed layout does not need remain at the top. In
  the release 1.1 build, 54 on the block's inputs into `u_merge` meet hold
  by 22.4 ps without them, and 574 of the 644 register-to-register
  endpoints with cells meet it without them, all put in on estimates
  before routing (run h2: 50, and 601 of 643).
- In the partitions, the ingress, macro and scan classes are real misses
  and were left. Register-to-register cells there are mostly margin (34
  of bank's 1,205 and 142 of merge's 1,716 endpoints miss without them),
  but removing them lowers utilization, which sits at 45.8% and 48.1%
  against 46% and 48% +-0.5, and was not tried.
- In release 1.0's layout merge's setup is +15.5 ps at SS because the routed ECO adds an
  `HB4xp67` (about 145 ps at SS) on an ingress bit that is a few
  picoseconds under its hold margin (run record "merge's setup slack
  between runs e6 and r8"). The smallest delay cell fixes it at the cost
  of 33 more cells (run h4), and a `BUFx2` by each input pin under the
  margin takes setup to +97.3 ps at the cost of one more cell and a
  5.6 ps hold miss in flat timing on `evt_tdata[61]` (run h5). Neither was applied; a port buffer sized to each
  input's shortfall is the next form to try. Run d1's merge reads +69.9 ps
  on the same kind of ingress path; why was not read.
- The revisions' ECO routes stay slow. The router's first two passes take
  the whole die apart and route it again on any change (a probe on the
  unchanged bank made 87 violations of its own), so exact_match's bank
  route and every detailed route of a revised top cost two whole-die
  passes; in release 1.0 crossed_quote's top repair took 1 h 38 min and
  exact_match's bank route 1 h 59 min. Holding the unchanged nets out of
  the router was not built (run record "The release run's critical
  path").
- The price encoding is assumed unsigned (specification, section
  Records); the customer's confirmation is open.
- The kit has one set of extraction rules, so the hand-off SPEF of each
  corner is the one extraction.
