r22: release 1.1, first make signoff from a clean checkout
==========================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` was run in a fresh clone
of commit 290ba12, with an empty build folder and an empty HOME. It signed
off five of the six levels with the release bars and rebuilt release 1.0.1's
four layouts byte for byte. It then stopped with exit status 2 after 81
minutes, at the derivative's top:

.. code-block:: text

   SIGNOFF PASS pce_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff/pce_top_compact.sources.toml is stale: copy build/pce_top_compact/power_sources.toml
   make[1]: *** [Makefile:151: top-sources-check] Error 1

The record check passed at every level it reached (19, 19, 20, 20 and 20
items), and the own checks of the frozen and the ECO layouts passed as in
run r17.

Cause
-----

``flow/pce_top/top.mk`` set ``TOP_ENGINE_ABSTRACT`` and ``TOP_ENGINE_GDS``
with ``?=`` and exported them, so that a trial could name other views. ``make
signoff`` builds the released levels first and then calls make again with
``VARIANT=compact`` for the derivative. That sub-make found the released
partition's folders in its environment and kept them, so the compact top was
synthesized and floorplanned around the released 220.86 x 201.42 um
partition:

.. code-block:: text

   Top die 0 0 464.508 473.850, core 1.080 1.080 463.428 472.770
   Partition 220.860 x 201.420 um, spine 20.628 um, channel 10.260 um

The bump feed points of that die (81 VSS bumps) differ from the committed
ones (72), and ``top-sources-check`` stopped the run before the derivative's
top was signed off. The development build of run r20 had not seen this,
because there the derivative was built by a make of its own. Commit 1997e8b
takes these two settings (and ``TOP_ENGINE_DB``) only from make's command
line. Printed from make with the released folders in the environment, the
derivative's sub-make now names ``build/pce_engine_compact``, and the commit
before it named the released folders.

Release 1.0.1 rebuilt
---------------------

The four layouts of release 1.0.1 came out equal to those of run r17 (commit
cb71c96). The DEFs are equal byte for byte. A GDS stream carries the date on
which it was written in each library and structure header, so the streams
were compared by ``make gds-digests`` (``scripts/gds_digest.py``), which
takes the sha256 of the stream with those dates set to zero.

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256 (r17 and r22)
     - GDS sha256 without dates (r17 and r22)
   * - ``pce_engine``
     - a83815dd23190e1d
     - 0ffa124c0bd0a9c3
   * - ``pce_top``
     - 5454850e32ffbf68
     - 6ea7c3d146486c8d
   * - ``pce_engine_eco``
     - 16fba04a48e3bab5
     - c48b88908ca7128b
   * - ``pce_top_eco``
     - a8e89eb778789889
     - ad4d13cf39419f6c

The plain sha256 of every GDS differs between the runs, by the dates alone.
``make gds-digest-faults`` shows the digest unchanged by other dates, changed
by one moved corner, and failing on a cut stream and on a stream without its
end record.

The compact partition of this run is byte-equal to that of run r20, which
the adopted trial of run r18 built.

A second make in this build folder
----------------------------------

While the run was signing off the ECO, a make of the later commit 7c25150 was
started in a clone of its own, on the same build folder, to write the frozen
hand-off in advance. Its stage stamp of the top's clock latencies names the
partition's database by a path that holds the clone's folder, so it found
that stamp changed. It rewrote the two latency files (with equal content) and
began the top's clock tree stage, which removes stages 4 to 6 of the top's
flow results, before it was stopped a minute later. The sign-off of the
frozen top had already read its layout, and ``final.def`` and ``final.gds``
were not touched. The digests above were taken then. A make of commit
eb544b5 later rebuilt those stages with 6 threads, and its ``final.def`` and
GDS digest again equal run r17's. The release run itself did not read the
removed stages.

Not run
-------

- The sign-off of ``pce_top_compact``, the derivative's own checks and
  ``make handoff``, which the stop left out. Run r23 repeats the whole run at
  commit 1997e8b.
