merge's dispatch buses facing their banks
=========================================

The fault
---------

The top's plan puts ``u_bank0`` and ``u_bank2`` in the north bank row and
``u_bank1`` and ``u_bank3`` in the south row, banks 0 and 1 in the west
column. merge's pin script had taken banks 0 and 1 for the north row, and
placed its east edge, north to south, as ``dispatch0``, ``dispatch1``, the
event group, ``dispatch2``, ``dispatch3``. ``dispatch1`` (206 wires) so left
merge in the north half of the spine and dropped across the event group and
the two south buses to ``u_bank1``, and ``dispatch2`` rose across the event
group to ``u_bank2``. The routed top signed off, so no path failed; the
cost was vertical tracks and wire in the spine.

Commit b8aa887 orders merge's east edge, north to south, as ``dispatch0``,
``dispatch2``, the event group, ``dispatch3``, ``dispatch1``: each bus
leaves in the half of the spine that faces its bank's row, with the bus to
the west column outermost. Commit 6f9dd7c adds the rule to the floorplan
check (``[engine.bus_halves]`` in ``scripts/checks/floorplan_rules.toml``):
every pin of ``u_merge/dispatchK_*`` must lie in the half of the band
between the bank rows that faces ``u_bankK``'s row.

The check before and after the mend
-----------------------------------

Both tops were placed on early views of their partitions (clock-tree
databases), in clean clones with build folders of their own:
``make early-views PARTITION_CORES=3``, then ``make engine-place
ENGINE_THREADS=3`` with ``BANK_VIEWS`` and ``MERGE_VIEWS`` on copies of
those views. The check is ``floorplan_check.py engine --odb
E/3_place.odb`` of commit 6f9dd7c (``E`` is the top's
``build/flow/engine/results/asap7/engine/base``).

On the layout of commit 7c5b8e4, before the mend (exit 1):

.. code-block:: text

   MISS  bus halves        4 buses, 824 pins, each in the half of the band facing its target's row (band 88.540 to 159.030 um, halves meet at 123.785 um)
         u_merge/dispatch1_*: 206 of 206 pins outside the south half (y 132.876 to 145.836 um), toward u_bank1 in the south row
         u_merge/dispatch2_*: 206 of 206 pins outside the north half (y 101.968 to 114.924 um), toward u_bank2 in the north row
   floorplan_check engine: FAIL, 1 of 14 missed

On the layout of commit 2fdf62b, after the mend (exit 0; the other 13 rows
pass on both):

.. code-block:: text

   pass  bus halves        4 buses, 824 pins, each in the half of the band facing its target's row (band 88.540 to 159.030 um, halves meet at 123.785 um)
   floorplan_check engine: PASS

``runs/scripts/dispatch_wire.py`` sums, for the top's nets on each of
merge's dispatch pins, the half-perimeter of their pins at placement:

.. list-table:: Dispatch nets at the top's placement on early views
   :header-rows: 1

   * - bus
     - 7c5b8e4: wire (um), of it vertical
     - 2fdf62b: wire (um), of it vertical
   * - ``dispatch0`` to ``u_bank0`` (north-west)
     - 11,131; 1,389
     - 11,131; 1,389
   * - ``dispatch1`` to ``u_bank1`` (south-west)
     - 20,220; 10,477
     - 11,178; 1,435
   * - ``dispatch2`` to ``u_bank2`` (north-east)
     - 48,651; 10,431
     - 42,303; 4,083
   * - ``dispatch3`` to ``u_bank3`` (south-east)
     - 39,655; 1,435
     - 42,349; 4,130
   * - all four
     - 119,657; 23,732
     - 106,961; 11,037

The vertical wire of the four buses halves. The two east buses now run in
the inner half of the band and climb about 20 um each to their banks'
edges, where ``dispatch3`` ran along the south edge before.

The revisions' four-state reset
-------------------------------

``make checks-revisions`` (and so ``make signoff``) now runs
``reset_xcheck.py --patch eco/NAME/rtl.patch`` for both revisions (commit
6f9dd7c). Run by hand on that commit's RTL, outside a build:

