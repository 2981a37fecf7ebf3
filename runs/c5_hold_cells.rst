Partition trees with the delay cells free
=========================================

The partitions were built again from synthesis on commit 191ead5, after the
edge pins were moved off the supply straps' tracks (the fix for the top's
M6 shorts, run record "Top routing, first attempt"). merge's tree step then stopped in hold
repair, three times:

.. code-block:: text

   [INFO RSZ-0046] Found 2979 endpoints with hold violations.
       final |       0 |    4146 |            0 |   +10.3% |  -3.733 | -57.794 | u_event.port_tdata[33]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The first run had the flow SDC of commit 191ead5, the second the flow SDC
that bounds ``scan_en`` by the shift period (commit cfabcbe), which ended
the same way (4,142 buffers, -3.7 ps). A third, with the resizer's buffer
share raised from 20% to 30% of the instances, ended worse:

.. code-block:: text

       final |       0 |    6214 |            0 |    +8.9% | -23.522 | -3693.207 | u_reference.port_tdata[85]$_DFF_P_/D

Its progress table stayed at -41.7 ps on one FIFO macro's write data
(``u_event.g_macro[3].u_fifo.u_macro/wdata_in[54]``) from about 1,800 to
4,600 buffers. The endpoints are merge's ingress register inputs and the
FIFO macros' write data: the input budget's minimum is 0 at the mean clock
arrival, and the macros' typical-only view asks for about 50 ps of hold, so
each bit needs about 60 ps at FF, which buffers give a few picoseconds at a
time.

The platform bars every cell that matches ``*xp*_ASAP7*``, its weak drive
strengths, and the delay cells ``HB1xp67`` to ``HB4xp67`` with them.
``flow/partition/delay_cells.tcl`` frees the 24 delay cells (four cells,
three thresholds, two corners) after the platform's ``set_dont_use``, in the
tree step of every level and in the ECO (commit 5dedd99). The share stays at
the resizer's 20%.

.. list-table:: Hold repair in the tree step, FF, 15 ps margin
   :header-rows: 1

   * - level
     - endpoints before
     - cells added, buffers only
     - cells added, delay cells free
     - worst hold after
   * - bank
     - 1,458
     - 3,159
     - 1,505
     - +15.0 ps
   * - merge
     - 3,188
     - 4,146, stopped (RSZ-0060)
     - 3,664
     - +15.0 ps
   * - engine
     - 2,783
     - 4,068 (run c4, earlier views and placement)
     - 2,436
     - +15.0 ps

The bank figures are from its tree step on commit cfabcbe (buffers only) and
5dedd99; merge's from the same two commits; the top's from its tree step on
the partitions' clock-tree views of commit 5dedd99.
