r03: partition to GDS and its first whole sign-off
==================================================

The partition was taken from placement through the clock tree, routing, fill
and GDS with ``make engine-route NUM_CORES=8``, and signed off with
``signoff run signoff/pce_engine.toml --record`` at commit 094b26e. The verdict was SIGNOFF PASS.

Three layout problems were found and fixed on the way.

* Global routing stopped on 3,725 SRAM pins without an access point
  (DRT-0073), because exact macro placement kept the SRAM pins off the M4
  tracks. Without the exact option the SRAMs snap to the tracks. Abutting bank
  columns then broke M4 spacing in 4 places, and a 1.08 um gap between columns
  removed them.
* The tree builder left leaf buffers outside the bank channels, on 40 um leaf
  nets, which gave 126 to 140 ps of clock slew at the registers and 65 ps of
  skew. Releasing the channel regions before the tree gave 36 ps at TT and
  19 ps of skew.
* Hanging the SRAM clock pins on the register tree clocked them late (-49 to
  +14 ps against the registers at SS, 3,335 hold buffers). The SRAMs now have
  their own tree from the clock port, and are clocked 86 ps ahead of the
  registers at SS and 53 ps at FF.

The top's placed timing then missed by 69 ps at its scan_out[0] port, because
the partition's scan outputs are the only outputs that the spine does not
register and chain 0 ended 200 um from its pin. Each chain now ends on the
scan flop nearest its scan_out pin, and the partition's scan_out budget is
600 ps. This cost 37 ps of the partition's setup slack.

.. list-table::
   :header-rows: 1

   * - figure
     - before the scan_out change
     - this run
   * - setup slack, func, SS
     - +89.7 ps
     - +52.4 ps
   * - hold slack, FF
     - +12.0 ps
     - +11.4 ps
   * - placed cells (no fill or taps)
     - 16,651
     - 16,137
   * - utilization
     - 52.5%
     - 52.3%
   * - IR drop (0.75% allowed)
     - 0.315%
     - 0.359% (2.51 mV)
   * - power, workload
     - 107.1 mW
     - 116.9 mW (106.1 mW of SRAM estimates)
   * - clock skew, slew at TT
     - 18 ps, 36.7 ps
     - 35.6 ps, 34.0 ps
   * - router violations, DRC
     - 0, 0
     - 0, 0

The check lines of this run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  crossings    2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  macros       11 of 11 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 71 s
   PASS  electrical   13 of 13 items passed, 71 s
   PASS  bench        12 of 12 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  slack        36 of 36 items passed, 73 s
   PASS  corners      11 of 11 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 118 s
   PASS  rtl          7 of 7 items passed, 136 s
   PASS  exceptions   3 of 3 items passed, 201 s
   PASS  clocks       10 of 10 items passed, 202 s
   PASS  constrained  19 of 19 items passed, 202 s
   PASS  sdc          20 of 20 items passed, 202 s
   PASS  routing      6 of 6 items passed, 267 s
   PASS  gatesim      18 of 18 items passed, 302 s
   PASS  power        3 of 3 items passed, 346 s
   PASS  mutants      2 of 2 items passed, 371 s
   PASS  drc          3 of 3 items passed, 396 s
   PASS  ir           2 of 2 items passed, 514 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pce_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not judged by this run: the SRAM layout (the platform has no GDS for the
fakeram macros, so drc and lvs take them as black boxes), and the SRAM power,
which rests on the estimates of 3 mW and 5 mW. The IR drop is fed only where
the top's M7 straps cross the partition's M6 straps. drc ran on 97 of the
die's 483 windows.
