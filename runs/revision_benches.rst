Benches of the functional revisions
===================================

The revisions were changed after the review of their plan (Design review,
rows 22 to 35). ``exact_match`` gained its ``ID`` byte, directed equal
updates in every bank, tied random traffic, the tie eviction of the previous
reference's record and, in the case ``forwarding``, equal updates whose
chosen write is withdrawn. ``crossed_quote`` was rebuilt on a three-bit flag
path with ``egress_tuser[3]`` from one output register, applies ``TOL_EN``,
``CROSSED_EN`` and ``COUNT_EN`` in one cycle, reads its ``ID`` byte, and its
bench now requires one switch point for each ``CONTROL`` write in traffic.

The trees were rebuilt from the patches with ``make eco-NAME-src`` and each
configuration run with ``signoff run CONFIG --only lock,design,bench -j 3``.
Every configuration passed on its patched RTL. The times are wall-clock
times of the whole command, most of which is the Verilator build.
``python3 -m pytest -q model`` passed 45 tests in the base and in both
patched trees.

.. list-table:: Revision benches
   :header-rows: 1

   * - configuration
     - items
     - before
     - after
     - revision's run after
   * - ``signoff/eco/exact_match/engine.toml``
     - 16
     - pass, 42 s
     - pass, 45 s
     - ``test=exact_match``, 14,570 cycles, 926 egress records (before 8,456
       and 536)
   * - ``signoff/eco/exact_match/bank.toml``
     - 15
     - pass, 40 s
     - pass, 42 s
     - as above
   * - ``signoff/eco/exact_match/merge.toml``
     - 15
     - pass, 41 s
     - pass, 45 s
     - as above
   * - ``signoff/eco/crossed_quote/engine.toml``
     - 16
     - pass, 44 s
     - pass, 58 s
     - ``test=crossed_quote``, 8,457 cycles, 1,148 egress records (before
       5,745 and 861)

In ``test=crossed_quote`` the dense play in traffic made 3 ``CONTROL`` writes
with 237 records checked around them (19 crossed quotes suppressed, 34
joined), and the sparse play 8 writes with 130 records (2 and 39).

The ``crossed_quote`` bench patch recorded before this change no longer
applied to the base bench after the run sequence moved into its own task,
and ``make eco-crossed_quote-src`` stopped at the rejected hunk. The patches
are now written from the current base, and both trees rebuild from them and
match the trees that were run.

Two bench faults were found and fixed on the way. The first in-traffic run
failed on ``EVICT_COUNT`` (25 read, 6 expected): evictions and raised records
are counted at other stages than the scoreboard sees them, so with
``COUNT_EN`` written in traffic these two counts are now taken as read. The
sparse play then failed on the outcome counters, because the switch window
opened again after its own close and counted later records under the old
value. Each write now opens one window. A trace of the RTL's check stage
showed every change of the applied ``CONTROL`` value inside its window.

Revisions against wrong RTL
---------------------------

Each bench was pointed at other RTL through scratch design files. The
``exact_match`` lines below were run on the final bench. The
``crossed_quote`` lines marked (a) were run on the bench before its last two
changes, which touched only the play in traffic.

.. list-table:: ``exact_match`` bench on wrong RTL
   :header-rows: 1

   * - RTL
     - runs failed
     - first miss in ``test=exact_match``
   * - base RTL
     - 12 of 12
     - record 1, two equal references in consecutive cycles, seen with no
       record; the tied random traffic adds 13 misses (30 to 43)
   * - prior decision back to ``>`` in ``bank_lookup``
     - 7 of 12
     - record 1, wrong quote; the tied random traffic adds 3 misses
   * - window entries back to ``>`` in ``bank_lookup``
     - 2 of 12 (``exact_match``, ``forwarding``)
     - record 3, three equal references with one reference to another bank
       between them, wrong quote
   * - a dropped entry returns no credit (``bank_credit``)
     - 2 of 12 (``exact_match``, ``hot_bank``)
     - a full window after the equal updates, 37 cycles against 19 alone
   * - prior decision older than window way 0 on a tie (``<=`` for ``<``)
     - 2 of 12 (``exact_match``, ``forwarding``)
     - record 23, the first key of the four-key set, expected no record,
       seen matched
   * - ``ID`` back to 0x414A4501
     - 12 of 12
     - ``ID`` read at the end of every run
   * - a write chosen in the cycle of its entry's hiding still committed
       (``commit = pick``)
     - 0 of 12
     - none

.. list-table:: ``crossed_quote`` bench on wrong RTL
   :header-rows: 1

   * - RTL
     - runs failed
     - first miss in ``test=crossed_quote``
   * - the revision's RTL before this change (four-bit flags, ``COUNT_EN``
       at the counters), ``ID`` 0x414A4503
     - 1 of 12
     - ``outcome counters 75 42 1 fit no switch point of the CONTROL
       writes`` after the dense play
   * - ``egress_tuser[3]`` register loaded with 0 (a)
     - 2 of 12 (``crossed_quote``, ``random`` seed 1)
     - record 2 expected flag 3, seen no flag
   * - ``ID`` back to 0x414A4501 (a)
     - 12 of 12
     - ``ID`` read at the end of every run
   * - base RTL (a)
     - 12 of 12
     - ``CONTROL`` reads 0x00000003, expected 0x00000007

The random run now catches a ``crossed_quote`` change on its own, since
``CROSSED_EN`` is set at the end of about two phases in three.

Misses
------

* The withdrawn window write is reached (a scratch probe of the bank
  windows counted 20 withdrawn writes in ``test=forwarding`` and 40 in
  ``test=exact_match``), but committing it anyway passes every run. The
  newer entry is written later in age order and reads are served from the
  window until then, so the extra write changes no result. The case stays
  in as a guard on the outcome.
* The previous ``crossed_quote`` RTL passes the sparse play. Its split
  needs a result in the check stage in the cycle of the write, which the
  sparse play seldom gives, so the dense play is the one that catches it.
* The check that records on either side of a write form one switch point
  has not been seen to fail on RTL, since no one-line change gives an old,
  new, old sequence. It has been seen to pass on 11 writes.

Protocol models
---------------

``make model`` (``MODEL_THREADS=3``, 5 min 50 s in all) passed both
protocol models with ``EXACT_MATCH`` set as well as in the base, before
this change. With the order check of the revision but the base release
rule the message exchange breaks the merge order within 51 states, as it
must. The change touched neither rule, and the models were not run again.

.. list-table:: Protocol models
   :header-rows: 1

   * - model
     - result
   * - bank pipeline
     - pass, 3,846,372 states, 79 s
   * - message exchange
     - pass, 3,372,107 states, 81 s
   * - message exchange, watermark rule removed
     - fails as it must, 18,186 states
   * - bank pipeline, ``EXACT_MATCH``
     - pass, 4,470,710 states, 93 s
   * - message exchange, ``EXACT_MATCH``
     - pass, 3,249,712 states, 79 s
   * - message exchange, ``EXACT_MATCH`` order with the base release rule
     - fails as it must, 51 states

Not run here: coverage, mutants and gate simulation of the revisions,
synthesis, timing and every physical check, the protocol models after this
change, and the full ``make test`` (its parallel jobs need more than the
three threads this run was held to). The flip-flop count of
``crossed_quote`` (two added) is read from the RTL, not from synthesis. The
revisions have no layout, so their configurations carry no ``[files]`` or
``[frozen]`` table.
