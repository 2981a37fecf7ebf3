Top clock tree on the routed partitions' views
==============================================

The top's tree was built on the first routed bank views and on merge's
clock-tree views (commit c909a98). ``cts_pre.tcl`` takes the egress macros
off the net, and the tree builder then put the five partition clock pins on
its macro tree and balanced that tree and the registers against the
partitions' insertion delay, which their timing views carry as
``max_clock_tree_path`` (bank 297 ps, merge 347 ps at SS).

Arrivals at SS after the tree, placement parasitics, measured in a separate
session on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - sinks
     - arrival
   * - partition clock pins
     - 327 (merge) to 400 ps (bank2)
   * - top registers, 10th to 90th percentile
     - 685 to 751 ps
   * - top registers, latest
     - 868 ps
   * - egress macros
     - 668 to 853 ps

The latest register's clock path shows where the time goes:

.. code-block:: text

   62.2 1238.2 ^ clk_core (in)
   30.8 1269.0 ^ wire7286/Y (BUFx16f_ASAP7_75t_SL)
   26.2 1295.3 ^ delaybuf_32_clk_core/Y (BUFx24_ASAP7_75t_L)
   ...        twelve delay buffers of about 23 ps each
   22.4 1575.3 ^ clkbuf_regs_0_clk_core/Y (BUFx24_ASAP7_75t_L)
   23.6 1598.9 ^ clkbuf_0_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
   36.1 1635.0 ^ clkbuf_1_0_0_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
   39.9 1674.9 ^ clkbuf_2_0_0_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
  231.2 1906.1 ^ clkbuf_leaf_15_clk_core_regs/Y (BUFx24_ASAP7_75t_L)

The separate session estimates clock wires with the platform's blended
resistance, not with the M5 figure that the tree was built against, so the
leaf's 231 ps is an overestimate; the routed figure is in sign-off's report.
The twelve delay buffers (280 ps) are the builder's balancing against the
partitions' insertion, and the partition pins themselves were padded to
330 to 400 ps. The 400 ps cap on insertion is therefore missed at the top
by design of this tree, not by a late branch.

Trial: trunks of their own for the partitions
---------------------------------------------

A trial on the same placement took the partition pins off the net as well,
drove each from a chain of BUFx24 every 60 um, padded the chains to the
latest, and delayed the register tree at its root to the partition pins
plus 280 ps. It did not close:

.. code-block:: text

   partition clock u_bank0   283.0 ps
   partition clock u_bank3   242.1 ps
   register mean arrival  467.4 ps, target  566.9 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The register tree alone reached 467 ps, and hold repair into the egress
macros' write data stopped at -56.8 ps after 4,896 buffers. The trial was
not kept. The open item is the top's register tree itself (about 450 ps
from the port to the leaves at SS before any balancing) and the trunk
delay to the partitions: meeting 400 ps at every level's registers needs
the partition pins near 100 ps and the top's registers near 380 ps.
