As-of join engine integration
=============================

The as-of join engine is one ASAP7 hard block, ``engine``, built for a
1.176 ns core clock. It holds one ``merge`` partition, four ``bank``
partitions (``u_bank0`` to ``u_bank3``), the egress buffer's macros and the
top's own logic. Its 30 SRAM macros are two ``fakeram_256x64`` and two
``fakeram_256x128`` in each bank, eight ``fakeregfile_64x64`` in ``merge``
and six ``fakeregfile_64x64`` in the egress buffer.
The chip places the block as one rectangle, connects its supply at the M9
straps and its signals at pins on all four edges, and can route its own
buses over it on every third M7 track. The function, the ports and the
registers are given in the specification and in the interface
specification. This manual gives what chip integration needs to place and
connect the block.

The figures of this manual are those of build f1 (the README, sections
Status and Open, say what it has signed off and what is open), unless a
table names another build: supply, clock and drop figures from the sign-off
runs of f1's top (its checked ECO database) and partitions (their routed
ECO databases), and placement and scan figures from those databases. The
tables of hard instances and pins were read on the top of run r8. On run
d1's top the hard instances and the south edge pins were read again and
are the same, and every port pin box and every hard instance box and
orientation equals that of the top of commit 7c5b8e4; f1's top has every
one of them as d1's (``runs/scripts/hard_instances_pins.py`` on both
databases, compared with ``diff``). Since commit b8aa887 ``merge``'s east edge sends
each dispatch bus out in the half of the spine that faces its bank (the
specification, section Floorplan); that moves no hard instance and no port
pin of the block. Release 1.0 (commit 76816c0) was laid out with the
earlier dispatch-pin order; the README, section Releases, gives its
figures.

Outline
-------

The die is 400.464 x 250.290 um (100,232 um2, 1.6000:1), with its origin at
the south-west corner, and the core runs from (0.432, 0.540) to
(400.032, 249.750) um. ``merge`` is a full-height strip along the west
edge. The four banks stand in two rows of two east of it, north banks R0
and south banks MX, so that every bank's port edge faces the spine between
the rows. The top's own logic fills the spine and the east strip, where the
egress macros stand in one column beside the egress pins. The outline is
derived in the specification, section Floorplan.

.. list-table:: Hard instances in the routed top (run r8)
   :header-rows: 1

   * - instance
     - master
     - lower left corner (um)
     - size (um)
     - orientation
   * - ``u_merge``
     - ``merge``
     - 4.320, 0.768
     - 39.312 x 246.240
     - R0
   * - ``u_bank1``
     - ``bank``
     - 49.680, 0.540
     - 127.656 x 88.000
     - MX
   * - ``u_bank0``
     - ``bank``
     - 49.680, 159.030
     - 127.656 x 88.000
     - R0
   * - ``u_bank3``
     - ``bank``
     - 187.920, 0.540
     - 127.656 x 88.000
     - MX
   * - ``u_bank2``
     - ``bank``
     - 187.920, 159.030
     - 127.656 x 88.000
     - R0
   * - six egress macros
     - ``fakeregfile_64x64``
     - 321.624, 39.696 to 321.624, 179.856 (28.032 um pitch)
     - 8.360 x 28.000 each
     - MY

The channels between ``merge`` and the west bank column, between the two
bank columns and between the east bank column and the egress macros are
6.048, 10.584 and 6.048 um wide.

Pins
----

Every signal pin lies on a routing track at the die edge. Pins on M4 are
0.192 x 0.024 um, pins on M6 0.256 x 0.032 um and pins on M5
0.024 x 0.192 um. Positions are pin centres along the edge, from the die
origin.

.. list-table:: Signal pins by edge (routed top, run r8)
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west
     - ``evt_tvalid``, ``evt_tready``, ``evt_tdata``, ``evt_tuser``
     - 259
     - M4 (155), M6 (104)
     - y = 2.892 to 30.800
   * - west
     - ``ref_tvalid``, ``ref_tready``, ``ref_tdata``, ``ref_tuser``
     - 259
     - M4 (156), M6 (103)
     - y = 216.972 to 244.880
   * - east
     - ``egress_tvalid``, ``egress_tready``, ``egress_tuser``,
       ``egress_tdata``
     - 394
     - M4
     - y = 39.900 to 207.660
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 83
     - M5
     - x = 331.404 to 398.988
   * - south
     - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 38
     - M5
     - x = 44.748 to 390.876

