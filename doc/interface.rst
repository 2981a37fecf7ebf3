As-of join engine interface
===========================

The engine has two AXI4-Stream ingress ports on the west edge, one
AXI4-Stream egress port on the east edge, a register port on the north edge,
and clocks, resets and test ports on the south edge. Record formats, the merge
order and the join rules are in the specification, section Records and
section Merge order.

Ports
-----

.. list-table:: Ingress and egress
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - meaning
   * - ``ref_tvalid``
     - in
     - 1
     - ``clk_core``
     - reference beat valid
   * - ``ref_tready``
     - out
     - 1
     - ``clk_core``
     - reference beat accepted when high with ``ref_tvalid``
   * - ``ref_tdata``
     - in
     - 256
     - ``clk_core``
     - reference record or watermark
   * - ``ref_tuser``
     - in
     - 1
     - ``clk_core``
     - 1 for a watermark beat
   * - ``evt_tvalid``
     - in
     - 1
     - ``clk_core``
     - event beat valid
   * - ``evt_tready``
     - out
     - 1
     - ``clk_core``
     - event beat accepted when high with ``evt_tvalid``
   * - ``evt_tdata``
     - in
     - 256
     - ``clk_core``
     - event record or watermark
   * - ``evt_tuser``
     - in
     - 1
     - ``clk_core``
     - 1 for a watermark beat
   * - ``egress_tvalid``
     - out
     - 1
     - ``clk_core``
     - egress record valid
   * - ``egress_tready``
     - in
     - 1
     - ``clk_core``
     - egress record taken when high with ``egress_tvalid``
   * - ``egress_tdata``
     - out
     - 384
     - ``clk_core``
     - event record [255:0], matched quote [383:256]
   * - ``egress_tuser``
     - out
     - 8
     - ``clk_core``
     - flags: matched, no record, outside tolerance, five spare bits at 0

.. list-table:: Register port
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``reg_req``
     - in
     - 1
     - request, held high until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

All register-port signals are in the ``clk_reg`` domain.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - bits
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.176 ns
   * - ``clk_reg``
     - in
     - 1
     - register-port clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``rst_reg_n``
     - in
     - 1
     - register-port reset, active low, asynchronous
   * - ``test_mode``
     - in
     - 1
     - 0 in function; 1 in test, resets taken straight from the pins
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; no function while ``scan_en`` is 0

Streams
-------

A beat moves at a rising ``clk_core`` edge where both ``tvalid`` and
``tready`` are high. ``tready`` may fall without a beat; the source holds
``tvalid`` and the data until the beat moves. ``ref_tready`` and
``evt_tready`` are low while the core is in reset and for at most 8 cycles
after ``rst_core_n`` rises. ``egress_tvalid`` is low in reset. Once high,
``egress_tvalid`` and the egress data hold until the beat moves.

Each event leaves on egress exactly once, in the order the merge emits events,
which for sorted streams is their arrival order. A reference leaves nothing on
egress. A watermark moves only the release rules.

Records must carry at most 2\ :sup:`48`-2. A watermark may carry
2\ :sup:`48`-1 (all ones); that watermark ends its stream, which then sends
nothing until a core reset. A stream whose records are held takes at least
64 records before its ``tready`` falls.

Register port
-------------

A transfer is a four-phase handshake:

1. The requester sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then
   raises ``reg_req``, holding all of them until ``reg_ack`` rises.
   ``reg_addr``, ``reg_write`` and ``reg_wdata`` may change in the cycle in
   which ``reg_req`` rises.
2. The engine performs the access in ``clk_core`` and raises ``reg_ack``. For
   a read, ``reg_rdata`` is valid from the edge that raises ``reg_ack`` until
   ``reg_ack`` falls. A read returns the register as it stands in one
   ``clk_core`` cycle between ``reg_req`` rising and ``reg_ack`` rising.
