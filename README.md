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

The picture is the routed top after its ECO stage (the flow's final routing
picture, resized; commit de1c0bb on the partition views of commit d078089):
merge is the strip on the west edge, the four banks stand in two rows on
either side of the spine, and the east strip holds the top's own logic and
the six egress macros. The partitions are drawn as their abstracts. Their
own pictures are `doc/images/bank_routed.png` and
`doc/images/merge_routed.png` (from an earlier build, commit ca321c0).

**Status: not signed off.** bank signs off (SIGNOFF PASS). The top passes
every one of its own checks and is open only because merge is not signed
off. merge is open on two items: clock slew at TT (75.6 ps against 60 ps on
7 flip-flops of one leaf that its ECO split) and static IR drop (1.24%
against its 1.0% share). Flat timing misses 2 of its 56 rows by 1.2 and
5.7 ps of hold at FF. The functional revisions pass their benches on their
patched RTL, but their routed ECO databases are not finished (see Open).
RTL freeze: declared at commit 24c451d, with the RTL as last changed in
commit 7256892; the base RTL has not changed since. `signoff/pending` lists
every open item with its figure.

The figures below come from one build of this pass, not from a single
`make signoff` run from a clean checkout: bank and merge through their ECO
databases of commit d078089 (bank synthesized at 1d875df, merge at
5cd804f), and the top on those views through its ECO stage at commit
de1c0bb. Commit de1c0bb also changed the partitions' ECO clock split, which
has not been built into them, so a clean `make signoff` will run their ECO
stage again.

## Targets and results

| target | limit | measured | source |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | bank PASS; merge FAIL (clocks, IR); engine FAIL on levels alone (29 groups pass; merge is not signed off), now a pending row | `signoff run` on each level (runs e6 and s2, `runs/README.rst`) |
| core clock, setup at SS | slack >= 0 at 1.176 ns | bank +34.4 ps, merge +38.6 ps, engine +52.4 ps | same |
| hold, worst corner | slack >= 0 | bank +14.0 ps, merge +7.0 ps, engine +3.0 ps | same |
| flat timing across the levels | slack >= 0, both corners and modes | 54 of 56 rows pass; hold at FF -1.2 ps bank to engine, -5.7 ps `egress_tready` to a top register | `scripts/checks/flat_timing.tcl` |
| throughput | 1.0 record/cycle | 1.0 | bench, every sign-off run |
| latency, event beat to egress | 21 cycles | 19 | same |
| coverage, lines and branches | 90% | passes at every level | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass at every level | sign-off `mutants` |
| outline | 1.6:1, 100,230 to 100,235 um2 | 400.464 x 250.290 um, 100,232 um2, 1.6000:1 | `targets.py`, sign-off goals |
| plain channels | <= 12 um | 6.048, 10.584, 6.048 um | `targets.py` |
| bank utilization (routed) | 46% +- 0.5 | 45.8% | `floorplan_check.py bank` |
| merge utilization (routed) | 48% +- 0.5 | 48.0% (merge widened to 39.312 um) | `floorplan_check.py merge` |
| pin sides, macro orientation, routing layers, chains | as planned | pass at every level | `floorplan_check.py` |
| SLVT share | <= 32% of cells | 8.4% over the block | `targets.py` |
| reserved M7 tracks | every third free | clear | `targets.py`, `check_tracks.tcl` |
| clock insertion at SS | partitions <= 400 ps; top <= 650 ps (derived) | bank 273 ps, merge 274 ps, engine 579 ps | `targets.py` from sign-off |
| clock skew | recorded | bank 65 ps, merge 96 ps, engine 94 ps | same |
| clock slew at TT | <= 60 ps | bank and engine pass; merge 75.6 ps on 7 pins | sign-off `clocks` |
| static IR drop | partitions 1.0%, engine 2.0% | bank 0.81%, merge 1.24%, engine 1.93% | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | pass at every level | sign-off |
| scan shift | every chain | passes at every level | `scripts/checks/scan_shift.py` |
| four-state reset | no control output unknown after reset | passes | `scripts/checks/reset_xcheck.py` |

