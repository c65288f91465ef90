r23: release 1.1, second make signoff from a clean checkout
===========================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` was run
in a fresh clone of commit 1997e8b, which carries the fix of run r22, with an
empty build folder and an empty HOME. The layout stages ran with 8 threads as
in runs r17 and r22. Sign-off took 14 jobs in place of 8, which sets only how
many of its checks run side by side.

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

The own checks of the frozen and the ECO layouts passed as in run r17. Of the
derivative's own checks, 8 of 9 passed and one could not run, so ``make
signoff`` ended with exit status 2 after 87 minutes:

.. code-block:: text

   FAIL engine_floorplan_placed: exit 1, log .../build/compact_checks/engine_floorplan_placed.log
   FileNotFoundError: [Errno 2] No such file or directory: '.../build/pce_engine_compact/placed.def'

``make signoff`` writes a partition's placed DEF only where a check names it
as a target, as the released levels' ``engine-check`` does. The derivative's
checks read the placed DEFs by path, and the development build of run r20 had
them from its earlier steps. Commit 8f3c34c makes both placed DEFs
prerequisites of ``compact-checks`` and ``compact-faults``. With that
commit checked out in the same clone, ``make VARIANT=compact -k
compact-checks compact-faults NUM_CORES=8`` wrote the placed DEF (placement
was not redone) and passed in 10 minutes: the checks 9 of 9, among them the
placed partition's floorplan, and the fault sets 8 of 8 (the partition's
floorplan faults 12 of 12, the top's 14 of 14).

Layouts
-------

Release 1.0.1's four layouts came out equal to run r17's again (DEFs byte for
byte, GDS by ``make gds-digests``), and the derivative's layouts equal to
those of run r20 (its ``final.def`` at both levels, and the GDS digests
0074d341802c0741 and f5f7e842b0977780). The derivative's figures are
therefore those of run r20: die 448.848 x 469.800 um (210,869 um2), setup
+89.1 ps and +109.9 ps at SS, hold +24.9 ps and +22.1 ps at FF, IR 0.543% and
2.207%, partition power 118.7 mW.

Hand-off
--------

The release script's hand-off runs only after ``make signoff`` ends, so the
three versions' hand-offs were run beside it in the same clone, with 4
threads each, once the sign-off folders that each reads were written:
``make handoff-frozen handoff-faults-frozen`` and ``make handoff-eco`` during
the derivative's layout, and ``make handoff-compact handoff-faults-compact``
during the derivative's own checks. Together these are ``make handoff
handoff-faults``. Each ended with exit status 0 in 9 to 10 minutes. Every
Liberty view agrees with its layout within 3.9 ps (worst -3.83 ps, the frozen
and ECO tops' AXI4-Lite inputs at SS), the hand-off SDCs name the sign-off's
reference registers in 12 of 12 cases in each version, and the hand-off
faults (5 of 5) and the reference faults (4 of 4) were caught for the frozen
design and for the derivative.

Not run
-------

- A ``make signoff`` that passes from start to end on one commit. Release
  1.1 is therefore not made.
