As-of join engine specification
===============================

The as-of join engine enriches a stream of trades (events) with the latest
quote (reference) seen for the same key at or before the trade's timestamp.
It is one engine of the market-data enrichment accelerator and serves one
exchange's channel group. It is built in ASAP7 for a 1.176 ns core clock
(850 MHz) as a two-level hierarchy: the top level ``engine`` holds one
hardened ``merge`` partition and four hardened ``bank`` partitions
(``u_bank0`` to ``u_bank3``).

The ports and registers seen by the chip are given in the interface
specification. This manual covers the function, the pipeline, clocks and
resets, test, and the physical plan.

Records
-------

Every ingress beat carries one 256-bit record. Both streams are sorted by
timestamp. A beat with ``tuser[0]`` high is a watermark: its bits [47:0] give
a timestamp below which its stream will send nothing more, and its other bits
are ignored.

.. list-table:: Record fields
   :header-rows: 1

   * - bits
     - reference record
     - event record
   * - [47:0]
     - timestamp
     - timestamp
   * - [71:48]
     - key
     - key
   * - [103:72]
     - bid price
     - payload
   * - [135:104]
     - bid size
     - payload
   * - [167:136]
     - ask price
     - payload
   * - [199:168]
     - ask size
     - payload
   * - [255:200]
     - reserved, written as zero
     - payload

The quote of a reference is its bits [199:72] (128 bits). Reserved bits of a
reference are carried nowhere. Prices and sizes are unsigned binary. The
requirements do not define their encoding, so this is a decision of this
specification, and its confirmation by the customer is open.

Records carry at most 2\ :sup:`48`-2. A watermark may carry 2\ :sup:`48`-1
(all ones); that watermark ends its stream, which then sends nothing until a
core reset. The release compares treat 2\ :sup:`48`-1 like any other value, so
in the base a reference at 2\ :sup:`48`-2 leaves on an event watermark at
2\ :sup:`48`-1. The same holds for an event with ``exact_match`` (section
Exact match).

Stream order
~~~~~~~~~~~~

Each stream keeps a floor: the latest timestamp of any record or watermark it
has accepted since reset (zero after reset). A record whose timestamp is
below its stream's floor breaks the stream's order. Its timestamp field is
replaced by the floor at the ingress stage, and ``LATE_COUNT`` counts it
within 4 ``clk_core`` cycles of the edge that accepts its beat. The
record is otherwise processed as usual, so every event still leaves on egress,
and the engine's order stays a function of the two input sequences alone. An
event whose timestamp was raised leaves with the raised timestamp in its
egress record. A watermark below the floor has no effect.

Every later record of the stream will carry a timestamp at or above the floor,
so the floor serves as the stream's watermark in the release rules below. A
watermark beat therefore only raises the floor and is not stored.

Merge order
-----------

The ``merge`` partition emits at most one record per cycle in timestamp
order. All release decisions come from one tie term,
``event_first(event_ts, reference_ts)``, which is true when an event at
``event_ts`` must leave before a reference at ``reference_ts``. In the base
design it is ``event_ts <= reference_ts`` (on equal timestamps the event goes
first).

* A reference at T leaves only when the event stream shows a head E with
  ``!event_first(E, T)``, or shows no head, has no record in flight and its
  watermark W gives ``!event_first(W, T)``.
* An event at T leaves only when the reference stream shows a head R with
  ``event_first(T, R)``, or shows no head, has no record in flight and its
  watermark W gives ``event_first(T, W)``.

A watermark counts only while its stream has no record between its port
register and its head. A stream with a record in flight but no visible head
holds the other stream. With both rules, the merged order of two well-ordered
streams is unique: it is the stable merge of the two sequences with events
first on ties, and does not depend on arrival timing.

A record also needs its credits to leave: an event needs a slot credit, a
reference needs a window credit of its bank. A record that waits for a credit
holds its stream. After a core reset ``merge`` releases no record, event or
reference, until every bank has returned its first window credit, which a bank
does only after it has cleared its store.

Key hash
~~~~~~~~

The 24-bit key is hashed by an invertible function. With all arithmetic
modulo 2\ :sup:`24`:

.. code-block:: text

   x1 = key ^ (key >> 12)
   x2 = x1 * 0x9E3779
   h  = x2 ^ (x2 >> 12)

The bank is ``h[1:0]``, the set ``h[9:2]`` and the tag ``h[23:10]``. Each step
is invertible (a shift of half the width or more, and a product with an odd
constant), so two different keys never share a bank, set and tag.

Slots and credits
~~~~~~~~~~~~~~~~~

Each event takes the next egress slot, a 6-bit count in event order starting
from 0 after reset. ``merge`` holds 64 slot credits; ``engine`` returns one
(``credit_slot``) for each record that leaves on egress.

