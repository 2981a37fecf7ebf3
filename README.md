# Guimbard-AJE as-of join engine

The as-of join engine enriches a stream of trades (events) with the latest
quote (reference) for the same key at the trade's timestamp. It is one engine
of a market-data enrichment accelerator, built in ASAP7 for an 850 MHz core
clock as a two-level hierarchy: the top level `engine` holds one `merge`
partition, which orders the two ingress streams and hashes the keys, and four
`bank` partitions, each a two-way, 256-set latest-record store with a
forwarding window. The top checks the tolerance and restores event order in a
64-entry egress buffer. There are 30 SRAM macros.

![bank partition after placement](doc/images/bank_placed.png)

The picture shows one `bank` after detailed placement: the two quote macros at
the sides, the two metadata macros at the top, and the read-data registers and
forwarding decision between their pin edges (run of commit 6e67336). The
top placed on provisional partition views is in `doc/images/engine_placed.png`
and merge in `doc/images/merge_placed.png`.

**Status: not signed off.** Every level is placed at 1.176 ns. The bank's
clock tree is built and its routing was started; merge's clock tree misses
hold (see `runs/c1_partition_cts.rst`). No level has a routed database, so
sign-off has run only on the RTL (bench, coverage, mutants) and on the
constraints (early checks). `signoff/pending` lists each open item.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock | 1.176 ns | bank and merge WNS 0 ps at SS after placement, ideal clocks | flow placement, commit 6e67336 |
| setup and hold at SS and FF, 5% OCV, signed off | slack >= 0 | not run: no routed database | |
| throughput | 1.0 record/cycle | 1.0 | `signoff run signoff/engine.toml --only bench`, commit 7256892 |
| latency, event beat to egress | 21 cycles | 19 | same run |
| coverage, lines and branches | 90% | 100% lines, 99.5% branches | `--only coverage`, commit 7256892 |
| mutants | 26 of 30, 14 of 20 control | engine 30 and 19, bank 26 and 20, merge passes | `--only mutants`, commit 537f88b |
| outline | 1.6:1 | 400.032 x 250.020 um, 1.6000:1 (top plan on partition stand-ins) | `scripts/checks/targets.py`, engine floorplan |
| plain channels | <= 12 um | 6.210, 10.692, 6.048 um | same |
| bank utilization (routed) | 46% | 40.1% placed, about 44% with 10% growth | `scripts/checks/floorplan_check.py bank` |
| merge utilization (routed) | 48% | 43.8% placed, about 48% with 10% growth | `scripts/checks/floorplan_check.py merge` |
| SLVT share | <= 32% of cells | bank 10.4%, merge 9.6%, engine 5.0% | placement reports |
| reserved M7 tracks | every third empty | clear on the top's floorplan | `flow/engine/check_tracks.tcl` |
| clock insertion delay at SS | <= 400 ps | 369 to 488 ps at the top on stand-ins | engine clock tree on stand-ins; open |
| static IR drop | 3% (engine 2.0, partitions 1.0) | not run | |
| DRC, LVS | no class beyond a stock block's | not run | |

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

Other targets: `make bank-place`, `make merge-place`, `make engine-place` and
the other stages of each level (`flow/Makefile.partition`,
`flow/Makefile.engine`); `make model` for the protocol models.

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

- Clock trees of merge and the top, routing, GDS, partition views and sign-off
  of every level. merge's tree misses hold at its ingress registers
  (`runs/c1_partition_cts.rst`); bank's routing was started.
- The top's floorplan was sized on 150 um bank stand-ins; the banks place at
  127.7 um. The outline is not frozen; the specification's Floorplan section
  gives the derivation that fixes it.
- Flat timing, scan shift at the top, IR drop and clock latency rows of the
  own checks wait for routed databases.
- `signoff/pending` lists every open sign-off item with its reason.
