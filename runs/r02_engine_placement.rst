r02: partition floorplan and placement at 6 banks
=================================================

The partition was taken through global and detailed placement with
``make engine-ci NUM_CORES=8`` at commit 8ccbc25. Scan flops are swapped in
after the floorplan and 8 chains are stitched after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 10,245 (4,161 registers)
   * - cells placed
     - 13,495 (LVT 1,016, RVT 12,479, SLVT 0), 6,737 taps, 14 SRAMs
   * - die
     - 220.86 x 201.42 um (aspect 1.097)
   * - utilization
     - 51.4% (cells and SRAMs over the core, taps left out)
   * - WNS, TNS at SS
     - +86.3 ps, 0
   * - worst hold (ideal clocks)
     - +20.4 ps

Six banks stand in three columns, three north and three south, which sets the
width. The first placement at 6 banks met timing (+43 ps) but left each bank's
registers clustered round the shared key, away from the SRAM pins. Holding each
bank's registers in its 20 um channel then gave -95 ps, because the bucket
address had to reach the north edge of the north SRAMs. Flipping the north row
(lo R180, hi MX) turns their pins to the middle channel and gave -9 ps, with
the remaining misses on the scan enable pins. In the flow's own constraints the
scan enable has ten cycles for setup, because it changes only around scan
shift, and the shift mode's sign-off SDC times it at the 10 ns shift period.
That gave +66 ps, and the current flow +86 ps.

Worst path (report lines)::

   Startpoint: u_root.node[240]$_DFF_P_
   Endpoint: u_root.u_compare.thermometer[13]$_DFF_P_
       16   11.1   61.5   71.2  174.1 v _15584_/Y (OR3x2_ASAP7_75t_L)
       30   20.5   71.5   31.0  316.6 ^ _15642_/Y (INVx4_ASAP7_75t_L)
        1    0.6   21.8   50.0  730.5 ^ _15878_/Y (OA332x1_ASAP7_75t_R)
                              841.4   data arrival time
                               86.3   slack (MET)

It is the slice select (about 240 ps) followed by a 16-bit compare built as a
chain of OA332 cells. The level-1 and level-2 compares are within 10 ps of it.

Not checked in this run: clock tree, routing, hold at FF, the SRAM clock lead
(the bucket address path has about +120 ps with ideal clocks, so about +40 ps
once the SRAM clock is advanced by 80 ps).
