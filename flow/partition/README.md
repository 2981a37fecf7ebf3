# Partition flow

The partitions `bank` and `merge` are hardened with OpenROAD-flow-scripts on
the asap7 platform. Each level has its settings in `flow/LEVEL/` and its
constraints in `constraints/LEVEL/`, and shares the scripts in this folder.
The top Makefile includes `flow/Makefile.partition`.

## Running

| target | ORFS steps | result |
| --- | --- | --- |
| `LEVEL-synth` | canonicalize, yosys, 1_synth | `1_synth.odb` |
| `LEVEL-floorplan` | 2_1 to 2_4 | `2_floorplan.odb` |
| `LEVEL-place` | 3_1 to 3_5 | `3_place.odb` |
| `LEVEL-cts` | 4_1 | `4_cts.odb` |
| `LEVEL-report` | report and picture of `PARTITION_REPORT_STAGE` (default `3_place`) | `reports/.../STAGE.summary.txt`, `STAGE.timing.txt`, `STAGE.png`, and the global-route congestion table in `logs/.../STAGE_report.log` |
| `LEVEL-route` | 5_1 to 5_3 | `5_route.odb` |
| `LEVEL-finish` | 6_1 and the final report | `6_final.odb`, `6_final.spef` |
| `LEVEL-eco` | `eco.tcl`, then 6_report and the GDS in the variant `eco` | `eco/6_final.odb`, `eco/6_final.gds` |
| `eco-NAME-LEVEL` | synthesis of the patched tree, `eco_function.tcl`, `eco_repair.tcl`, then 6_report and the GDS in the variant `NAME` | `NAME/6_0_eco.odb` (routed, before repair), `NAME/6_final.odb`, `NAME/6_final.gds` |
| `LEVEL-views` | `views.tcl` once for each corner | `build/views/LEVEL/` |
| `LEVEL-views-cts` | `views.tcl` on `4_cts.odb`, placement parasitics | early views in `build/views/LEVEL/` |
| `LEVEL-clean` | | removes the level's build folder |

Results, logs and reports are written to `build/flow/LEVEL/` (the ORFS
`WORK_HOME`). Each stage depends on the database of the stage before it and
on a stamp of the files that feed it (`build/flow/LEVEL/stamps/`, written by
`scripts/stamp.sh`). A stamp changes only when the content of those files
changes, so an edit restarts the flow at the stage it touches and a fresh
checkout of unchanged files restarts nothing. A stamp that is written for
the first time beside an existing result is dated at the epoch, so results
built before the stamps existed are kept. A level's settings are split by
stage (`floorplan.mk`, `place.mk`, `cts.mk`, `route.mk`), and each file is
an input of its own stage only. Each run uses `PARTITION_CORES` threads
(3 by default).

## ECO and views

Sign-off and the top read the variant `eco`. `eco.tcl` reads the routed
`6_final.odb` with its SPEF at both corners and, in order, gives each scan
output a buffer by its pin (the chains are stitched after the flow buffered
the ports), splits clock leaves whose sinks lie more than 40 um from their
buffer (the flow does not load TT, where the clock slew limit of 60 ps
binds), repairs slew (with a 15% margin) and capacitance, setup, and hold
with the flow's margin, and legalizes with every unchanged cell locked.
Incremental detailed routing stopped twice with DRT-1231 on a pin beside a
new hold buffer, on a net that had kept its wires, so the script destroys
every data wire after the incremental global route and routes the level
again from its guides. Clock nets that the ECO did not touch keep their
wires, since rerouting them moved the arrivals at neighbouring flops and
broke hold on short scan links; if the router stops with them in place, they
are destroyed as well and the route runs again.

`views.tcl` writes one Liberty view per corner (slow, fast, typical), each
in an OpenROAD session that loads only that corner, because with several
corners loaded the fast view takes the slow clock-to-output and hides hold
misses at the top. The views are written from `constraints/LEVEL/view.sdc`,
which holds only the clock: the flow's BUFx4 on the clock port would add its
delay to every arc, and the top applies its own derates. The slow session
also writes the abstract LEF. The netlist, SPEF, SDC and GDS are copied
beside them.

