Release 1.0 build
=================

Release 1.0 is one ``make signoff`` of commit 3b3cd59 from an empty build,
on a clean clone with ``build/`` linked to an empty folder under
``/var/cache``:

.. code-block:: text

   make -j3 signoff PARTITION_CORES=7 ENGINE_THREADS=10 ECO_CORES_bank=4 \
       ECO_CORES_merge=4 ECO_CORES_engine=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record

The base's stages keep run r8's thread counts (seven a partition, ten at
the top). Every sign-off run records its figures (``--record``), because
the revisions' layouts change with the repair margin and the recorded rows
of exact_match no longer hold. ``signoff run --release`` follows on each
level once every level of a variant has passed.

It started at 22:09:51 UTC on 2026-12-24.
