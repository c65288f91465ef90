r18: floorplan trials of the compact partition
==============================================

The compact partition must fit the released SRAMs into a die of 43,600 to
45,400 um2 with an aspect of 0.9 to 1.1. The released arrangement needs
218.7 um of width, so three narrower arrangements were laid out with
``make VARIANT=compact engine-route engine-place engine-picture NUM_CORES=4``,
each in a build folder of its own, with the bank channel, the node-logic
column and the outline given on the make command line. Every trial ran from
the same synthesized netlist (11,516 cells, 4,161 registers) through detailed
routing, fill and the timing views.

Timing below comes from a session on each routed database with parasitics
extracted from its routing, the functional and shift constraints and one
corner per session. On the routed release 1.0.1 partition the same session
gives +10.9 ps of hold at FF against sign-off's +11.4 ps, and +31.4 ps of
setup at SS against sign-off's +52.4 ps, so its hold figures are close and its
setup figures are pessimistic. The SRAM views are typical only, so every figure
that involves an SRAM pin is an estimate. The bucket address is the worst path
into the rule SRAM address pins. Its placed figure uses ideal clocks, before
the SRAM clock lead of 80 ps is applied.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - figure
     - A, square
     - B, square
     - C, portrait
   * - die (um)
     - 213.03 x 213.03
     - 213.03 x 213.03
     - 201.96 x 224.37
   * - bank channel, node-logic column, port strip (um)
     - 17.35, 12.98, 10.06
     - 20.00, 5.04, 10.06
     - 13.52, 12.98, 10.49
   * - utilization after routing, taps left out
     - 52.2%
     - 51.8%
     - 51.9%
   * - global route overflow (gcell edges)
     - 41, 26 of them at the SRAM pin edges of the bank channels
     - 49, 46 of them outside the bank channels
     - 45, 40 of them at the SRAM pin edges of the bank channels
   * - router violations
     - 0
     - 0
     - 0
   * - bucket address at SS, placed and routed
     - +52.8 and +107.3 ps
     - +116.3 and +144.5 ps
     - +95.1 and +123.1 ps
   * - setup WNS at SS, routed
     - +93.3 ps
     - +117.1 ps
     - +103.8 ps
   * - hold WNS at FF, routed
     - +20.4 ps
     - +12.8 ps
     - +6.3 ps
   * - register tree depth, SRAM lead at SS and FF
     - 9 levels, 120.7 and 74.2 ps
     - 8 levels, 83.4 and 50.6 ps
     - 6 levels, 71.8 and 43.5 ps
   * - hold buffers after the tree
     - 4,637
     - 2,492
     - 2,214

All three routed without violations. The narrow channels move the global
route overflow to the SRAM pin edges of the bank channels, while in B it
gathers in the 5 um node-logic column in front of the node SRAM pins.
The bank channels are wired, not filled. About 740 cells take 11% to 15% of a
channel's area in every candidate, and the vertical wiring in the channel of
bank 4 is about the same length in all three, so a narrower channel only
raises its track use:

.. list-table::
   :header-rows: 1

   * - bank 4 channel
     - M3 wire (um) and track use
     - M5 wire (um) and track use
   * - 20.00 um (B)
     - 9,543, 20%
     - 10,277, 29%
   * - 17.35 um (A)
     - 9,989, 25%
     - 10,295, 34%
   * - 13.52 um (C)
     - 10,491, 33%
     - 10,631, 45%

Portrait C missed the hold target in every repair setting that was tried
(+6.3, +12.2 and +14.5 ps at hold margins of 25, 30 and 35 ps). Its worst hold
paths are port inputs (``scan_in`` into the result register's scan input,
``rst_n`` into the reset register). At the worst of them the capture register
sits 19 ps behind the mean clock arrival after routing, against 10.5 ps in the
repair's estimate. Square A met it at every margin (+20.4, +23.0 and +28.1 ps). B missed it
(+12.8 ps) and has 42 of its 49 overflowing gcell edges in the 5 um
node-logic column, in front of the node SRAM pins. A was therefore taken to
the full trial.

The routed trial of A
---------------------

A's register tree came out three levels deeper than the released one, with
latencies of 305 to 318 ps against 234 to 255 ps. The flow only adds delay at
the register root when the SRAM lead is short, so the lead stayed at 121 ps at
SS and 74 ps at FF, against the planned 80 and 45 ps. The extra lead took
40 ps from the address stages and made the repair insert 4,637 hold buffers,
about twice as many as in B and C. A compact post-tree hook
(``flow/pce_engine_compact/cts_post.tcl``) now also delays the SRAM tree at
its root, in steps of one clock buffer, until the lead is at most 10 ps over
the plan. Two buffers gave 81.2 ps at SS and 52.8 ps at FF.

