r06: sign-off of both levels and the project's own checks
=========================================================

Both levels were rebuilt in the project's build folder and signed off with
``--record`` at commit 8342c9a: ``signoff run signoff/pce_engine.toml
--record``, then ``signoff run signoff/pce_top.toml --record -j 8``. Both
ended SIGNOFF PASS. The partition's layout is that of r03, fed at the top's
denser M7 crossings (5.4 um a rail), and the top's is that of r05 with the
rewired scan inputs of engine nw held under ``[[inserted]]`` and the fixed
AXI4-Lite bits listed under ``[[allow]]``. runs/signoff.csv holds the
figures of both runs.

.. list-table::
   :header-rows: 1

   * - figure
     - pce_engine
     - pce_top
   * - placed cells (no fill or taps)
     - 16,137
     - 8,191 of its own, 72,739 with four partitions
   * - synthesized cells
     - 10,231
     - 4,398
   * - die
     - 220.86 x 201.42 um
     - 479.952 x 489.780 um
   * - utilization (sign-off's figure)
     - 52.3%
     - 77.0% (the partitions count as macros)
   * - setup at SS, func
     - +52.4 ps, TNS 0
     - +165.6 ps, TNS 0
   * - hold at FF
     - +11.4 ps
     - +12.5 ps
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - IR drop (limit)
     - 0.359% (0.75%)
     - 2.149% (2.25%)
   * - clock latency, skew
     - 226 ps, 35.6 ps
     - 432 ps, 30.2 ps
   * - power on the workload
     - 116.9 mW
     - 471.5 mW

The own checks on these layouts (``make signoff-own`` steps, run one by
one):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels, func SS
     - setup +52.4 ps, hold +25.2 ps
   * - flat timing, func FF
     - setup +304.2 ps, hold +11.4 ps
   * - flat timing, shift SS and FF
     - setup +7,227.5 ps and +7,576.1 ps, hold +24.6 ps and +11.4 ps
   * - scan shift through the top's 8 chains
     - 18,611 flops, 18,867 bits compared, PASS
   * - SLVT share
     - 0% at each level and in total (72,739 cells)
   * - four-state reset check
     - PASS on both AXI phases
   * - floorplan checks
     - partition and top targets met

The result and key_ready ports meet their 500 ps output budget after the
clock tree: they count from the mean clock arrival, and every endpoint of the
top, output ports included, has at least +165.6 ps at SS.

Check lines of the partition run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 18 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 65 s
   PASS  bench        12 of 12 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  macros       11 of 11 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 76 s
   PASS  corners      11 of 11 items passed, 76 s
   PASS  slack        36 of 36 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 118 s
   PASS  rtl          7 of 7 items passed, 135 s
   PASS  exceptions   3 of 3 items passed, 191 s
   PASS  clocks       10 of 10 items passed, 192 s
   PASS  constrained  19 of 19 items passed, 192 s
   PASS  sdc          20 of 20 items passed, 192 s
   PASS  gatesim      18 of 18 items passed, 284 s
   PASS  routing      6 of 6 items passed, 287 s
   PASS  mutants      2 of 2 items passed, 323 s
   PASS  drc          3 of 3 items passed, 352 s
   PASS  power        3 of 3 items passed, 370 s
   PASS  ir           2 of 2 items passed, 516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pce_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Check lines of the top run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 18 s
   PASS  placement    4 of 4 items passed, 31 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  parasitics   3 of 3 items passed, 37 s
   PASS  rtl          6 of 6 items passed, 38 s
   PASS  electrical   13 of 13 items passed, 38 s
   PASS  slack        36 of 36 items passed, 38 s
   PASS  corners      11 of 11 items passed, 38 s
   PASS  crossings    2 of 2 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  bench        12 of 12 items passed, 161 s
   PASS  exceptions   3 of 3 items passed, 190 s
   PASS  clocks       13 of 13 items passed, 190 s
   PASS  constrained  19 of 19 items passed, 190 s
   PASS  sdc          20 of 20 items passed, 204 s
   PASS  power        3 of 3 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  grid         7 of 7 items passed, 292 s
   PASS  gatesim      18 of 18 items passed, 297 s
   PASS  macros       7 of 7 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  routing      6 of 6 items passed, 659 s
   PASS  ir           2 of 2 items passed, 689 s
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  drc          3 of 3 items passed, 1658 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not judged: the SRAM layout (the platform has no GDS for the fakeram macros)
and their power, which rests on the estimates of 3 mW and 5 mW, so the IR
figures are estimates. drc ran on a sample of windows at each level. The hold
margin at the top is thin (+12.5 ps at the scan input ports).
