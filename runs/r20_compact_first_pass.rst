r20: first full pass of the compact derivative
==============================================

The derivative's adopted partition (run r18) and its top (run r19) were
signed off in full in the development build at commit 290ba12 and the commits
just before it, with 8 threads. The partition's layout in that build is the
adopted trial's folder of run r18, whose rebuild from commit 102b2ed had given
a byte-equal ``final.def``; later commits changed only comments in its
configuration. The top was rebuilt there from the committed files with ``make
VARIANT=compact top-route`` (13 minutes), and its ``final.def`` came out
byte-equal to run r19's.

These were run:

- ``make VARIANT=compact signoff-engine SIGNOFF_FLAGS=--record``, which also
  generated the partition's IR feed points and found them equal to
  ``signoff/pce_engine_compact.sources.toml`` (10 minutes)
- ``make VARIANT=compact top-sources-check``, then ``signoff run
  signoff/pce_top_compact.toml -j 8 --record`` (18 minutes, 17 of them in
  drc)
- ``make VARIANT=compact -k compact-checks compact-faults`` (the project's
  own checks and their planted faults, 16 minutes at 4 threads)
- ``make handoff-compact handoff-faults-compact`` and, after its failure,
  ``make -k handoff-compact handoff-faults-compact``

Sign-off
--------

Both levels passed every check, with the derivative's goals::

   SIGNOFF PASS pce_engine_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pce_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check had no rows to compare with, so ``--record`` wrote the
figures of both levels into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - pce_engine_compact
     - pce_top_compact
   * - die
     -
     - 213.03 x 213.03 um, 45,382 um2
     - 448.848 x 469.800 um, 210,869 um2
   * - setup at SS, func and shift
     - at least +30 ps
     - +89.1 ps, +7,550 ps
     - +109.9 ps, +7,219 ps
   * - hold at FF, func and shift
     - at least +15 ps
     - +24.9 ps, +24.9 ps
     - +22.1 ps, +22.9 ps
   * - power
     - partition at most 119.4 mW
     - 118.7 mW
     - 479.1 mW
   * - IR drop
     - 0.75%, 2.25%
     - 0.543%
     - 2.207%
   * - placed cells, sign-off utilization
     -
     - 21,819, 52.5%
     - 9,491, 87.6% (partitions as macros)
   * - DRC (sampled windows), router violations
     - 0
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - parity run, error results
     - 14,891
     - 14,891
     - 14,891

The partition's power is 1.3 mW above the ECO's 117.4 mW, from its extra hold
buffers and deeper register tree, and 0.7 mW under the budget. The top's drop
of 2.207% is 0.043 points under its limit, against the ECO top's 2.159%. The
partitions moved against the unchanged 50 um bump grid, and the worst VDD drop
sits over them.

Own checks
----------

``compact-checks`` passed 9 of 9, and ``compact-faults`` caught 8 fault sets
of 8:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - faults
   * - four-state reset check (the ECO's sources)
     - passes
     - 2 of 2
   * - scan shift
     - partition 4,417 bits, top 18,867 bits, no mismatch
     - scan enable tied, scan input cut
   * - flat timing, both modes at SS and FF
     - setup +89.1 ps (SS), hold +22.9 ps (FF)
     - 10 of 10 (partition), 11 of 11 (top)
   * - SLVT share
     - 0.0% at each level and in total
     - partition swapped to 50% SLVT
   * - partition floorplan, placed and routed
     - die 45,382 um2, aspect 1.000, utilization 52.1% routed, bank channels 17.35 um
     - 11 of 11
   * - top floorplan, placed and routed
     - die 210,869 um2, height / width 1.047, spine 20.628 um, channel 11.61 um, keep-out clear, pins on the spine edge in one order
     - 13 of 13

Hand-off
--------

``make handoff-compact`` wrote every view of both levels. The partition's
Liberty views agree with its layout within the 15 ps tolerance (worst -9.38,
-10.26 and -10.88 ps at SS, TT and FF), and the hand-off SDCs name the
sign-off's reference registers in all 12 cases. The top's views miss the
tolerance on one group at every corner:

.. code-block:: text

   compact,pce_top,slow,with AXI4-Lite constraints: harness less layout, tolerance 15 ps
   group            layout setup view setup     diff layout hold view hold     diff
   axi_outputs            584.52     568.76   -15.76      143.04    154.70   +11.66 FAIL setup off by -15.76 ps

The difference is -15.84 ps at TT and -15.79 ps at FF, and the released top
had -11.56 ps on the same group (run r14). The view has less setup slack than
the layout, so a chip run with it would be pessimistic on these outputs.
That the difference hardly moves between corners points at wire delay, since
the kit's extraction has one corner. The views are written on the router's
timing extraction and the layout side reads the hand-off SPEF. Because the
view check failed, ``handoff-faults-compact`` did not run in this pass.

Not run
-------

- The release bars, which run r22's ``make signoff`` applies from a clean
  checkout.
- DRC outside the sampled windows.