The full targets table is in `runs/targets.rst`.

## Cell counts

| level | planned | synthesis | placed (routed ECO database) |
| --- | --- | --- | --- |
| bank (each of four) | 25,000 | 14,152 | 16,628 |
| merge | 18,000 | 15,785 | 21,667 |
| engine, own logic | 10,000 | 11,651 | 17,732 |
| block | about 128,000 | 84,044 | 105,911 |

The planned figure assumed banks of 25,000 cells; with the window at its
deepest accepted depth the block synthesizes to about 84,000 cells, and the
specification (Latency and throughput) states that size. Placed counts leave
out taps and filler. Hold cells among them: bank 1,561, merge 3,037, top
3,394 (`runs/c7_scan_restitch.rst`).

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

The revisions are kept as patches in `eco/NAME/` and never change the base's
files. `make eco-NAME-src` writes the patched tree to `build/eco/NAME/src`;
after editing that tree, `make eco-NAME-patches` regenerates its cases and
rewrites the patches. `make eco-function` runs the bench of every revision
configuration in `signoff/eco/`.

`make signoff` builds every level to GDS (partitions through their routed
ECO and views, then the top), runs the sign-off command on each level and
then the project's own checks (`make checks`). It takes several hours.
Each stage runs again only when the content of its inputs changes.

`build/` is where every result goes; it may be a link to a cache folder.

The test command passed on a clean clone of commit 97afa3a with an empty
HOME in 673 s (`runs/README.rst`).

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
| `scripts/checks/` | the project's own checks: floorplan and scan, four-state reset, scan shift, flat timing, targets |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and records |
| `tests/` | test inputs (`cases/`) and fault inputs for the own checks (`faults/`) |
| `eco/` | the functional revisions as patches on the base, and their design files |

## Open

- merge: clock slew at TT of 75.6 ps on 7 flip-flops of one leaf that its
  ECO split around a single new buffer. The split now groups far sinks
  within 30 um (commit de1c0bb), which on that database leaves 23 um of
  wire at most; it has not been built into merge yet.
- merge: static IR drop of 1.24% against 1.0%, at a column of six BUFx24 of
  the clock tree's delay chain stacked in adjacent rows. It was 0.86% before
  merge was widened and its tree rebuilt. Spreading the delay chain or
  denser straps over it is the next fix; neither has been tried.
- The top is open only on the levels check, because merge is not signed
  off.
- Flat timing: hold at FF misses by 1.2 ps (bank to engine) and 5.7 ps (the
  top's input `egress_tready`). The top's own sign-off on the partition
  views passes both, so the views read these paths about 6 ps better than
  the flat netlists. A larger hold margin in the top's ECO stage would cover
  it; it has not been run.
- Hold cells fell by a fifth in bank and a quarter in merge, but not at the
  top (3,394), where paths from the partitions' outputs into the top's
  registers took 1,239 of them. The remaining partition hold cells follow
  the trees' skew (65 to 96 ps).
- The functional revisions: both pass their benches on the patched RTL, and
  the plan's review findings are in the design review. Their routed ECO
  stage (`make eco-NAME-LEVEL`) takes exact_match into bank's routed
  database with equivalence, the frozen checks and setup and hold at every
  corner passing (setup +23.1 ps at SS, hold +13.7 ps at FF, no cell moved),
  after one repair round on the extracted routes
  (`runs/revision_eco_bank.rst`). merge's run is recorded in
  `runs/revision_eco_merge.rst`. On the top (crossed_quote) the incremental
  global route crashed and has not been run again
  (`runs/revision_eco_top.rst`). Neither revision has a signed-off
  database, and the hand-off views of the revisions are not built.
- The top has no timing view or abstract of its own, and the partitions'
  SPEF is written once (one extraction), not per corner.
- Release 1.0 has not been made: no `make signoff` from a clean checkout was
  run in this pass.

