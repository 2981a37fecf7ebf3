Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case found, its
severity, the fix now in the specification, and the bench run, model or flow
run that covers it. Bench runs are named by their plusargs. Rows 17 and 18
come from a second reading of the plan, and rows 19 to 21 from a reading of
the results of the first full pass to GDS.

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
     - clock tree latency report; flat timing
   * - 13
     - A flop driving a macro pin misses the 50 ps macro hold at the fast
       corner.
     - minor
     - Room for hold buffers beside the macro pins.
     - hold at FF in the first routed run of each level
   * - 14
     - Register-port budgets sat on a cut path while ``reg_rdata`` came from
       ``clk_core``.
     - minor
     - ``reg_*`` are registered in ``clk_reg`` at the north pins.
     - timing of the port budgets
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
     - ``targets.py`` clock insertion rows; ``flat_timing.tcl``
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
   * - 21
     - The block was planned at about 128,000 cells with banks of 25,000.
       With the window at its deepest accepted depth of 10, the block
       synthesizes to about 84,000 cells.
     - minor
     - The specification states the planned size from synthesis (Latency
       and throughput). Nothing is added to reach the estimate.
     - cell count row of the README, from the routed databases
