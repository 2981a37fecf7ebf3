Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case found, its
severity, the fix now in the specification, and the bench run, model or flow
run that covers it. Bench runs are named by their plusargs. Rows 17 and 18
come from a second reading of the plan, and rows 19 to 21 from a reading of
the results of the first full pass to GDS. The rows from 22 on come from the
review of the revision plan, done before the revision scripts were written,
by reviewers who had no part in the plan and worked from the requirements,
the specification and the plan. Row 36 comes from flat timing of the revised
tops, and rows 37 and 38 from a reading of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - A hot bank delays a read for its write-back, so its result meets another
       bank's result at the egress buffer's single quote write port; one is
       lost and egress stops for good.
     - serious
     - Banks never delay a read. ``merge`` holds a window credit per bank, so
       bank latency is fixed and results arrive in dispatch order, one a
       cycle at most.
     - ``test=hot_bank``; bank pipeline model
   * - 2
     - The tie rule did not cover watermarks: an event at 100 released after
       a reference at 100 that a watermark of 100 let go first.
     - serious
     - One tie term, ``event_first``, drives the head compare and both
       watermark compares.
     - ``test=ties``
   * - 3
     - The store is never cleared, so after power-up, scan or a core reset an
       event matches a stale quote.
     - serious
     - Each bank writes valid 0 to all 256 sets after reset and returns its
       credits only then. Macro enables are off during shift.
     - ``test=core_reset``; gate simulation from random and all-ones starts
   * - 4
     - A watermark beat overtakes its own stream's record in flight, and a
       reference at 200 leaves before an event at 100.
     - serious
     - A watermark counts only while its stream has nothing in flight; a
       stream with a record in flight and no head holds the other stream.
     - ``test=ties``; message model
   * - 5
     - A 55 um plain channel was too low for merge's 1,090 east-edge pins.
     - serious
     - The spine is a logic region of the top, its height derived from pins
       and bus crossings.
     - engine placement and global route run
   * - 6
     - A window entry leaves after its write while a read issued before the
       write has still to decide, so that read misses the update.
     - moderate
     - A written entry stays visible two more cycles, until every earlier
       read has decided.
     - ``test=forwarding``; bank pipeline model
   * - 7
     - A reset of one side of the register port mixes words.
     - moderate
     - Handshake data registers have no reset and load only while their
       side's request or acknowledge is low; the core lowers its acknowledge
       only after the request falls.
     - ``test=reg_reset``
   * - 8
     - An asynchronous reset assertion makes ``tready`` or ``egress_tvalid``
       metastable toward a neighbour.
     - moderate
     - Both reset edges pass a two-flop synchronizer; ports are held idle in
       reset.
     - ``test=resets``; four-state reset simulation
   * - 9
     - A clock gate holds a register through reset, so ``egress_tvalid``
       leaves reset high.
     - moderate
     - Every clock-gate enable is forced open by the local reset.
     - gate simulation from all ones; four-state reset simulation
   * - 10
     - The eviction counter had no source.
     - moderate
     - One eviction pulse per bank; the counter adds up to four a cycle.
     - ``test=registers``
   * - 11
     - A credit pool smaller than the credit round trip stalls the arbiter.
     - moderate
     - The specification derives the round trip; a window of eight sustains
       one record a cycle.
     - ``test=workload`` (``throughput_rpc``)
   * - 12
     - Clock insertion delay was feared to eat the port budgets.
     - minor
     - Budgets count from the mean clock arrival; insertion is capped at
       400 ps for hold across levels.
     - clock tree latency report; flat timing (release 1.0: every level
       crossing passes at both corners and in both modes)
   * - 13
     - A flop driving a macro pin misses the 50 ps macro hold at the fast
       corner.
     - minor
     - Room for hold buffers beside the macro pins.
     - hold at FF in the first routed run of each level, and in every
       sign-off run of release 1.0
   * - 14
     - Register-port budgets sat on a cut path while ``reg_rdata`` came from
       ``clk_core``.
     - minor
     - ``reg_*`` are registered in ``clk_reg`` at the north pins.
     - timing of the port budgets (release 1.0's sign-off runs)
   * - 15
     - Without a top-owned margin the ingress pins cannot reach merge.
     - minor
     - A margin along the west, east and north edges.
     - floorplan script
   * - 16
     - The top's repeaters were not counted.
     - minor
     - They are counted in the top's estimate.
     - engine synthesis and placement cell counts
   * - 17
     - After a core reset an event goes first on a tie and needs only a slot
       credit, so it reads a bank that is still clearing and finds a quote
       from before the reset; its read also competes with the clear writes.
     - serious
     - ``merge`` releases no record, event or reference, until every bank
       has returned its first window credit.
     - ``test=core_reset``; message model
   * - 18
     - Both resets applied together from power-up at a core reset of 16
       cycles: the core leaves reset before the register side's request
       register is reset, so it can act on a request nobody made and write a
       register with unknown data.
     - moderate
     - The minimum ``rst_core_n`` length is 40 cycles, which covers the
       register side's synchronizer, its request register and the crossing.
     - four-state reset simulation (``reset_xcheck``); ``test=resets``
   * - 19
     - The plan capped insertion at 400 ps at every level's registers. The
       top balances its registers against the registers inside the
       partitions, so their insertion is the trunk to a partition pin plus
       the partition's own tree (about 280 ps at SS), and the first routed
       top put its registers at 509 to 614 ps.
     - moderate
     - The cap holds at the partitions, whose trees stay near 300 ps. At the
       top the expected insertion is derived from the trunk and the
       partitions' insertion (Clock tree), and every level crossing is held
       by flat timing at both corners with OCV on the non-common branches.
     - ``targets.py`` clock insertion rows; ``flat_timing.tcl`` (release 1.0:
       bank 273 ps, merge 273 ps, engine 560 ps; flat timing passes)
   * - 20
     - The tree steps added about 12,000 hold cells (1,505 in each bank,
       3,664 in merge, 2,436 at the top), and merge routed at 52.5% against
       its 48%. Most sat on scan links between two clock leaves, since the
       chains were stitched before the tree, and on partition inputs
       launched by registers of another level, whose minimum input delay
       was 0.
     - moderate
     - The chains are stitched again leaf by leaf after each tree, every
       scan port gets a buffer, and register-launched partition inputs
       carry a minimum of 20 ps derived from the launching flip-flop's
       clock-to-output. Hold repair keeps 20 ps of setup slack.
     - hold cell counts per level (run record Scan chains stitched again
       after the tree); ``floorplan_check.py`` utilization; ``flat_timing.tcl``
       (release 1.0: bank 1,560, merge 3,075, top 6,740 hold cells)
   * - 21
     - The block was planned at about 128,000 cells with banks of 25,000.
       With the window at its deepest accepted depth of 10, the block
       synthesizes to about 84,000 cells.
     - minor
     - The specification states the planned size from synthesis (Latency
       and throughput). Nothing is added to reach the estimate.
     - cell count row of the README, from the routed databases of release 1.0
   * - 22
     - With ``exact_match`` an event at 2\ :sup:`48`-1 needs a reference head
       or watermark above it, which 48 bits cannot carry, so it is never
       released and holds the event stream until a core reset.
     - moderate
     - In the base and the revisions records carry at most
       2\ :sup:`48`-2, and a watermark may carry 2\ :sup:`48`-1, which ends
       its stream until a core reset. An event at 2\ :sup:`48`-2 then leaves
       on a reference watermark at 2\ :sup:`48`-1, and the revision's text
       says why.
     - specification, section Records and section Revisions; interface,
       section Streams; model test of the largest timestamp
   * - 23
     - With ``exact_match`` X, B, K and K2 at one timestamp in one set: K
       evicts X from way 0, K2 evicts K from way 0, and an event for K at
       that timestamp misses.
     - moderate
     - Stated as the outcome, with no new state: on equal timestamps way 0
       is evicted, even when it holds the previous reference's record.
     - case ``exact_match`` in ``test=exact_match``; model test of the tie
       eviction
   * - 24
     - With ``exact_match`` ``update_wins`` is true for every tag hit, since
       references reach a bank in stream order and late ones are raised to
       the floor, so the loss branch and its credit cannot be reached.
     - moderate
     - The compare is kept as the rule states it. The specification says
       that the loss branch is unreachable in the revision.
     - specification, section Revisions; model test of the update loss,
       reached only in the base
   * - 25
     - The ``exact_match`` bench had no directed prior decision (two equal
       references in consecutive cycles), no three equal references with the
       middle entry dropped unwritten or written and hidden, and random
       timestamps that almost never tie.
     - moderate
     - Directed equal updates in every bank, each followed by a full window
       to show every credit back, and a random phase with most timestamps
       tied.
     - ``test=exact_match``
   * - 26
     - A write chosen a cycle ahead can meet a drop of its entry by a newer
       one in the same cycle, and the specification did not say whether the
       write is withdrawn or the freed place marked written.
     - minor
     - The bank RTL withdraws the write (the macro enables stay low), drops
       the entry and frees its place unwritten. An entry whose write was
       committed a cycle earlier is hidden, not dropped. Stated in the
       specification. The RTL needed no change.
     - specification, section Forwarding window; case ``forwarding`` in
       ``test=forwarding``
   * - 27
     - The first egress record at most 313 cycles after reset "with an event
       offered at once" does not hold with ``exact_match``, since an event at
       0 waits for a reference above 0.
     - minor
     - The interface qualifies the row for the revision.
     - interface, section Revisions
   * - 28
     - Software cannot tell the revisions apart, since ``ID`` reads the same.
     - minor
     - The low byte of ``ID`` is the revision: 0x01 base, 0x02
       ``exact_match``, 0x03 ``crossed_quote``.
     - every bench run reads ``ID``; model test of the revision byte
   * - 29
     - With ``crossed_quote`` one ``CONTROL`` write can give an outcome that
       neither value gives, since ``COUNT_EN`` reaches the counters a cycle
       after the flags are set.
     - moderate
     - Both compares are made on the check register's outputs and
       ``TOL_EN``, ``CROSSED_EN`` and ``COUNT_EN`` are applied there in one
       cycle. The outcome pulses carry ``COUNT_EN``.
     - ``test=crossed_quote``, ``CONTROL`` written in traffic
   * - 30
     - The four-bit flag path of ``crossed_quote`` adds about 67 flip-flops,
       one per egress slot and one at each stage after the slots.
     - moderate
     - The flag path keeps three bits. A crossed result is the only one with
       all three clear, and ``egress_tuser[3]`` is their NOR in one output
       register. ``CROSSED_EN`` and that register are the only new
       flip-flops.
     - specification, section Revisions; ``test=crossed_quote``
   * - 31
     - The base interface did not say how to write reserved ``CONTROL``
       bits, so a driver writing all ones turns suppression on with the
       next revision.
     - moderate
     - Reserved bits must be written as zero, in the base and the
       revisions.
     - interface, section Registers
   * - 32
     - The interface row for ``egress_tuser[3]`` said "found and in
       tolerance" where the specification said "a result that would
       match". The two differ when ``TOL_EN`` is clear.
     - minor
     - Both say "found, and within tolerance or ``TOL_EN`` clear".
     - model test of a crossed quote with ``TOL_EN`` clear
   * - 33
     - The bench took either form for a crossed result around a ``CONTROL``
       write, so old, new, old passed.
     - minor
     - Exactly one switch point in slot order for the records that can be
       checked between ``reg_req`` and ``reg_ack`` rising, and the counters
       checked against that split. ``test=random`` sets ``CROSSED_EN`` more
       often.
     - ``test=crossed_quote``; ``test=random``
   * - 34
     - "The three outcome counters add up to the events that left" is false,
       since they count when a result is checked and are cleared in separate
       transfers.
     - minor
     - They add up to the events checked, and are compared only after a
       drain.
     - specification, section Revisions; ``test=crossed_quote``
   * - 35
     - The price encoding was assumed unsigned but the Records section never
       defined it.
     - minor
     - Records states unsigned as a decision of the specification, and the
       customer's confirmation is listed as open.
     - specification, section Records; integration notes, section Open
       items; model compare at the sign bit
   * - 36
     - A partition's own constraints drive its clock pin from an ideal
       source, while at the top a leaf buffer of the top's tree drives it.
       Its paths then read 4 to 6 ps worse in flat timing than in its own
       run, and exact_match's bank, at +4.4 ps of setup alone, read -1.0 ps
       flat inside ``u_bank1``.
     - serious
     - A revised partition's ECO repair ends only at 10 ps of slack, and
       flat timing judges every revised top with its partitions. Modelling
       the pin's transition in the partition's constraints would remove
       the part of the gap that the slew causes, and only if the top's leaf
       slew at each corner were known before the top is built. It was not
       tried, and how much of the gap is slew was not measured, so the
       margin stays. The timing views must be written without that model,
       because it would be counted into every arc. The base does without
       it, because its partitions hold more than the gap: its bank's
       in-block setup is +35.4 ps alone, and its merge's hold is +7.6 ps
       alone and +3.6 ps flat.
     - ``ECO_EXIT_MARGIN_PS`` in the revisions' ECO stage; flat timing in
       ``make checks`` and ``make checks-revisions`` (release 1.0:
       exact_match's bank +36.7 ps of setup alone and +31.4 ps flat)
   * - 37
     - crossed_quote's top signs off at +0.5 ps of setup at SS, in its own
       run and in flat timing, on a path that its ECO added
       (``u_result_check.check_difference[7]`` to
       ``u_egress_buffer.flags[39]``), because only a revised partition's
       repair ends at 10 ps; the top's stops at the first round that reads
       0. A later change of the top or a new extraction can turn it into a
       miss.
     - serious
     - A revised top's repair ends at the same 10 ps as a partition's
       (``ECO_EXIT_MARGIN_PS_engine``), repairs setup to twice that and hold
       to the top's routed margin. A path that the margin cannot reach is
       to be read and fixed at its cause.
     - both revised tops' sign-off and flat timing in the next release, at
       10 ps or more of setup. Not yet covered: the change is in the flow
       and has not been built.
   * - 38
     - Release 1.0 places 16,055 hold cells in 109,280 (1,560 in each bank,
       3,075 in merge, 6,740 at the top). They switch with the data that
       they delay, and on merge's worst setup path a third delay cell that
       the routed ECO added for a 1 ps shortfall below its margin costs
       about 145 ps of setup at SS. The partitions' outlines are fixed with
       their utilization targets, so cells taken out of a partition lower
       its utilization below the target unless its outline shrinks.
     - moderate
     - Hold cells are counted by endpoint class, with each class's slack
       before repair, and power is split by clock tree, macros, hold cells
       and other logic. At the top, hold is repaired where the parasitics
       are sign-off's: a 5 ps margin before routing and 10 ps in both
       routed ECO rounds, the first keeping every untouched wire. The
       routed ECO repairs hold with the smallest delay cell and plain
       buffers. A partition's class is removed only where its utilization
       stays within the target.
     - run record "Hold cells and power of release 1.0" (census, power
       split, top trial h2, merge trials h4 and h5); hold cells per level and
       class, and power at TT, in the next release's record
   * - 39
     - The partitions' fast timing views give each output its late
       clock-to-output arrival (``write_timing_model`` writes the late
       path, with one corner loaded as with several): 7.1 to 12.7 ps over
       the early path on bank's outputs at FF, up to 13.1 ps on merge's.
       The top's hold check and its ECO rounds read partition-to-top paths
       that much later than flat timing: in run h2, +11.3 ps on the view
       and +1.6 ps flat from ``u_bank0/result_ref_ts[40]``. A smaller margin
       or another layout turns it into a hold miss that only flat timing
       shows, and the hand-off views give chip integration the same
       optimism.
     - serious
     - ``flow/partition/views.tcl`` rewrites the fast view's output arcs to
       the early arrival, timed in the session that writes the view
       (``view_hold_arcs``); the slow view keeps the late arcs for setup.
       On h2's layout the top then reads all 1,196 partition-to-top
       endpoints below flat timing (by 1.4 to 24.8 ps), never above.
     - run record "Release 1.1 build", section Partition views at the fast
       corner (``runs/scripts/partition_hold_spread.tcl``); flat timing in
       ``make checks`` on the release build. Hold at SS is still read on
       late arcs and is covered by flat timing only.
