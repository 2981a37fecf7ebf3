Benches of the functional revisions
===================================

The revisions ``exact_match`` and ``crossed_quote`` were built from their
patches with ``make eco-NAME-src`` and their benches run with ``make
eco-function`` (``--only lock,design,bench``, three threads). Every
configuration passed on its patched RTL. The bench check's time includes the
Verilator build, which takes most of it; each run simulates in well under a
second.

.. list-table:: Revision benches
   :header-rows: 1

   * - configuration
     - items
     - result
     - bench check
     - revision's run
   * - ``signoff/eco/exact_match/engine.toml``
     - 16
     - pass
     - 42 s
     - ``test=exact_match``, 8,456 cycles, 536 egress records
   * - ``signoff/eco/exact_match/bank.toml``
     - 15
     - pass
     - 40 s
     - as above
   * - ``signoff/eco/exact_match/merge.toml``
     - 15
     - pass
     - 41 s
     - as above
   * - ``signoff/eco/crossed_quote/engine.toml``
     - 16
     - pass
     - 44 s
     - ``test=crossed_quote``, 5,745 cycles, 861 egress records
   * - ``signoff/engine.toml`` (base, for comparison)
     - 16
     - pass
     - 48 s
     - none

In the run of ``crossed_quote`` with ``CROSSED_EN`` written in traffic, 13
crossed quotes were suppressed and 43 joined, so both writes took effect
within the played case.

Each revision's bench was then pointed at other RTL through scratch design
files, to show that it fails where it must. The base RTL fails both
revisions' benches, and so does each one-line change below, made on the
patched RTL.

.. list-table:: Revision benches on wrong RTL
   :header-rows: 1

   * - RTL
     - runs failed
     - first miss in the revision's run
   * - base RTL, ``exact_match`` bench
     - 9 of 12, ``test=exact_match`` among them
     - record 1 expected matched, seen with no record
   * - ``event_first`` back to ``<=``
     - 9 of 12
     - record 1 expected matched, seen with no record
   * - ``update_wins`` back to ``>``
     - 7 of 12
     - record 13 (an equal update against the stored record) has the wrong
       quote
   * - ``update_wins`` in ``bank_lookup`` back to ``>`` for the prior
       decision alone
     - 7 of 12
     - record 17 (an equal update right behind the first) has the wrong quote
   * - the same for the window entries alone
     - 2 of 12 (``test=forwarding``, ``test=exact_match``)
     - record 18 (an equal update one record behind) has the wrong quote
   * - base RTL, ``crossed_quote`` bench
     - 2 of 12 (``test=registers``, ``test=crossed_quote``)
     - ``CONTROL`` reads 0x00000003, expected 0x00000007
   * - price compare ``>`` in place of ``>=``
     - 1 of 12 (``test=crossed_quote``)
     - record 2 (bid equal to ask) expected flag 3, seen matched
   * - ask size (quote bits [127:96]) in place of ask price
     - 1 of 12 (``test=crossed_quote``)
     - record 2 expected flag 3, seen matched
   * - ``reject_pulse`` without the crossed result
     - 1 of 12 (``test=crossed_quote``)
     - ``REJECT_COUNT`` reads 4, expected 60

``make model`` (``MODEL_THREADS=3``, 5 min 50 s in all) passed both
protocol models with ``EXACT_MATCH`` set as well as in the base. With the
order check of the revision but the base release rule the message exchange
breaks the merge order within 51 states, as it must.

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

Only the revision's own run catches the three ``crossed_quote`` changes. The
random runs enable ``CROSSED_EN`` in about one phase in five and the first
seed's phases left it clear, so ``test=random`` is no guard for this
revision on its own.

Not run here: coverage, mutants and gate simulation of the revisions,
synthesis, timing and every physical check, and the full ``make test`` (its
parallel jobs need more than the three threads this run was held to). The
revisions have no layout, so their configurations carry no ``[files]`` or
``[frozen]`` table.
