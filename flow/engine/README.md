# Top-level flow

The top level `engine` is hardened with OpenROAD-flow-scripts on the asap7
platform, with `merge` and the four `bank` partitions placed as hard macros
beside the six register-file macros of the egress buffer. The settings are in
`flow/engine/config.mk`, the constraints in `constraints/engine/`, and the
make rules in `flow/Makefile.engine`, which the top Makefile includes.

## Running

| target | ORFS steps | result |
| --- | --- | --- |
| `engine-synth` | canonicalize, yosys, 1_synth | `1_synth.odb` |
| `engine-floorplan` | 2_1 to 2_4, then the M7 track check | `2_floorplan.odb` |
| `engine-place` | 3_1 to 3_5 | `3_place.odb`, `scan_chains.tsv` |
| `engine-cts` | 4_1 | `4_cts.odb` |
| `engine-route`, `engine-finish` | 5 and 6, each followed by the M7 track check | `5_route.odb`, `6_final.odb` |
| `engine-gds` | GDS with the partitions' current GDS | `6_final.gds` |
| `engine-eco` | `flow/partition/eco.tcl`, then 6_report and the GDS in the variant `eco` | `eco/6_final.odb`, `eco/6_final.gds` |
| `engine-clean-STAGE` | clean_STAGE | removes that stage's results |

Each stage depends on the database before it and on a content stamp of its
inputs (`build/flow/engine/stamps/`), as at the partitions. The partitions'
LEFs are inputs of synthesis, since `1_synth.odb` keeps the masters read
from them, and their timing views and GDS inputs of the ECO stage, so a
partition's later ECO reaches the top there. `make engine-build`, which
`make signoff` runs, builds the top's GDS (`engine-gds`) and then its
routed ECO (`engine-eco`), and sign-off reads `eco/6_final.odb` and
`eco/6_final.gds`.

`make early-views` writes the partitions' views from their clock-tree
databases into the same folders (`LEVEL-views-cts`), so the top can be
placed, given its tree and routed while the partitions are routed. The
routed abstract differs from the early one (bank's obstructions reach
0.85 um further into its north margin once routed), so the top starts again
at synthesis when the routed views replace the early ones.

Results are written under `ENGINE_WORK` (default `build/flow/engine/`),
each run uses `ENGINE_THREADS` threads (3 by default), and the partitions'
views are read from `BANK_VIEWS` and `MERGE_VIEWS`. `make
provisional-views` writes stand-in views of both partitions to
`build/views/provisional/`, so the top can be run before the partitions
are routed:

    make provisional-views
    make engine-synth engine-floorplan engine-place \
        BANK_VIEWS=$PWD/build/views/provisional MERGE_VIEWS=$PWD/build/views/provisional

## Hooks

| hook | script | work |
| --- | --- | --- |
| `PRE_FLOORPLAN_TCL` | `floorplan.tcl` | die and core from `plan.tcl` |
| `FOOTPRINT_TCL` | `pins.tcl` | places the partitions, the macros and every pin |
| `POST_FLOORPLAN_TCL` | `flow/partition/scan_swap.tcl` | swaps each `DFFHQN` for the `SDFH` of the same drive and threshold |
| `MACRO_PLACEMENT_TCL` | `macros.tcl` | fixes the partitions and macros at the planned spots |
| `PDN_TCL` | `pdn.tcl` | rows, M7 straps off the reserved tracks, M8 and M9 mesh |
| `POST_GLOBAL_PLACE_TCL` | `scan_stitch.tcl` | stitches chains 14 and 15 |
| `PRE_CTS_TCL` | `cts_pre.tcl` | clock wires on M5, egress macro clock pins off the tree |
| `POST_CTS_TCL` | `cts_post.tcl` | clock buffers of the egress macros, port budgets and timing repair |

`tracks.tcl` (`MAKE_TRACKS`) and `DONT_USE_CELLS` are passed on the make
command line, because the platform sets both and only the command line
overrides it.

