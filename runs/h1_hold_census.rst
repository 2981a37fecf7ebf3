Hold cells and power of release 1.0
====================================

Release 1.0's layout was built again from empty at commit 5733aeb (release
1.0 plus documents), with the release command's thread counts, as run h1
(``make -j3 engine-build PARTITION_CORES=7 ENGINE_THREADS=10``, from
19:00 UTC on 2026-12-25). Every database that it wrote and that was
compared matches release 1.0: bank and merge sign-off gave the same
figures to the last digit (bank setup +35.426 ps, hold +9.23 ps; merge
+15.526 and +7.591 ps, both SIGNOFF PASS, 28 passed), and the hold cell
counts are release 1.0's (1,560, 3,075 and 6,740). The top's sign-off,
run for timing and power only, read +19.429 ps of setup, +19.667 ps of
hold and 203.04 mW, and flat timing across the levels passed with release
1.0's figures (setup +28.3 ps, hold +3.6 ps inside merge, bank to top
+13.6 ps).

Hold cells are the instances named ``hold<N>``, which OpenROAD's hold
repair creates in the tree step, after global routing and in the routed
ECO. ``runs/scripts/hold_census.sh LEVEL ODB OUT`` counts them by the
endpoint that each one serves, following its output through buffers and
other hold cells to the timing endpoints. A cell that serves several
classes counts in the class of its worst endpoint. The slack before repair
is read in a scratch session with every hold cell removed, the nets that
they were on estimated from placement and the SPEF on the rest; the slack
after is the database as built with its SPEF. Both are at FF with the
level's flow SDC, which is the constraint set that sign-off reads.

Classes
-------

``input`` is a path from the level's input ports at a partition, and a
path into a partition's input pin at the top. ``from_partition`` is a
path from a partition's output into the top's registers, and
``chip_input`` a path from the block's own input ports at the top.

.. code-block:: text

   bank, eco/6_final.odb
   class            cells  mixed endpoints   before_ps  before<0    after_ps   after<0
   input              328      0       206       -29.8       198       +21.2         0
   macro_data         340     17       380       -52.1       335       +18.1         0
   macro_address       18      0        32       -33.2         8       +22.2         0
   macro_enable         9      0         8       -34.5         6       +27.6         0
   scan               355     19       369       -46.7       132       +20.3         0
   reg2reg            510      8      1205       -19.8        34       +16.2         0
   total             1560     44      2212

   merge, eco/6_final.odb
   input              910      0       466       -66.5       466       +12.7         0
   macro_data         706     13       455       -56.0       453       +15.7         0
   macro_address       45     13        96       -53.8        54       +21.7         0
   macro_enable         5      2        16       -23.4         2       +21.6         0
   scan               425     30       454       -62.0       118       +11.9         0
   reg2reg            984     25      1716       -18.9       142        +7.6         0
   total             3075     83      3216

   engine, base/6_final.odb (routed, before the ECO rounds)
   input              358      0       315       +22.4         0       +42.9         0
   macro_data         710      3       374       -96.5       372        -4.0         1
   macro_address       12      7        50       -68.3        23       +21.2         0
   macro_enable         1      0         8       -23.2         4       +35.5         0
   scan               259     16       249       -91.9        94       +18.3         0
   reg2reg            899      6       964       -45.2       204       +16.6         0
   from_partition     610      0       610        -6.1       101       +22.7         0
   chip_input          57      0        68       -66.9        59        +6.3         0
   total             2906     32      2638

   engine, hold/6_final.odb (release 1.0)
   input              358      0       315       +23.5         0       +44.0         0
   macro_data         839    123       383       -96.1       376       +30.9         0
   macro_address       19     13        60       -66.9        25       +29.8         0
   macro_enable         1      0         8       -24.5         4       +35.2         0
   scan              3376     76      3598       -93.0       106       +25.5         0
   reg2reg           1131    162      1373       -47.6       230       +23.6         0
   output               0      0         1       +26.9         0       +67.0         0
   from_partition     905      0       858       -34.1       167       +27.2         0
   chip_input         111      0        67       -64.8        59       +22.1         0
   total             6740    374      6663