3. The requester lowers ``reg_req``, and the engine then lowers ``reg_ack``;
   ``reg_ack`` stays high for as long as ``reg_req`` is held.
   A new transfer starts only after ``reg_ack`` is low.

Outside a core reset, ``reg_ack`` rises by the 6th ``clk_reg`` edge after
``reg_req`` rises, or by the 7th edge after ``rst_reg_n`` rises if that is
later, and falls by the 6th edge after ``reg_req`` falls. A
transfer takes 11 cycles with a requester that answers at once. While
``rst_core_n`` holds the core in reset no new acknowledge is raised; the
access is made after the core leaves reset. While ``rst_reg_n`` holds the
register side in reset ``reg_ack`` is low and requests are ignored. A
``reg_req`` still high when the reset ends starts a new transfer. A transfer
cut by that reset is either made in full or not at all, and the requester
starts it again.

Edges and cycles count rising edges of the clock named, the first edge after
the pin changes being the 1st.

.. list-table:: Reset timing at the ports
   :header-rows: 1

   * - event
     - bound
   * - ``rst_core_n`` falls to ``ref_tready``, ``evt_tready`` and
       ``egress_tvalid`` low
     - by the 8th ``clk_core`` edge
   * - ``rst_reg_n`` falls to ``reg_ack`` low
     - by the 4th ``clk_reg`` edge
   * - the same with ``test_mode`` at 1 and ``scan_en`` at 0
       (synchronizers passed by)
     - two edges sooner than in function
   * - ``rst_core_n`` rises to ``STATUS.READY``
     - 0 for at least 256 cycles, 1 from 310 cycles on
   * - ``rst_core_n`` rises to the first egress record, with an event offered
       at once
     - at least 256 and at most 313 cycles

Unaligned addresses (0x0002, 0x0005) count as any other address: they read
zero and ignore writes.

Registers
---------

Addresses are byte addresses of 32-bit registers. Any other address reads as
zero and ignores writes. Every register is reset by the core reset.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - read
     - 0x414A4501
     - block identifier, bits [7:0] the revision (0x01)
   * - 0x0004
     - ``CONTROL``
     - read, write
     - 0x00000003
     - bit 0 ``TOL_EN``, bit 1 ``COUNT_EN``, bit 2 reserved (crossed-quote
       suppression, reads 0), other bits read 0
   * - 0x0008
     - ``TOLERANCE``
     - read, write
     - 0xFFFFFFFF
     - largest accepted event timestamp minus reference timestamp
   * - 0x000C
     - ``STATUS``
     - read
     - 0x00000000
     - bit 0 ``READY``: every bank has cleared its store since the last reset
   * - 0x0010
     - ``MATCH_COUNT``
     - read; a write of any value clears
     - 0
     - events that left matched
   * - 0x0014
     - ``MISS_COUNT``
     - read; a write of any value clears
     - 0
     - events that found no record
   * - 0x0018
     - ``REJECT_COUNT``
     - read; a write of any value clears
     - 0
     - events whose record was outside tolerance
   * - 0x001C
     - ``EVICT_COUNT``
     - read; a write of any value clears
     - 0
     - records evicted from a bank by a new key
   * - 0x0020
     - ``LATE_COUNT``
     - read; a write of any value clears
     - 0
     - records whose timestamp was raised to their stream's floor

``TOL_EN`` applies the tolerance check, and with it clear every found record
matches. ``COUNT_EN`` lets the five counters count. Reserved ``CONTROL`` bits
must be written as zero, because a later revision may give them a function
(``crossed_quote`` uses bit 2). The base ignores them and reads them as zero.

Where requests meet
-------------------

