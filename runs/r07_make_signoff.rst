r07: make signoff from a clean checkout
=======================================

``make signoff NUM_CORES=8`` was run in a fresh clone of commit 62cacc3, with
an empty build folder and an empty HOME. It rebuilt both levels from their
sources to GDS, ran the whole sign-off of each and then the project's own
checks, in 49 minutes, and ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - signoff run signoff/pce_engine.toml
     - SIGNOFF PASS, 29 checks (record compared with runs/signoff.csv)
   * - signoff run signoff/pce_top.toml
     - SIGNOFF PASS, 30 checks (levels and record included)
   * - four-state reset check
     - PASS on both AXI phases
   * - scan shift, partition and top
     - 4,417 and 18,867 bits compared, PASS
   * - flat timing, func SS and FF
     - setup +52.4 ps and +304.2 ps, hold +25.2 ps and +11.4 ps
   * - flat timing, shift SS and FF
     - setup +7,227.5 ps and +7,576.1 ps, hold +24.6 ps and +11.4 ps
   * - SLVT share
     - 0% at every level
   * - floorplan checks, partition and top
     - all targets met

The rebuilt layouts gave the figures of run r06 within the record check's 2%.
