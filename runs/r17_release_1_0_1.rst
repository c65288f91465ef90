r17: release 1.0.1, make signoff and make handoff from a clean checkout
=======================================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` was run in a fresh clone
of commit cb71c96, the release commit of 1.0.1, with an empty build folder
and an empty HOME, and then ``make handoff handoff-faults NUM_CORES=8``. The
stage stamps were all new, so every stage of both levels and both versions was
built from its sources. ``make signoff`` ended with exit status 0 after 76
minutes, and ``make handoff handoff-faults`` after 20.

.. code-block:: text

   SIGNOFF PASS pce_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       19 of 19 items passed      (pce_engine, pce_top)
   PASS  record       20 of 20 items passed      (pce_engine_eco, pce_top_eco)

The release bars found nothing open, and the record check found every figure
within 2% of runs/signoff.csv. The figures are those of release 1.0 (run r11),
apart from the ECO benches' parity count, which the walk of run r13 raised
and which runs/signoff.csv holds since commit 724e471.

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
   * - utilization
     - 52.3%
     - 53.0%
     - 77.0%
     - 77.0%
   * - setup WNS, SS
     - +52.4 ps
     - +52.4 ps
     - +165.6 ps
     - +165.6 ps
   * - hold WNS, FF
     - +11.4 ps
     - +11.4 ps
     - +12.5 ps
     - +12.5 ps
   * - IR drop
     - 0.359%
     - 0.359%
     - 2.149%
     - 2.159%
   * - power
     - 116.9 mW
     - 117.4 mW
     - 471.5 mW
     - 473.7 mW
   * - DRC on the sampled windows
     - 0 (97 of 483)
     - 0 (97 of 483)
     - 0 (471 of 2,352)
     - 0 (471 of 2,352)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - parity error results
     -
     - 14,891
     -
     - 14,891

The own checks passed on both versions: flat timing of both modes at SS and
FF, scan shift (4,417 bits through the partition's 4,161 scan flops and
18,867 bits through the top's 18,611), the four-state reset check at both
AXI parities, the SLVT share (0% of 72,739 frozen and 79,651 ECO placed
cells), the floorplan checks and their planted faults, and the ECO floorplan
compare (die, core, 14 SRAM places and orientations, 466 pins, LEF outline and
pins) with its faults.

The hand-off wrote every view of both versions, and the ECO partition's LEF
came out equal to the frozen one. Every SDC took the sign-off's reference
registers, and the reference check matched every port within 1 ps in all 24
cases (``reference registers: 12 passed, 0 failed`` for each version). The
view check passed at every level, version and corner:

.. code-block:: text

   version,level,corner,constraints,worst_ps,worst_from_expected_ps,where,result
   frozen,pce_engine,typical,-,-10.97,-10.97,results setup,PASS
   frozen,pce_top,fast,with AXI4-Lite constraints,-13.38,-13.38,results setup,PASS
   frozen,pce_top,fast,without AXI4-Lite constraints,-1012.03,-13.38,results setup,PASS
   ECO,pce_engine,typical,-,-10.74,-10.74,results setup,PASS
   ECO,pce_top,slow,with AXI4-Lite constraints,-11.56,-11.56,axi_outputs setup,PASS
   ECO,pce_top,slow,without AXI4-Lite constraints,-1011.56,-11.56,axi_outputs setup,PASS

The worst differences per level and corner equal those of run r14 within
0.01 ps. ``make handoff-faults`` caught every planted fault: the read-back on
a missing port and a missing reference pin, the corner check on a fast view
with the slow delays, the view check on the slow partition view timed as the
fast one, and the reference check on another register, a port without its
delays, a table line that is not understood and a constraint file changed
after the sign-off run.

Not run here: CI (run on the commit that lands), and the sign-off with other
mutant or DRC seeds (run r12 drew other mutants on the sources only).