The top's scan class is the SI pins of its own chains (the egress output
and buffer registers and the result capture registers). All 358 cells of
the top's input class serve the block's event and reference inputs into
``u_merge``.

In the partitions, the input, macro and scan classes are real misses
before repair: nearly every endpoint of them is below 0 without its cells.
Register-to-register paths are not. 34 of bank's 1,205 such endpoints and
142 of merge's 1,716 miss without their cells; the rest were repaired to
the 15 ps margin from a few picoseconds below it. Nearly every cell is an
``HB4xp67`` (3,070 of merge's 3,075), the largest delay cell, and the
repair overshoots: merge's ``u_event.port_tdata[244]`` read -64.5 ps before
repair and +69.2 ps after its three cells, 54 ps above the margin.

At the top, the tree step and the repair after global routing put 2,906
hold cells in before the ECO rounds (1,856 at the tree step, 1,050 after
global routing). With the routed parasitics, none of the 315 partition
input pins that 358 of them serve misses hold without them (worst +22.4
ps), and 101 of 610 partition-to-top endpoints and 204 of 964
register-to-register endpoints do. The estimates before routing called
for cells that the routed layout does not need. The first ECO round then
repaired 4,409 endpoints to its 30 ps margin (3,824 cells added, resized
or moved), which doubled the count. Most of them went to the SI pins of
the top's own chains: the scan class grew from 259 to 3,376 cells, and
106 of its 3,598 endpoints miss hold without cells.

Stages at the top
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - hold cells after it
   * - tree step
     - 15 ps, placement parasitics
     - 1,856
   * - after global routing
     - 15 ps, global-route parasitics
     - 2,906
   * - first ECO round
     - 30 ps, SPEF with new nets estimated, then every data net routed again
     - 6,725
   * - second ECO round
     - 15 ps, its own extraction, untouched wires kept
     - 6,740

Parasitics
----------

The flow's SPEF and sign-off's are one extraction: merge's
``eco/6_final.spef`` and sign-off's ``parasitics/SS.spef`` of the same
database are equal line for line after the date line. Sign-off reads the
flow's SDC (``func.sdc`` and ``shift.sdc`` source the level's SDC), with its
5% derates and its 8 ps hold uncertainty. The repair's estimate therefore
differs from sign-off only where nets are estimated, not routed: before
routing, and in the first ECO round for the nets that it changes, which it
then routes again together with every other data net.

Power
-----

``runs/scripts/power_split.py RUN CONFIG ROLES`` splits sign-off's power at
TT (its ``power/instances.tsv``, on the bench's workload) by the same
census. The clock tree is every buffer, inverter and gate whose output
carries a clock, with the switching power of the nets that it drives; the
registers' internal power on their clock pins is in other logic.

.. code-block:: text

   bank (sign-off run of h1)
   part               cells         mW   share
   clock tree           698     1.5270   5.97%
   macros                 4    22.6896  88.68%
   hold cells         1,560     0.0328   0.13%
   other logic       14,369     1.3377   5.23%
   total                       25.5871

   merge (sign-off run of h1)
   clock tree           559     3.5466   6.14%
   macros                 8    49.6877  86.06%
   hold cells         3,075     0.1755   0.30%
   other logic       18,077     4.3284   7.50%
   total                       57.7381

   engine (sign-off run of h1, --only parasitics,slack,clocks,power)
   part               cells         mW   share
   clock tree           657     2.7580   1.36%
   macros                 6    37.3089  18.37%
   hold cells         6,740     0.2328   0.11%
   other logic       13,664     2.6555   1.31%
   partition bank         4   102.3600  50.41%
   partition merge        1    57.7400  28.44%
   total                      203.0552
   report.json power_mw 203.0415, difference +0.0137 mW

The top's partitions count at their own runs' figures, which the sign-off
command gives to two decimals; that rounding is the 0.014 mW difference.

The macros' power is sign-off's ``power.macro_mw`` for each copy
(fakeram_256x128 4 mW, fakeram_256x64 2.5 mW, fakeregfile_64x64 1.5 mW)
and, at the top, each partition's own sign-off figure. Hold cells switch
with the data that they delay, and on the bench's workload they draw a
small share.