`DONT_USE_CELLS` is passed on the make command line because the platform
assigns it and only the command line can override it. `DFFHQx4` is added to
the platform's list because it has no scan twin.

## Functional revisions

A revision (`eco/NAME/`) reaches a routed level through its own stage,
`make eco-NAME-LEVEL` (`flow/Makefile.eco`), which works in the ORFS
variant `NAME` of the level's build folder. The stage synthesizes the
patched tree (`make eco-NAME-src`) with the level's own configuration,
taken from the tree's copy of `flow/LEVEL/config.mk`, and then runs
`eco_function.tcl` and then `eco_route.tcl` on the level's signed-off
routed database: the partitions' variant `eco`, the top's variant `hold`.
They write the routed database `6_0_eco.odb` and its changed nets
(`6_0_eco_nets.txt`), on which `eco_repair.tcl` repairs
timing and places the fillers, so a change to the repair restarts there.
ORFS's 6_report and gds steps write the final database, SPEF, netlist and
GDS of the variant.

| variable | default | use |
| --- | --- | --- |
| `ECO_BASE` | `build/flow/LEVEL/results/asap7/LEVEL/eco` (`.../engine/hold` at the top) | folder of the routed database, with its GDS, SPEF, SDC and `scan_chains.tsv` |
| `ECO_NETLIST` | `build/flow/LEVEL/results/asap7/LEVEL/base/1_2_yosys.v` | the base netlist that the routed database was built from |
| `ECO_BASE_LEVEL`, `ECO_NETLIST_LEVEL` | as above | the same for one level alone, where one make builds several (the top's exact_match builds bank's and merge's first) |
| `BANK_VIEWS`, `MERGE_VIEWS` | `build/views/exact_match/bank` and `.../merge` for exact_match, the base's `build/views/bank` and `.../merge` for crossed_quote | the partition views that the revised top is built on |

`eco_cones.py` compares the two synthesized netlists point by point. A
point is the data input of a register, the enable of a clock gate, a macro
input or an output port, and its cone ends at registers, ports and macro
outputs. Registers are matched by name without Yosys's type suffix (the
text after `$`). Synthesis of the patched tree restructures far more logic
than the change reaches (bank, exact_match: 674 points differ in structure
and 174 in function), so a point whose cone differs in structure is proved
by ABC on a miter of the two cones, and only points that ABC cannot prove
equal are patched. The changed cones are copied from the patched netlist,
with buffers left out, down to the registers, ports and macro pins, or to a
net that the routed database still holds under its base name and that
equals the copied net in function (found by simulation, proved by ABC).
Wide compares look constant under random simulation, so nets that simulate
constant are copied rather than matched. New cells are named
`eco_cell_N`, new nets `eco_net_N`.

`eco_function.tcl` copies the cones in, reconnects the changed points and
removes the cells left with no load. New registers become the `SDFH` twin,
join the nearest leaf of their own clock, and enter the scan chain ahead of
the nearest flip-flop on that leaf, so the link needs no hold delay, and
`scan_chains.tsv` is written again. Each new cell starts at the centre of
the nets it connects to, an input net at its driver and the output net at
its loads, each net counted once, and is legalized with every existing cell
locked. With every pin counted, a wide input net drew its gates toward its
far loads (bank, exact_match: a NAND2x1 14 um from its only load, whose
two-pin net cost 358 ps at SS). Repair (slew with a 15% margin, setup with
`SETUP_SLACK_MARGIN` or twice the exit margin, whichever is larger, hold
with `ECO_HOLD_MARGIN` where the level sets one, as the top does, and
`HOLD_SLACK_MARGIN` elsewhere) reaches only the new logic, since every
net that the patch did not touch is dont_touch. It ends once the routed
result clears the exit margin (`ECO_EXIT_MARGIN_PS`, 10 ps at every
level) or after three rounds. Held by
instance instead, `repair_design` stopped with RSZ-3006 on a reused net
whose old loads it could not buffer. The nets of new, moved and resized
cells lose their wires, and so do the data nets of every cell within 1 um
of one, because the router stopped with DRT-1231 (no access point) on such
a cell's pin when those nets kept their wires. The session writes the
patched database (`6_0_eco_patched.odb`) and the lists of those nets, and
`eco_route.tcl` routes them in a session of its own, in which no cell is
removed: on the top (crossed_quote), ending the incremental global route in
the patching session, after 1,039 cells and their nets had gone with it
open, stopped with a segmentation fault. A net read from the database is
not routed again by the incremental global route when its pins are taken
off and put back, or when a cell on it moves ("rerouting 0 nets", seen on
merge); a net made while the route is open is. So each changed data net and
each new net is made again under its own name, with the same pins, kind and
rule, and gets new guides; the nets beside changed cells and the changed
clock leaves keep their stored guides. The detailed route then routes the
listed nets alone. Should the router still stop, every data wire is
destroyed and the level is routed again from its guides, as in `eco.tcl`,
and `reports/.../NAME/eco_function.rpt` says so. It also lists the cells
added, moved, resized and removed and the nets routed again.