## Scan

The top has 16 chains. The partitions bring their own chains, and the RTL
wires their scan ports straight to the top's ports. The flow builds the
top's two chains out of its own flip-flops, one for each clock.

| chain | `scan_in`, `scan_out` bits | runs through | clock | flip-flops |
| --- | --- | --- | --- | --- |
| 0 to 2 | 2:0 | `u_bank0`, chains 0 to 2 | `clk_core` | 1410, 1410, 1411 |
| 3 to 5 | 5:3 | `u_bank1`, chains 0 to 2 | `clk_core` | 1410, 1410, 1411 |
| 6 to 8 | 8:6 | `u_bank2`, chains 0 to 2 | `clk_core` | 1410, 1410, 1411 |
| 9 to 11 | 11:9 | `u_bank3`, chains 0 to 2 | `clk_core` | 1410, 1410, 1411 |
| 12, 13 | 13:12 | `u_merge`, chains 0 and 1 | `clk_core` | 2555, 2556 |
| 14 | 14 | the top's flip-flops on `clk_core`, 12 clock nets | `clk_core` | 3835 |
| 15 | 15 | the top's flip-flops on `clk_reg`, 1 clock net | `clk_reg` | 137 |

The partitions' counts are those of their placed databases, and the top's
those of its placement on provisional views. Chain 14 holds the reset
stages and the registers of the result capture, result check, egress
buffer, egress output and register file, and the core side of the register
port. Its twelve clock nets are `clk_core` itself and the outputs of the
eleven clock gates. Chain 15 holds the register side of the register port
and the `clk_reg` reset synchronizer.

The swap is the partitions' script, used unchanged. Every `SI` is held low
by one tie cell until the stitch. Every flip-flop of the top has a
synchronous reset or none, so all 3972 are swapped and none is left off a
chain. The swap stops on any other sequential cell, because it would be
missed by the chains.

The stitch follows every flip-flop's clock back through clock gates and
repeaters to its port and stops on a flip-flop whose clock reaches neither
`clk_core` nor `clk_reg`. Each domain is then ordered as in the partitions.
The flip-flops of one clock net stay together along a serpentine through
bands of 20 rows, and the nets follow each other in the order of their
centres. Each domain becomes one chain from `scan_in[k]` to `scan_out[k]`,
so no chain mixes the clocks and the two chains are not balanced.

The tie cells that the RTL leaves on `scan_out[15:14]` are removed, and so
is the swap's tie, which must then have no load left. A chain that would
end on a synchronizer's first stage (an instance matching `*.stage1*`, the
first register of `sync_bit`) has its last two flip-flops exchanged, and
the script stops if it still does. There are two such stages on each
clock. The script then walks both chains from their ports and stops on a
fork, a break, a wrong length or a flip-flop of the other clock. The order
is written to `results/asap7/engine/base/scan_chains.tsv` in the
partitions' format, with chains 14 and 15 only.

`scripts/checks/floorplan_check.py engine` and `scripts/checks/scan_shift.py
engine` check the result.

## Placement with scan

The swap gives each of the top's 3972 registers a scan enable load. The
flow's SDC times `scan_en` on `clk_core` with the test budget of 40% of the
period (470.4 ps), and after placement the buffer tree to the `SE` pins
misses setup at SS by up to 14.84 ps. These 27 endpoints are the only
setup failures. The stitched chains add 4.1% of wire length. The run
without scan clears both scan hooks on the make command line
(`POST_FLOORPLAN_TCL= POST_GLOBAL_PLACE_TCL=`).

| run on provisional views | WNS | TNS | failing endpoints | design area | HPWL |
| --- | --- | --- | --- | --- | --- |
| without scan | 0 ps (worst slack +122.06 ps) | 0 ps | none | 57956 um² | 380.7 mm |
| with scan | -14.84 ps | -335.71 ps | 27, all `scan_en` to `SE` | 58264 um² | 396.3 mm |
