r24: release 1.1
================

Release 1.1 is commit c565c22. In a fresh clone of that commit, with an empty
build folder and an empty HOME, these two commands were run one after the
other (22:25 to 00:16 UTC):

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release
   make handoff handoff-faults NUM_CORES=8

``make signoff`` ended with exit status 0 after 81 minutes, and ``make
handoff handoff-faults`` with exit status 0 after 29 minutes. The layout
stages ran with 8 threads, as in runs r17, r22 and r23. ``SIGNOFF_JOBS=14``
sets only how many of the sign-off's checks run side by side.

Sign-off
--------

All six levels passed sign-off with the release bars, and the record check
found every figure within 2% of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS pce_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19, 19, 20, 20, 20 and 20 items passed

Own checks
----------

Every own check that ``make signoff`` runs passed, on the layouts of all
three versions. Those of the released levels were as in run r17. The
derivative's (``signoff-compact-own``):

.. code-block:: text

   == own checks of the compact derivative
   PASS xcheck
   PASS scan_shift_engine
   PASS scan_shift_top
   PASS flat_timing
   PASS vt_share
   PASS engine_floorplan_placed
   PASS engine_floorplan_final
   PASS top_floorplan_placed
   PASS top_floorplan_final
   9 passed, 0 failed
   == faults of the compact derivative's own checks
   PASS xcheck
   PASS scan_enable_tied: exit 2 with 'bits wrong'
   PASS scan_in_cut: exit 2 with 'scan trace: FAIL'
   PASS slvt_heavy: exit 2 with 'FAIL  pce_engine: SLVT'
   PASS flat_timing_engine
   PASS flat_timing_top
   PASS engine_floorplan
   PASS top_floorplan
   8 passed, 0 failed

Flat timing of the derivative across both levels:

.. code-block:: text

   flat pce_top func SS: setup WNS 89.1 ps TNS 0.0 ps, hold WNS 53.0 ps TNS 0.0 ps
   flat pce_top func FF: setup WNS 267.7 ps TNS 0.0 ps, hold WNS 22.9 ps TNS 0.0 ps
   flat pce_top shift SS: setup WNS 7222.2 ps TNS 0.0 ps, hold WNS 53.0 ps TNS 0.0 ps
   flat pce_top shift FF: setup WNS 7567.0 ps TNS 0.0 ps, hold WNS 22.9 ps TNS 0.0 ps
   PASS  total: SLVT 0.0% of 96767 cells, limit 32%

The flat timing notes 1,704 drivers without loads (8 for the ECO build). In
the partition's final netlist, 425 of its 464 FAx1 cells have a carry output
(CON) that nothing reads: the derivative's synthesis uses the full adder's
sum output as a three-input XOR. Four partitions give 1,700, and the top's
four unused AXI4-Lite address bits the other four.

The scan shift passed through every chain at both levels (4,417 bits compared
at the partition, 18,867 at the top), and the floorplan checks found the
partition at 213.03 x 213.03 um, 52.1% routed (50.9% placed, within the
placed window of 49 to 55%), and the top at 448.848 x 469.800 um, height over
width 1.047, spine 20.628 um, channels 11.610 um, the keep-out clear of
cells, rows, supply shapes and signal routing on M1 to M7.

Layouts
-------

Release 1.0.1's four layouts came out equal to run r17's: the DEFs byte for
byte (sha256), and the GDS by ``python3 scripts/gds_digest.py``, which leaves
out the date records that every written GDS carries. The derivative's layouts
are equal to those of runs r20 and r23.

.. code-block:: text

   a83815dd23190e1d5d07c8bc27693362e2c9b63b2c8048253e1f9a5941dd543c  pce_engine/final.def
   5454850e32ffbf681149913b9a55d7b948629611e535c8af261c093746ca705b  pce_top/final.def
   16fba04a48e3bab54fd260e8340b3cc2fcec0054c91bd2c5437abdc1567de835  pce_engine_eco/final.def
   a8e89eb77878988984e898dcdd1514f96191fabd2f1a585c720561d0e0c7ecf1  pce_top_eco/final.def
   190c0897bdfd119df5c4b6a236467e2fdb51cd61371c801078c94737e26abf73  pce_engine_compact/final.def
   91831099d3afa8a88b78feaf491ac014fd694ba718a28c171bd8ee288ce248d4  pce_top_compact/final.def

   0ffa124c0bd0a9c32b446d5a0238a35952ecf1fe35a5c2530362d3649fd0db76  pce_engine/final.gds  (151 dated records)
   6ea7c3d146486c8d1deba52344636967cdc9084445b235dcc3e35a98fc88a610  pce_top/final.gds  (179 dated records)
   c48b88908ca7128bd314c438590b1b7a5b21edafe4025547bf2d0008d661e8e5  pce_engine_eco/final.gds  (152 dated records)
   ad4d13cf39419f6c9ea06056255d056e1a7a253d045a1ae6bad52f3656cd7ea5  pce_top_eco/final.gds  (180 dated records)
   0074d341802c0741506d3422eb6fdca1422d3b7e347a8cbae944f87627ea64ca  pce_engine_compact/final.gds  (166 dated records)
   f5f7e842b0977780608b31fd4abfc12795d6ead0f0fe49dabfaf007ebf4bdfb2  pce_top_compact/final.gds  (188 dated records)

The derivative's figures are therefore those of run r20: die 448.848 x
469.800 um (210,869 um2), setup +89.1 ps and +109.9 ps at SS, hold +24.9 ps
and +22.1 ps at FF, IR 0.543% and 2.207%, partition power 118.7 mW.

Hand-off
--------

``make handoff handoff-faults`` wrote the views of the three versions (GDS,
LEF, Liberty at three corners, netlist, SPEF, SDCs of both modes at three
corners, budgets and pin order at each level). Each timing view is written in
a layout session of its own corner. Every Liberty view agrees with its layout
within 3.9 ps (worst -3.83 ps, the frozen and ECO tops' AXI4-Lite inputs at
SS). The derivative's view check:

.. code-block:: text

   version,level,corner,constraints,worst_ps,worst_from_expected_ps,where,result
   compact,pce_engine,slow,-,+3.24,+3.24,scan_inputs hold,PASS
   compact,pce_engine,typical,-,+3.28,+3.28,scan_inputs hold,PASS
   compact,pce_engine,fast,-,-1.60,-1.60,reset setup,PASS
   compact,pce_top,slow,with AXI4-Lite constraints,+3.79,+3.79,scan_inputs hold,PASS
   compact,pce_top,typical,with AXI4-Lite constraints,+3.03,+3.03,scan_inputs hold,PASS
   compact,pce_top,fast,with AXI4-Lite constraints,+3.04,+3.04,scan_inputs hold,PASS

The hand-off SDCs name the sign-off's reference registers in 12 of 12 cases
in each version. The hand-off faults (5 of 5) and the reference faults (4 of
4) were caught for the frozen design and for the derivative.

Not run
-------

- ``make handoff-faults`` plants no faults in the ECO version's views; it
  runs them for the frozen design and the derivative, whose views are written
  by the same rules.
- The hand-off views were compared with the router's extraction of each
  layout, not with the sign-off's own SPEF (up to 17.7 ps apart at the
  compact top, results setup at SS, optimistic).
