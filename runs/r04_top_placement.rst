r04: top floorplan and placement
================================

The top was synthesized around the routed partition's views and placed with
``make top-place NUM_CORES=6`` at commit 094b26e, then checked with
``make top-check`` (30 of 30 targets) and ``make top-check-faults`` (10 of
10 faults caught).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 479.952 x 489.780 um (height over width 1.020)
   * - spine
     - x 221.940 to 258.012 um (36.072 um)
   * - channels between north and south partitions
     - 10.800 um in both columns
   * - partitions (lower left)
     - sw R0 (1.080, 37.260), se MY (258.012, 37.260), nw R0 (1.080, 249.480),
       ne MY (258.012, 249.480)
   * - sensor keep-out
     - (166.940, 0) to (186.940, 20), cells and M1 to M7
   * - spine cells placed
     - 6,383 (LVT 210, RVT 6,173, SLVT 0), 7,190 taps
   * - M7 straps over the partitions
     - 10.8 um a rail, VDD at 1.296 + 10.8 k um from each partition's west edge

The die is larger than the plan's 420 x 460 um because the partition grew to
six banks. The north band grows by whole rows until the die is at least 2%
taller than wide.

The first placement missed by 69 ps, on one endpoint: u_engine_se/scan_out[0]
to the top's scan_out[0] port (arrival 539 ps against 470 ps required). The
partition's scan outputs are not registered in the spine, and its chain 0
ended in the north band. After the partition's chains were made to end beside
their scan_out pins (r03), the top placed with:

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - after the partition change
   * - WNS, TNS at SS (ideal clocks)
     - -69.0 ps, -69.0 ps
     - +23.0 ps, 0
   * - worst endpoint
     - scan_out[0]
     - u_capture_se.hit_q/SI
   * - worst hold
     - +17.4 ps
     - +17.5 ps

Report lines of the second run::

   u_capture_se.hit_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  906.1  883.1   23.0 (MET)
   u_merge_output.priority_q[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  913.2  868.0   45.2 (MET)
   u_axi_slave.rdata_q[27]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1930.0 1753.0  177.0 (MET)

Not checked in this run: the clock tree, routing, hold at FF, shift-mode
timing and the IR drop.
