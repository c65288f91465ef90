r35: the low-power revision signed off in development
=====================================================

Both levels of the revision were built in the development build and signed
off with ``--record``, the partition at commit 9ced23b and the top at commit
be5838a: the partition with the hold margin of run r31, the scan order of
run r32, the gates among their registers of run r33 and the recovery of run
r34, the top with the compact top's settings, its pins taken from the compact
top's routed layout and its held spine section from its own global route.

::

   SIGNOFF OPEN pce_engine_lowpower (not signed off): 28 passed; open: goals
           fail power_mw: 117.13 (at most 117) [open: 117.13 mW at the sustained workload ...]
   SIGNOFF OPEN pce_top_lowpower (not signed off): 29 passed; open: levels
           fail pce_engine: build/signoff/pce_engine_lowpower/report.json says OPEN
   PASS  goals        10 of 10 items passed

Every check of both levels passed but the partition's power goal, which
stands pending (signoff/pending), and the top's levels check, which follows
it. The top meets its own sustained target by 0.02 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - compact partition (r25)
     - low-power partition
     - compact top (r25)
     - low-power top
   * - power at the sustained workload
     - 118.29 mW
     - 117.13 mW (target 117.0)
     - 477.53 mW
     - 472.98 mW (target 473.0)
   * - setup at SS, both modes
     - +84.5 ps
     - +74.5 ps
     - +106.2 ps
     - +128.1 ps
   * - hold at FF, both modes
     - +22.2 ps
     - +16.6 ps
     - +19.4 ps
     - +23.6 ps
   * - IR drop
     - 0.409%
     - 0.604%
     - 2.200%
     - 2.178%
   * - clock latency, skew
     - 252.9 ps, 21.5 ps
     - 258.1 ps, 24.6 ps
     - 474.8 ps, 23.2 ps
     - 470.0 ps, 33.3 ps
   * - placed cells
     - 21,964
     - 17,424
     - 10,381
     - 10,720
   * - hold buffers
     - 5,254
     - 1,167
     - 3,302
     - 3,267
   * - clock tree cells (register tree, SRAM tree, delays)
     - 281
     - 249
     - 264
     - 289
   * - utilization (cell area over the core)
     - 52.6% (23,381 um2)
     - 51.7% (23,001 um2)
     -
     -
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The register tree of the partition is 5 to 7 levels deep (6 to 7 in the
compact partition). The SRAM tree has two buffers below its root and the
fourteen clock gates, and the lead at the macro pins behind the gates is
85.5 ps at SS and 65.2 ps at FF, made with two delay buffers at the
register root. Figures of the compact levels come from their sign-off
reports in the same build folder, which are run r25's layouts.

The top's partition pins and the top's pins, pin order, outline and
partition places equal the compact top's (the sign-off's ``[frozen]`` on
pins, pin order and outline against its final DEF, and the own drop-in
comparison). The first top of this pass moved 227 pins, since the stock
flow places the top's pins again after global placement: the top now makes
them as the compact top has them, fixed.

The held spine section of the top came from its own global route after
global placement::

   [INFO FLW-0992] spine use peaks at 72% at y = 302.7 um; held section 287.7 317.7 um

Power at both workloads
-----------------------

The project's power analysis (``make power-split``, run r29's method, on the
sign-off's netlist, SPEF and SRAM views of each level, outputs outside the
build folder) gave the sign-off's own sustained figures to 0.001%, 117.128
and 472.980 mW, so its line-rate figures count. ``test=linerate`` offers a
key in 119 of every 200 cycles.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - compact partition (r29)
     - low-power partition
     - compact top (r29)
     - low-power top
   * - sustained workload
     - 118.29
     - 117.13 (target 117.0)
     - 477.53
     - 472.98 (target 473.0)
   * - line rate
     - 114.89
     - 97.76 (target 100.0)
     - 462.55
     - 394.13 (target 405.0)
   * - SRAM models' internal power at line rate
     - 37.81
     - 22.50
     -
     -
   * - clock buffers, gates and register clock pins at line rate
     - 4.73
     - 4.57
     -
     -

Gating saves 15.3 mW of SRAM clock power in each partition at the line rate,
where 40% of slots are idle, and the line-rate targets are met at both levels.

Own checks and the hand-off
---------------------------

``make VARIANT=lowpower OWN_VERSION=lowpower compact-checks compact-faults``
ran on these layouts. The checks passed, 13 of 13: the four-state reset
check, scan shift through every chain of both levels, flat timing (setup
+74.5 ps at SS, hold +16.6 ps at FF, both modes), the SLVT share (0%), the
floorplan checks of both levels placed and routed (utilization 51.3% by the
check's count), ``test=linerate`` on both trees, the SRAM read check and the
drop-in comparison of both levels. Of the fault sets, three failed in that
run, each for a fault that was not planted as meant, and each was fixed and
run again on its own: the flipped rule SRAM fault turned the SRAM's clock
gate (24 of 24 after the fix), the top's planted taller die passed because the
revision's configuration had lost the compact's die area goal (29 of 29,
with the group moved into the queried held section caught), and the drop-in
fault script did not find the partition's fixed pins (5 of 5). The whole
fault target then ran again on the same layouts at commit e9f4357, after the
top's sign-off with its die area goal (goals 11 of 11, SIGNOFF OPEN on the
partition's level only): 12 of 12 fault sets caught their faults.

``make handoff-lowpower`` wrote the revision's views and passed its checks
(25 lines PASS). Every AXI4-Lite input of the top meets +30 ps without the
clock reconvergence credit in the harness: the worst is +195.6 ps, from
``axi_wdata[0]`` (+241.4 ps with the credit).

The drop-in comparison of the top's views misses its target. Against
release 1.2's compact top views (run r28's, the AXI4-Lite arcs against the
metal top's), 968 of 1,044 arcs from ``clk`` differ by more than 5 ps at SS
and 896 at FF, the largest 227.4 ps (``axi_awaddr[4]`` setup), and
``scan_out[7]``'s clock-to-output table has another size. The clock tree
arcs alone::

   insertion at SS, min and max:  344.2 and 478.6 ps, compact 349.2 and 499.3 ps
   insertion at FF, min and max:  222.2 and 307.1 ps, compact 235.1 and 318.7 ps

The revision's top is a new layout, so each port's own path differs by tens
of picoseconds, and its insertion delay is 5 to 21 ps shorter with another
spread between the earliest and the latest register. A delay at the top's
clock root moves every arc alike and cannot bring both ends of the spread
within 5 ps. This was not tried in this run; the target stays open.

.. image:: ../doc/images/pce_top_lowpower_routed.png
   :width: 480
   :alt: The routed low-power top: four partitions, the spine, channel, bands, keep-out and clock trunk

The routed low-power top of this run, drawn by
``doc/images/picture_top_routed.tcl`` with the environment of ``make
VARIANT=lowpower top-routed-picture`` (the script was run directly, since
the make target would first rebuild the partition for a logging change in
its scan re-order).
