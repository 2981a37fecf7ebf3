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

The picture is the routed top after its second ECO round (the flow's final
routing picture, resized by `make readme-picture`; run r8, commit 0374980):
merge is the strip on the west edge, the four banks stand in two rows on
either side of the spine, and the east strip holds the top's own logic and
the six egress macros. The partitions are drawn as their abstracts. Their
own pictures are `doc/images/bank_routed.png` and
`doc/images/merge_routed.png` (run r8, their routed ECO), and the top
revised by crossed_quote is `doc/images/engine_crossed_quote_routed.png`
(run x2, after its third repair round); `make readme-picture` makes all
four from the flow's final routing pictures.

**Status: the base and both revisions are signed off at every level, each
in a build that took run r8's base; release 1.0 is being built and is not
made yet.** The release build is one `make signoff` of commit 3b3cd59 from
an empty build (run record "Release 1.0 build"), started at 22:09 UTC on
2026-12-24. It had not ended when this was written; it resumes on the same
build folder, and the section Release 1.0 below says how far it got.
`bank`, `merge` and `engine` each give SIGNOFF PASS at every corner and in
both modes, and the project's own checks pass (floorplan and scan at every
level, scan shift through every chain, four-state reset, flat timing across
the levels, targets). `signoff run --release` gave SIGNOFF PASS on r8's
base at commit b1b4283 (bank, merge, engine), on exact_match's bank and
merge at commit b4da770, and on both revised tops in clones at commit
123e33c with the recorded figures and the empty pending list committed
after it (exact_match's top on its revised partitions, crossed_quote's top
on the base partitions; crossed_quote changes only the top). Of the
project's own checks on the revisions, scan shift passes on every revised
level and flat timing passes for crossed_quote, but **exact_match's
signed-off layouts miss flat timing by 1.0 ps of setup inside a bank**
(see Revisions and Open); the release build makes exact_match again with
the partitions' 10 ps repair margin. RTL freeze: declared at commit
24c451d, with the RTL as last changed in commit 7256892; the base RTL has
not changed since. `signoff/pending` is empty.

The figures below come from run r8 (Runs, the run table): one uninterrupted
`make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 SIGNOFF_JOBS=3
SIGNOFF_FLAGS=--record VIEW_VARIANTS=base` on a clean clone of commit
0374980, with `build/` empty, in 5 h 28 min (01:58 to 07:26 UTC on
2026-12-24); every level gave SIGNOFF PASS, `make checks` passed and the
base's hand-off views were built. At that commit `make signoff` covered
the base alone. The later commits add the revisions to it; they
change no file that a base stage or a base sign-off configuration reads,
and `scripts/checks/scan_shift.py` gained only a `--work` option that the
base's checks do not use. Every sign-off figure of r8 equals
that of run r1 (a build continued across commits bb80069 to 8122c90), so
the flow repeats exactly at fixed thread counts.

## Targets and results

| target | limit | measured (run r8) | source |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | bank PASS, merge PASS, engine PASS | `signoff run` on each level |
| core clock, setup at SS | slack >= 0 at 1.176 ns | bank +35.4 ps, merge +15.5 ps, engine +19.4 ps | same |
| hold, worst corner | slack >= 0 | bank +9.2 ps, merge +7.6 ps, engine +19.7 ps | same |
| flat timing across the levels | slack >= 0, both corners and modes | every row passes; worst hold +3.6 ps at FF inside merge, bank to engine +13.6 ps, merge to bank +37.1 ps; worst setup +28.3 ps | `scripts/checks/flat_timing.tcl` |
| throughput | 1.0 record/cycle | 1.0 | bench, every sign-off run |
| latency, event beat to egress | 21 cycles | 19 | same |
| coverage, lines and branches | 90% | passes at every level | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass at every level | sign-off `mutants` |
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
| four-state reset | no control output unknown after reset | passes | `scripts/checks/reset_xcheck.py` |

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
out taps and filler. Hold cells among them: bank 1,560, merge 3,075, top
6,740. The top's count doubled from 3,394 on the build before, because its
first ECO round repairs hold to a 30 ps margin (run record "The top's second ECO round").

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
gone, the build starts again from empty.