Each ingress pin that feeds a ``merge`` pin stands level with it and on the
same layer, so its wire through the port buffer in the west margin runs
straight. The event stream therefore enters at the south end of the west
edge and the reference stream at the north end. The egress pins run from
south to north in the order ``egress_tvalid``, ``egress_tready``,
``egress_tuser``, ``egress_tdata``, beside the egress macro column. The
register port runs from west to east in the order ``reg_req``,
``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
above the east strip.

The south edge pins sit at the mouths of the channels, each scan pair
beside the partitions it serves.

.. list-table:: South edge pins (routed top, run r8)
   :header-rows: 1

   * - ports
     - x (um)
     - place
   * - ``scan_in[13:12]``, ``scan_out[13:12]``, ``scan_in[5:0]``,
       ``scan_out[5:0]``
     - 44.748 to 48.492
     - channel between ``merge`` and the west bank column
   * - ``rst_core_n``, ``test_mode``, ``scan_en``
     - 179.004, 180.252, 181.500
     - channel between the bank columns
   * - ``clk_core``
     - 182.652
     - middle of the channel between the bank columns
   * - ``scan_in[14]``, ``scan_out[14]``
     - 184.044, 185.916
     - channel between the bank columns
   * - ``scan_in[11:6]``, ``scan_out[11:6]``
     - 316.764 to 320.460
     - channel between the east bank column and the egress macros
   * - ``clk_reg``, ``rst_reg_n``
     - 339.564, 356.652
     - east strip
   * - ``scan_in[15]``, ``scan_out[15]``
     - 373.788, 390.876
     - east strip

Routing layers
--------------

.. list-table:: Layers used by the block
   :header-rows: 1

   * - layer
     - top level
     - partitions and macros
   * - M1
     - cell rails
     - cell rails
   * - M2 to M6
     - signal routing, supply rails and straps
     - signal routing, supply rails and straps, the partitions' supply pins
       on M6 (the SRAM macros reach M4 only)
   * - M7
     - signal routing and single-track supply straps, on two tracks of
       every three
     - none
   * - M8
     - supply mesh
     - none
   * - M9
     - supply mesh and the block's supply pins
     - none

The top routes signals on M2 to M7 and the partitions on M2 to M6. Over the
partitions only M7 is left to the top. The block has no signal wire above
M7 and no shape of any kind above M9.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

M7 tracks are vertical at a 0.064 um pitch. Every third one, at
x = 0.144 + 0.192 k um from the die origin (k = 0 to 2085), is left out of
the top's track grid over the whole outline and belongs to the chip's
buses. The top's grid keeps the other two as two patterns of 0.192 um pitch
at offsets 0.016 and 0.080 um (``flow/engine/tracks.tcl``), 4,172 tracks in
all. No M7 shape of the block covers a reserved track, whether wire, via,
supply strap, pin, or a pin or obstruction of a partition or macro.

``flow/engine/check_tracks.tcl`` checks this on a database given by
``CHECK_ODB`` and fails if the track grid offers a reserved track or any M7
shape covers one. The flow runs it after the floorplan, routing, finishing
and the ECO. On the signed-off top of build f1 (its checked ECO
database) it reports the lines below. The revised tops of build f1 are not
built yet; on release 1.0's, it reported 234 signal shapes on the base and
on exact_match, 620 on crossed_quote, and the other lines the same.

.. code-block:: text

   M7 tracks: 4172
   M7 signal shapes: 177
   M7 supply shapes: 93926
   M7 supply straps between tracks: 0
   reserved M7 tracks: clear

Free over the block
~~~~~~~~~~~~~~~~~~~

The chip can use the reserved M7 tracks over the whole outline. On M8 and
M9 the block holds only its mesh, whose strap pairs take 4.2 um of every
10.8 um pitch and leave 6.6 um between pairs. Nothing of the block lies
above M9.

Supply
------

``VDD`` and ``VSS`` are the block's only supply nets. Their pins are the M9
straps of the mesh, 37 for each net, 1.6 um wide, running the full height
of the die from y = 0.531 to 249.759 um at a 10.8 um pitch. Each VSS strap
has a VDD strap 1.0 um east of it. The first pair is VSS at x = 1.632 to
3.232 um and VDD at 4.232 to 5.832 um, and the last is VSS at 390.432 to
392.032 um and VDD at 393.032 to 394.632 um. The chip's grid connects to
these straps.

