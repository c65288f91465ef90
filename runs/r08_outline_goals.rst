r08: sign-off with the outline goals
====================================

At RTL freeze the locked limits gained a goal on ``die_area_um2`` at each
level: 43,600 to 45,400 um2 for ``pce_engine`` (52% utilization) and at most
236,000 um2 for ``pce_top``. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
was run on commit f012b56, with the build folder of the previous runs. The
design and flow were those of run r07, so the partition was laid out again
from its placement and the rest was found up to date. Both sign-off runs
passed and renewed runs/signoff.csv, whose figures came out equal to the
committed ones. The project's own checks then passed. The run took 45
minutes.

Goal lines of the two reports:

.. code-block:: text

   pce_engine  goals  aspect/min        1.0965 (at least 0.9)
   pce_engine  goals  aspect/max        1.0965 (at most 1.1)
   pce_engine  goals  die_area_um2/min  44486 (at least 43600)
   pce_engine  goals  die_area_um2/max  44486 (at most 45400)
   pce_top     goals  bench_keys_per_cycle      1 (at least 1)
   pce_top     goals  bench_max_latency_cycles  16 (at most 18)
   pce_top     goals  aspect                    1.0205 (at least 1.01)
   pce_top     goals  die_area_um2              2.3507e+05 (at most 2.36e+05)

   SIGNOFF PASS pce_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``pce_engine``
     - ``pce_top``
   * - die (um)
     - 220.86 x 201.42
     - 479.952 x 489.780
   * - die area (um2)
     - 44,486
     - 235,071
   * - utilization
     - 52.3%
     - 77.0% (partitions counted as macros)
   * - setup WNS and TNS at SS
     - +52.4 ps, 0
     - +165.6 ps, 0
   * - hold WNS and TNS at FF
     - +11.4 ps, 0
     - +12.5 ps, 0
   * - DRC (deck, on sampled windows)
     - 0 judged, on 97 of 483 windows
     - 0 judged, on 471 of 2,352 windows
   * - IR drop, VDD and VSS
     - 0.359%, 0.329%
     - 1.581%, 2.149%
   * - power on the workload
     - 116.9 mW
     - 471.5 mW

Own checks in the same run: the four-state reset check passed on both AXI
phases. The scan shift compared 4,417 bits in the partition and 18,867 in
the top. Flat timing passed in all four sessions (func SS setup +52.4 ps, func
FF hold +11.4 ps, shift SS setup +7,227.5 ps, shift FF hold +11.4 ps). SLVT
was 0% at every level, and both floorplan checks passed (30 of 30 at the
top).

Not judged in full: drc ran on a sample of the die's windows at each level,
and the partition's rtl check rests 17 of its 14,748 compare points (node
SRAM address pins) on 20,000 random cycles rather than a proof.
