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

**Status: not signed off.** bank and merge sign off (SIGNOFF PASS) on the
ECO databases of the release candidate run. The top's first ECO round
fails hold at sign-off (-16.0 ps at FF on 12 paths from `u_bank1`'s result
outputs into `u_result_capture1`), and its second round (variant `hold`,
commit 8514cc1) is being built. The functional revisions pass
their benches on their patched RTL, but their routed ECO databases are not
finished (see Open). RTL freeze: declared at commit 24c451d, with the RTL
as last changed in commit 7256892; the base RTL has not changed since.
`signoff/pending` lists every open item with its figure.

The figures below come from the release candidate run r1: a clean clone of
commit bb80069 built with `make -j3 signoff PARTITION_CORES=7
ENGINE_THREADS=10 SIGNOFF_JOBS=3`, whose partition ECO stage was run again
at commit 61aca04 after merge's port skew miss (`runs/c8_merge_grid.rst`),
and whose top was built on those partitions' views.

## Targets and results

| target | limit | measured | source |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | bank PASS; merge PASS; engine: first ECO round misses hold (see Open), second round not yet signed off | `signoff run` on each level (run r1, `runs/README.rst`) |
| core clock, setup at SS | slack >= 0 at 1.176 ns | bank +35.4 ps, merge +15.5 ps, engine +20.1 ps (first round, on its extraction) | same |
| hold, worst corner | slack >= 0 | bank +9.2 ps, merge +7.6 ps, engine -16.0 ps (first round) | same |
| flat timing across the levels | slack >= 0, both corners and modes | not run on r1 | `scripts/checks/flat_timing.tcl` |
| throughput | 1.0 record/cycle | 1.0 | bench, every sign-off run |
| latency, event beat to egress | 21 cycles | 19 | same |
| coverage, lines and branches | 90% | passes at every level | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass at every level | sign-off `mutants` |
| outline | 1.6:1, 100,230 to 100,235 um2 | 400.464 x 250.290 um, 100,232 um2, 1.6000:1 | `targets.py`, sign-off goals |
| plain channels | <= 12 um | 6.048, 10.584, 6.048 um | `targets.py` |
| bank utilization (routed) | 46% +- 0.5 | 45.8% | `floorplan_check.py bank` (r1) |
| merge utilization (routed) | 48% +- 0.5 | 48.1% | `floorplan_check.py merge` (r1) |
| pin sides, macro orientation, routing layers, chains | as planned | pass at every level | `floorplan_check.py` |
| SLVT share | <= 32% of cells | 8.4% over the block | `targets.py` |
| reserved M7 tracks | every third free | clear | `targets.py`, `check_tracks.tcl` |
| clock insertion at SS | partitions <= 400 ps; top <= 650 ps (derived) | bank 273 ps, merge 274 ps; top not measured on r1 | sign-off `clocks` (r1) |
| clock skew | recorded | bank 45 ps, merge 80 ps | same |
| clock slew at TT | <= 60 ps | bank 44.9 ps, merge 33.2 ps | sign-off `clocks` (r1) |
| static IR drop | partitions 1.0%, engine 2.0% | bank 0.81%, merge 0.70%, engine passed in the first round's stopped run | sign-off `ir` (r1) |
| DRC, LVS | no class beyond a stock block's | pass at every level | sign-off |
| scan shift | every chain | passes at every level | `scripts/checks/scan_shift.py` |
| four-state reset | no control output unknown after reset | passes | `scripts/checks/reset_xcheck.py` |

The full targets table in `runs/targets.rst` is from the build before r1; `targets.py` has not run on r1.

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

- The top: hold at sign-off misses by 16.0 ps at FF on the first ECO
  round's database, on 12 paths from `u_bank1`'s result outputs into
  `u_result_capture1`. The round repaired hold to a 30 ps margin on its
  estimates (3,824 cells changed) and then routed every data net again,
  and the reroute moved these short paths. A second round on the first
  round's own extraction, which routes only the nets that it changes, is
  in the flow (`make engine-hold`, variant `hold`) and is what sign-off
  reads. Its result is not in this table yet.
- Flat timing and `targets.py` have not run on the release candidate
  build. On the build before it, flat timing missed hold at FF by 1.2 ps
  and 5.7 ps.
- The functional revisions: both pass their benches on the patched RTL, and
  the plan's review findings are in the design review. Their routed ECO
  stage (`make eco-NAME-LEVEL`) takes exact_match into the routed
  databases of bank and merge of the build before r1 (commit d078089),
  with one repair round on the extracted routes after the detailed route.
  The sign-off subset lock, design, equiv, frozen and slack passes on both
  (bank setup +23.1 ps at SS and hold +13.7 ps at FF, merge +39.3 ps and
  +11.0 ps, at most one existing cell moved; `runs/revision_eco_bank.rst`,
  `runs/revision_eco_merge.rst`). The rest of their sign-off was not run,
  and they were not run on the r1 databases. On the top (crossed_quote) the
  incremental global route crashed and has not been run again
  (`runs/revision_eco_top.rst`), and exact_match has not been taken into
  the top. Neither revision has a signed-off database, and their hand-off
  views are not built.
- `make views` writes the hand-off views of every level, the top's own LEF
  and Liberty among them. The kit has one set of extraction rules, so the
  SPEF of each corner is the one extraction. The views of the release
  candidate have not been written yet.
- Hold cells: bank 1,560, merge 3,075; the top's first round added about
  3,800 to its 3,394.
- Release 1.0 has not been made.
