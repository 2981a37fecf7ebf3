Top routed, and its rows along the banks' spine edges
=====================================================

The top was rebuilt from synthesis on the routed partitions' views (commit
d6c9f21), since the routed bank's abstract differs from the clock-tree one
in one figure: its obstructions reach y = 87.809 um of its 88 um height,
against 86.963 um, because the routed bank has wires in its north margin.
With 7 threads the whole top took 36 minutes from synthesis to the routed
database, with no violation left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The flow's final report then read a supply drop that the partitions do not
show:

.. code-block:: text

   Net              : VDD
   Corner           : slow
   Worstcase voltage: 3.01e-01 V
   Average IR drop  : 7.48e-04 V
   Worstcase IR drop: 3.29e-01 V
   Percentage drop  : 52.29 %

Its drop picture shows two thin bands along the whole spine, one at each
bank row's spine edge, red at their east end. A query of the database at
x = 205 um gave the cause:

.. code-block:: text

   u_bank3 186.192 0.54 313.848 88.54 MX
   M5 (206.064, 90.967, 156.893)
   rows at x=205 from [89.64, 89.91, 90.18] ...

The top's macro grid over the partitions has a halo of 2 um, which keeps
the top's M5 straps off the banks' M5 pins, and the straps end on the via
grid at 90.967 um, 2.43 um from bank3's edge. The rows, cut only 1 um from
a partition (``MACRO_ROWS_HALO_Y``), start at 89.64 um, so the five rows
below 90.967 um meet no M5 strap over the spine's whole width and reach the
grid through their M1 and M2 rails alone, from the west end. The same holds
for the four rows under the north banks' edge (straps end at 156.893 um,
rows to 158.03 um).

The rows now stop 2.5 um from the partitions' north and south edges (commit
d1f37dd), so every row lies under the M5 straps. After the rebuild (commit
d1f37dd, 12 threads) the top routed with no violation again, and the
flow's analysis read 1.80% worst drop on VDD (1.13e-02 V). Its final report
read setup +64.3 ps and hold -2.4 ps; sign-off's own figures were not run.