``merge`` holds a window credit counter for each bank, zero after reset. A
reference takes a credit of its bank when it is dispatched. A bank returns a
credit (``credit_window``, one pulse a cycle at most) when a window entry
retires, when an update loses, and, after reset, once for each window entry as
soon as the store is clear.

Bank store
----------

Each bank holds a two-way, 256-set store. A way holds a valid bit, the 14-bit
tag, the reference's 48-bit timestamp and its 128-bit quote.

.. list-table:: Store words
   :header-rows: 1

   * - macro
     - word
   * - ``fakeram_256x64`` (one per way)
     - bit 62 valid, bits [61:48] tag, bits [47:0] timestamp, bit 63 zero
   * - ``fakeram_256x128`` (one per way)
     - quote

Update rule
~~~~~~~~~~~

For a reference with tag G and timestamp T in set S, the current contents of
set S (the macros merged with the forwarding window) decide:

* If a way holds G, the reference replaces it only when the named term
  ``update_wins(T, stored_ts)`` is true. In the base design it is
  ``T > stored_ts``. A losing reference changes nothing.
* Otherwise the reference takes an invalid way (way 0 first), or, when both
  ways are valid, evicts the way with the older timestamp (way 0 on equal
  timestamps). An eviction sends one ``evict`` pulse to ``engine``.

An event with tag G in set S finds the way holding G, if any, and returns its
timestamp and quote.

Pipeline
~~~~~~~~

A bank's latency is fixed: a record on its dispatch bus in cycle t gives, for
an event, a result on its result bus in cycle t+6. A bank never delays a read,
so results reach ``engine`` in dispatch order, at most one in a cycle across
all four banks.