.. list-table:: Concurrent requests on one register or resource
   :header-rows: 1

   * - case
     - outcome
   * - counter read in the cycle of an increment
     - the read returns the value before the increment
   * - counter write (clear) in the cycle of an increment
     - the counter takes that cycle's increment, so no event is lost
   * - ``TOLERANCE`` or ``CONTROL`` write while events are in flight
     - results checked from the cycle after the write use the new value;
       which event in flight is the first to do so is free
   * - ``EVICT_COUNT`` with evictions in several banks in one cycle
     - all are counted in that cycle (up to four)
   * - ``LATE_COUNT`` with both streams late in one cycle
     - both are counted
   * - register access during ``rst_core_n``
     - no new acknowledge until the core leaves reset; a write whose
       ``reg_ack`` rises before ``rst_core_n`` rises is undone by the reset;
       a later one lands after the reset's clear; a read returns the reset
       value or later
   * - ``rst_reg_n`` during a transfer
     - ``reg_ack`` falls; the core finishes its side and lowers its
       acknowledge; the requester repeats the transfer
   * - reference and event of equal timestamp for one key
     - the event goes first and does not see the reference
   * - two references for one key in flight in one bank
     - the later-dispatched one sees the earlier one through the forwarding
       window; the one with the later timestamp is kept
   * - event and reference for one key, dispatched in consecutive cycles
     - the event sees every reference dispatched before it

Revisions
---------

Two functional revisions of the engine, described in the specification,
section Revisions, are each applied to the base on its own. The tables
above describe the base.

.. list-table:: Changes at the ports and registers
   :header-rows: 1

   * - revision
     - port or register
     - base
     - with the revision
   * - ``exact_match``
     - ``ID``
     - 0x414A4501
     - 0x414A4502
   * - ``crossed_quote``
     - ``ID``
     - 0x414A4501
     - 0x414A4503
   * - ``crossed_quote``
     - ``CONTROL`` bit 2
     - reserved, reads 0
     - ``CROSSED_EN``, read and write, reset 0; a write of 0xFFFFFFFF reads
       back 0x00000007, and the reset value stays 0x00000003
   * - ``crossed_quote``
     - ``egress_tuser[3]``
     - spare, 0
     - crossed quote: the record was found, and within tolerance or
       ``TOL_EN`` clear, its bid price (reference bits [103:72]) is at or
       above its ask price (bits [167:136]), and ``CROSSED_EN`` is set; the
       quote field is zero and bits [2:0] are clear
   * - ``crossed_quote``
     - ``REJECT_COUNT``
     - events outside tolerance
     - events outside tolerance and events with a crossed quote

With ``exact_match`` the ports are unchanged but the order of equal
timestamps changes, which a requester sees in the rows below. An event at
2\ :sup:`48`-1 would wait for a reference or watermark above it that 48 bits
cannot carry, which is why records stop at 2\ :sup:`48`-2; an event at
2\ :sup:`48`-2 leaves on a reference watermark at 2\ :sup:`48`-1. With
``crossed_quote`` every egress record still has exactly one flag set, now
among ``egress_tuser[3:0]``.

.. list-table:: Concurrent requests with ``exact_match``
   :header-rows: 1

   * - case
     - outcome
   * - reference and event of equal timestamp for one key
     - the reference goes first and the event sees it
   * - event at T with the reference watermark at T
     - the event waits for a reference or watermark above T
   * - reference at T with the event watermark at T
     - the reference leaves
   * - two references for one key and timestamp
     - the later-dispatched one is kept, whether the earlier one is in the
       store or in the forwarding window
   * - a new key for a full set, both ways at the new key's timestamp
     - way 0 is evicted, even when it holds the record of the reference
       just before

With ``exact_match`` the reset-timing row for the first egress record holds
only when the event is released at once, for example when a reference
watermark above the event's timestamp is offered with it. An event offered
alone waits for the reference stream's floor to pass its timestamp.

With ``crossed_quote`` a ``CONTROL`` write while events are in flight takes
effect between two results. Each result uses one whole ``CONTROL`` value, old
or new, for its flag, its quote and its count, and once one result has used
the new value every later result does. Which event in flight is the first to
use it is free.
