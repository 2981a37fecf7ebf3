Four-state reset simulation and the core reset length
=====================================================

``python3 scripts/checks/reset_xcheck.py`` on the RTL of commit 7256892, with
every flip-flop and memory unknown at the start and both resets applied
together at their minimum lengths (then 16 ``clk_core`` and 8 ``clk_reg``
cycles), failed: the first matched egress record left with
``egress_tuser[0]``, ``egress_tuser[2]`` and the quote unknown at 344.6 ns.

The register side's request register is reset only at the third ``clk_reg``
edge (its reset passes a two-flop synchronizer first), so it stayed unknown
until 30 ns. The core left reset at 21.8 ns and read the unknown request, so
the core-side access strobe, and through it ``CONTROL`` and ``TOLERANCE``,
became unknown. In silicon the request flop holds a random value at power-up,
so a core that leaves reset first can make a register write that nobody
requested.

The minimum core reset was raised to 40 cycles (47 ns), which covers the
register side's three edges and the three-cycle crossing with about 13 ns of
margin. The simulation then passed:

.. code-block:: text

   reset_xcheck: known from core edge 40 and register edge 8 of reset, 1460 core and 169 register cycles checked
   reset_xcheck: unknown samples ref_tready 0, evt_tready 0, egress_tvalid 0, egress data 0, reg_ack 0, reg_rdata 0
   reset_xcheck: PASS on rtl/, rst_core_n falling at 0.1 ns

The bench's reset runs apply the core reset at the new minimum of 40
cycles.
