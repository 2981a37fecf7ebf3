merge's dispatch buses facing their banks
=========================================

The fault
---------

The top's plan puts ``u_bank0`` and ``u_bank2`` in the north bank row and
``u_bank1`` and ``u_bank3`` in the south row, banks 0 and 1 in the west
column. merge's pin script had taken banks 0 and 1 for the north row, and
placed its east edge, north to south, as ``dispatch0``, ``dispatch1``, the
event group, ``dispatch2``, ``dispatch3``. ``dispatch1`` (206 wires) so left
merge in the north half of the spine and dropped across the event group and
the two south buses to ``u_bank1``, and ``dispatch2`` rose across the event
group to ``u_bank2``. The routed top signed off, so no path failed; the
cost was vertical tracks and wire in the spine.

Commit b8aa887 orders merge's east edge, north to south, as ``dispatch0``,
``dispatch2``, the event group, ``dispatch3``, ``dispatch1``: each bus
leaves in the half of the spine that faces its bank's row, with the bus to
the west column outermost. Commit 6f9dd7c adds the rule to the floorplan
check (``[engine.bus_halves]`` in ``scripts/checks/floorplan_rules.toml``):
every pin of ``u_merge/dispatchK_*`` must lie in the half of the band
between the bank rows that faces ``u_bankK``'s row.

The check before and after the mend
-----------------------------------

Both tops were placed on early views of their partitions (clock-tree
databases), in clean clones with build folders of their own:
``make early-views PARTITION_CORES=3``, then ``make engine-place
ENGINE_THREADS=3`` with ``BANK_VIEWS`` and ``MERGE_VIEWS`` on copies of
those views. The check is ``floorplan_check.py engine --odb
E/3_place.odb`` of commit 6f9dd7c (``E`` is the top's
``build/flow/engine/results/asap7/engine/base``).

On the layout of commit 7c5b8e4, before the mend (exit 1):

.. code-block:: text

   MISS  bus halves        4 buses, 824 pins, each in the half of the band facing its target's row (band 88.540 to 159.030 um, halves meet at 123.785 um)
         u_merge/dispatch1_*: 206 of 206 pins outside the south half (y 132.876 to 145.836 um), toward u_bank1 in the south row
         u_merge/dispatch2_*: 206 of 206 pins outside the north half (y 101.968 to 114.924 um), toward u_bank2 in the north row
   floorplan_check engine: FAIL, 1 of 14 missed

On the layout of commit 2fdf62b, after the mend (exit 0; the other 13 rows
pass on both):

.. code-block:: text

   pass  bus halves        4 buses, 824 pins, each in the half of the band facing its target's row (band 88.540 to 159.030 um, halves meet at 123.785 um)
   floorplan_check engine: PASS

``runs/scripts/dispatch_wire.py`` sums, for the top's nets on each of
merge's dispatch pins, the half-perimeter of their pins at placement:

.. list-table:: Dispatch nets at the top's placement on early views
   :header-rows: 1

   * - bus
     - 7c5b8e4: wire (um), of it vertical
     - 2fdf62b: wire (um), of it vertical
   * - ``dispatch0`` to ``u_bank0`` (north-west)
     - 11,131; 1,389
     - 11,131; 1,389
   * - ``dispatch1`` to ``u_bank1`` (south-west)
     - 20,220; 10,477
     - 11,178; 1,435
   * - ``dispatch2`` to ``u_bank2`` (north-east)
     - 48,651; 10,431
     - 42,303; 4,083
   * - ``dispatch3`` to ``u_bank3`` (south-east)
     - 39,655; 1,435
     - 42,349; 4,130
   * - all four
     - 119,657; 23,732
     - 106,961; 11,037

The vertical wire of the four buses halves. The two east buses now run in
the inner half of the band and climb about 20 um each to their banks'
edges, where ``dispatch3`` ran along the south edge before.

The revisions' four-state reset
-------------------------------

``make checks-revisions`` (and so ``make signoff``) now runs
``reset_xcheck.py --patch eco/NAME/rtl.patch`` for both revisions (commit
6f9dd7c). Run by hand on that commit's RTL, outside a build:

.. code-block:: text

   reset_xcheck: known from core edge 40 and register edge 8 of reset, 1460 core and 169 register cycles checked
   reset_xcheck: unknown samples ref_tready 0, evt_tready 0, egress_tvalid 0, egress data 0, reg_ack 0, reg_rdata 0
   reset_xcheck: PASS on rtl/ with eco/exact_match/rtl.patch, rst_core_n falling at 0.1 ns
   reset_xcheck: PASS on rtl/ with eco/crossed_quote/rtl.patch, rst_core_n falling at 0.1 ns

The same script, with its work folder now named after the patch's folder,
still fails on ``tests/faults/egress_valid_no_reset.patch`` with
``--core-reset-ns 20`` (``egress_tvalid unknown at 67032 ps``, exit 1).

What the change moves at the top
---------------------------------

merge's outline, the bank positions and the top's own pins do not depend
on merge's east-edge order. Every pin shape of the top (3,883 boxes of
its ports) and the box and orientation of each of its 11 hard instances
were written out (`runs/scripts/hard_instances_pins.py`) from the top's placed database of the old layout (early
views, commit 7c5b8e4) and of run d1 (routed views, below), and the two
lists are equal line for line. The integration manual's tables of hard
instances and pins therefore hold for both.
