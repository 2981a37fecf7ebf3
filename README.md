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
picture of the ECO database, resized; commit c909a98). merge routed is in
`doc/images/merge_routed.png`.

**Status: not signed off.** RTL freeze: declared at commit 24c451d, with
the RTL as last changed in commit 7256892; the full pass called for no RTL
change, and a later one needs a reason from a report, a review or a
failing test. Both partitions are routed, repaired by ECO on the routed
database and signed off in full, each with open items. The top is placed and
its clock tree built on the routed partitions' views, but its detailed
route stopped at 81 violations at merge's east-edge pins
(`runs/r3_top_route.rst`), so the top has no routed database and no
sign-off run, and flat timing across the levels was not run. `signoff/pending` lists every open item with its
figure.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS | slack >= 0 at 1.176 ns | bank +7.8 ps, merge +37.9 ps | full sign-off runs e3 and e2 (`runs/README.rst`), flow of commit c909a98 |
| hold at FF | slack >= 0 | bank -1.3 ps (4 scan links), merge -39.5 ps (33 scan links) | same runs |
| throughput | 1.0 record/cycle | 1.0 | bench, every sign-off run |
| latency, event beat to egress | 21 cycles | 19 | same |
| coverage, lines and branches | 90% | 100% lines, 99.5% branches | `--only coverage`, commit 7256892; passes in every full run |
| mutants | 26 of 30, 14 of 20 control | pass at every level | full runs |
| outline | 1.6:1 | 400.464 x 250.290 um, 1.6000:1 | top floorplan, commit c909a98 |
| plain channels | <= 12 um | 6.048, 10.584, 6.048 um | same |
| bank utilization (routed) | 46% | 47.6% | `scripts/checks/floorplan_check.py bank` on the ECO database |
| merge utilization (routed) | 48% | 54.8% | `scripts/checks/floorplan_check.py merge` on the ECO database |
| SLVT share | <= 32% of cells | bank 8.6%, merge 6.9%, top 4.0%, all 7.5% | `scripts/checks/targets.py` (`runs/targets.rst`) |
| reserved M7 tracks | every third free | clear after the top's tree | same |
| clock insertion at SS | <= 400 ps | bank 273 ps, merge 287 ps (mean); top registers 296 to 868 ps after the tree | sign-off; `runs/c4_top_tree.rst` |
| clock skew | recorded | bank 88 ps, merge 145 ps | sign-off |
| static IR drop | partitions 1.0%, engine 2.0% | bank 0.58%, merge 0.70% | sign-off |
| DRC, LVS | no class beyond a stock block's | bank and merge pass | sign-off |
| scan shift | every chain | bank and merge pass on their ECO databases; all 16 chains pass on the placed top | `scripts/checks/scan_shift.py` |
| four-state reset | no control output unknown after reset | passes | `scripts/checks/reset_xcheck.py` |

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
constraint check of every level.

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

## Open

- The top's detailed route stops at M6 shorts where merge's supply straps
  end beside its east-edge pins (`runs/r3_top_route.rst`). merge's pins or
  straps must move, which restarts merge at its floorplan.
- The top's clock tree misses the 400 ps insertion cap: its registers are
  clocked at 296 to 868 ps at SS, because the tree builder pads the top's
  registers and the partition pins to the partitions' own insertion
  (`runs/c4_top_tree.rst`).
- Hold after the partitions' routed ECO: the full reroute that the ECO needs
  (DRT-1231, `runs/e1_partition_eco.rst`) moves hold on short scan links,
  so bank misses by 1.3 ps and merge by 39.5 ps at FF. merge also has one
  port register 87.6 ps off the mean arrival and three slow scan-link pins.
- Both partitions are above their utilization targets. The outline stays,
  since their growth fits the east strip (specification, Outline at freeze).
- The partitions' flow SDC leaves `scan_en` timed at the functional period,
  which costs hold buffers on every scan-enable pin; the top bounds it by
  the shift period.
- `signoff/pending` lists every open sign-off item with its figure.
