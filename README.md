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

The picture is the routed top after its ECO check, from build f1 (the
flow's final routing picture, resized as `make readme-picture` does):
merge is the strip on the west edge, the four banks stand in two rows on
either side of the spine, and the east strip holds the top's own logic and
the six egress macros. The partitions are drawn as their abstracts. Their
own pictures are `doc/images/merge_routed.png` and
`doc/images/bank_routed.png` (build f1's routed ECO databases). The top
revised by crossed_quote, `doc/images/engine_crossed_quote_routed.png`, is
release 1.0's, on the earlier dispatch-pin order: build f1 has not built
it.

**Status: not signed off.** The build that is to sign the design off,
build g1, is one `make signoff` from an empty folder in a clean clone of
commit 9829ac2 (merge's dispatch pins facing their banks, the top's check
repairing the inputs into the partitions to their flat hold, the ECO
repair sizing only from its second round), with the command of section
Releases at `make -j4`; it started at 13:02 UTC on 2026-12-27. By 18:57
UTC it had given SIGNOFF PASS (`--record`) for bank, merge and the top,
for exact_match's bank and merge, each with the same figures as build
f1's run of that level, and for crossed_quote's top (setup +23.0 ps at
SS, hold +7.7 ps, 202.76 mW; 1,545 cells added, 6 moved); exact_match's
top was in sign-off when the working session ended the build. The project's
checks and the hand-off views have not run in g1. The build goes on with
the same command on the same folder at the same commit (run record
"Sign-off build g1"). The figures in the tables below are build f1's, a
record of the same layout that does not sign the design off: f1 is a
folder carried across four commits, and its crossed_quote top stopped in
its repair (run record "Inputs into merge at their flat hold", sections
Build f1 and Build f2). In f1, bank, merge and the top, and exact_match's
bank, merge and top gave SIGNOFF PASS with `--record`, and every project
check of the base passed. `signoff/pending` is empty.
Release 1.0 (commit 76816c0, on the earlier pin order) is the last
release (section Releases). RTL freeze: declared at commit 24c451d, with
the RTL as last changed in commit 7256892; the base RTL has not changed
since.

## Targets and results

| target | limit | measured (build f1, base) | source |
| --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | bank PASS, merge PASS, engine PASS | `signoff run` on each level |
| core clock, setup at SS | slack >= 0 at 1.176 ns | bank +35.4 ps, merge +69.9 ps, engine +63.9 ps | same |
| hold, worst corner | slack >= 0 | bank +9.2 ps, merge +7.8 ps, engine +7.1 ps | same |
| flat timing across the levels | slack >= 0, both corners and modes | every row passes; worst hold +0.8 ps at SS on `scan_in[14]` into the top, +6.2 ps at FF inside merge, bank to top +13.3 ps; worst setup +23.4 ps | `scripts/checks/flat_timing.tcl` |
| throughput | 1.0 record/cycle | 1.0 | bench, every sign-off run |
| latency, event beat to egress | 21 cycles | 19 | same |
| coverage, lines and branches | 90% | passes at every level | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 control | pass at every level (bank 27 of 30) | sign-off `mutants` |
| outline | 1.6:1, 100,230 to 100,235 um2 | 400.464 x 250.290 um, 100,232 um2, 1.6000:1 | `targets.py`, sign-off goals |
| plain channels | <= 12 um | 6.048, 10.584, 6.048 um | `targets.py` |
| bank utilization (routed) | 46% +- 0.5 | 45.8% | `floorplan_check.py bank` |
| merge utilization (routed) | 48% +- 0.5 | 47.9% | `floorplan_check.py merge` |
| pin sides, macro orientation, routing layers, chains, bus halves | as planned | pass at every level | `floorplan_check.py` |
| SLVT share | <= 32% of cells | 8.4% over the block | `targets.py` |
| reserved M7 tracks | every third free | clear | `targets.py`, `check_tracks.tcl` |
| clock insertion at SS | partitions <= 400 ps; top <= 650 ps (derived) | bank 273 ps, merge 264 ps, engine 549 ps | `targets.py` from sign-off |
| clock skew | recorded | bank 45 ps, merge 65 ps, engine 49 ps | same |
| port skew at SS | <= 58.8 ps | bank 22 ps, merge 32 ps, engine 35 ps | sign-off `clocks` |
| clock slew at TT | <= 60 ps | bank 44.9 ps, merge 32.9 ps, engine 28.7 ps | sign-off `clocks` |
| static IR drop | partitions 1.0%, engine 2.0% | bank 0.81%, merge 0.70%, engine 1.93% | sign-off `ir` |
| power at TT, workload | recorded | bank 25.59 mW, merge 57.43 mW, engine 202.67 mW (block) | sign-off `power` |
| DRC, LVS | no class beyond a stock block's | pass at every level | sign-off |
| scan shift | every chain | passes at every level | `scripts/checks/scan_shift.py` |
| four-state reset | no control output unknown after reset | passes on the base RTL and on each revision's patched RTL | `scripts/checks/reset_xcheck.py` |

Bank's netlist and layout are release 1.0's: every figure that its
sign-off records equals release 1.0's row. The full targets table is the
run record "Targets table".

## Cell counts

| level | planned | synthesis | placed (final database) |
| --- | --- | --- | --- |
| bank (each of four) | 25,000 | 14,152 | 16,627 |
| merge | 18,000 | 15,785 | 21,738 |
| engine, own logic | 10,000 | 11,651 | 17,157 |
| block | about 128,000 | 84,044 | 105,403 |

The planned figure assumed banks of 25,000 cells; with the window at its
deepest accepted depth the block synthesizes to about 84,000 cells, and the
specification (Latency and throughput) states that size. Placed counts leave
out taps and filler. Hold cells among them (build f1): bank 1,560, merge
3,131, top 2,833, of which 125 pad the inputs into merge to their flat
hold (section Inputs into the partitions at their flat hold). Run d1's
top, the same layout without those 125, has its 2,708 counted by endpoint
class in the run record "merge's dispatch buses facing their banks"
(`runs/scripts/hold_census.sh`).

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
clean clone of commit 9829ac2 in 778 s, at nice 10 beside build g1 on the
same machine; later commits change documents only. Earlier
passes are listed at the end of the run table (`runs/README.rst`).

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
databases of the same build: the partitions' routed ECO and the top's ECO
check. crossed_quote changes only the top, so its partitions are the
base's. The figures are sign-off's, read from the reports of build f1's
`--record` runs (the figures that `runs/scripts/release_table.py` prints;
the script stops on the revised tops' missing reports); moved cells stand against
the specification's limit of 200 per level, and nets rerouted is
sign-off's count.

| revision, level | verdict | setup at SS (ps) | hold, worst corner (ps) | placed cells | cells added | moved (limit 200) | resized | removed | nets rerouted |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| exact_match, bank | SIGNOFF PASS | +36.7 | +12.8 | 17,188 | 1,238 | 0 | 1 | 677 | 5,566 |
| exact_match, merge | SIGNOFF PASS | +67.6 | +10.4 | 21,652 | 745 | 0 | 0 | 831 | 4,381 |
| exact_match, engine | SIGNOFF PASS | +63.8 | +7.0 | 17,189 | 47 | 0 | 0 | 15 | 356 |
| crossed_quote, engine | not signed off in f1 | | | | | | | | |

exact_match's top signed off at 12:26 (`--record`, sign-off from 10:52):
setup +63.8 ps at SS, hold +7.0 ps, 202.83 mW at TT, 1.93% of static
drop. Its repair's first extraction read +61.6 ps of setup and +4.3 ps of hold,
under the 5 ps exit margin, and its first round added 7 cells; its second
read +4.99 ps and added 1; its third read +61.65 ps and +5.02 ps and ended
the repair.

In build f1 crossed_quote's top repair stopped in its second round: its
first round read -148.9 ps of setup and -45.4 ps of hold on the patched
and routed top and added 47 cells, and the second round's setup repair
failed to rebuffer the driver `eco_cell_568/Y` (RSZ-0075) and stopped
with RSZ-0074, no global route tree for net `_02978_` ("found route to 1
pins, expected 2"), as the same top's second round had in the release 1.1
build. A round 2 whose setup repair only sizes (`vt_swap,sizeup`) ran
through from f1's round-1 database, and its round 3 read +23.0 ps of
setup and +6.2 ps of hold at extraction. The repair therefore sizes only
from its second round on (commit c7408db); build g1 is the first build
with it. In release 1.0 crossed_quote's top met setup by +0.5 ps, and by
+13.7 ps in the release 1.1 build, with the revised tops' repair ending at
10 ps; its margin on the new base is build g1's to give.

Every ECO script and patch in `eco/` and `flow/` runs in the build; the
new dispatch-pin order made none of them unneeded. `runs/trials/` holds
trial patches and scripts that neither the build nor the test command
runs. Those of runs h1 to h5 (`egress_clock_advance.patch`,
`eco_small_hold_cells.patch`, `eco_port_buffers.patch`,
`partition_eco_trial.sh`, `top_margin_trial.sh`, `macro_pin_slack.tcl`)
run at commit 5733aeb on run h1's databases (run record "The top's hold
repair on routed parasitics"); those of the release 1.1 build's revised
tops (`eco_repair_round_trial.tcl`, `eco_open_nets_check.tcl`) at commit
4b061e2 on that build's databases (run record "Release 1.1 build").

Both revisions' four-state reset checks pass on their patched RTL
(`reset_xcheck.py --patch eco/NAME/rtl.patch`, in `make checks-revisions`):
run d1's checks ran them, and build f1 keeps their results, since their
inputs have not changed.

## Inputs into the partitions at their flat hold

The port budgets count from the mean clock arrival at the block's
registers. In the top's own runs the partitions are abstracts, so that
mean is the top's registers' (352.8 ps at FF in run d1); timed flat it is
every register's, 321.6 ps. Run d1's flat timing therefore launched the
ingress inputs 31 ps earlier than the top's sign-off did, and 60 of them
missed hold at merge's port registers by up to 7.8 ps at FF
(`ref_tdata[64]`), where the top's sign-off read +27.2 ps at the merge
pin. The top's ECO check now times the inputs into the partitions flat
(`flow/engine/flat_hold.tcl`: the routed top with the partitions' routed
netlists and parasitics, func and shift at SS and FF), and its repair reads
each such input at its flat slack (`flow/engine/check.sdc`: the input's
minimum delay lowered by what the top reads better, measured once at the
corner that binds). A revised top's repair does the same with the
partitions that it is built on. In build f1 the check padded 125 inputs
with delay cells, and flat timing of the base passes, every input into a
partition at +6.2 ps of hold or more at FF. The thinnest row, +0.8 ps at
SS, is a block input into a top register (`scan_in[14]`), which the
repair does not cover. Run record "Inputs into merge at their flat hold"
gives the paths, the cause and the repair's trials.

## Dispatch pins

merge's east edge carries, north to south, `dispatch0` and `dispatch2` to
the north bank row (`u_bank0` west, `u_bank2` east), the event bus with
clock, credits and test, then `dispatch3` and `dispatch1` to the south row
(`u_bank3` east, `u_bank1` west). Each dispatch bus so leaves in the half
of the spine that faces its bank and crosses no other bus (commit b8aa887;
merge's floorplan notes, section Pins). The floorplan check holds this
(`[engine.bus_halves]` in `scripts/checks/floorplan_rules.toml`): on tops
placed on early partition views it missed on the earlier order
(`dispatch1` and `dispatch2` wholly in the wrong half) and passes on this
one, and the dispatch nets' wire at placement fell from 119,657 to
106,961 um, their vertical part from 23,732 to 11,037 um (run record
"merge's dispatch buses facing their banks"). Release 1.0 was laid out
with the earlier order.

## Releases

| release | commit | built by | hold cells (bank, merge, top) | power at TT (top, sign-off) | setup at SS (bank, merge, top; flat) | hold, worst corner (bank, merge, top; flat) |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 76816c0 | `make signoff` from empty, then `--release` (run record "Release 1.0 build") | 1,560, 3,075, 6,740 | 203.0 mW | +35.4, +15.5, +19.4 ps; +28.3 ps | +9.2, +7.6, +19.7 ps; +3.6 ps |
| 1.1 | not made | | | | | |

Release 1.0's revisions read, in the same order: exact_match +36.7, +15.0,
+29.1 ps of setup (flat +31.4 ps) and +12.8, +10.3, +18.0 ps of hold (flat
+2.3 ps); crossed_quote's top +0.5 ps of setup and +16.8 ps of hold (flat
+0.5 and +3.6 ps). Every level of the base and both revisions gave SIGNOFF
PASS with `signoff run --release`, and the project's checks passed, the
revisions' four-state reset aside, which the release did not run. Release
1.0 was laid out with merge's earlier dispatch-pin order. It builds from
its commit with

    make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
        ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

on a clean clone with `build/` linked to an empty folder, then the same
command with `SIGNOFF_FLAGS=--release` (run record "Release 1.0 build").
The repository holds no tag for it. Release 1.1 was not made: its build,
on the earlier pin order, was lost with its machine before its last steps
(run record "Release 1.1 build").

## The flow since release 1.0

Each of these is in the flow of builds f1 and g1; none was in release 1.0.

- The top repairs hold on sign-off's parasitics: 5 ps before routing,
  10 ps in both routed ECO rounds, the first keeping every untouched
  wire, then an ECO check that extracts the second round's result and
  repairs what is under 5 ps (run records "The top's hold repair on routed
  parasitics" and "Release 1.1 build"). The check also repairs the inputs
  into the partitions to their flat hold (section Inputs into the
  partitions at their flat hold).
- A revised level's repair ends at 10 ps of setup; hold at 10 ps in a
  partition and 5 ps at a revised top, where the checked base ends. Each
  repair round runs in its own session, nets that a round leaves without
  wires are routed again, and the repair stops if one is left.
- The partitions' fast timing views carry each output's early
  clock-to-output arc (`view_hold_arcs` in `flow/partition/views.tcl`), so
  that the top reads hold from a partition no better than flat timing.
  On run h2's layout the top then read every one of 1,196
  partition-to-top endpoints 1.4 to 24.8 ps below flat timing
  (`runs/scripts/partition_hold_spread.tcl`). The slow view keeps the
  late arcs that setup needs.
- merge's dispatch pins face their banks (section Dispatch pins).
- `make checks-revisions` runs the four-state reset check on each
  revision's patched RTL.

## Open

- The design is not signed off. Build g1 (section Status) has signed off
  six of the seven levels and not yet run the project's checks or the
  hand-off views; until it ends with SIGNOFF PASS at all seven levels and
  every project check passing, nothing below the Status line is a
  sign-off. In build f1, whose figures the tables give, crossed_quote's
  top did not sign off, and its scan shift, flat timing and hand-off
  views did not run.
- `runs/signoff.csv` holds build f1's rows for the six levels that it
  signed off; crossed_quote's top's rows are still those of the release
  1.1 build, on the earlier pin order.
- The top revised by crossed_quote in `doc/images/` is release 1.0's
  picture.
- The repair script is one file for every ECO stage, so a change made for
  one of them (the revised tops) makes all of them again: the base top's
  check and sign-off and exact_match's partitions, about 4 h.
- Release 1.1 is not made, and no `--release` round has run on the new
  dispatch-pin order.
- The cause of RSZ-0074 in crossed_quote's second repair round of the
  release 1.1 build, in the same session as its first, was not found.
  Running each round in its own session avoids the state that the first
  round leaves, at the cost of loading the database once more per round
  (about 2 min at the top). The repair's undone trial moves can destroy a
  net's wires; the repair routes such nets again and stops if one is left,
  but why the resizer leaves them was not read.
- The partitions' fast views carry early clock-to-output arcs, which are
  pessimistic by a median 12.5 ps on run h2's layout (a lumped load on a
  long top-level net), so the top repairs partition-to-top endpoints that
  flat timing would pass. Hold at SS is still read on the slow view's
  late arcs; flat timing reads it.
- The top's sign-off reads the inputs into the partitions against the
  mean clock arrival of its own registers, and flat timing against that
  of every register (31 ps earlier at FF in run d1). The flow now repairs
  those inputs to their flat hold in the top's check; the top's own runs
  still read them 31 ps better than flat timing does, which is margin
  that only flat timing shows.
- Hold cells that the routed layout does not need remain at the top. In
  run d1's census, 533 of the 643 register-to-register endpoints that
  have hold cells meet hold without them, and 7 of the 63 block-input
  endpoints, all put in on estimates before routing.
- In the partitions, the ingress, macro and scan classes are real misses
  and were left. Register-to-register cells there are mostly margin, but
  removing them lowers utilization, which sits at 45.8% (bank) and 47.9%
  (merge) against 46% and 48% +-0.5, and was not tried.
- merge's worst setup path is an ingress input at +69.9 ps (`evt_tdata[27]`
  into `u_event.port_tdata[27]`), against +15.5 ps in release 1.0, where
  its routed ECO put an `HB4xp67` on an ingress bit a few picoseconds
  under its hold margin (run record "merge's setup slack between runs e6
  and r8"). Why the routed ECO of runs d1 and f1 leaves these paths this
  much slack was not read.
- The revisions' ECO routes stay slow. The router's first two passes take
  the whole die apart and route it again on any change, so exact_match's
  bank route and every detailed route of a revised top cost two
  whole-die passes. Holding the unchanged nets out of the router was not
  built (run record "The release run's critical path").
- A make without `SIGNOFF_FLAGS`, such as `make checks` beside a
  `--record` build, rewrites the sign-off stamps with other settings, and
  the next `--record` make then runs every sign-off again (run record
  "Inputs into merge at their flat hold", section Build f1). Checks run
  beside a build need the build's `SIGNOFF_FLAGS`.
- The price encoding is assumed unsigned (specification, section
  Records); the customer's confirmation is open.
- The kit has one set of extraction rules, so the hand-off SPEF of each
  corner is the one extraction.
