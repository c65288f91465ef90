r27: release 1.2's make signoff from a clean checkout
=====================================================

Commit 9e8cf92 was cloned into an empty folder, ``build/`` was linked to an
empty folder beside it, and with an empty HOME this was run:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release

SIGNOFF_JOBS sets only how many sign-off checks run side by side; the layout
threads stay at 8 as in runs r17 and r24. A first start at commit cd5746b was
stopped after 12 minutes, because the metal level's floorplan fault set had
just been seen to stop on a routed DEF in the development build (fixed in
9e8cf92).

Sign-off
--------

Every level passed with the release bars and the record check (19, 19, 20,
20, 20, 20 and 20 items against ``runs/signoff.csv``)::

   SIGNOFF PASS pce_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_top_compact_metal: 31 passed; not applicable: antenna, rebuilt, faults

The own checks of the compact derivative passed (9 of 9) and caught every
planted fault (8 of 8 sets), and the metal ECO's netlist proved equal to the
patched RTL and different from the unpatched one. The metal top's and the
compact derivative's ``final.def`` came out equal to runs r25 and r26
(db0af438... and cefdae16...), and ``changed_layers.txt`` again holds M5 to
M9 and V4 to V8 unchanged.

Release 1.0.1's layouts
-----------------------

The four released layouts rebuilt equal to run r17's: the DEFs byte for byte
and the GDS files by ``scripts/gds_digest.py``, which leaves out their dates.

.. list-table::
   :header-rows: 1

   * - level
     - final.def sha256
     - GDS digest without dates
   * - pce_engine
     - a83815dd...
     - 0ffa124c...
   * - pce_top
     - 5454850e...
     - 6ea7c3d1...
   * - pce_engine_eco
     - 16fba04a...
     - c48b8890...
   * - pce_top_eco
     - a8e89eb7...
     - ad4d13cf...

The compact partition's ``final.def`` came out equal to run r25's
(4dfa6445...).

``make signoff`` ended with exit status 0 after 140 minutes. The metal
ECO's own checks passed (5 of 5: four-state reset, scan shift of the top,
flat timing, SLVT share, top floorplan with its 25 used spares) and caught
every planted fault (5 of 5 sets, 29 of 29 cases in the top floorplan set).

Not done in this run: ``make handoff handoff-faults``, which the release
sequence runs next in the same clone, had only started when the session
ended, so release 1.2 is not made. The hand-off from the sign-off's SPEF was
run in the development build (the metal version, run r26) and on release
1.1's layouts (all four versions' view checks and the frozen and compact
fault sets).
