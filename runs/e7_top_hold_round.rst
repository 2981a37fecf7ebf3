The top's second ECO round
==========================

The top's routed ECO of the release candidate run r1 repaired hold to a
30 ps margin (``ECO_HOLD_MARGIN``), which was raised from 15 ps to cover the
spread between the round's estimate, sign-off and flat timing on the build
before (+15.0 ps, +3.0 ps and -5.7 ps). On the r1 database 4,409 endpoints
lay under the margin:

.. code-block:: text

   [INFO RSZ-0046] Found 4409 endpoints with hold violations.
       final |  2 |  0 | 0 | +0.7% | 19.497 | 0.000 | u_egress_output.read_pointer[1]$_SDFFE_PN0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO repair: 3824 cells added, resized or moved

The round then routed every data net again from its guides, as the stage
does to avoid DRT-1231, and sign-off read the result far below the
estimate:

.. code-block:: text

   fail hold/func/FF: -0.015962 ns (at least 0), u_bank1/result_evt_ts[21] to
       u_result_capture1.evt_ts[21]$_DFF_P_/D; 12 of 9727 endpoints miss

The paths run from ``u_bank1``'s result outputs into the capture registers
beside it, so they are short and their wires changed with the reroute. The
flow's own final report on that database read -6.6 ps at FF, and sign-off,
with its derates, 9.4 ps less.

Fix
---

A second round (``make engine-hold``, variant ``hold``, commit 8514cc1)
runs the same script on the first round's database with that database's
own extraction and the flow's 15 ps margin, and keeps every untouched wire
(``ECO_KEEP_WIRES=1``), so the parasitics that it repaired against stay as
they were. Its starting figure equalled sign-off's (-15.96 ps). It inserted
15 hold buffers, moved no cell by more than 1.1 um, routed the 30 touched
nets in 20 minutes with no violation left, and its final report reads
+19.3 ps of hold at FF and +19.4 ps of setup.

.. list-table:: The top's ECO rounds in run r1
   :header-rows: 1

   * - round
     - cells changed
     - nets routed again
     - flow's final report, hold at FF
     - sign-off, hold at FF
   * - first, 30 ps margin, every data net routed again
     - 3,824
     - all data nets
     - -6.6 ps
     - -16.0 ps (12 endpoints)
   * - second, 15 ps margin, untouched wires kept
     - 15
     - 30
     - +19.3 ps
     - see the run table (row r1, engine hold)

Sign-off of the first round was stopped after its timing groups, since it
had failed there. The first round was run twice, because the keep-wires
switch changed the ECO script's content and so its stamp; the second run
gave the same slack to the picosecond before the second round.