.. code-block:: text

   reset_xcheck: known from core edge 40 and register edge 8 of reset, 1460 core and 169 register cycles checked
   reset_xcheck: unknown samples ref_tready 0, evt_tready 0, egress_tvalid 0, egress data 0, reg_ack 0, reg_rdata 0
   reset_xcheck: PASS on rtl/ with eco/exact_match/rtl.patch, rst_core_n falling at 0.1 ns
   reset_xcheck: PASS on rtl/ with eco/crossed_quote/rtl.patch, rst_core_n falling at 0.1 ns

The same script, with its work folder now named after the patch's folder,
still fails on ``tests/faults/egress_valid_no_reset.patch`` with
``--core-reset-ns 20`` (``egress_tvalid unknown at 67032 ps``, exit 1).

What the change moves at the top
---------------------------------

merge's outline, the bank positions and the top's own pins do not depend
on merge's east-edge order. Every pin shape of the top (3,883 boxes of
its ports) and the box and orientation of each of its 11 hard instances
were written out (`runs/scripts/hard_instances_pins.py`) from the top's placed database of the old layout (early
views, commit 7c5b8e4) and of run d1 (routed views, below), and the two
lists are equal line for line. The integration manual's tables of hard
instances and pins therefore hold for both.

Run d1: the base and the revisions from an empty build folder
--------------------------------------------------------------

Release 1.0's release command,

.. code-block:: text

   make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
       ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

started at 00:36:10 UTC on 2026-12-27 in a clean clone of b8aa887 with
``build/`` linked to an empty folder under ``/var/cache`` (the machine was
new, and the release 1.1 build's folder was gone with the old one). At
about 00:50 the clone moved to 2fdf62b (checks and documents only; no file
that a layout stage reads changed). The two early-view runs above ran
beside it until about 01:25, each with three threads at a lower priority.

Stage ends, ``runs/scripts/stage_times.py /var/cache/aje-b32
2026-12-27T00:36:10Z`` at 05:10 UTC, stages that had ended only:

.. code-block:: text

   level | stage | ended (UTC) | after start
   bank | synthesis | 00:37:14 | 0 h 01 min
   bank | placement | 00:42:58 | 0 h 06 min
   bank | clock tree | 00:44:44 | 0 h 08 min
   bank | route | 01:33:03 | 0 h 56 min
   bank | routed ECO | 02:26:14 | 1 h 50 min
   bank | views | 02:27:17 | 1 h 51 min
   merge | synthesis | 00:37:05 | 0 h 00 min
   merge | placement | 00:42:30 | 0 h 06 min
   merge | clock tree | 00:44:01 | 0 h 07 min
   merge | route | 01:14:59 | 0 h 38 min
   merge | routed ECO | 01:54:14 | 1 h 18 min
   merge | views | 01:55:26 | 1 h 19 min
   engine | synthesis | 02:28:09 | 1 h 51 min
   engine | placement | 02:38:50 | 2 h 02 min
   engine | clock tree | 02:40:47 | 2 h 04 min
   engine | route | 03:18:52 | 2 h 42 min
   engine | GDS | 03:25:05 | 2 h 48 min
   engine | ECO round 1 | 03:54:50 | 3 h 18 min
   engine | ECO round 2 | 04:28:48 | 3 h 52 min
   engine | ECO check | 04:35:28 | 3 h 59 min
   exact_match bank | synthesis | 00:36:55 | 0 h 00 min
   exact_match bank | patch and route | 04:19:54 | 3 h 43 min
   exact_match bank | repair | 05:06:19 | 4 h 30 min
   exact_match bank | GDS | 05:08:11 | 4 h 32 min
   exact_match bank | views | 05:09:12 | 4 h 33 min
   exact_match merge | synthesis | 00:37:33 | 0 h 01 min
   exact_match merge | patch and route | 03:27:01 | 2 h 50 min
   exact_match merge | repair | 03:49:38 | 3 h 13 min
   exact_match merge | GDS | 03:51:35 | 3 h 15 min
   exact_match merge | views | 03:52:39 | 3 h 16 min
   crossed_quote engine | synthesis | 04:36:22 | 4 h 00 min
   bank | sign-off run | 03:48:39 (exit 0) | 3 h 12 min
   merge | sign-off run | 02:19:23 (exit 0) | 1 h 43 min
   exact_match.merge | sign-off run | 04:15:35 (exit 0) | 3 h 39 min

The partitions reached their views in 1 h 19 min (merge) and 1 h 51 min
(bank; 1 h 28 min in the release 1.1 build's second start, without side
runs), and the top its checked database in 3 h 59 min (3 h 40 min there).

bank signed off with every recorded figure equal to the committed row: its
netlist and layout are release 1.0's. merge signed off at +69.9 ps of
setup at SS (release 1.0: +15.5 ps), with the block input
``evt_tdata[27]`` into ``u_event.port_tdata[27]`` as its worst path; why
its routed ECO now leaves the ingress paths this much slack was not read.
exact_match's merge signed off at +67.6 ps (release 1.0: +15.0 ps), and
exact_match's bank at 05:33:49 with every recorded figure equal to the
committed row.

The top:

* global route: 432,102 um, no overflow on any layer (M4 19.2%, M6 15.4%
  of their resources used); detailed route 400,207 um, 0 violations;
  before the ECO rounds setup +48.4 ps and hold -14.2 ps (the flow's
  report).
* ECO round 1: 197 endpoints under the hold margin, 100 hold buffers, 207
  cells added, resized or moved and 409 nets routed again; DRT-1231 did
  not occur. Round 2: 11 cells, 22 nets.
* ECO check: its first extraction read +61.61 ps of setup and +6.82 ps of
  hold, over both exit margins (5 ps), so it changed nothing.
* floorplan check on the checked database (``floorplan_check.py engine``,
  14 rows): PASS, ``bus halves`` included.
* sign-off (``--record``), started at 04:35:54: its timing step read setup
  +64.2 ps at SS (release 1.0: +19.4 ps; the release 1.1 build: +43.5 ps)
  and hold +6.8 ps at SS, +7.1 ps at FF, +10.2 ps at TT, in both modes.

Hold cells, by ``runs/scripts/hold_census.sh`` on the checked top and on
merge's routed ECO (instances named ``hold<N>``): top 2,708 (the release
1.1 build: 2,509; release 1.0: 6,740), merge 3,131 (3,075). Every class
ends at +9.7 ps or more at FF:

.. code-block:: text

   engine         cells  mixed endpoints   before_ps  before<0    after_ps   after<0
   macro_data       444      2       359       -82.1       323       +10.2         0
   macro_address     12      6        42       -53.0        12       +35.6         0
   macro_enable       0      0         8        -7.8         1       +14.1         0
   scan             148      9       136       -55.5       109       +12.4         0
   reg2reg         1016      4       643       -23.3       110       +13.9         0
   from_partition  1036      0       854       -36.6       847        +9.7         0
   chip_input        52      0        63       -69.0        56       +13.2         0
   total           2708     21      2105

   merge          cells  mixed endpoints   before_ps  before<0    after_ps   after<0
   input            859      0       466       -64.0       461       +14.6         0
   macro_data       721     14       455       -53.2       455       +13.2         0
   macro_address     41     11        96       -43.6        56       +21.6         0
   macro_enable       5      2        16        -5.1         4       +23.0         0
   scan             441     25       472       -44.8       125       +13.5         0
   reg2reg         1064     17      1801       -10.2        10       +14.7         0
   clock_gate         0      0         8      +141.4         0      +141.4         0
   total           3131     69      3314

The top signed off at 06:17:36 (SIGNOFF PASS, ``--record``): setup
+64.2 ps at SS, hold +6.8 ps, 202.67 mW at TT, 400,244 um of
wire. At this record's commit both revised tops (crossed_quote's past its
patch and route at 05:20) were still running; the checks after
sign-off, the hand-off views and the ``--release`` round had not started.

The same command went on at 06:49 UTC on the same folder, in a clean clone
of e682b4e (documents only since 2fdf62b). It planned exact_match's top
from its report and GDS and crossed_quote's top from its repair, then the
checks and the views. Beside it, a second clone of the same commit ran the
checks after sign-off and the hand-off views of the base and of
exact_match's partitions. Every base check passed but flat timing, which
missed hold by 7.8 ps at FF on 60 ingress inputs into merge, and both
revisions' four-state reset checks passed (run record "Inputs into merge
at their flat hold"). crossed_quote's top repair stopped in its first
round's route at DRT-1231, on a pin name that the recovery could not find
(same record). The run was stopped at 07:28 UTC, with exact_match's top in
sign-off, because the repair of the inputs changes the top's check and
everything built on it; build f1 goes on from a copy of this folder.
