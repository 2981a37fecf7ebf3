Routed ECO of the partitions
============================

The first full sign-off of the routed bank (run s1, base database) left
three kinds of miss that the flow had not seen:

.. code-block:: text

   fail slew/func/SS: 87 pins over; worst lookup_slot[0]$_DFF_P_/SE 0.4263 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
   fail setup/func/SS: -0.005731 ns (at least 0), dispatch_ts[44] to port_ts[44]$_DFF_P_/D
   fail slew/func/TT: 63.968 ps (at most 60), u_window.g_entry[3].tag[10]$_DFF_P_/CLK; 12 of 4231 pins over

The scan outputs are stitched after the flow buffered its ports, and the
flow does not load the TT corner, where the clock slew limit binds. The
ECO stage (``flow/partition/eco.tcl``) buffers each scan output by its pin,
splits clock leaves whose sinks lie more than 40 um from their buffer (14 in
bank, 10 in merge), and then repairs slew, setup and hold.

Incremental detailed routing of the ECO stopped twice, ten minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_window.g_entry\[6\].quote\[48\]$_DFF_P_/SI does not have access point

Rerouting the neighbours of every changed cell as well did not help, since
the same pin failed again. The stage now destroys every signal wire after
the incremental global route and routes the whole level again from its
guides, which took about 55 minutes for each partition with 5 or 6 threads.

.. list-table:: Sign-off before and after (SS setup, FF hold, ps)
   :header-rows: 1

   * - level, run
     - setup
     - hold
     - electrical
     - clocks
   * - bank, base (s1)
     - -5.7
     - +10.4
     - 87 slew pins, 3 ports unbuffered
     - clock slew 64.0 ps at TT
   * - bank, ECO (e1, commit c909a98)
     - -6.0 (dispatch_quote[3] to port_quote[3])
     - +0.3
     - pass
     - pass
   * - merge, ECO (e2, commit c909a98)
     - +37.9
     - -39.5, 33 scan-link endpoints
     - 3 slew pins on scan links
     - one port register 87.6 ps off the mean

The bank's remaining setup miss is on an input-port path that the flow
measured as met, so the ECO now repairs setup with a 15 ps margin; that
second round on the bank (commit c909a98) is recorded in the run table. The
full reroute moves hold on short scan links by up to 40 ps at FF in merge,
after the ECO's own hold repair had met its 15 ps margin on the old wires.
A second ECO round with the routed parasitics was not run on merge in this
pass.

Note that the stage stamps guard a stage's input files by content, and the
list of a stage's inputs is part of that content. Moving ``route_pre.tcl``
from the clock-tree inputs to the routing inputs once restarted bank's
clock tree; it reproduced the earlier database bit for bit (SHA-1
818b4b86c2), and the later results were kept.