.. list-table:: Straps above M6 (``flow/engine/pdn.tcl``, counts from build f1's top)
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - space within a pair (um)
     - pitch (um)
     - straps per net
     - use
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 10.8
     - 37
     - mesh, block supply pins
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 10.8
     - 23
     - mesh
   * - M7
     - vertical
     - 0.032 (one track)
     - 0.032
     - 0.576
     - 694
     - VSS on x = 0.016 + 0.576 k, VDD one track east, both off the
       reserved tracks

The M7 straps reach the top's M5 and M6 straps over its own rows, and drop
a via stack to the partitions' M6 straps at every crossing. The egress
macros' M4 supply bars are picked up by M5 straps over them.

Static drop
~~~~~~~~~~~

The specification (section Layers and power) sets a static drop limit of
3% per rail, shared as 2.0% for the top's grid and 1.0% for each partition.
Sign-off judges the top against 2.0% and each partition against 1.0%,
feeding each net at the level's own supply pins on their highest layer (M9
at the top, M6 at a partition). The whole 3% is therefore spent inside the
block, counted from an ideal supply at the M9 straps. The drop of the
chip's own grid up to those straps is in none of these figures, and the
chip must budget it separately.

.. list-table:: Static drop (sign-off runs of build f1)
   :header-rows: 1

   * - level
     - limit
     - measured
     - database
   * - ``bank``
     - 1.0%
     - 0.81%
     - routed ECO database
   * - ``merge``
     - 1.0%
     - 0.70%
     - routed ECO database
   * - ``engine`` top
     - 2.0%
     - 1.93%
     - checked ECO database

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - pin
     - domain
   * - ``clk_core``
     - 1.176 ns (850 MHz), 10 ns in shift
     - south edge, x = 182.652 um, M5
     - everything but the register port
   * - ``clk_reg``
     - 10 ns
     - south edge, x = 339.564 um, M5
     - register port and the register-port reset

The two clocks are asynchronous. Function is specified at these periods,
at any phase and drift between the two clocks. Both clocks run without
pause in ``func``, resets included. The only paths between them are the
register port's request and acknowledge synchronizers and the held address
and data words inside the block, and no port is timed against both.

Each partition builds its own tree. The top's tree starts at ``clk_core``
at the south end of the channel between the bank columns and drives the
five partition clock pins, the top's registers and the six egress macros.
It balances the partition pins by their insertion, so the top's registers
are clocked at about the trunk delay to a partition pin plus that
partition's own insertion (the specification, section Clock tree). The
400 ps cap on insertion at SS holds at the partitions' registers. The top's
registers are held to 650 ps by the targets script, and sign-off holds the
top's port registers to 5% of the period (58.8 ps) around the mean
arrival. The partitions' timing views carry their insertion as clock tree
path arcs.

.. list-table:: Insertion delay and skew at SS (sign-off runs of build f1)
   :header-rows: 1

   * - level
     - mean insertion at the registers
     - skew
     - port skew
   * - ``bank``
     - 273 ps
     - 45 ps
     - 22 ps
   * - ``merge``
     - 264 ps
     - 65 ps
     - 32 ps
   * - ``engine`` top
     - 549 ps
     - 49 ps
     - 35 ps

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous at the
pins. Each passes a two-flop synchronizer in its own domain, so both edges
act synchronously inside. The synchronized core reset reaches each
partition through one register stage in the top and is registered once more
in the partition. At power-up both resets are applied, and ``rst_core_n``
stays low for at least 40 ``clk_core`` cycles after the later of the two
falls.

.. list-table:: Reset requirements
   :header-rows: 1

   * - item
     - ``rst_core_n``
     - ``rst_reg_n``
   * - clock
     - ``clk_core``
     - ``clk_reg``
   * - minimum low time
     - 40 ``clk_core`` cycles (47 ns)
     - 8 ``clk_reg`` cycles
   * - timing in ``func``
     - input delay of 470.4 ps (40% of the period), and at most 1,646.4 ps
       with it to the synchronizer, no hold check
     - input delay of 4,000 ps, and at most 5,176 ps with it to the
       synchronizer, no hold check
   * - timing in ``shift``
     - input delay of 4,000 ps, as an ordinary input
     - input delay of 4,000 ps, as an ordinary input

The core reset length covers the register side's request register, which
holds an unknown value at power-up until the register-port reset has
reached it. The port behaviour around a reset (``tready``, ``egress_tvalid``
and ``reg_ack`` low, ``STATUS.READY`` and the first egress record) is given
in the interface specification, section Register port.