.. list-table:: Bank pipeline
   :header-rows: 1

   * - cycle
     - stage
   * - t
     - dispatch bus (``merge``'s dispatch register)
   * - t+1
     - dispatch port register
   * - t+2
     - read request beside the macros; all four macros read set S at the edge
       that ends this cycle
   * - t+3
     - read data register beside the macros (384 bits: two metadata words and
       two quotes)
   * - t+4
     - forwarding decision, in one cycle
   * - t+5
     - result staging
   * - t+6
     - result port register (the result bus)

Forwarding window
~~~~~~~~~~~~~~~~~

A winning reference enters the forwarding window (``WINDOW_DEPTH`` entries,
10, within the accepted range of 6 to 10) at the end of its decision cycle. An entry holds
the set, the way and the new way contents. The window writes its oldest
unwritten entry to the way's two macros in a cycle with no read. After its
write an entry stays in the window, still visible, for two more cycles, until
every read issued before the write has passed its decision. It then retires
and returns its window credit.

The decision for a record in set S takes, for each way, the newest window
entry for (S, way) if there is one, otherwise the read data. When a new entry
enters for (S, way), every older entry for the same (S, way) stops being
visible, and one that is not yet written is dropped without a write and
returns its credit. The write is chosen a cycle ahead, when the port register
shows that the next cycle has no read, and is committed in that cycle unless
an arriving entry hides the chosen one in the same cycle. In that case the
macro write enables stay low, the chosen entry is dropped, and its place is
freed unwritten, so no later cycle can mark the freed place written. An entry
whose write was committed in an earlier cycle is hidden but not dropped. Its
write goes ahead, and it retires and returns its credit two cycles later like
any written entry. At most one visible entry therefore exists for each set
and way, and the decision made in cycle u is seen by the decision in cycle
u+1. This loop (window match, selection, update rule and way choice) is the
bank's critical path and is not pipelined.

Store clear
~~~~~~~~~~~

After every core reset a bank writes an all-zero word to both metadata macros
for each of the 256 sets, one set a cycle, and then returns ``WINDOW_DEPTH``
window credits. No record reaches a bank while it clears, because ``merge``
holds every dispatch until all four banks have returned credits. Macro chip
and write enables are held off while ``scan_en`` is 1.

Egress
------

``engine`` writes each event's record into its slot of the egress buffer when
it is dispatched, and the event's result into the same slot when it returns.
The tolerance check is

.. code-block:: text

   difference = event_ts - reference_ts            (48 bits, modulo 2^48)
   matched    = found && (!TOL_EN || difference <= TOLERANCE)

The merge order places every reference ahead of any later event, so
``event_ts >= reference_ts`` holds for every found record. Slots leave in slot
order as soon as the head slot is complete.

.. list-table:: Egress record
   :header-rows: 1

   * - field
     - content
   * - ``egress_tdata[255:0]``
     - the event record (timestamp as ordered)
   * - ``egress_tdata[383:256]``
     - the matched quote, zero when not matched
   * - ``egress_tuser[0]``
     - matched
   * - ``egress_tuser[1]``
     - no record for the key
   * - ``egress_tuser[2]``
     - record found, outside tolerance
   * - ``egress_tuser[7:3]``
     - spare, zero

Exactly one of ``egress_tuser[2:0]`` is set in every egress record.

Counters
~~~~~~~~

``MATCH_COUNT``, ``MISS_COUNT`` and ``REJECT_COUNT`` count egress outcomes
(flags 0, 1 and 2) when the result is checked. ``EVICT_COUNT`` counts
eviction pulses and can add four in one cycle. ``LATE_COUNT`` counts records
whose timestamp was raised to the floor, and can add two in one cycle.
Counters count only while ``COUNT_EN`` is set, and wrap at 2\ :sup:`32`.

Level interfaces
----------------

Every signal between levels leaves a register and enters a register, so a
level crossing costs no extra cycle of logic and no partition depends on
another's combinational timing.

.. list-table:: ``merge`` to each ``bank`` (dispatch bus, names of ``bank``)
   :header-rows: 1

   * - signal
     - bits
     - meaning
   * - ``dispatch_valid``
     - 1
     - a record in this cycle
   * - ``dispatch_op``
     - 1
     - 1 for a reference, 0 for an event
   * - ``dispatch_set``
     - 8
     - ``h[9:2]``
   * - ``dispatch_tag``
     - 14
     - ``h[23:10]``
   * - ``dispatch_ts``
     - 48
     - timestamp (as ordered)
   * - ``dispatch_quote``
     - 128
     - quote of a reference, zero for an event
   * - ``dispatch_slot``
     - 6
     - egress slot of an event, zero for a reference

.. list-table:: Each ``bank`` to ``engine`` (result bus)
   :header-rows: 1

   * - signal
     - bits
     - meaning
   * - ``result_valid``
     - 1
     - an event's result in this cycle
   * - ``result_slot``
     - 6
     - the event's slot
   * - ``result_found``
     - 1
     - a way held the key
   * - ``result_ref_ts``
     - 48
     - stored timestamp, zero when not found
   * - ``result_quote``
     - 128
     - stored quote, zero when not found
   * - ``result_evt_ts``
     - 48
     - the event's timestamp
   * - ``evict``
     - 1
     - pulse: a reference evicted a valid way
   * - ``credit_window``
     - 1
     - pulse: one window credit back to ``merge``

.. list-table:: ``merge`` to ``engine`` and back
   :header-rows: 1

   * - signal
     - bits
     - meaning
   * - ``event_valid``
     - 1
     - an event dispatched in this cycle
   * - ``event_slot``
     - 6
     - its slot
   * - ``event_record``
     - 256
     - its record, with the timestamp as ordered
   * - ``late``
     - 2
     - pulses: a reference (bit 0) or an event (bit 1) was raised to the
       floor
   * - ``ready``
     - 1
     - every bank has cleared its store since the last reset
   * - ``credit_slot``
     - 1
     - pulse from ``engine``: one slot left on egress

On ``merge`` the dispatch buses are named ``dispatch0_*`` to ``dispatch3_*``
and the window credits ``credit_window[3:0]``. The event record reaches
``engine`` in the same cycle as its dispatch reaches the bank, six cycles
before its result, so a slot's record half is always written before its
quote half.

Latency and throughput
----------------------

.. list-table:: Latency budget (clk_core cycles)
   :header-rows: 1

   * - section
     - from, to
     - budget
   * - ``merge``
     - event beat accepted to dispatch register
     - 8
   * - ``bank``
     - dispatch register to result register
     - 6
   * - ``engine``
     - result register to ``egress_tvalid``
     - 6
   * - margin
     -
     - 1

The limit is 21 cycles from the edge that accepts an event's beat to the edge
that presents its egress record, with the reference watermark already past the
event, no bank conflict and egress ready.

``merge`` emits one record a cycle when both streams hold records and credits
are available. A bank sees a quarter of the records on average and uses at
most two macro cycles for each (a read, and a write for a winning update).

The window credit round trip of a losing update is the time from its release
in ``merge`` to the credit's return: one cycle to the dispatch register, six
to the decision and pulse in the bank, and two to the credit counter, nine in
all. A winning update adds its wait for a read-free cycle and the two cycles
of retention, about twelve cycles with keys spread over the banks. With half
the records references spread over four banks, a bank receives one reference
every eight cycles, so fewer than two credits are in use on average and the
window does not stall the arbiter. A run of references to one bank stalls the
reference stream after ``WINDOW_DEPTH`` of them, until that bank writes back.

The cell counts of the first synthesis, against the estimates, are:

.. list-table:: Cell counts at first synthesis
   :header-rows: 1

   * - level
     - estimate
     - flow synthesis (ORFS, SS)
     - flip-flops
   * - ``bank``
     - 25,000
     - 14,152
     - 4,231
   * - ``merge``
     - 18,000
     - 15,785
     - 5,111
   * - ``engine``, own logic
     - 10,000
     - 11,662
     - 3,972

The depth was set at the first synthesis. Each entry costs about 225
flip-flops and 500 to 900 cells; at depths 6, 8 and 10 the bank's logic
synthesized to 8,776, 10,561 and 11,617 cells, all below the estimate of
25,000, so the deepest accepted window was chosen (first synthesis with Yosys
and the SS LVT library, ideal clocks).

The planned size is therefore about 84,000 cells at synthesis (four banks of
14,152, merge's 15,785 and the top's own 11,662), not the 128,000 of the
first estimate, which assumed banks of 25,000 cells. No logic is added to
reach the estimate. Placement, the clock trees, timing repair and hold
repair add to it: the routed databases of commit d1f37dd held 17,012 cells
in each bank, 22,713 in merge and 17,332 in the top's own logic, 108,093 in
all, with 18,254 tap cells and the filler besides. The hold cells among
them are counted by level in the run record Scan chains stitched again
after the tree.

Protocol models
---------------

The bank pipeline and the exchange between ``merge``, the banks and
``engine`` were model-checked in Murphi with Rumur before the bank RTL was
written. ``make model`` runs both models outside CI, each within five minutes.

.. list-table:: Models
   :header-rows: 1

   * - model
     - size
     - checks
     - result
   * - bank pipeline
     - one bank, 1 set, 2 ways, 3 tags, timestamps 0 to 3, window depth 2,
       retention 2, any store content before reset, a reset at any time
     - each event's result and each decision equal a store updated in
       dispatch order; one tag per set; one visible entry per set and way; no
       write in a read cycle; credits conserved; every credit back within 8
       cycles of an idle merge
     - pass, 3,846,372 states, about 90 s
   * - message exchange
     - merge, 2 banks and engine, 2 slots, window depth 1, bank latency 2,
       timestamps 0 and 1, streams closed by a watermark
     - unexpected messages (a dispatch to a clearing bank, a result without
       its record, credit overflow); slot and window credits conserved; merge
       order, results in dispatch order, egress in slot order; drain within 32
       cycles
     - pass, 3,372,107 states, about 90 s
   * - message exchange, watermark rule removed
     - as above
     - merge order
     - fails as it must: a reference leaves while an event of equal
       timestamp is in flight

The bank model leaves out the dispatch bus and port register (a released
record reads in the next cycle, which allows every read sequence the design
can produce), the result staging stages and event timestamps. With the two
front stages it passes at 2 tags but does not finish in five minutes at full
size, and 2 sets pass only in 12 minutes. The exchange model treats credit
return delays and evictions inside a bank as free choices.

The models settled these points:

* A window entry's write is driven in a read-free cycle and lands at the end
  of it. With that timing one cycle of retention is enough and none fails;
  the design keeps two. The bank RTL chooses the entry to write one cycle
  ahead, because the macro inputs come from registers, so its writes can land
  a cycle later than the model's. Stored data and results are unchanged by
  this; it was simulated but not model-checked.
* An entry whose write lands at the edge where a newer entry for the same set
  and way enters counts as written: it is hidden, not dropped, and returns its
  credit when it retires.
* A dropped entry returns its credit at once, so its place in the window is
  reusable at once.
* Up to two credits can come due in one cycle (a loss or a drop, and a
  retirement); the bank keeps a count and sends one pulse a cycle.
* The clear leaves old quotes in the quote macros, so a miss forces
  ``result_quote`` to zero.
* With ``merge`` idle, every window credit is back within 10 cycles of the
  last release.

Each counterexample met while building the models is a bench case: the
watermark rule (``test=ties``), retention, forwarding, write against read and
dropped entries (``test=forwarding``), and the long credit drain of a run of
references to one bank (``test=hot_bank``).

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 1.176 ns
     - everything but the register-port interface
   * - ``clk_reg``
     - 10 ns
     - register-port interface, asynchronous to ``clk_core``

The register port is a four-phase request and acknowledge handshake. The
``reg_*`` inputs are registered in ``clk_reg`` at the pins; ``reg_ack`` and
``reg_rdata`` leave ``clk_reg`` registers. The request crosses into
``clk_core`` through a two-flop synchronizer while address and write data are
held, and the acknowledge and read data return the same way. The handshake
data registers have no reset and load only while their own side's request or
acknowledge is low. The core lowers its acknowledge only after its
synchronized request has fallen, even in reset, and raises no new acknowledge
while in reset.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer in its own domain, so both edges act
synchronously, and all flip-flops reset synchronously. The synchronized core
reset reaches each partition as ``reset_n`` through one register stage in the
top, and each partition registers it once more. Clocks run while a reset is
asserted. Every clock-gate enable is forced open by its local reset.

.. list-table:: Reset lengths and timing
   :header-rows: 1

   * - item
     - value
   * - minimum ``rst_core_n`` low time
     - 40 ``clk_core`` cycles (47 ns); at power-up both resets are applied,
       and ``rst_core_n`` stays low for at least 40 ``clk_core`` cycles after
       the later of the two falls
   * - minimum ``rst_reg_n`` low time
     - 8 ``clk_reg`` cycles
   * - ``rst_core_n`` rise to the first ingress ``tready``
     - at most 8 ``clk_core`` cycles
   * - ``rst_core_n`` rise to the first dispatch
     - at most 300 ``clk_core`` cycles (256 of them clear the stores)

A core reset alone empties every FIFO, window and pipeline, clears the stores,
the slot tracking, the counters, ``CONTROL`` and ``TOLERANCE``, and leaves the
register-port crossing to finish any transfer in progress after the reset. A
register-port reset alone clears ``reg_ack`` and the ``clk_reg`` side of the
handshake and leaves all core state as it was. Ingress ``tready``,
``egress_tvalid`` and ``reg_ack`` are low while the logic behind them is in
reset.

The core reset length covers its synchronizer (two cycles), the two register
stages, one cycle for gated registers and the partitions' pipelines. It also
covers the register port's request register, which at power-up holds an
unknown value until the register-port reset has passed its synchronizer and
reached it: that takes up to three ``clk_reg`` edges (30 ns), and the request
then needs three ``clk_core`` cycles to cross. A core that left reset earlier
could act on a request that was never made. Counted from the later of the
two resets' falls, 40 cycles (47 ns) leave about 13 ns of margin. The case
was found by the four-state reset simulation with both resets applied
together at 16 cycles. The register-port reset length covers its synchronizer, the request's
crossing into ``clk_core`` (up to three core cycles), the core's acknowledge
falling and its crossing back (three ``clk_reg`` cycles), so a stale
acknowledge never meets a new request.

Modes and test
--------------

The block has two modes. In ``func`` ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1 and both clocks run at 10 ns. ``test_mode`` makes every
reset synchronizer pass its pin straight through, so a tester controls the
resets. ``scan_en`` enables every clock gate and holds the macros' chip and
write enables off.

.. list-table:: Scan chains
   :header-rows: 1

   * - ports
     - level
     - chains
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``u_bank0``
     - 3
   * - ``scan_in[5:3]``, ``scan_out[5:3]``
     - ``u_bank1``
     - 3
   * - ``scan_in[8:6]``, ``scan_out[8:6]``
     - ``u_bank2``
     - 3
   * - ``scan_in[11:9]``, ``scan_out[11:9]``
     - ``u_bank3``
     - 3
   * - ``scan_in[13:12]``, ``scan_out[13:12]``
     - ``u_merge``
     - 2
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``engine``, ``clk_core`` registers
     - 1
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``engine``, ``clk_reg`` registers
     - 1

Each partition declares its scan ports in its RTL with the outputs tied low.
The flow swaps every flip-flop for a scan flip-flop and stitches the chains by
location. No chain ends on a synchronizer's first stage.

Revisions
---------

Two functional revisions are kept beside the base design, ``exact_match``
and ``crossed_quote``. Each is applied to the base on its own, and the rest
of this manual describes the base. Neither revision changes the pipeline, a
latency, a port width or a register address. Each sets the low byte of
``ID`` to its own value, so software can tell the designs apart.

.. list-table:: Revisions
   :header-rows: 1

   * - revision
     - rule
     - modules changed
     - ports and registers
   * - base
     -
     -
     - ``ID`` 0x414A4501
   * - ``exact_match``
     - on equal timestamps the reference goes first, and an update replaces a
       stored record of equal timestamp
     - ``merge`` (``event_first``), ``bank`` (``update_wins``), ``engine``
       (``register_file``, the ``ID`` constant)
     - ``ID`` 0x414A4502
   * - ``crossed_quote``
     - a crossed quote is not joined while suppression is enabled
     - ``engine`` (``register_file``, ``result_check``, ``egress_output``)
     - ``ID`` 0x414A4503, ``CONTROL`` bit 2 ``CROSSED_EN``,
       ``egress_tuser[3]``

Exact match
~~~~~~~~~~~

The tie term becomes ``event_first(event_ts, reference_ts) = event_ts <
reference_ts``. It drives every release decision in ``merge`` (the head
compare, the event head against the reference watermark and the reference
head against the event watermark), so an event at T now waits for a
reference head or watermark above T, and a reference at T leaves as soon as
the event watermark reaches T. The merged order is the stable merge with
references first on ties, and an event sees every reference of its own
timestamp.

Because an event at T needs a reference head or watermark above T, an event
at 2\ :sup:`48`-1 could never be released, and the event stream would stay
held behind it until a core reset. Records therefore stop at
2\ :sup:`48`-2 (section Records), and an event at 2\ :sup:`48`-2 leaves on a
reference watermark at 2\ :sup:`48`-1. For the same reason an event at 0 offered alone after
reset is not released until the reference stream's floor passes 0.

The update rule becomes ``update_wins(T, stored_ts) = T >= stored_ts``. The
bank evaluates it against the read data, the prior decision and the visible
window entries, and all three change together, so of two references with
one key and one timestamp the later dispatched is kept. A repeated quote at
the stored timestamp now takes a window entry and a macro write like any
winning update. A late reference is raised to its stream's floor, so it now
replaces a stored record whose timestamp equals that floor, where the base
design dropped it.

With the revision ``update_wins`` is true for every tag hit. References reach
a bank in stream order and a late one is raised to the floor, so T is never
below the stored timestamp. The compare is kept because the rule is stated
that way, but its loss branch, and the credit that a losing update returns,
cannot be reached.

The eviction order is not part of the rule. On equal timestamps way 0 is
evicted, even when it holds the record that the previous reference wrote.
For example, with X, B, K and K2 at one timestamp in one set, K replaces X in
way 0, K2 replaces K, and an event for K at that timestamp finds no record.
This is the intended outcome, and no state is added to avoid it. The window
keeps its arrival order. The top's own logic is unchanged apart from the
``ID`` constant, and ``event_ts >= reference_ts`` still holds for every found
record.

Crossed quote
~~~~~~~~~~~~~

``CONTROL`` bit 2 becomes ``CROSSED_EN`` (read and write, reset 0). While it
is set, a record that is found, and within tolerance or with ``TOL_EN``
clear, is tested for a crossed quote: its bid price (quote bits [31:0],
reference record bits [103:72]) at or above its ask price (quote bits
[95:64], record bits [167:136]), both unsigned. Such an event leaves
unmatched, with ``egress_tuser[3]`` set, ``egress_tuser[2:0]`` clear and a
zero quote. A miss or a result outside tolerance keeps its own flag.

.. list-table:: Egress outcome with the revision
   :header-rows: 1

   * - outcome
     - ``egress_tuser``
     - quote
     - counter
   * - matched
     - bit 0
     - stored quote
     - ``MATCH_COUNT``
   * - no record for the key
     - bit 1
     - zero
     - ``MISS_COUNT``
   * - record found, outside tolerance
     - bit 2
     - zero
     - ``REJECT_COUNT``
   * - crossed quote, suppressed
     - bit 3
     - zero
     - ``REJECT_COUNT``

``REJECT_COUNT`` counts the crossed results because it already counts
events whose record was found but not joined. No register is added. The
three outcome counters count an event when its result is checked, so once
the engine has drained and no counter was cleared in between, they add up to
the events checked. Exactly one of ``egress_tuser[3:0]`` is set in every
egress record, and bits [7:4] stay spare.

The price compare is made on the check register's outputs, beside the
tolerance compare, and ``TOL_EN``, ``CROSSED_EN`` and ``COUNT_EN`` are applied
there in one cycle from one ``CONTROL`` value. The outcome pulses carry
``COUNT_EN`` from that cycle, and the three outcome counters take every
pulse. Each result therefore uses one whole ``CONTROL`` value, old or new,
for its flag, its quote and its count. In the base, ``COUNT_EN`` reaches the
counters a cycle after ``TOL_EN`` reaches the check, so a result checked just
before a write can be flagged under the old value and counted under the new
one.

The flag path keeps its three bits. A crossed result is the only complete
result with ``egress_tuser[2:0]`` at 000, so the check clears flag 0 for it
(matched is found, in tolerance and not crossed with ``CROSSED_EN`` set), and
``egress_output`` loads ``egress_tuser[3]`` as the NOR of the three flag bits
into one output flip-flop beside the other egress outputs. Nothing is stored
per egress slot.

.. list-table:: Flip-flops added by ``crossed_quote``
   :header-rows: 1

   * - flip-flop
     - module
     - count
   * - ``CROSSED_EN``
     - ``register_file``
     - 1
   * - ``egress_tuser[3]`` output register
     - ``egress_output``
     - 1

Verification of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision is kept in ``eco/NAME/`` as unified diffs against the frozen
base: RTL (``rtl.patch``), the case generator (``model.patch``), the bench
(``bench.patch``) and the generated cases (``cases.patch``). ``make
eco-NAME-src`` writes the patched tree to ``build/eco/NAME/src``, and the
base files are never edited for a revision. The reference model takes each
rule as an option (``Engine(exact_match=True)``,
``Engine(crossed_quote=True)``) whose default is the base behaviour. The
options are exclusive, and each gives its revision's ``ID``.

The patched bench checks every run against its own scoreboard with the
revision's rules and against the case files that the patched generator
writes. It keeps the base's runs, with the revision's own run in place of
the second random seed, because a bench takes twelve runs at most. Every run
reads the revision's ``ID``.

.. list-table:: Revision benches
   :header-rows: 1

   * - revision
     - run
     - checks
   * - ``exact_match``
     - ``test=exact_match``
     - Directed updates of one key and timestamp in each bank: two
       references dispatched in consecutive cycles (the prior decision),
       then three references with zero to five references to other banks
       between them, so the middle window entry is dropped unwritten or
       written and then hidden. The event after them must see the last
       quote, and a full window behind them must show every credit back.
       Then, in each bank, nine references fill window slots 0 to 8 and a
       tenth updates the ninth, so it takes slot 9 and drops slot 8. Events
       to the bank keep its port busy until an eleventh reference takes the
       freed slot 8 while slot 9 is still unwritten, so the write order
       must follow age and not slot number, and a full window after them
       must show every credit back.
       Then random traffic over a small key pool with most timestamps tied.
       Then the case ``exact_match``: a reference and an event of equal
       timestamp for one key in both arrival orders, an event held by a
       reference watermark at its own timestamp, a reference released by an
       event watermark at its own timestamp, updates of equal timestamp
       against a stored record and against visible window entries, and four
       keys to one set at one timestamp (the eviction example above). The
       case is played with both streams together, then with the references
       held back and with the events held back, and a timed check reads
       ``EVICT_COUNT`` after a reference that only a watermark at its own
       timestamp can release.
   * - ``exact_match``
     - ``test=forwarding``
     - the case ``forwarding`` with equal updates whose bank port is free
       behind them, so a write is chosen in the cycle of the next arrival
       and withdrawn
   * - ``exact_match``
     - ``test=ties``
     - an event level with the reference watermark must be held, and one
       above it must release the event
   * - ``crossed_quote``
     - ``test=crossed_quote``
     - Cases ``crossed_set`` and ``crossed_clear`` (one stimulus): bid below,
       equal to and above ask, prices at their extremes, sizes that differ
       from the prices, events with no record, crossed records outside
       tolerance, quotes updated between crossed and not crossed, with
       ``CROSSED_EN`` set and clear. The stimulus is then played again with
       ``TOLERANCE`` at 1 and random ``CONTROL`` values written in traffic.
       For each write the records that can be checked between ``reg_req``
       rising and ``reg_ack`` rising must show exactly one switch point in
       slot order, old value before it and new value from it on, and after
       the drain the outcome counters must equal the counts of one switch
       point that the records allow.
   * - ``crossed_quote``
     - ``test=registers``, ``test=random``
     - ``CONTROL`` reads back bit 2. At the end of each random phase
       ``CONTROL`` is written with ``CROSSED_EN`` set about two times in
       three, and random quotes are crossed about half the time.

``signoff/eco/exact_match/`` holds a configuration for ``bank``, ``merge``
and ``engine``, and ``signoff/eco/crossed_quote/`` one for ``engine``. Each
includes its level's locked limits and names the patched tree through
``eco/NAME/designs/LEVEL.json``. ``signoff run CONFIG --only
lock,design,bench`` runs the bench on the patched RTL, and CI runs it at the
``engine`` level for both revisions. The protocol models take the tie rule
as a constant (``EXACT_MATCH``), and ``make model`` checks both models with
it set as well.

Floorplan
---------

The outline is a 1.6:1 rectangle. ``merge`` is a full-height strip on the
west edge, the four banks stand in two rows of two east of it, and the top's
own logic fills the spine between the bank rows and the east strip beside the
egress pins. North banks are placed R0 and south banks MX, so every bank's
port edge faces the spine. Ingress pins are on the west edge, egress on the
east, the register port on the north, and clocks, resets, test and scan on
the south, with ``clk_core`` at the south end of the channel between the bank
columns. ``merge``'s east edge carries, north to south, the
dispatch buses to the north bank row (``u_bank0`` west, ``u_bank2`` east),
the event bus with clock, credits and test, and the buses to the south row
(``u_bank3``, ``u_bank1``), so each dispatch bus leaves in the half of the
spine facing its bank and crosses no other bus.

Partition sizes follow from the utilization targets, counted as standard-cell
area over the core area less the macro footprints at the routed database, and
from a growth of about 10% in cell area from placement to routing.

.. list-table:: Partition sizes (first placement, commit 6e67336)
   :header-rows: 1

   * - level
     - placed cell area
     - macros
     - die
     - utilization placed
   * - ``bank``
     - 2,634 um2
     - 4,213 um2
     - 127.656 x 88.000 um
     - 40.1%
   * - ``merge``
     - 2,933 um2
     - 1,873 um2
     - 37.260 x 246.240 um
     - 43.8%

The bank's height is set by its 84 um quote macros. Its width follows from
46% at routing: 2,634 um2 x 1.1 / 0.46 + 4,213 um2 is about 10,500 um2 of core,
or about 122 um at 86 um of core height.

The spine's height is the larger of two figures. Merge's 1,102 east-edge pins
on half of the M4 (48 nm) and M6 (64 nm) tracks need
1,102 / (0.5 x (1/0.048 + 1/0.064)) = 60.5 um. The widest bus crossing, about
1,200 wires on 70% of the M2, M4 and M6 tracks, needs 26.7 um. The die height
is then at least two bank rows, the spine and the margins:
2 x 88 + 60.5 + 4 = 240.5 um, and the die width 1.6 times that, 385 um.

The first plan of the top was drawn with 150 x 88 um bank stand-ins. With
the routed banks of 127.656 um the plan script (``flow/engine/plan.tcl``)
gives the outline below, and the width freed by the banks goes to the east
strip, since the channels may not exceed 12 um.

Outline at freeze
~~~~~~~~~~~~~~~~~

The die is 400.464 x 250.290 um (100,232 um2, 1.6000:1). Its height is
0.540 um of margin, the south bank row (88.000 um), the spine (70.490 um),
the north bank row (88.000 um) and 3.260 um of margin. The north row's
origin stands on the row grid at 159.030 um, the first row position above
merge's 246.240 um height less the two bank rows (70.240 um), and since the
bank's 88.000 um is not a whole number of 0.270 um rows the spine comes out
at 70.490 um. The width is 1.6 times the height. West to east it holds
4.320 um of margin, merge (39.312 um), a channel of 6.048 um, the first bank
column (127.656 um), a channel of 10.584 um, the second bank column, a
channel of 6.048 um to the egress macros, the east strip of 75.816 um for the
top's own logic and the egress macros, and 3.024 um of margin. The partition
sizes table above records the first placement. merge was later drawn at
37.584 um and is now 39.312 um wide (below).

Utilization is counted as standard-cell area over the core area less the
macro footprints, at the routed database. At RTL freeze the routed
partitions stood above their targets: bank at 47.6% against 46% and merge at
54.8% against 48% (commit 4f5b4b0), most of it hold cells. With the chains
stitched again after the tree and the register-launched inputs at their
20 ps minimum, bank routed at 45.6% and merge at 50.5% (commit 1d875df,
before the ECO stage). merge's 3,421 um2 of cells on 6,774 um2 of free core
ask for about 7,130 um2 at 48%, or 1.45 um more width at its 244.08 um core
height, so merge takes four more sites (1.728 um) from the east strip and is
39.312 um wide. It then routed at 47.5% before its ECO and 48.0% after it,
and bank at 45.8% after its ECO (commits 5cd804f and d078089).
The outline stays as frozen: the plan script moves the bank columns east by
1.728 um, and the channels keep their widths.

Layers and power
~~~~~~~~~~~~~~~~

Partitions route M2 to M6 and bring their supply up as M6 straps. The top
routes M2 to M7; over the partitions only M7 is free, and every third M7 track
over the whole outline is left out of the top's track grid for the chip's
buses. The top's mesh is on M8 and M9 (1.6 um straps at a 10.8 um pitch) and
reaches the partitions' M6 straps through via stacks placed on free M7
tracks. The static drop limit of 3% per rail is shared as 2.0% for the top's
grid and 1.0% for each partition.

Clock tree
~~~~~~~~~~

Each partition builds its own tree. The top's tree drives the five partition
clock pins, its own registers and the six egress macros, and balances the
partition pins by their insertion delay. Macro clock pins are taken off the
tree before it is built and hung on buffers matched to the registers' mean
arrival afterwards.

Insertion delay at SS is capped at 400 ps at each partition's registers,
because hold across levels grows with it. Each partition's tree is kept near
300 ps. The cap does not apply to the top's registers. The top balances them
against the registers inside the partitions, so their insertion is the
trunk delay to a partition clock pin plus that partition's own insertion.
The trunk runs from ``clk_core`` at the south end of the channel between the
bank columns to the farthest partition pin, about 250 um of M5 with a BUFx24
every 60 um, or about 120 ps. The tree builder then pads the partition pins
to the latest of them, which put them at 327 to 400 ps in the first tree on
routed views (run record Top clock tree on the routed partitions' views).
With partition trees of 270 to 300 ps the top's registers are expected at
about 600 ps, and 650 ps is the bound that the targets script holds them to.
Sign-off of the routed top on commit d1f37dd measured a mean of 584 ps at
SS, with its registers between 509 and 614 ps, and on commit de1c0bb (after
the port registers were aligned) a mean of 579 ps with 94 ps of skew. On
the signed-off top of run r1 (commit 8514cc1) the mean is 560 ps with
92 ps of skew. Hold across every level
crossing is held by flat timing at both corners, with the 5% OCV derate on
the paths' non-common clock branches.

The top's port registers are held to 5% of the period (58.8 ps) around the
mean arrival by sign-off. The register tree spans the spine and the east
strip, and the egress output registers came out up to 75 ps early in the
first routed top. After the tree is built, each leaf whose port registers
lie more than 25 ps before the mean gets one more buffer ahead of them, up to
four times, before timing repair.