Repair before routing sees only placement estimates, which miss the detours
that new nets take around the kept wiring. `eco_repair.tcl` therefore
extracts the routed database with the platform's RCX rules (`RCX_RULES`,
the rules of the final report and of sign-off) and repairs on that SPEF.
OpenROAD has no estimate from detailed wires, and on bank (exact_match) the
global route read +0.9 ps where the extraction of the routed database read
-38.5 ps. The extraction runs on a written copy in a session of its own,
because RCX rewrites the wires that it reads and the router then finds
broken nets. A round holds every net outside the changed set and every cell
with no pin on it, repairs slew, setup and hold with the margins above,
legalizes with every cell that repair left alone locked, and routes the
nets of the cells that it changed, with their neighbours as above, through
the incremental global route and the detailed route. Nets that repair
rewires are estimated from placement until the next round extracts them.
Rounds stop when setup and hold slack are both met, after three at most,
and `reports/.../NAME/eco_repair.rpt` lists each round's cells and nets.
Repair sizes and buffers only: a pin swap on a cell of a changed net
reconnects a held net on its other pins, which the database refuses
(ODB-0372). On bank (exact_match) one round took setup from -38.5 to +23.1
ps at SS (run record "Revision exact_match on the routed bank").

The floorplan, pins, macros, supply grid and clock tree are not changed,
apart from new registers on existing clock leaves. A clock or scan enable
change at a register, and a new port, are refused before any cone is
proved. Registers that the patched netlist no longer has stay in place and
on their chains, and the stage says so.

Each revision's sign-off configuration for its layout is
`signoff/eco/NAME/LEVEL.layout.toml`. Its `[frozen]` start is the base's
routed database, it keeps ports, pins, pin order, outline and clock tree,
and it bounds `cells_moved` at 200. The bench-only configurations beside it
are the ones `make eco-function` and CI run.

## Settings

Synthesis maps to LVT, RVT and SLVT cells with LVT first, so flip-flops and
clock buffers are LVT. The adder map is left empty and ABC runs after a
`synth -noabc`, which gives faster logic at some cost in area. The SLVT
share must stay at or below 32% of the cells, and the report target prints
it.

From the floorplan onwards both corners are loaded (`CORNERS = slow fast`)
with the macros' typical views in each, so repair sees setup at SS and hold
at FF. Signal routing uses M2 to M6 and the supply pins are on M6.

| setting | value |
| --- | --- |
| `CORNER` (synthesis) | WC |
| `HOLD_SLACK_MARGIN` | 15 ps |
| `MACRO_ROWS_HALO_X`, `_Y` | 2 um |
| `MAX_ROUTING_LAYER` | M6 |
| `GDS_ALLOW_EMPTY` | `fake.*` |

## Hooks

