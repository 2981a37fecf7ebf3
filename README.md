# Guimbard-AJE as-of join engine

The as-of join engine enriches a stream of trades (events) with the latest
quote (reference) for the same key at the trade's timestamp. It is one engine
of a market-data enrichment accelerator, built in ASAP7 for an 850 MHz core
clock as a two-level hierarchy: the top level `engine` holds one `merge`
partition, which orders the two ingress streams and hashes the keys, and four
`bank` partitions, each a two-way, 256-set latest-record store with a
forwarding window. The top checks the tolerance and restores event order in a
64-entry egress buffer. There are 30 SRAM macros.

![bank partition, routed](doc/images/bank_routed.png)

The picture shows one `bank` after its routed ECO: the two quote macros at
the sides, the two metadata macros at the top and the logic between their
pin edges, with the routing drawn over them (the flow's final routing
picture of the ECO database, resized; commit ca321c0). merge routed is in
`doc/images/merge_routed.png`, the top in `doc/images/engine_routed.png`.

**Status: not signed off.** RTL freeze: declared at commit 24c451d, with
the RTL as last changed in commit 7256892; no RTL change has been made
since, and a later one needs a reason from a report, a review or a failing
test. All three levels are routed with no violation left and written to
GDS: both partitions through their routed ECO and views, the top on the
routed partitions' views. bank's full sign-off fails only the TT clock slew
limit, by 0.7 ps on 2 pins; merge's is OPEN (setup -5.6 ps on one input
path, TT clock slew on a split leaf, one unbuffered scan input).
The top routed clean and its GDS was written at the end of this pass, but its full sign-off, flat timing, the top's scan shift and the targets script were not run on it. `signoff/pending` lists every open item with its figure, and
the Open list below says what is left.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | slack >= 0 at 1.176 ns | bank +38.0 ps, merge -5.6 ps (1 endpoint); top +64.3 ps in the flow's report | full sign-off runs e5 (`runs/README.rst`), commit ca321c0; top run r6, commit d1f37dd |
| hold at FF | slack >= 0 | bank +13.7 ps, merge +3.3 ps; top -2.4 ps in the flow's report | same |
| throughput | 1.0 record/cycle | 1.0 | bench, every sign-off run |
| latency, event beat to egress | 21 cycles | 19 | same |
| coverage, lines and branches | 90% | 100% lines, 99.5% branches | `--only coverage`, commit 7256892; passes in every full run |
| mutants | 26 of 30, 14 of 20 control | pass at bank and merge | full runs e5 |
| outline | 1.6:1 | 400.464 x 250.290 um, 1.6000:1 | top floorplan |
| plain channels | <= 12 um | 6.048, 10.584, 6.048 um | same |
| bank utilization (routed) | 46% | 46.3% | `scripts/checks/floorplan_check.py bank` on the ECO database |
| merge utilization (routed) | 48% | 52.5% | `scripts/checks/floorplan_check.py merge` on the ECO database |
| SLVT share | <= 32% of cells | not run on this pass's databases (7.5% on the last pass's, `runs/targets.rst`) | `scripts/checks/targets.py` |
| reserved M7 tracks | every third free | clear on the routed top | `flow/engine/check_tracks.tcl`, run r6 |
| clock insertion at SS | <= 400 ps | bank 277 ps, merge 278 ps (mean); top registers about 330 to 700 ps | sign-off e5; the top's tree step |
| clock skew | recorded | bank 80 ps, merge 86 ps | sign-off e5 |
| static IR drop | partitions 1.0%, engine 2.0% | bank 0.72%, merge 0.86%; top 1.80% in the flow's own analysis, not sign-off's | sign-off e5; run r6 |
| DRC, LVS | no class beyond a stock block's | bank and merge pass; top not run | sign-off e5 |
| scan shift | every chain | bank and merge pass on their ECO databases; routed top not run | `scripts/checks/scan_shift.py` |
| four-state reset | no control output unknown after reset | passes (commit ca321c0 tree) | `scripts/checks/reset_xcheck.py` |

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

- The top's full sign-off, flat timing across the levels, the top's scan
  shift and the targets script were not run on the routed top.
- The top's clock tree misses the 400 ps insertion cap: the tree builder
  pads the top's registers and the partition pins to the partitions' own
  insertion (about 280 ps), so the top's registers are clocked at about
  330 to 700 ps at SS (`runs/c4_top_tree.rst`). Meeting the cap needs
  shallower partition trees as well as a faster top trunk.
- bank: TT clock slew 60.7 ps on 2 pins (limit 60). merge: setup -5.6 ps on
  one input path, TT clock slew 68.7 ps on a leaf that the ECO split, and
  `scan_in[0]` unbuffered (the ECO buffers only the scan outputs).
- Both partitions are above their utilization targets (46.3% and 52.5%).
- The top's ECO stage (`engine-eco`) is not in the sign-off chain and was not
  run on this pass's top.
- The functional revisions' ECO stage (`make eco-NAME-LEVEL`) has taken
  exact_match into bank's routed database with equivalence, frozen kinds
  and design passing, but setup misses by 598 ps at SS, because repair runs
  on placement estimates (`runs/revision_eco_bank.rst`). merge was not run,
  and on the top (crossed_quote) the incremental global route crashed
  (`runs/revision_eco_top.rst`).
- `signoff/pending` lists every open sign-off item with its figure.