Modes and test
--------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - constraints
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 1.176 ns, ``clk_reg`` 10 ns
     - ``constraints/engine/func.sdc``
   * - ``shift``
     - 1
     - 1
     - both 10 ns
     - ``constraints/engine/shift.sdc``

``test_mode`` makes every reset synchronizer pass its pin straight through,
so a tester controls the resets. ``scan_en`` enables every clock gate and
holds the macros' chip and write enables off. No constraint file times a
capture cycle.

Scan chains
~~~~~~~~~~~

Every flip-flop is an ``SDFHx1_ASAP7_75t_L`` on a chain. The flip-flop has
only a ``QN`` output, so every stage inverts, and the chain paths hold only
buffers. A chain of odd length therefore returns the complement of what was
shifted in. Chains 0 to 13 are the partitions' own chains, wired in the RTL
straight from the top's ports to the partitions' scan ports. The top
stitches chains 14 and 15 from its own flip-flops, one chain for each
clock. The lengths are those of build f1's routed databases
(``scan_chains.tsv`` of each level).

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - runs through
     - clock
     - flip-flops
   * - 0, 1, 2
     - ``u_bank0``, its chains 0, 1, 2
     - ``clk_core``
     - 1,410, 1,410, 1,411
   * - 3, 4, 5
     - ``u_bank1``, its chains 0, 1, 2
     - ``clk_core``
     - 1,410, 1,410, 1,411
   * - 6, 7, 8
     - ``u_bank2``, its chains 0, 1, 2
     - ``clk_core``
     - 1,410, 1,410, 1,411
   * - 9, 10, 11
     - ``u_bank3``, its chains 0, 1, 2
     - ``clk_core``
     - 1,410, 1,410, 1,411
   * - 12, 13
     - ``u_merge``, its chains 0, 1
     - ``clk_core``
     - 2,555, 2,556
   * - 14
     - the top's ``clk_core`` flip-flops (12 clock nets)
     - ``clk_core``
     - 3,835
   * - 15
     - the top's ``clk_reg`` flip-flops (register side of the register
       port and its reset synchronizer)
     - ``clk_reg``
     - 137

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are not
balanced, so loading every chain takes 3,835 shift cycles. Chains 2, 5,
8, 11, 12, 14 and 15 are of odd length. No chain ends on a synchronizer's
first stage.

Shift timing
~~~~~~~~~~~~

.. list-table:: Shift timing (``constraints/engine/shift.sdc``)
   :header-rows: 1

   * - item
     - value
   * - shift period
     - 10 ns on ``clk_core`` and ``clk_reg``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 4,000 ps outside (40% of the period) against ``clk_core``, minimum 0
   * - ``scan_in[15]``, ``scan_out[15]``
     - 4,000 ps outside against ``clk_reg``, minimum 0
   * - functional ports
     - 4,000 ps outside, minimum 0
   * - ``scan_en``, ``test_mode``
     - held at 1 by case analysis in ``shift`` and at 0 in ``func``
   * - uncertainty
     - 35 ps setup, 8 ps hold

``scan_en`` and ``test_mode`` are mode pins. The tester changes them only
between shift and capture, at the shift period. The flow bounds both by
10 ns from the pin with no hold check, so that repair neither speeds up nor
pads the scan-enable tree to the functional clock. A change of either pin
must therefore come at least one shift period before the clock edge that
depends on it.

Port budgets
------------

The budgets are set in ``constraints/engine/engine.sdc``, which both mode
files read. Every delay outside the block counts from the clock arrival at
a register near the mean arrival of the block's registers, not from the
clock pin. A chip register on the far side of a port sees the stated budget
only when it is clocked at that mean arrival, and any difference between
the two arrivals comes out of its side.

