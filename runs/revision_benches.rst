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

Bank mutants of exact_match
---------------------------

The mutant check of ``signoff/eco/exact_match/bank.layout.toml`` caught 25
of 30 drawn mutants (83.3% against 85%). Survivor 33 moves one write address
of the window's age matrix from 8 to 10, so ``older[8][9]`` is not cleared
when slot 8 is taken again. That matters only when slot 8 is taken while
slot 9 holds an older unwritten entry. Each of the two then sees the other
as older, neither is picked for its write, and their credits never return.

No run reached that order. Slots are taken lowest first, so slot 9 is taken
only while slots 0 to 8 are in use. In ``test=hot_bank`` the reference meant
for the freed slot 8 waits about eight cycles for the drop's credit, the
bank's port is idle meanwhile, the oldest entries are written and retire,
and the reference lands in slot 0.

``test=exact_match`` now runs ``slot_reuse`` in each bank after the equal
updates. Nine references fill slots 0 to 8, a tenth updates the ninth (slot
9, slot 8 dropped), twelve events to the same bank keep its port busy while
the eleventh reference waits for its credit, and the eleventh takes slot 8.
A read-back of the eleven keys and a full window follow. A scratch probe of
the four windows saw slot 8 taken beside an unwritten slot 9 once in each
bank, only in ``test=exact_match``, for bench seeds 1 to 8. The run grew
from 14,570 to 16,900 cycles. With the mutant written into a scratch copy
of ``bank_window``, the run fails at the full window after bank 0:

.. code-block:: text

   BENCH FAIL exact_match: timed event never left on egress (at 7381.164 ns, core cycle 6276)

``signoff run signoff/eco/exact_match/bank.toml --only
lock,design,bench,mutants -j 4``, before and after, on a clone of commit
9305886 with the bench as it was and as this commit leaves it:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   pass all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)

.. list-table:: Bank mutants, exact_match
   :header-rows: 1

   * - item
     - before
     - after
   * - bench (15 items)
     - pass, 90 s
     - pass, 113 s
   * - mutants, all
     - 25 of 30, 83.3%
     - 26 of 30, 86.7%
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
   * - survivor 33
     - survived
     - caught by ``test=exact_match``

The engine and merge configurations of the revision pass their benches with
the new run (``--only lock,design,bench``).

The other four survivors change no output that the engine's inputs can
reach, because references reach a bank in stream order and a late one is
raised to its stream's floor.

* Survivors 1 and 3 change the eviction compare of a prior decision in way
  1 against way 0, where ``prior_before_window0`` is replaced by the read
  data's compare or held at 0. The window entry and the stored record are
  both older than the prior decision, so both compares are 0. A scratch
  probe of ``u_bank0`` over the twelve runs met the branch three times
  (``test=hot_bank`` once, ``test=exact_match`` twice), always with both
  compares at 0.
* Survivor 19 forces ``wins`` for a hit in way 1. With ``update_wins`` at
  ``>=`` every hit wins (section Exact match of the specification), and the
  probe saw 186 such hits and no loss.
* Survivor 5 keeps window entry 1's payload gate shut during reset. The
  payload registers have no reset value, and an entry's payload is read only
  while the entry is used or visible, which starts with the allocation that
  loads it.

The bank-level proof does not know the stream order, so these four stay
survivors within the bar.

Not run: ``bank.layout.toml`` (this tree has no layout), coverage and gate
simulation. The row ``bank-exact_match-layout:mutants`` in
``signoff/pending`` stays until the layout configuration is run again.

Freed slot in test=hot_bank
---------------------------

The base step of ``test=hot_bank`` that fills a bank's window, lets the
tenth reference update the ninth and then sends an eleventh never reached
the freed slot. The tenth reference hides the ninth's unwritten entry in
slot 8, whose drop returns a credit about eight cycles later. The eleventh
reference waited for that credit while the bank's port was idle, so the
oldest entries were written and retired in the meantime, and the eleventh
took slot 0. No output shows which slot an entry takes, and the bench
passed either way.

The step now holds both streams and sends nine references to nine
different sets of the bank and a tenth with the ninth's key, then twelve
events to the same bank at a timestamp between the tenth and the eleventh
reference, then the eleventh.
The events are dispatched after the tenth reference and ahead of the
eleventh under both event-first rules (``<=`` in the base, ``<`` in
``exact_match``), and they keep the port busy until the credit is back, so
the eleventh takes slot 8. It still does with eight events, and misses it
in every bank with four. The run grew from 8,335 to 8,411 cycles.

The sign-off bench may not reach inside the design (design check
``bench/inside``), and gatesim runs the bench on netlists. The probe of each
bank's ``u_window.allocate`` and ``u_window.drop`` is therefore compiled only
with ``WINDOW_PROBE`` defined, by ``scripts/checks/window_probe.py``. In
every bank the first allocation after the drop must take the slot that the
drop freed, and that slot must not be slot 0, else the step fails with
``BENCH FAIL``. ``make window-probe`` runs it on the base and on both
revisions, and ``make test`` now includes it. Note that the sign-off runs of
the bench build it without the probe, so they do not check the slot.

