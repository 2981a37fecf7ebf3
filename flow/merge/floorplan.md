# merge floorplan

merge is a full-height strip, 37.584 um wide and 246.24 um tall, on the
engine's west edge. The ingress streams enter on its west edge, and the
dispatch buses, the event bus and the credits leave its east edge in a band
level with the engine's spine.

## Layout

Events enter at the south end of the west edge and references at the north
end. Each stream writes its 256-bit record into four `fakeregfile_64x64`
macros (8.36 x 28 um), which stand in a 2 x 2 block just inside that end.
The block has two columns, the west one MY and the east one R0, whose pins
face each other across a channel. The channel holds the clamp registers, the write data and
the read data register, so the record goes in and comes out between the
pins. It opens toward the ingress pins at one end and toward the middle of
the strip at the other. Macros 0 and 1 of a stream hold bits [127:0], with
the timestamp and the key that the hash and the arbiter need first, so they
take the east column.

The 72 um between the two blocks are left for the hash stages, the prefetch queues,
the arbiter and the dispatch registers, next to the east pins.

| zone | y (um) |
| --- | --- |
| event ingress pins | 2.1 to 30.1 |
| event FIFO block | 31.1 to 87.2 |
| middle, with the east pins from 88.1 to 158.1 | 87.2 to 159.2 |
| reference FIFO block | 159.2 to 215.2 |
| reference ingress pins | 216.2 to 244.1 |

The macro columns span x = 1.08 to 9.44 um and 28.144 to 36.504 um. The macros
are found by master name and split into the two streams by their instance
path (`u_event.*`, `u_reference.*`), in name order.

## Size

The core is sized from the synthesized cell area for a utilization of 48% in
the routed database (cell area over the core less the macro footprints). The
scan swap adds 0.0729 um2 to each flip-flop, and the cell area grows a
further 8 to 24% from the scan netlist to routing. The middle of that range
is used. The height is the engine's.

| quantity | value |
| --- | --- |
| synthesized cells | 15,785 (5,111 flip-flops) |
| synthesized cell area | 2,399.2 um2 |
| scan netlist area | 2,771.8 um2 |
| routed cell area, at 16% growth | 3,215 um2 |
| free core area at 48% | 6,698 um2 |
| macro footprints | 1,872.6 um2 |
| core area from these | 8,571 um2 (35.1 um wide) |
| core | 35.424 x 244.080 um (904 rows) |
| die | 37.584 x 246.240 um |

The project's floorplan check adds 10% to the placed cell area. A core 35.1
um wide placed at 43.8%, which projects to 48.2%, so the core was widened by
six sites to 35.424 um. At 8%, 16% and 24% growth from the scan netlist the
routed utilization is then 44%, 47.5% and 51%. The core keeps 1.08 um (four
rows) to the die edge on every side.

The channel between the macro columns is 18.70 um wide, which leaves the
rows beside the macros 14.70 um between their 2 um halos, just over the 14
um that a row needs to get taps. A core much narrower than this would leave
those rows without taps.

## Pins

The east edge carries 1,102 signal pins in a 70 um band centred on the
strip. They use every second track of M4 and of M6, so half of each layer's
tracks in the band stay free for the engine. North to south: `dispatch0_*`
and `dispatch2_*` to the north bank row (`u_bank0` in the west column,
`u_bank2` in the east), then `credit_window`, `credit_slot`, `late`,
`ready`, `clk_core`, `reset_n`, `scan_en`, `scan_in`, `scan_out` and the
event bus, then `dispatch3_*` and `dispatch1_*` to the south bank row
(`u_bank3` east, `u_bank1` west). Each dispatch bus so leaves in the half
of the band that faces its bank's row, with the bus to the west column
outermost, and none crosses another bus or the event bus on its way. Each
dispatch bus runs `valid`, `op`, `set`, `tag`, `ts`, `quote`, `slot`.

Each stream's 259 ingress pins (`tvalid`, `tready`, `tuser`, `tdata`) use
every second track of M4 and M6 on the west edge over the 28 um between the
die corner and its FIFO block.

## Supply

The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288
um, both at a 5.4 um pitch, and M6 carries the block's supply pins. Each
macro has M5 straps at a 2.7 um pitch over it, which meet its M4 supply bars
and the M6 straps above.