With the planned lead, the 25 ps hold repair left one endpoint at +10.9 ps.
Timed on the routed database before fill, against the repair's own estimate:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_row_control.reset_n$_DFF_P_
                                   repair estimate   routed extraction
   mean clock arrival (input ref)       181.6 ps          157.7 ps
   rst_n to D                            71.4 ps           52.5 ps
   capture clock                        214.6 ps          187.5 ps
   slack                                +26.4 ps          +10.8 ps

The estimate from the global route puts 19 ps more delay on the long input
wire and its buffers than the routed extraction, far more than the 4 ps of
routing loss that a 25 ps margin allows for. The hold margin of the compact
flow was therefore raised to 30 ps, which gave +25.2 ps. A margin of 35 ps gave +27.6 ps but 54 gcell
edges of overflow.

.. list-table::
   :header-rows: 1

   * - A, square, 17.35 um channels
     - first trial
     - SRAM tree delayed, hold 25 ps
     - SRAM tree delayed, hold 30 ps (adopted)
   * - SRAM lead at SS and FF
     - 120.7 and 74.2 ps
     - 81.2 and 52.8 ps
     - 81.2 and 52.8 ps
   * - hold buffers, after the tree and after global route
     - 4,637 and 1,791
     - 2,686 and 1,990
     - 3,686 and 1,970
   * - utilization after routing
     - 52.2%
     - 51.9%
     - 52.1%
   * - global route overflow
     - 41
     - 17
     - 23
   * - router violations
     - 0
     - 0
     - 0
   * - bucket address at SS
     - +107.3 ps
     - +134.5 ps
     - +125.5 ps
   * - setup WNS at SS (func), shift
     - +93.3 ps, +7,531 ps
     - +111.4 ps, +7,536 ps
     - +75.7 ps, +7,514 ps
   * - hold WNS at FF (func and shift)
     - +20.4 ps
     - +10.9 ps
     - +25.2 ps

The sign-off command's slack and electrical checks were then run on the
adopted layout (``signoff run ... --only slack,electrical``), with a copy of
the derivative's configuration that left out the missing IR sources file and
was not kept. Both passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 102 s
   PASS  slack        36 of 36 items passed, 103 s
   figures: period_ns=1 setup_slack_ns=0.089134 hold_slack_ns=0.02485

Setup is +89.1 ps at SS in the functional mode (the root node compare, from
``u_root.node[242]`` to ``u_root.u_compare.thermometer[6]``), and hold is
+24.9 ps at FF (``u_key_pipeline.g_stage[8].key_q[51]`` into the scan input of
``g_stage[6].key_q[75]``), against the derivative's goals of +30 and +15 ps.

The adopted layout is built by commit 102b2ed. By the session above, its
bucket address from ``u_level2.u_compare.thermometer[11]`` to the address of
bank 3 has +125.5 ps. It has 15,664 placed cells without taps (LVT 1,688, RVT
13,976, no SLVT) and 21,819 after routing, 3,186 um2 of cells and 19,966 um2 of
SRAM in a 44,466 um2 core, 52.1%. The die is the largest square on the site
grid under 45,400 um2, and 52.0% would need a die of about 45,440 um2.

Not run or not met
------------------

- Apart from slack and electrical on the adopted layout, no sign-off check was
  run. The derivative's configuration needs the partition's IR sources
  (``signoff/pce_engine_compact.sources.toml``), which are made from the
  compact top's M7 pitch and spine width and do not exist yet. The
  partition's 0.75% IR drop, its power, the SLVT share by sign-off and the
  routing, DRC and LVS checks were not run.
- The project's floorplan check (``make VARIANT=compact engine-check``) fails
  the adopted layout on its bank channel window of 18 to 22 um, which was
  written for the released channels. Every other item of it passes: die and
  aspect, utilization 50.9% after placement, pins, layers, macros and scan
  chains. For the same reason ``make VARIANT=compact engine-check-faults``
  fails its unchanged and original cases, while each of its seven faults is
  still caught.
- The hold margin of 30 ps is above the 25 ps that design review row D1 gives
  for the compact flows. Flat timing across both levels, which adds about
  6 ps of hold at the SRAM pins, was not run.
- Only one placement per setting was made. Setup moved by up to 47 ps between
  repair settings of the same floorplan, so setup differences under about
  40 ps between candidates are not significant.