| hook | script | work |
| --- | --- | --- |
| `IO_CONSTRAINTS` | `flow/LEVEL/pins.tcl` | places every pin |
| `POST_FLOORPLAN_TCL` | `scan_swap.tcl` | swaps each `DFFHQN` for the `SDFH` of the same drive and threshold |
| `MACRO_PLACEMENT_TCL` | `flow/LEVEL/macros.tcl` | places the macros, found by master |
| `PDN_TCL` | `pdn.tcl` | supply grid up to M6 |
| `POST_GLOBAL_PLACE_TCL` | `scan_stitch.tcl` | stitches the scan chains |
| `POST_CTS_TCL` | `post_cts.tcl` | reads the SDC again and repairs timing |

The pins are placed in the floorplan, so ORFS skips its global placement
without pins and the pin placer at step 3_2 finds nothing left to place.
`rtl_macro_placer` still runs after `macros.tcl`. It finds every macro fixed
and places nothing, but it first checks that each macro with
`MACRO_PLACE_HALO` around it fits the core, which is why that halo is zero.

## Scan

Every flip-flop becomes an `SDFH` with `SE` on `scan_en`. `SDFH` has only a
`QN` output, so each stage of a chain inverts. Until the chains are
stitched, every `SI` is held low by one tie cell.

After global placement the flip-flops are gathered by the clock net at their
`CLK` pin, which is the root clock or the output of one clock gate. Within a
net they are ordered along a serpentine through bands of 20 rows, west to
east on even bands and east to west on odd ones, and the nets follow each
other in the order of their centres along the same serpentine. The order is
cut into as many chains as the level has `scan_in` bits (bank 3, merge 2).
Chain k runs from `scan_in[k]` to `scan_out[k]`, and the chain lengths
differ by one at most. Keeping a clock net's flip-flops together matters
because the tree builder balances the gated branches only coarsely, up to 80
ps apart. Ordered by location alone, hold repair after the tree had 3,971
endpoints to fix in bank and 4,950 in merge and ran out of buffers
(RSZ-0060). Grouped by clock net, 574 and 1,311 endpoints fail hold at FF
within the 15 ps margin before repair, of which 62 and 158 are scan inputs.

The tie cell that the RTL puts on each `scan_out` bit is removed. A chain
that would end on a synchronizer's first stage (an instance matching
`*.stage1*`) has its last two flip-flops swapped, and the script stops if
one still does. The script then walks every chain from its port and stops on
a fork, a break or a wrong length.

The order is written to `results/asap7/LEVEL/base/scan_chains.tsv`, one
flip-flop a line with its chain and its position counted from `scan_in`.

## Constraints

`constraints/LEVEL/LEVEL.sdc` is the flow's SDC. It leaves `scan_en` free,
so the shift paths between flip-flops get hold repair in the flow. The
sign-off modes read `func.sdc` and `shift.sdc`, which hold `scan_en` by case
analysis and then read the flow's SDC. `shift.sdc` sets the clock to 10 ns.

Every port of a partition meets a register in the top. Each side of a
crossing gets 40% of the period, so the input and output delays of 60%
(705.6 ps) cover the other side's 40% and leave 20% for the wire and the
skew between levels. The delays count from the mean clock arrival of the partition
(`at_mean_arrival`), which is the clock itself before the tree is built.
After clock tree synthesis `post_cts.tcl` sets `::clock_tree_built`, reads
the SDC named by `PARTITION_SDC` again and repairs timing, as ORFS no longer
has `SDC_FILE` at that point.

In `shift` a clock gate's `SE` is held at 1, and OpenSTA then passes no
clock edge through the gate, so a check of that mode in OpenROAD leaves the
gated registers unclocked. signoff times them.

| constraint | value |
| --- | --- |
| `clk_core` period | 1176 ps (10 000 ps in `shift`) |
| uncertainty | 35 ps setup, 8 ps hold |
| derates | 0.95 early, 1.05 late on cells and nets |
| macro cell derates | 0.90 early, 1.10 late |
| input and output delay | 705.6 ps max, 0 min |
| driver of every input, clock included | `BUFx4_ASAP7_75t_L` |
| output load | 5 fF |