The check was first run on the old step, in every bank:

.. code-block:: text

   window_probe: BENCH FAIL hot_bank: reference after the drop took slot 0 of bank 0, the drop freed slot 8 (at 3118.164 ns, core cycle 2651)
   window_probe: BENCH FAIL hot_bank: reference after the drop took slot 0 of bank 1, the drop freed slot 8 (at 3268.692 ns, core cycle 2779)
   window_probe: BENCH FAIL hot_bank: reference after the drop took slot 0 of bank 2, the drop freed slot 8 (at 3419.220 ns, core cycle 2907)
   window_probe: BENCH FAIL hot_bank: reference after the drop took slot 0 of bank 3, the drop freed slot 8 (at 3569.748 ns, core cycle 3035)
   window_probe: BENCH FAIL hot_bank: 4 errors
   window_probe: FAIL on designs/engine.json, the freed slot taken again in 0 of 4 banks

The old step is kept as ``tests/faults/freed_slot_idle_port.patch``, and
``window_probe.py --patch`` gives the same four lines on the base and on
``exact_match``. With the new step:

.. code-block:: text

   window_probe: INFO bank 0: slot 8 freed by the drop and taken again
   window_probe: INFO bank 1: slot 8 freed by the drop and taken again
   window_probe: INFO bank 2: slot 8 freed by the drop and taken again
   window_probe: INFO bank 3: slot 8 freed by the drop and taken again
   window_probe: PASS on designs/engine.json, the freed slot taken again in 4 of 4 banks
   window_probe: PASS on eco/exact_match/designs/engine.json, the freed slot taken again in 4 of 4 banks
   window_probe: PASS on eco/crossed_quote/designs/engine.json, the freed slot taken again in 4 of 4 banks

Both bench patches still applied, with line offsets only. GNU patch keeps
a ``.orig`` copy of a file that it patches at an offset, and
``make eco-NAME-patches`` then wrote that copy into ``bench.patch`` as a new
file. The copies were deleted before the patches were regenerated, and the
Makefile now applies the patches with ``--no-backup-if-mismatch``. The
regenerated patches differ only in their hunk line numbers, and the cases
did not change.

With the eleventh reference in slot 8 beside the unwritten slot 9, the base
bank's bench now catches mutant 33 (the age matrix's write address, see the
section above) in ``test=hot_bank``:

.. code-block:: text

   before: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
   after:  90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)

.. list-table:: Base coverage and mutants, before and after
   :header-rows: 1

   * - level
     - lines, branches
     - mutants, all
     - mutants, control logic
   * - bank
     - 100%, 100% both
     - 26 of 30 (86.7%), then 27 of 30 (90.0%)
     - 20 of 20 both
   * - merge
     - 100%, 100% both
     - 29 of 30 both
     - 19 of 20 both
   * - engine
     - 100%, 100% both
     - 30 of 30 both
     - 19 of 20 both

The before figures were run on an export of commit 03b25ae under
``build/before``, without the ``lock`` group, because that tree lies outside
the project's root. Each mutant's verdict at merge and engine is the same
before and after.

.. list-table:: Runs, wall-clock times of the whole command with two jobs
   :header-rows: 1

   * - command
     - result
     - time
   * - ``window_probe.py`` on the old step, base
     - fail, 0 of 4 banks
     - 40 s
   * - ``window_probe.py`` on the new step, base
     - pass
     - 37 s
   * - ``window_probe.py --patch tests/faults/freed_slot_idle_port.patch``,
       base and ``exact_match``
     - fail, 0 of 4 banks, each
     - 41 s, 46 s
   * - ``window_probe.py --design eco/NAME/designs/engine.json``,
       ``exact_match`` and ``crossed_quote``
     - pass, each
     - 46 s, 57 s
   * - ``make window-probe``, twice
     - pass, three trees
     - 155 s, 140 s
   * - ``signoff run signoff/LEVEL.toml --only lock,design,bench``, engine,
       bank, merge
     - PARTIAL, every group passed
     - 43 s, 44 s, 43 s
   * - ``make eco-function-exact_match.engine``, ``.bank``, ``.merge``
     - PARTIAL, every group passed
     - 49 s, 52 s, 52 s
   * - ``make eco-function-crossed_quote.engine``
     - PARTIAL, every group passed
     - 58 s
   * - ``signoff run signoff/LEVEL.toml --only
       lock,design,bench,coverage,mutants``, bank, merge, engine
     - PARTIAL, every group passed
     - 215 s, 167 s, 394 s
   * - the same before the change, bank, merge, engine
     - PARTIAL, every group passed
     - 253 s, 172 s, 399 s
   * - ``make model-test design-files eco-model-test eco-designs``
     - pass, 45 model tests in each tree, no generated file changed
     - 3 s

Not run: the full ``make test``, whose ``ci-flow`` and ``early`` targets
place the bank, gate simulation, coverage and mutants of the revisions, and
every layout and timing check. The probe was not run with bench seeds other
than each run's default.
