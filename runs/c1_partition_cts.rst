Partition clock trees, first attempt
====================================

``make bank-cts`` and ``make merge-cts`` on the placed databases of commit
6e67336 both stopped in the post-tree repair:

.. code-block:: text

   [INFO RSZ-0046] Found 4950 endpoints with hold violations.
           0 |  0 |    0 | 0 | +0.0% | -114.166 | -70396.164 | u_event.port_tdata[208]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4155 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

In ``merge`` the worst endpoints are the ingress port registers (``D`` from
the ingress ports) and, once those were buffered, the scan inputs (``SI``) of
the same registers. In ``bank`` the last endpoint left is
``port_tag[0]$_DFF_P_/SI`` at -19.2 ps after 3,326 buffers.

Diagnosis. Both kinds of endpoint are fed straight from a port or from the
neighbouring flip-flop's output. Input ports carry a minimum input delay of
zero from the mean clock arrival, and the scan connections have no logic, so
every path is short and the hold need is the clock skew between neighbours
plus 8 ps of uncertainty and the 15 ps hold margin of the flow. Hold repair
pays one buffer per bit of the 256-bit ingress buses and per scan link,
which exhausts the buffer budget before timing repair starts. The scan links
are timed at the functional period because the flow SDC leaves ``scan_en``
free.

Fix, for the next run: stitch the chains in placement order along the
clock-tree leaves so that neighbours share a leaf buffer, lower the flow's
hold margin on the scan links by timing them with the ``shift`` mode's
10 ns clock only, and give the ingress registers a minimum input delay that
matches the top's wire from the pins (the top puts the pins beside merge's
port pins, so the true minimum is the top's buffer and wire delay). These
changes were not yet run at the end of this pass.

Second attempt
--------------

The stitch script was changed to keep each clock branch's flip-flops together
before ordering them by location (commit d59eeea). Before the tree, 62 scan
inputs in ``bank`` and 158 in ``merge`` were left inside the 15 ps margin,
against about 4,000 before.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers
     - hold after the tree
     - utilization after the tree
   * - ``bank``
     - 1,837
     - +14.9 ps, setup met
     - 46.9%
   * - ``merge`` (35.1 um wide)
     - about 1,800
     - -59.9 ps, setup -2.1 ps
     - 54.9%
   * - ``merge`` (37.6 um wide)
     - 4,165, then RSZ-0060
     - not met
     - -

``bank`` went on to routing: global route without overflow (29.9% of the
resources), and detailed routing was still in its third pass with 6,907
violations when this pass ended.

In ``merge`` the ingress port registers stand along the 246 um strip and are
clocked about 123 ps after the mean arrival, while their inputs carry a
minimum delay of zero from that mean, so each of the 516 ingress bits needs
about 120 ps of hold delay. That is a clock-tree problem, not a hold-repair
one: the next run balances the port registers' branch to the mean arrival (or
builds the strip's tree from a trunk along its height) before hold repair.
