# bank floorplan

The bank is a 127.656 um by 88 um block with all of its pins on the south
edge, which faces the engine's spine. The four banks share one layout. The
top places the north banks R0 and the south banks MX, so the pin edge of
each faces the spine.

## Macros

Each way has a metadata macro (`fakeram_256x64`, 16.72 x 42 um) and a quote
macro (`fakeram_256x128`, 16.72 x 84 um). All pins of a macro are on one
side in M4, so a macro is placed R0 (pins west) or MY (pins east) with its
pins toward the logic that uses them.

A read returns 384 bits in one cycle, two metadata words and two quotes, and
the decision in the next cycle compares the tags and timestamps of both ways
with each other and with the forwarding window. The metadata macros
therefore face each other across a centre channel in the north half, so both
ways' read registers and compares sit between their pins. The quote macros
stand against the west and east edges with their pins inward, and their side
channels take the quote read registers and the forwarding multiplexers,
which only move data. The south half is open for the window, the result
staging and the port registers.

| macro | orientation | x (um) | y (um) |
| --- | --- | --- | --- |
| `u_quote0.u_macro` | MY | 1.080 to 17.800 | 2.928 to 86.928 |
| `u_meta0.u_macro` | MY | 35.800 to 52.520 | 44.928 to 86.928 |
| `u_meta1.u_macro` | R0 | 75.136 to 91.856 | 44.928 to 86.928 |
| `u_quote1.u_macro` | R0 | 109.856 to 126.576 | 2.928 to 86.928 |

Every macro is flush with the north edge of the core, less the snap of its
pins onto the M4 tracks. The side channels are 18 um wide, because a row
beside a macro gets taps only when it is at least 14 um long between the 2
um row halos. The centre channel takes the rest of the width (22.6 um). The
macros are found by master name and taken in name order, so way 0 is the
first of each kind.

## Size

The core is sized from the synthesized cell area for a utilization of 46% in
the routed database (cell area over the core less the macro footprints). The
scan swap adds 0.0729 um2 to each flip-flop, and the cell area grows a
further 8 to 24% from the scan netlist to routing. The middle of that range
is used.

| quantity | value |
| --- | --- |
| synthesized cells | 14,152 (4,231 flip-flops) |
| synthesized cell area | 2,293.9 um2 |
| scan netlist area | 2,602.4 um2 |
| routed cell area, at 16% growth | 3,019 um2 |
| free core area at 46% | 6,563 um2 |
| macro footprints | 4,213.4 um2 |
| core area | 10,775 um2 |
| core | 125.496 x 85.860 um (318 rows) |
| die | 127.656 x 88.000 um |

The core keeps 1.08 um (four rows) to the die edge on every side. At 8% and
24% growth the routed utilization would be 43% and 49%. The channel rule
alone needs a core 120.9 um wide, so the area sets the width.

## Pins

All 449 signal pins are on M5 on the south edge from x = 21.8 to 105.7 um, 4
um clear of the quote macros, on every second track and spread evenly. West
to east they follow the data: `credit_window` back to merge, the dispatch
bus (`valid`, `op`, `set`, `tag`, `ts`, `quote`, `slot`), `clk_core`,
`reset_n`, `scan_en`, `scan_in`, `scan_out`, the result bus (`valid`,
`slot`, `found`, `ref_ts`, `quote`, `evt_ts`) and `evict`. Dispatch arrives
from merge on the west, and results leave toward egress on the east.

## Supply

The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288
um, both at a 5.4 um pitch, and M6 carries the block's supply pins. Each
macro has M5 straps at a 2.7 um pitch over it, which meet its M4 supply bars
and the M6 straps above.