The hand-off constraints name one register as that reference
(``-reference_pin``), the one nearest the mean arrival of the top's own
registers at SS, as sign-off of the top takes it (at each corner it takes
the register nearest that corner's mean); the partitions are abstracts
there. Taken over every register of the block, partitions
included, the mean comes earlier: at FF, 321.6 ps against 352.8 ps from
the clock pin in run d1. The flow repairs the inputs that run into a
partition to meet hold against that earlier mean too, as flat timing
reads them (the README, section Inputs into the partitions at their flat
hold), so the block meets the budgets against either reading.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - maximum delay outside
     - share of the period
     - minimum delay
   * - ``ref_tvalid``, ``ref_tdata``, ``ref_tuser``, ``evt_tvalid``,
       ``evt_tdata``, ``evt_tuser`` (in), ``ref_tready``, ``evt_tready``
       (out)
     - ``clk_core``
     - 530 ps
     - 45.1%
     - 0
   * - ``egress_tready`` (in), ``egress_tvalid``, ``egress_tdata``,
       ``egress_tuser`` (out)
     - ``clk_core``
     - 590 ps
     - 50.2%
     - 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in),
       ``reg_ack``, ``reg_rdata`` (out)
     - ``clk_reg``
     - 4,000 ps
     - 40%
     - 0
   * - ``scan_in[14:0]``, ``scan_en``, ``test_mode`` (in),
       ``scan_out[14:0]`` (out)
     - ``clk_core``
     - 470.4 ps
     - 40%
     - 0
   * - ``scan_in[15]`` (in), ``scan_out[15]`` (out)
     - ``clk_reg``
     - 4,000 ps
     - 40%
     - 0

The ingress budget assumes the feed handler beside the west edge, and the
egress budget the DMA block across the die. ``scan_en`` and ``test_mode``
are constant in both modes, so their budget applies in the flow only. The
reset pins are bound as given under Resets.

.. list-table:: Assumptions at the ports
   :header-rows: 1

   * - item
     - value
   * - driver of every input, the clock pins included
     - ``BUFx4_ASAP7_75t_L``
   * - load on every output
     - 5 fF
   * - clock uncertainty
     - 35 ps setup, 8 ps hold, on every clock
   * - derates
     - 0.95 early and 1.05 late, and 0.90 and 1.10 on the macros' own
       delays

Revisions
---------

Two functional revisions stand beside the base design, ``exact_match``
(ECO 1) and ``crossed_quote`` (ECO 2). Each is local by construction (the
specification, section Late changes), and each is built by a functional ECO
on the base's routed databases: floorplan, pins, macros, power grid and
clock tree are the base's, so outline, pins, supply, clocks, resets, modes
and port budgets in this manual hold for all three. So do the scan chains,
except that crossed_quote's two new registers join chain 14 of the top,
which then has 3,837 flip-flops where the base has 3,835 (read from each
top's ``scan_chains.tsv``), so loading every chain takes 3,837 shift cycles
there. Placement,
timing and drop figures in this manual are of the base unless a table names
a revision; the revisions' own are in the README, section Revisions.

.. list-table:: Revisions
   :header-rows: 1

   * - revision
     - rule
     - level changed
     - ports
     - registers
   * - base
     - ``event_first`` is ``event_ts <= reference_ts`` and ``update_wins``
       is ``T > stored_ts``
     -
     - ``egress_tuser[7:3]`` spare, driven 0
     - ``ID`` 0x414A4501, ``CONTROL`` bit 2 reserved, reads 0
   * - ``exact_match`` (ECO 1)
     - ``event_first`` becomes ``event_ts < reference_ts`` and
       ``update_wins`` becomes ``T >= stored_ts``
     - ``merge`` and ``bank``, and the ``ID`` tie cells of the top
     - none
     - ``ID`` 0x414A4502
   * - ``crossed_quote`` (ECO 2)
     - a 32-bit compare of bid and ask price in the result path
     - ``engine`` top
     - ``egress_tuser[3]`` carries a flag
     - ``ID`` 0x414A4503, ``CONTROL`` bit 2 enables the suppression

``exact_match`` changes no pin and no budget, and of the registers only the
value of ``ID``, but it changes logic inside both partitions, so it needs new
partition views. Its
``update_wins`` term lies in the bank's critical loop (the specification,
section Forwarding window). ``crossed_quote`` changes only the top. In the
reference model, while ``CONTROL`` bit 2 is set, a match whose bid price is
at or above its ask price leaves with ``egress_tuser[3]`` alone set and no
quote. The pin already exists, and with this revision ``egress_tuser[3]``
becomes a live output under the egress budget, where the base drives it
constant. It leaves its own output register like the other egress outputs,
and with ``CROSSED_EN`` it is one of the two flip-flops that the revision
adds.

Views
-----

``make views`` writes the hand-off views of the base and of each revision
into ``build/handoff/VARIANT/LEVEL/`` (``flow/Makefile.handoff``), where
``VARIANT`` is ``base``, ``exact_match`` or ``crossed_quote``. The
revision ``crossed_quote`` changes only the top, so its partitions are the
base's. ``make signoff`` ends with the same target.

