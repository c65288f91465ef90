r11: release 1.0, make signoff from a clean checkout
====================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` was run in a fresh clone
of commit 44ae558, the release commit of 1.0, with an empty build folder and
an empty HOME, and then ``make handoff NUM_CORES=8``. It rebuilt the frozen
design from its sources to GDS, ran the whole sign-off of both levels with the
release bars, and the project's own checks, then ran the parity ECO's stage on
the frozen routed partition, the ECO's sign-off of both levels with the
release bars, and the own checks on the ECO's layouts. ``make signoff`` ended
with exit status 0 after 69 minutes.

.. code-block:: text

   signoff run signoff/pce_engine.toml -j 8 --release
   SIGNOFF PASS pce_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/pce_top.toml -j 8 --release
   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/pce_engine_eco.toml -j 8 --release
   SIGNOFF PASS pce_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/pce_top_eco.toml -j 8 --release
   SIGNOFF PASS pce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then ended with exit status 0 after 3 minutes. It wrote 15
views for each level of each version (GDS, netlist, LEF, Liberty at three
corners, SPEF, SDC for two modes at three corners, and the budget or pin
tables), and the ECO partition's LEF came out equal to the frozen one byte
for byte.

The release bars found nothing open at any level, and the record check
compared every run with runs/signoff.csv (19, 19, 20 and 20 figures within
2%). The ECO's ``[frozen]`` tables found 0 changes: outline, pins, pin order,
ports, placement and clock tree of the partition, and netlist, placement,
pins, pin order and outline of the top.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pce_engine``
     - ``pce_engine_eco``
     - ``pce_top``
     - ``pce_top_eco``
   * - cells, synthesized and placed
     - 10,231 and 16,137
     - 11,502 and 17,865 (1,728 added)
     - 4,398 and 8,191
     - 4,398 and 8,191
   * - die (um), area
     - 220.86 x 201.42, 44,486 um2
     - as frozen
     - 479.952 x 489.780, 235,071 um2
     - as frozen
   * - utilization
     - 52.3%
     - 53.0%
     - 77.0%
     - 77.0%
   * - setup WNS and TNS, SS
     - +52.4 ps, 0
     - +52.4 ps, 0
     - +165.6 ps, 0
     - +165.6 ps, 0
   * - hold WNS and TNS, FF
     - +11.4 ps, 0
     - +11.4 ps, 0
     - +12.5 ps, 0
     - +12.5 ps, 0
   * - DRC (sampled windows)
     - 0 (97 of 483)
     - 0 (97 of 483)
     - 0 (471 of 2,352)
     - 0 (471 of 2,352)
   * - IR drop, worst rail
     - 0.359%
     - 0.359%
     - 2.149%
     - 2.159%
   * - power on the workload
     - 116.9 mW
     - 117.4 mW
     - 471.5 mW
     - 473.7 mW
   * - parity run
     - 
     - 2,603 error results
     - 
     - 2,603 error results

Own checks, each passing in both versions:

.. list-table::
   :header-rows: 1

   * - check
     - frozen
     - ECO
   * - four-state reset check
     - PASS on both AXI phases
     - PASS on both AXI phases
   * - scan shift, partition and top
     - 4,417 and 18,867 bits, 0 mismatches
     - 4,417 and 18,867 bits, 0 mismatches
   * - flat timing, func SS and FF
     - setup +52.4 ps, hold +11.4 ps (FF)
     - setup +52.4 ps, hold +11.4 ps (FF)
   * - flat timing, shift SS and FF
     - setup +7,227.5 ps, hold +11.4 ps (FF)
     - setup +7,227.3 ps, hold +11.4 ps (FF)
   * - SLVT share
     - 0% of 72,739 cells
     - 0% of 79,651 cells
   * - floorplan checks
     - partition and top, 30 of 30 at the top
     - ECO against the frozen die, core, 14 SRAMs and 466 pins, and the
       LEF outline and pins; its 10 faults caught

Not judged in full: the DRC deck ran on a random sample of windows at each
level, and the partition's rtl check rests 17 of 14,748 compare points on
20,000 random cycles. The SRAMs are black boxes with typical-only views, so
IR drop and power are estimates.
