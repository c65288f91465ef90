r36: release 1.3 from a clean checkout
=======================================

Commit 1d08710 was cloned into an empty folder, ``build/`` was linked to an
empty folder beside it, and with an empty HOME the release sequence ran in
that one clone, with no other make on its build folder:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
   make -k handoff handoff-faults NUM_CORES=8

The hand-off step runs with ``-k``, so that ``handoff-faults`` runs although
``handoff`` fails on its drop-in comparison, which stands pending. The
commits between b8e1f60 (run r35's records) and 1d08710 change only the
Makefile's ``signoff-lowpower`` target: each step of the revision now runs
even when one before it fails, since ``--release`` admits no pending item,
and the target fails at its end if a step failed.

``make signoff`` ended with exit status 2 after 205 minutes, with the line::

   low-power revision, failed steps: partition-sign-off top-sign-off

and ``make -k handoff handoff-faults`` with exit status 2 after 50 minutes, on
its drop-in comparison alone. This run is release 1.3, with the two misses below.

Sign-off
--------

The seven levels of releases 1.0.1 to 1.2 passed with the release bars and
the record check (19, 19, 20, 20, 20, 20 and 20 items against
``runs/signoff.csv``), and both levels of the revision failed with them,
each on one check, with the record check passing (20 and 20 items)::

   SIGNOFF PASS pce_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_top_compact_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL pce_engine_lowpower (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL pce_top_lowpower (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

The partition's one failure is its power goal, listed in signoff/pending;
the release bars do not let a pending item stand, so the verdict is FAIL
and not OPEN::

   FAIL  goals        8 of 9 items passed, 0 s
           fail power_mw: 117.13 (at most 117) [open: 117.13 mW at the sustained workload against 117.0 (run r35): ...]
   figures: ... power_mw=117.13 period_ns=1 setup_slack_ns=0.074528 hold_slack_ns=0.016574 ...

The top's one failure is its levels check, which reads the partition's
verdict; its goals passed, 11 of 11::

   FAIL  levels       0 of 1 items passed, 0 s
           fail pce_engine: build/signoff/pce_engine_lowpower/report.json says FAIL
   PASS  goals        11 of 11 items passed, 0 s
   figures: ... power_mw=472.98 period_ns=1 setup_slack_ns=0.12815 hold_slack_ns=0.023563 ...

Layouts
-------

Release 1.0.1's four layouts came out equal to run r17's and the compact
partition, compact top and metal top to runs r25 and r26, the DEFs byte for
byte (sha256). The revision's two DEFs are equal to those of the development
run r35, so its figures are r35's.

.. code-block:: text

   a83815dd...  pce_engine/final.def
   5454850e...  pce_top/final.def
   16fba04a...  pce_engine_eco/final.def
   a8e89eb7...  pce_top_eco/final.def
   4dfa6445...  pce_engine_compact/final.def
   db0af438...  pce_top_compact/final.def
   cefdae16...  pce_top_compact_metal/final.def
   b54eb763...  pce_engine_lowpower/final.def
   0e6d9aa5...  pce_top_lowpower/final.def

The GDS digests without their date records (``make gds-digests``, run in
the release's clone after the sequence) of release 1.0.1's four layouts are
run r17's; the revision's are those of run r35's development build:

.. code-block:: text

   0ffa124c0bd0a9c32b446d5a0238a35952ecf1fe35a5c2530362d3649fd0db76  pce_engine/final.gds  (151 dated records)
   6ea7c3d146486c8d1deba52344636967cdc9084445b235dcc3e35a98fc88a610  pce_top/final.gds  (179 dated records)
   c48b88908ca7128bd314c438590b1b7a5b21edafe4025547bf2d0008d661e8e5  pce_engine_eco/final.gds  (152 dated records)
   ad4d13cf39419f6c9ea06056255d056e1a7a253d045a1ae6bad52f3656cd7ea5  pce_top_eco/final.gds  (180 dated records)
   9da03a079ed602bfc7debb20e070ffc60d57f3d8aed8d84e51a45d848b863bc2  pce_engine_lowpower/final.gds  (160 dated records)
   753e2826c18874226c5c4b98b2cab7c6ba524fe530c2a9a62b25bcb1a975a288  pce_top_lowpower/final.gds  (187 dated records)

Own checks
----------

The compact version's own checks passed 9 of 9 and its fault sets 8 of 8,
and the metal version's 5 of 5 and 5 of 5, as in run r28. The revision's own checks passed, 13 of 13 (the four-state reset
check, scan shift through every chain of both levels, flat timing, the SLVT
share, the floorplan checks of both levels placed and routed,
``test=linerate`` on both trees, the SRAM read check and the drop-in
comparison of both levels' outlines, pins and places), and its fault sets
12 of 12.

Hand-off
--------

``make -k handoff handoff-faults`` wrote the views of all five versions
(frozen, ECO, compact, metal, low-power). Every Liberty view was within
6.36 ps of its layout on the sign-off's SPEF (32 rows, tolerance 15 ps), the
sign-off's reference registers came out in 12 of 12 cases per version, and
the corner-order check of the clock-to-output arcs found no fast view with
slow delays. The AXI4-Lite checks without the reconvergence credit passed:
the metal top's ``axi_wdata`` paths +95.59 ps (``axi_wdata[31]``), and every
AXI4-Lite input of the low-power top +195.60 ps (``axi_wdata[0]``). In
the frozen and compact versions the hand-off checks failed all nine planted
faults and the reference register check all four, as they must, and
the drop-in comparison's own fault (the compact top's fast view as its slow
one) failed it, as it must::

   fast view as the slow one: 1044 arcs compared, largest difference 616.35 ps at ('scan_out[7]', 'clk', 'rising_edge', 'cell_rise'), 1044 over 5.0 ps
   PASS drop-in fault: the fast view in place of the slow one fails the comparison

The drop-in comparison of the revision's top views failed, as in run r35,
and stopped ``make handoff`` at its slow corner::

   pce_top slow: 1044 arcs compared, largest difference 227.40 ps at ('axi_awaddr[4]', 'clk', 'setup_rising', 'rise_constraint'), 968 over 5.0 ps

The same comparison of the fast views, run by hand on this run's views after
the sequence (``flow/handoff/compare_views.py`` with the arguments of ``make
handoff-dropin``), gave 896 of 1,044 arcs over 5 ps, the largest 101.44 ps at
the same arc. Run r37 gives two more attempts at this target.

Misses of this release
----------------------

Both stand in signoff/pending with their figures:

- ``pce_engine_lowpower:goals:power_mw``: 117.13 mW at the sustained
  workload against 117.0 mW (runs r30 to r35).
- ``dropin_view_arcs``: 968 of 1,044 top view arcs over 5 ps at SS and 896
  at FF (this run), after three attempts (runs r35 and r37).