.. list-table:: Hand-off views of each level
   :header-rows: 1

   * - view
     - file
     - corner
     - good for
   * - GDS
     - ``LEVEL.gds``
     - any
     - the chip's GDS (the top's holds the partitions' GDS merged)
   * - abstract LEF
     - ``LEVEL.lef``
     - any, written in the slow session
     - placement and routing above the block
   * - Liberty
     - ``LEVEL_slow.lib``
     - SS
     - setup
   * - Liberty
     - ``LEVEL_typical.lib``
     - TT
     - the TT checks, such as the clock slew limit
   * - Liberty
     - ``LEVEL_fast.lib``
     - FF
     - hold
   * - netlist
     - ``LEVEL.v``
     - any
     - flat timing and gate simulation
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - one extraction
     - flat timing
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - all
     - the level's constraints in each mode

Each Liberty view is written by ``flow/partition/views.tcl`` in an OpenROAD
session that loads only its corner, since with several corners loaded the
fast view takes the slow corner's clock-to-output and hides hold misses one
level up. The views are written from a constraint file that holds the clocks
alone (``constraints/LEVEL/view.sdc``), so they carry the level's own
delays, and the level above applies its drivers, loads and derates. The
top's views are timed on the partitions' views of the same corner.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction, that of the routed database's final report. The
SDC of each mode is written by ``flow/partition/handoff_sdc.tcl`` from
``constraints/LEVEL/MODE.sdc`` on the final database, with every budget
evaluated to a number. Port budgets refer to a register's clock pin
(``-reference_pin``), so they follow the block's clock tree.

The top's clock insertion is several hundred picoseconds (section Clocks),
so an input's hold constraint in the top's Liberty views is large and
positive. In the base views of build f1 (``make views`` on the checked
ECO database), ``egress_tready`` has a hold constraint of 404 ps at SS,
324 ps at TT and 281 ps at FF (rising data; 400, 318 and 276 ps falling).
The revised tops' views of build f1 are not built yet. The chip must launch the block's inputs
from a clock that is skewed to match, as the port budgets describe.

Typical-only SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~

The ``fakeram_256x64`` and ``fakeram_256x128`` macros (two of each in every
bank) and the ``fakeregfile_64x64`` macros (eight in ``merge``, six in the
top) come with a typical Liberty view only, which stands in at SS and FF.
Every level doubles the derate on their own delays (0.90 early, 1.10 late)
to cover this. Figures that rest on these models are estimates:

* setup at SS and hold at FF on every path that starts or ends at a macro
  pin, in the banks, in ``merge`` and in the egress buffer
* the macros' power, which sign-off takes as fixed figures per instance
  (``fakeram_256x128`` 4.0 mW, ``fakeram_256x64`` 2.5 mW,
  ``fakeregfile_64x64`` 1.5 mW), and every drop figure built on it.

The macros have no layout of their own. The block's GDS holds them as empty
cells, since the flow allows empty cells for ``fake.*``.

Open items
----------

The block is not signed off. Build g1, one ``make signoff`` from an empty
folder at one commit, is to sign it off and had not ended when this was
written (the README, section Status); the figures of this manual are
build f1's until it ends. In build f1 the base and exact_match gave
SIGNOFF PASS at every level (``signoff run --record``) and the project's
checks of the base passed; crossed_quote's top did not sign off. Release
1.0 signed off the base and both revisions at every level with
``signoff run --release``, on the earlier dispatch-pin order.
``signoff/pending`` is empty. These items remain open:

.. list-table:: Open items
   :header-rows: 1

   * - item
     - state
   * - price encoding
     - unsigned assumed by the specification (section Records), customer
       confirmation open
   * - crossed_quote's top on the new pin order
     - not signed off in build f1, whose repair stopped in its second round
       with RSZ-0074; the repair now sizes only from its second round on,
       and build g1 is the first build with it. crossed_quote's top met
       setup at SS by +0.5 ps in release 1.0 and by +13.7 ps in the release
       1.1 build
   * - inputs into the partitions
     - the top's own runs read them against the mean arrival of the top's
       registers, flat timing against that of every register, 31 ps earlier
       at FF; the flow repairs them to their flat hold (section Port
       budgets), and the thinnest flat hold of the base, +0.8 ps at SS,
       is on ``scan_in[14]`` into a top register, which that repair does
       not cover
