The top's first full sign-off
=============================

The routed top of commit d1f37dd (run r6, on the partitions' views of commit
ca321c0) went through the whole sign-off command for the first time, at
``-j 8``. It ended FAIL. Fourteen groups failed
only because their pending rows, which said "not run", had nothing left to
cover: size, equivalence, RTL comparison, placement, macros, grid, routing,
antenna, LVS, corners, parasitics, SDC, constraints and exceptions all
passed their items. The run took 2,005 s to the end of DRC, which ran on 214
of the die's 1,066 windows, and 35 minutes in all.

What failed on its own
----------------------

.. code-block:: text

   FAIL  gatesim  error final/build: Vbench___024root__1.cpp:8157:80: error:
         '__Vfork_9__sync' was not declared in this scope
   OPEN  power, ir  (the same build error, in the activity run)
   OPEN  structure  5 constant outputs not listed under [[allow]]:
         egress_tuser[3] ... egress_tuser[7]
   OPEN  crossings  3880 crossings with no [[crossing]] entry: rst_core_n,
         rst_reg_n, u_register_port.request/acknowledge, core_rdata,
         access_wdata, access_addr/access_write
   OPEN  drc   rule/V7.M7.EN.1: 144 of 'Min. enclosure of V7 by M7 on at
         least two opposite sides : 11nm' at (5.20, 1.76) ...
   OPEN  slack hold/func/SS -2.444 ps u_bank0/result_evt_ts[42] to
         u_result_capture0.evt_ts[42]/D; hold/func/FF -8.749 ps
         egress_tready to u_egress_output.outstanding[2]/D, 5 endpoints
   OPEN  clocks port_skew/func/SS/clk_core 74.9 ps (at most 58.8),
         u_egress_output.egress_tdata[112]/CLK at 509.1, mean 583.9;
         284 of 400 port registers over
   OPEN  electrical slew/func/SS 3 pins over, worst bank_reset_n[1]/SI
         0.358 ns (at most 0.32)

Setup passed at +72.7 ps. The top's own registers sat between 509 and 614 ps
at SS (mean 584 ps).

Causes and fixes
----------------

The gate-level bench did not build: Verilator's split of the long initial
block put the declaration of a fork's join variable in one function and its
uses in the next. The fork was the outer one of the bench's end-of-run
register read, which Verilator inlines into the initial block. It showed on
both netlists, not on the RTL, because there ``reg_rdata`` is an expression
of 32 flip-flop outputs, which made the inlined statements longer and moved
the cuts. The test sequence now runs as one task forked beside the clocks
and the watchdog (commit 41b32c5), so the split never cuts it. The RTL bench
gives identical logs, and the final netlist's bench built and passed 48 of
48 runs in a separate build from the recorded command.

The spare egress flags and the register-port and reset crossings had never
been listed, since the top's sign-off had not run before. ``engine.toml``
now names the reset pins, the request and acknowledge synchronizers and the
held address, write data and read data as qualified by them. A re-run of
structure and crossings on the same database passed both.

The M7 straps are one cut wide, so a V7 cut is enclosed only by the strap's
ends. pdngen trimmed each M7 strap to the outermost M8 strap, which left the
last cut there flush with the strap's end (the markers lie at y = 1.76,
4.36 and 243.52, the outermost M8 straps' edges). The straps now run to the
die's edges.

The top's ECO stage, which repairs hold and slew on the routed database, was
not in the chain that sign-off reads. It is now (``make engine-build`` runs
``engine-eco``, and ``engine.toml`` reads ``eco/6_final.odb``).

The egress output registers are clocked by leaves of the register tree in
the east strip, up to 75 ps before the mean. After the tree, each leaf whose
port registers lie more than 25 ps early gets one more buffer ahead of them,
up to four rounds. On the tree step's database of commit d1f37dd, with
placement estimates, this took the earliest port register from 71 ps to
28 ps before the mean in four rounds (49, 31, 24 and 19 leaves).

Run s2 repeated the full sign-off on the rebuilt top (ECO database of commit
de1c0bb, on partition views of commit d078089). Every check of the top's own
passed: setup +52.4 ps, hold +3.0 ps, port skew 39 ps, clock slew and
electrical rules met, IR drop 1.93%, the crossings and structure as listed,
DRC (the V7 markers gone) and LVS. It stays open only on the levels check,
since merge is not signed off.