The test command passed on a clean clone of commit c0d6549 with an empty
HOME and `SIGNOFF_JOBS=2` in 858 s (Runs, the run table). Later commits
change the ECO scripts, the revision bench and the revisions' sign-off
configurations. It passed on a clean clone of commit 965fbcd with
`SIGNOFF_JOBS=4` in 499 s, on a clean clone of commit 8bafdc0 (which
holds the Makefile's stamp and ordering fixes) with `SIGNOFF_JOBS=4` in
867 s, beside a full build on the same machine, and on a clean clone of
commit 01feab0 (the ECO repair's exit margin, flat timing of the
revisions) in 596 s, and on a clean clone of commit dfe603d (the revised
tops' own make) in 484 s. It passed on a clean clone of commit 3b3cd59, the
release build's commit (the resumable build and the bench's freed-slot
step), in 601 s beside that build; later commits change documents only.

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

Each revision is built by its functional ECO stage on run r8's base
databases, in clones whose build folders took r8's results
(run records "Revision exact_match on the routed bank",
"Revision exact_match on the routed merge" and "Revisions on the routed top"). Figures are from the sign-off runs named in
the last column; crossed_quote changes only the top, so its partitions are
the base's.

| revision, level | cells added | moved | resized | removed | nets rerouted | setup, hold (ps) | sign-off |
| --- | --- | --- | --- | --- | --- | --- | --- |
| exact_match, merge | 754 | 0 | 0 | 829 | 4,449 | +14.8, +6.3 | `--release` at b4da770: SIGNOFF PASS |
| exact_match, bank | 1,235 | 0 | 0 | 677 | 5,546 | +4.4, +9.2 | `--release` at b4da770: SIGNOFF PASS (mutants 26 of 30) |
| exact_match, engine | 40 | 0 | 2 | 15 | 311 | +29.1, +18.0 | `--record`, then `--release` at 123e33c: SIGNOFF PASS |
| crossed_quote, engine | 1,897 | 12 | 45 | 912 | 6,138 | +0.5, +16.8 | `--record`, then `--release` at 123e33c: SIGNOFF PASS |

Both revised tops read 203.2 mW at TT on the workload with the partitions'
power, and 1.93% of static drop. Flat timing across the levels
(`scripts/checks/flat_timing.tcl` on the release runs, now part of `make
checks-revisions`) passes for crossed_quote (worst setup +0.5 ps, worst
hold +3.6 ps at FF inside merge) and fails for exact_match: -1.0 ps of
setup at SS inside `u_bank1`, on a path that reads +4.4 ps in the bank's
own run (run record "Flat timing of the revised tops"). Scan shift passes on every revised level,
and the hand-off views of both revisions were built in those clones (`make
views-exact_match`, `make views-crossed_quote`). Nets rerouted are
sign-off's count; the stage's own count for the tops was 347 and 5,705
before repair.

## Release 1.0

Release 1.0 is built by one `make signoff` of commit 3b3cd59 from an empty
build:

    make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
        ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

It started at 22:09 UTC on 2026-12-24 and had not ended at 02:22 UTC,
when this was written (run record "Release 1.0 build"). By then the base
partitions and the base top were built (the top's second ECO round at
3 h 50 min), bank and merge had given SIGNOFF PASS with their recorded
figures unchanged, and exact_match's merge had given SIGNOFF PASS with the
10 ps repair margin (setup +15.0 ps, hold +10.3 ps). The base top's
sign-off, exact_match's bank repair and crossed_quote's top ECO were
running; exact_match's top, both revised tops' sign-off, the checks and
the hand-off views had not started.

The build continues with the same command on the same build folder. If
that folder is gone, it starts again from empty. Once every level of a
variant has passed, `make signoff SIGNOFF_FLAGS=--release` on the same
build, at a commit that changes documents only (the renewed
`runs/signoff.csv`), runs `signoff run --release` on each level and the
project's checks again; the README then records the release, its cell
counts, its ECO table and its stage times.

## Open

- exact_match misses flat timing by 1.0 ps of setup at SS inside
  `u_bank1` (`read_meta[109]` to `u_window.visible[9]`), although the
  bank's own sign-off reads +4.4 ps and every sign-off run of the revision
  passes. A partition's paths read 4 to 6 ps worse flat, with the top's
  tree at its clock pin, and the bank's ECO repair ended at any positive
  slack. Revised partitions now repair to 10 ps (commit 2987367 and
  after). Tried on exact_match's bank, one round took its setup from
  +4.4 to +39.6 ps; that bank alone passes every sign-off check but
  `record`, and flat timing with it passes (worst setup +34.2 ps). The
  signed-off exact_match layouts are the earlier ones. The release build
  makes the revision again with the margin; until it has passed flat
  timing there, this stays open.
- Release 1.0 is not made. Its build (commit 3b3cd59, run record "Release 1.0 build")
  had not ended when this was written; it is continued with the same
  `make` command on the same build folder, at that commit or at one that
  changes documents only. Then `signoff run --release` runs on every level
  and the README records the release.
- The revisions' ECO routes stay slow. The router's first two passes take
  the whole die apart and route it again on any change (a probe on the
  unchanged bank made 87 violations of its own), so exact_match's bank
  route and every detailed route of a revised top cost two whole-die
  passes. Giving the global route the other nets' usage changed nothing
  (9,479 violations after the first pass, 9,561 with it). Holding the
  unchanged nets out of the router was not built
  (run record "The release run's critical path").
- merge's setup slack is +15.5 ps at SS, against +38.6 ps before the denser
  M5 straps and the rebuilt tree. The worst path, read in r8's sign-off
  report, is an ingress input (`evt_tdata[244]` to
  `u_event.port_tdata[244]`): three hold delay cells (`HB4xp67`, about
  350 ps together) stand on it for the input's minimum delay, and the
  capture register's clock arrives 282 ps after the edge through four
  delay buffers of the register tree. Why the slack moved between the two
  builds was not studied.
- The kit has one set of extraction rules, so the hand-off SPEF of each
  corner is the one extraction.
