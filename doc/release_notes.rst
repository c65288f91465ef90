Hackmanite-PCE release notes
============================

Each release of Hackmanite-PCE is one commit, signed off by ``make signoff``
from a clean checkout with the release bars. Every figure names the run that
made it, and the run records hold the reports behind it. IR drop and power rest on the SRAM power estimates.

Low-power revision (release 1.3)
--------------------------------

Release 1.3 is commit 1d08710, made by run r36. It is a drop-in revision of
release 1.2's compact derivative at lower power, in levels
``pce_engine_lowpower`` and ``pce_top_lowpower`` (specification and
interface, Power at line rate). It is not signed off: two of its targets
missed after three attempts each and stand in signoff/pending with their
figures, the partition's power at the sustained workload and the drop-in of
the top's views. The released frozen, ECO, compact and metal versions are
unchanged and rebuilt byte for byte.

What the revision changes:

- Its RTL is the frozen RTL with the parity ECO's, the metal ECO's and the
  power patch (``eco/power/rtl.patch``) applied by make. The power patch puts
  a ``pce_clock_gate`` in each SRAM wrapper, enabled by the signal that
  drives the macro's ``ce_in`` and with its test enable on ``scan_en``; no
  port's cycle behaviour changes.
- Hold is repaired at 15 ps after the clock tree, only outright misses at
  global route, and after detailed routing by a scripted hold stage on the
  routed extraction that re-times setup on what it touched
  (``flow/pce_engine_lowpower/route_hold.tcl``, run r31).
- The scan chains are re-ordered by clock leaf after the tree, balanced, each
  closed by the flop nearest its ``scan_out`` pin (run r32).
- The register tree is 5 to 7 levels deep with the clock gates among their
  registers, and the SRAM lead (85.5 ps at SS, 65.2 ps at FF) is measured at
  the macro clock pins behind the gates (run r33).
- Sizing recovery gives setup above 40 ps back as power (run r34).
- The partition keeps the compact partition's outline, pins, pin order and
  SRAM places, and the top the compact top's outline, ports, pins and
  partition places; the top takes its held spine section from its own global
  route (review finding G2).

From a clean checkout of commit 1d08710 with an empty HOME, in one clone
(run r36), ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS with the release bars and the
record check at the seven levels of releases 1.0.1 to 1.2, and SIGNOFF FAIL at
both levels of the revision: the partition on its power goal alone
(117.13 mW against 117.0 mW), which the release bars do not let stand
pending, and the top on its levels check alone, which reads the partition's
verdict (its other 30 checks passed, its goals 11 of 11). Every own check of
the revision and every fault set passed. ``make -k handoff handoff-faults``
wrote the views of all five versions and passed every check but the drop-in
comparison.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - compact with spares, 1.2 (r25)
     - low-power revision, 1.3 (r36)
   * - sign-off, partition and top
     - SIGNOFF PASS with the release bars
     - PASS, PASS (r28)
     - FAIL on the pending power goal, FAIL on levels
   * - power at the sustained workload, partition and top
     - <= 117.0 mW, <= 473.0 mW
     - 118.29 mW, 477.53 mW
     - 117.13 mW (pending), 472.98 mW
   * - power at line rate, partition and top (own analysis)
     - <= 100.0 mW, <= 405.0 mW
     - 114.89 mW, 462.55 mW (r29)
     - 97.76 mW, 394.13 mW (r35)
   * - setup at SS, partition and top, both modes
     - >= +30 ps
     - +84.5 ps, +106.2 ps
     - +74.5 ps, +128.1 ps
   * - hold at FF, partition and top, both modes
     - >= +15 ps
     - +22.2 ps, +19.4 ps
     - +16.6 ps, +23.6 ps
   * - flat timing, both modes, setup (SS) and hold (FF)
     - >= +30 ps, >= +15 ps
     - +84.5 ps, +22.3 ps
     - +74.5 ps, +16.6 ps
   * - AXI4-Lite inputs without the reconvergence credit
     - every input >= +30 ps at SS
     -
     - +195.6 ps (``axi_wdata[0]``, r36)
   * - drop-in: outline, pins, pin order, places
     - equal to the compact's
     -
     - equal (``[frozen]``, drop-in check)
   * - drop-in: top view arcs from ``clk`` and ``axi_clk``
     - within 5 ps at SS and FF
     -
     - not met: 968 of 1,044 arcs over 5 ps at SS, 896 at FF (r36)
   * - IR drop, partition and top
     - 0.75%, 2.25%
     - 0.409%, 2.200%
     - 0.604%, 2.178%
   * - partition utilization
     - beside 52.1%
     - 52.6%
     - 51.7%
   * - partition hold buffers, clock tree cells
     -
     - 5,254, 281
     - 1,167, 249
   * - SLVT share
     - <= 32%
     - 0%
     - 0%

The revision's layouts in run r36 are byte-equal to those of the development
run r35 (DEF sha256 b54eb763 and 0e6d9aa5), so its figures are r35's.

.. figure:: images/pce_top_lowpower_routed.png
   :alt: The routed low-power top: four partitions, the spine, channel, bands, keep-out and clock trunk
   :width: 480

   The routed low-power top of run r35.

Open after release 1.3:

- The partition draws 117.13 mW at the sustained workload against 117.0 mW.
  The fourteen SRAM clock gates draw 0.20 mW there, where every slot carries
  a key; twelve trials of the recovery stayed within 117.13 to 117.42 mW
  (runs r30 to r34).
- The top's views do not drop in within 5 ps: a new top layout moves every
  port's path by its own amount, one delay at the clock root leaves 822 of
  960 arcs over 5 ps at SS, and the metal top's layout with the revision's
  partitions leaves 18 of 1,044, every one a scan or clock tree arc that
  reaches into the partitions (runs r35 to r37).
- ``make signoff`` with ``--release`` ends with exit status 1 while those
  items are open, after every step of the revision has run.
- The SRAM read check is the project's own bench build, since the sign-off
  does not let a bench reach inside the design; ``test=linerate`` checks the
  idle slots at the ports only; the power analysis takes one seed and
  attributes cells without a module name by a vote of their neighbours.
- Repeated code left as it is: the revision's post-tree trim loop copies the
  compact partition's, its pre-tree and post-placement hooks each search
  for the SRAM gates, and the line-rate bench's make file repeats the
  simulator options of the bench's.

Spare cells and the metal-only ECO (release 1.2)
------------------------------------------------

Release 1.2 is commit 43b1095. It gives both levels of the compact derivative
spare cells and makes their first metal-only ECO. Each compact partition now
carries 34 spare groups and the compact top 65, 2,814 cells in all: two
inverters, a buffer, two NAND2, two NOR2, a NAND3, a NOR3, an AOI22, an
OAI22, an AO22 and a flop at x1, and a tie cell, every cell fixed
(specification, Spare cells). The metal ECO, level ``pce_top_compact_metal``,
makes the AXI4-Lite slave refuse a rule whose priority or action is 16'hFFFF,
the parity ECO's error result (interface, Reserved rule values). It maps 25
gates onto spares of the routed compact top and changes M1 to M4 and V1 to
V3 only. The released frozen and ECO versions are unchanged.

From a clean checkout of commit 43b1095 with an empty HOME, in one clone
(run r28), ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` ended with exit status 0 after 145 minutes: SIGNOFF
PASS at all seven levels (``pce_engine``, ``pce_top``, ``pce_engine_eco``,
``pce_top_eco``, ``pce_engine_compact``, ``pce_top_compact``,
``pce_top_compact_metal``) with the record check, release 1.0.1's four layouts
equal to run r17's, the derivative's and the metal ECO's layouts equal to
runs r25 and r26, and the derivative's and the metal ECO's own checks and
fault sets passing. ``make handoff handoff-faults`` then ended with exit status
0 after 46 minutes: the views of all four versions, the metal top's with its
list of changed layers, each Liberty view within 6.36 ps of its layout on the
sign-off's SPEF, the sign-off's reference registers in 12 of 12 cases per
version, and every planted hand-off fault of the frozen and compact versions
caught. The figures below come from the development runs r25 and r26 (commit
cd5746b), whose layouts run r28 rebuilt byte for byte.

.. figure:: images/pce_top_compact_metal.png
   :alt: The metal ECO in the compact top's spine: ECO nets and used spares highlighted, free spare groups in cyan, the held section marked

   The north half of the compact top's spine after the metal ECO of run r26
   (``make VARIANT=compact metal-picture``): the north partitions left and right,
   the ECO's new nets and the spares that it used highlighted, the free spare
   groups in cyan, and the held section beside the row data pins marked on the
   left.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - compact, release 1.1 (r24)
     - compact with spares (r25)
     - metal ECO (r26)
   * - sign-off
     - SIGNOFF PASS
     - PASS, PASS, release bars
     - PASS, PASS, release bars (r28)
     - PASS, release bars (r28)
   * - frozen against the base top
     - M5 to M9, V4 to V8, cells, pins, clock tree unchanged
     -
     -
     - 0 cells added, moved or resized, 68 nets rerouted, M5 to M9 and V4 to V8 unchanged
   * - function
     - refuse 16'hFFFF in a rule's priority or action
     -
     -
     - ``test=reserved``: 78 refusals, 234 accepted, every bit walked
   * - equivalence
     - netlist equal to the patched RTL
     -
     -
     - proved (``make VARIANT=compact metal-equiv``, sign-off ``equiv`` and ``rtl``)
   * - ``axi_wdata`` paths without the reconvergence credit
     - >= +30 ps at SS
     - +298.0 ps (harness)
     -
     - +95.6 ps (harness, ``axi_wdata[31]`` through the join)
   * - spare groups
     - every cell within 25 um, north band 17.7 um, >= 6 by the staging registers, none in the held spine section
     - none
     - 34 a partition, 65 at the top; worst 24.12 um, 24.54 um, north band 15.94 um; 6
     - 9 groups used (25 cells)
   * - top die area
     - <= 221,000 um2
     - 210,869 um2
     - 210,869 um2
     - 210,869 um2
   * - setup at SS, partition and top
     - >= +30 ps
     - +89.1 ps, +109.9 ps
     - +84.5 ps, +106.2 ps
     - top +89.3 ps
   * - hold at FF, partition and top
     - >= +15 ps
     - +24.9 ps, +22.1 ps
     - +22.2 ps, +19.4 ps
     - top +18.4 ps
   * - flat timing, both modes
     - setup >= +30 ps, hold >= +15 ps
     - +89.1 ps, +22.9 ps
     - +84.5 ps, +22.3 ps
     - +84.5 ps, +22.3 ps
   * - partition power
     - <= 119.4 mW
     - 118.7 mW
     - 118.3 mW
     - 118.3 mW
   * - IR drop
     - partition 0.75%, top 2.25%
     - 0.543%, 2.207%
     - 0.409%, 2.200%
     - 2.200%
   * - SLVT share
     - <= 32%
     - 0%
     - 0%
     - 0%
   * - partition hold buffers
     -
     - 5,656
     - 5,254
     - 5,254

Fixed in this release from the review of release 1.1 (Hackmanite-PCE design
review, rows F1 to F4):

- The hand-off SPEF of every version is now the sign-off's own, checked to
  belong to the same layout, and the Liberty views are written from it; the
  compact top's views had been up to 17.7 ps optimistic against it.
- The compact partition's reset register now stands beside the ``rst_n`` pin,
  and hold is repaired at 25 ps with 35 ps on port paths (flow constraints
  only), in place of 30 ps everywhere: 402 fewer hold buffers and 0.4 mW.
- The partition's IR feed points are checked against the built top's M7 grid
  in all four placements before the top's sign-off.
- Stage stamps count paths from the project and the build folder, so two
  checkouts on one build folder agree (``make stamp-paths-check``).

Open after release 1.2:

- The metal top's shift hold is +18.4 ps, 3.4 ps over its goal, and the
  compact top's IR drop 2.200%, 0.05 points under its limit.
- The spare flops' clocks are tied, so flat timing and the placed check leave
  exactly those 201 clock pins out of the unclocked-register rule.
- The metal level's bench runs ``test=reads_metal`` in place of ``test=reads``,
  whose frozen case writes two all-ones rule rows that this build refuses by
  specification.
- The held spine section is 30 um around run r19's congestion peak, a
  setting, not a query of the base's own global route.
- The metal level's mutant run (28 of 30, run r26) leaves the same two
  survivors as the top's: the write data clock gate's clock pin inverted and
  the root node's constant zero, which no test at the top's ports can reach
  (see Release 1.0.1 below).
- ``make handoff-faults`` plants its faults in the frozen and compact versions'
  views only; the ECO and metal versions' views pass the same checks, which
  those fault sets exercise.

Targets of the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only ECO has targets of its own. ``make metal-route`` runs its stage
on the routed compact top into ``build/pce_top_compact_metal`` (with
``eco_record.txt``, the spares, nets and layers of the change, and
``changed_layers.txt``), ``make eco-metal-tree`` writes its patched sources
(``eco/*.patch``, then ``eco/metal/*.patch``) into ``build/eco_metal``, and ``make
VARIANT=compact metal-equiv metal-equiv-fault`` proves its netlist equal to
the patched RTL and different from the unpatched one. ``make VARIANT=compact
metal-checks metal-faults`` run its own checks and their faults, ``make
reserved-bench-faults`` runs ``test=reserved`` against five faulty slaves, and
``make handoff-metal`` writes its views with the check of its ``axi_wdata``
paths. ``make signoff`` signs it off last, after the compact derivative.

Compact derivative (release 1.1)
--------------------------------

Release 1.1 is commit c565c22. The compact derivative lays out the parity
ECO's function afresh in a square partition of 213.03 um and a top of
448.848 x 469.800 um, 10.3% smaller than release 1.0.1's (specification,
Compact derivative). The released design stays as it is and keeps
rebuilding.

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` from a clean checkout of
commit c565c22 with an empty HOME (run r24) ended with exit status
0 in 81 minutes: SIGNOFF PASS at all six levels, ``pce_engine``, ``pce_top``,
``pce_engine_eco``, ``pce_top_eco``, ``pce_engine_compact`` and ``pce_top_compact``,
the record check at each, and every own check and planted-fault set of the
three versions passing. Release 1.0.1's four layouts rebuilt equal to run
r17's (DEFs byte for byte, GDS by ``make gds-digests``, which leaves out the
dates that a GDS carries), and the derivative's equal to run r20's. ``make
handoff handoff-faults`` then ended with exit status 0 in 29 minutes: the
views of all three versions, each Liberty view within 3.9 ps of its layout,
the sign-off's reference registers in 12 of 12 cases per version, and every
planted hand-off fault caught.

.. figure:: images/pce_top_compact_routed.png
   :alt: Routed compact top: four square partitions about a 20.6 um spine, the sensor keep-out in the south band

   The routed compact top of run r20 (``make VARIANT=compact top-routed-picture``).
   Each partition is drawn as its abstract.

The derivative's targets against release 1.0.1's ECO build, from run r20
(commit 290ba12), whose layouts and sign-off figures runs r23 (commit 1997e8b)
and r24 (commit c565c22, release 1.1) repeated, with release 1.0.1's figures
from runs r11 and r17:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0.1, ECO
     - compact
     - run
   * - sign-off, partition and top
     - SIGNOFF PASS
     - PASS, PASS
     - PASS, PASS, release bars
     - r20, r24
   * - top die area
     - <= 221,000 um2
     - 235,071 um2
     - 210,869 um2
     - r20
   * - top height over width
     - >= 1.01
     - 1.020
     - 1.047 (448.848 x 469.800 um)
     - r20
   * - spine, north band
     - from their wiring and contents
     - 36.072 um, 36.72 um
     - 20.628 um, 7.29 um
     - r19
   * - channel between partitions
     - <= 12 um
     - 10.26 um
     - 11.61 um
     - r20
   * - sensor keep-out
     - clear of cells and M1 to M7
     - clear
     - clear
     - r20
   * - partition die, aspect
     - 43,600 to 45,400 um2, 0.9 to 1.1
     - 44,486 um2, 1.097
     - 45,382 um2, 1.000
     - r20
   * - partition utilization
     - 52%, or as measured at 45,400 um2
     - 53.0%
     - 52.1% (routed)
     - r18, r20
   * - setup at SS, partition and top
     - >= +30 ps
     - +52.4 ps, +165.6 ps
     - +89.1 ps, +109.9 ps
     - r20
   * - hold at FF, partition and top
     - >= +15 ps
     - +11.4 ps, +12.5 ps
     - +24.9 ps, +22.1 ps
     - r20
   * - flat timing, both modes
     - setup >= +30 ps, hold >= +15 ps
     - +52.4 ps, +11.4 ps
     - +89.1 ps, +22.9 ps
     - r20
   * - partition power
     - <= 119.4 mW
     - 117.4 mW
     - 118.7 mW
     - r20
   * - IR drop
     - partition 0.75%, top 2.25%
     - 0.359%, 2.159%
     - 0.543%, 2.207% (estimates)
     - r20
   * - SLVT share
     - <= 32%
     - 0%
     - 0%
     - r20
   * - pins
     - spine edge, one order
     - 464, east
     - 464, east, one order in all four copies
     - r20
   * - parity run
     - as the ECO
     - 14,891 error results
     - 14,891 error results
     - r20
   * - DRC, router violations
     - 0
     - 0
     - 0 on the sampled windows, 0
     - r20
   * - size
     - about 94,000 cells, 40 SRAMs
     - 79,651 placed cells, 56 SRAMs
     - 96,767 placed cells (4 x 21,819 + 9,491), 56 SRAMs
     - r24

Thin margins and open items after release 1.1:

- The derivative places 96,767 cells, near the requirements' 94,000, but by
  repair, not by function: its partition holds 8,543 buffers against the ECO
  partition's 5,003 (final netlists of run r24), with the same function. The
  size item stays pending (``signoff/pending``, ``size_94000``) for the released
  block.
- The top's IR drop of 2.207% is 0.043 points under its limit, and the
  partition's power of 118.7 mW is 0.7 mW under its budget.
- The hand-off views agree with the router's extraction of each layout; the
  sign-off extracts about 7% less capacitance, and against its SPEF the
  compact top's views differ by up to 17.7 ps (results setup at SS,
  optimistic). No check compares them.

Found and fixed on the way (runs r21 to r23):

- The hand-off SPEF of every version was extracted by the router with no
  timing view loaded, and so with about 18% less wire resistance, which put
  the compact top's Liberty view 0.8 ps outside the view check. With the
  views loaded, every view of the three versions agrees with its layout within
  3.8 ps. The SPEFs handed over with releases 1.0 and 1.0.1 were low in
  resistance by that much.
- A GDS carries the date on which it was written, so layouts of two builds
  are compared by ``make gds-digests``, which leaves the dates out.
- Run r22 stopped at the derivative's top, which ``make signoff``'s sub-make
  had built around the released partition's views taken from the
  environment; only a value on the command line overrides them now (commit
  1997e8b). Run r23 ended on the derivative's placed-partition floorplan
  check, whose placed DEF ``make signoff`` had not written; the derivative's
  own checks now make both placed DEFs first (commit 8f3c34c).

Own checks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative (``VARIANT=compact``) has checks of its own.
``make VARIANT=compact compact-checks`` runs them on its signed-off layouts in
``build/signoff/pce_engine_compact`` and ``build/signoff/pce_top_compact`` and on
its placed and final DEFs: the four-state reset check on the parity ECO's
sources, which are the derivative's RTL, scan shift through every chain of
both levels, flat timing of both modes at SS and FF with setup at least +30 ps
at SS and hold at least +15 ps at FF, the SLVT share, and the floorplan
checks of both levels. These hold each die to the area and aspect
goals of the level's sign-off configuration (``--goals``), the routed
partition to 52% utilization within one point (or more, where the die
cannot grow by one row within its area goal), the bank channels to
``BANK_CHANNEL`` where the configuration sets it, and the pins of every
partition copy to its spine edge in one order (``--spine-pins``). On a routed
top the DEF keeps only the keep-out's placement blockage, so there the
keep-out is judged by the cells and shapes inside it.
``make VARIANT=compact compact-faults`` plants faults in the derivative's
layouts and sources, and each check must fail on its own. ``make signoff`` runs
both after the derivative's sign-off. Without these options the scripts judge
the released levels as before.

Release 1.0.1
-------------

Release 1.0.1 is commit cb71c96. Both versions are signed off at both
levels. ``make signoff``, run from a clean checkout of that commit with an empty
HOME, 8 threads and the release bars (run r17), gave SIGNOFF PASS
for ``pce_engine``, ``pce_top``, ``pce_engine_eco`` and ``pce_top_eco``, the record
check found every figure within 2% of ``runs/signoff.csv``, and every own check
passed on the layouts of both versions: flat timing, scan shift, the
four-state reset check, the SLVT share and the floorplan checks. ``make handoff
handoff-faults`` then wrote the views of both versions, timed each Liberty view
against its layout, checked each SDC's reference registers against the
sign-off's, and caught every planted fault (Hackmanite-PCE integration notes).

Release 1.0.1 changes no RTL and no layout of release 1.0 (commit 44ae558,
run r11), and its figures are the same. It adds tests that kill two mutants
of other draws and reasons for the five that no run can catch (r12), a parity
error walked through every bit of every bank's row (r13), a check of the
timing views against the layouts and the chip-level AXI4-Lite constraints
(r14), hand-off SDCs with the sign-off's reference registers (r15), and make
stages that follow the content of their inputs (r16).

The frozen design is the RTL frozen at commit 0f2f786. The parity ECO of the
specification's Parity ECO section is a patch of that RTL (eco/), and its stage
adds 1,728 cells to the frozen routed partition, moves none, and keeps the
partition's outline, pins, pin order and SRAM places (runs r09 to r11).

.. figure:: images/pce_engine_routed.png
   :alt: Routed engine partition: six rule banks west, node SRAMs east, pins on the east edge

   The routed engine partition (``make doc-pictures``): twelve rule SRAMs in three
   bank columns north and south of the key channel, the two node SRAMs by the
   east (spine) edge where the pins are.

The frozen design's figures below come from run r08 (commit f012b56), and
runs r11 (commit 44ae558) and r17 (commit cb71c96) repeated them.

.. list-table::
   :header-rows: 1

   * - target (the specification's)
     - limit
     - measured
     - run
   * - sign-off, partition and top
     - SIGNOFF PASS
     - SIGNOFF PASS at both levels, release bars
     - r08, r11, r17
   * - setup at SS, func
     - >= 0
     - partition +52.4 ps, top +165.6 ps, TNS 0
     - r08
   * - hold at SS and FF
     - >= 0
     - partition +11.4 ps, top +12.5 ps (FF), TNS 0
     - r08
   * - flat timing across both levels
     - >= 0, both modes
     - setup +52.4 ps (SS), hold +11.4 ps (FF)
     - r08
   * - key to result latency
     - <= 18 cycles
     - 16 cycles
     - bench ``test=workload``, r08
   * - throughput
     - 1 key per cycle
     - 1.000
     - bench ``test=workload``, r08
   * - partition die area
     - 43,600 to 45,400 um2
     - 44,486 um2
     - r08
   * - top die area
     - <= 236,000 um2
     - 235,071 um2
     - r08
   * - partition aspect
     - 0.9 to 1.1
     - 1.097 (220.86 x 201.42 um)
     - r08
   * - partition utilization
     - near 52%
     - 52.3%
     - r06
   * - top height over width
     - >= 1.01
     - 1.020 (479.95 x 489.78 um)
     - r08
   * - channel between partitions
     - <= 12 um
     - 10.26 um
     - r05
   * - SLVT share
     - <= 32%
     - 0% at each level and in total
     - r08
   * - IR drop
     - partition <= 0.75%, top <= 2.25%
     - 0.359%, 2.149% (estimates)
     - r08
   * - DRC
     - 0
     - 0 on the sampled windows
     - r08
   * - routing layers
     - partition M6, top M7, power M8 and M9
     - as required
     - r08
   * - scan
     - full scan, 8 chains
     - 18,611 flops on 8 chains, shift passes
     - r08
   * - size
     - about 94,000 cells, 40 SRAMs
     - 72,739 placed cells, 56 SRAMs at 6 banks
     - r01, r06
   * - bench coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% lines and branches, 28 of 30 and 20 of 20
     - r08

The parity ECO's own targets, against the frozen figures, from run r11
(commit 44ae558), which run r17 (commit cb71c96) repeated. The parity run's
count is that of r13 and r17, since r13 added the walk:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - frozen
     - ECO
     - run
   * - sign-off, partition and top
     - SIGNOFF PASS
     - PASS, PASS
     - PASS, PASS
     - r11
   * - outline, pins, pin order, SRAM places
     - equal to the frozen ones
     -
     - 0 changes (``[frozen]``, ``make eco-check``)
     - r11
   * - parity run
     - error action returned
     -
     - 14,891 error results, all as the model, every bit of a row in every bank
     - r13, r17
   * - cells added
     - <= 2,100
     -
     - 1,728 added, 0 moved, 0 resized
     - r11
   * - partition power
     - <= 119.4 mW
     - 116.9 mW
     - 117.4 mW
     - r11
   * - setup at SS, partition and top
     - >= 0
     - +52.4 ps, +165.6 ps
     - +52.4 ps, +165.6 ps
     - r11
   * - hold at FF, partition and top
     - >= 0
     - +11.4 ps, +12.5 ps
     - +11.4 ps, +12.5 ps
     - r11
   * - flat timing across both levels
     - >= 0, both modes
     - +52.4 ps, +11.4 ps (FF)
     - +52.4 ps, +11.4 ps (FF)
     - r11
   * - IR drop, top
     - <= 2.25%
     - 2.149%
     - 2.159% (estimate)
     - r11
   * - partition utilization
     -
     - 52.3%
     - 53.0%
     - r11
   * - latency, throughput
     - <= 18 cycles, 1 key per cycle
     - 16, 1.000
     - 16, 1.000
     - r11

Open items stand in ``signoff/pending``. The size target is not met: no value of
``NUM_RULE_BANKS`` from 3 to 6 reaches 94,000 cells, so 6 was chosen as the
nearest (run record r01), and nothing was added to the logic to
reach a size. The IR and power figures rest on the SRAM power estimates, and
the SRAMs have no layout in the GDS, so drc and lvs take them as black boxes.

The sign-off did not judge everything in full. In runs r08, r11 and r17 the DRC
deck ran on 97 of the partition's 483 windows and 471 of the top's 2,352,
drawn at random, and the markers of rules that stock blocks also break were not
judged. The partition's rtl check proved 14,731 of its 14,748 compare points
and rested the other 17 (the node SRAM address pins) on 20,000 random cycles.

Other known weaknesses:

- The ECO's equivalence proof rests on the trees pairing neighbouring bits
  level by level as synthesis does. A synthesis that built the parity in
  another order could leave the match registers undecided (run r09).
- Four frozen hold endpoints lie under the flow's 15 ps repair margin, and
  the ECO stage leaves frozen cells as they are, so the partition's hold
  stays at +11.4 ps (FF) in both versions.
- The top's Liberty view has one clock pin, so its AXI4-Lite arcs are timed
  against ``clk``. A chip run needs ``pce_top_axi.sdc`` from the hand-off
  (two-cycle paths, true while ``clk_axi_phase`` follows the AXI clock), with
  which the harness agrees with the top's timing within 15 ps (run r14). The
  top's sign-off credits 38 ps (SS) of clock reconvergence pessimism on the
  AXI4-Lite inputs that a chip run with the views will not get.
- The view check's tolerance is 15 ps and its worst difference was 13.4 ps
  (run r14), so the views and the layouts agree with little to spare. It
  covers the functional mode only, without case analysis, and a chip-level
  run has not used the top's views or LEF.
- The parity run walks one flipped bit through all 256 bits of a rule row in
  every bank of every engine (run r13), but from one row content only, so
  each bit is flipped from one value, and with the key stream stopped while
  the rows are written. A tree that leaves one input out also fails the
  runs' good rows of random content, which the earlier bench already showed.
- Make redoes a layout stage when the content of a committed file that it
  reads changes, and not its date (a stamp of each stage's sums in
  ``build/stamps``). A stage after one that was redone is still redone when
  that stage's product comes out equal, a file edited and then restored
  redoes its stages once more, and files of the kit and of the flow's folder
  are followed by path only (run r16).
- ``make handoff`` needs the sign-off folders of both levels of a version,
  since each hand-off SDC takes the sign-off's reference registers (run r15).
- The reference check takes its registers from the same OpenROAD session
  script that the SDC writer uses, so it is independent only in its
  comparison with the project's constraints as read. It compares setup and
  hold at the ports, not recovery and removal (run r15).
- The reads case's address walk reads back word 0 of each row only, so it
  catches a stuck or swapped address bit but not a word-select fault (run
  r12). The AXI4-Lite two-cycle assertion does not check the inputs at an AXI
  edge that finds ``axi_aresetn`` low, so the multicycle on ``axi_aresetn`` rests
  on the chip driving it from the AXI clock (run r14).

Surviving mutants
~~~~~~~~~~~~~~~~~

Three mutants survive, above the bars, and no test at the top's ports can
reach them:

- The inverted clock pin of the write data clock gate
  (``u_row_control.u_write_gate``) loads the write data register at the falling
  edge before the port edge E instead of at E, with the same ``row_wdata``,
  which the spine holds from the edge before. Its readers sample it one to
  eight edges later (the root node register at E + 1, the level-1 SRAM at
  E + 2, the level-2 SRAM at E + 5 and the rule bank SRAMs at E + 8), and the
  row scheduler starts no command until 18 edges after the last, so no reader
  samples the register at a load edge.
- The constant zero in ``pce_engine_root_node`` is the word that a row read
  carries from the stage-3 key register (edge E + 1) when it does not read the
  root row. A read of level 1, level 2 or a rule bank replaces it at E + 4,
  E + 7 or E + 10, so it reaches ``row_rdata`` only for a table or row that the
  engine does not hold, and the AXI4-Lite slave answers such reads with
  SLVERR without issuing a command.
- In the partition's own mutant run, ``u_result.result_valid`` stuck at 1 only
  opens the spine's capture gate in every cycle. The spine takes the key's
  valid from its tag delay line, and the engine's result registers change only
  after a key, so the capture register reloads the value it already holds.

The draws with ``--seed 2`` and ``--seed 3`` (run r12) leave five more
that no bench run can catch:

- ``root_mapped`` stuck at 1 in ``u_row_control.root_read`` (partition, seed 2)
  puts the root word instead of the zero into the stage-3 key register at
  E + 1 for every row read. As with the constant zero above, a read of level
  1, level 2 or a rule bank replaces it at E + 4, E + 7 or E + 10, and only
  a read of a table or row that the engine does not hold would return it.
- ``port_address[6]`` stuck at 0 in ``u_row_control.level2_decoded`` (partition,
  seed 2) decodes a level-2 command to rows 64 to 127 as one to rows 0 to 63
  in the decode register at E + 1. The slave maps level-2 rows 0 to 63 only
  and answers a command or read of a higher row with SLVERR without issuing
  it, so no such command reaches a partition port.
- ``'clear_row[7:6] == 2'd0'`` stuck at 1 in
  ``u_engine_se.u_row_control.level2_enable`` (top, seed 3) keeps the level-2
  SRAM enabled for the whole table clear, so clear rows 64 to 255 write zeros
  again into level-2 rows 0 to 63 at edges R + 65 to R + 256, after the clear
  proper at R + 1 to R + 64 (R is the edge after which the partition's reset
  register ``reset_n`` first holds 1). The first key or command reaches the
  port register at R + 260 and the level-2 SRAM (``u_level2.u_sram``) at
  R + 265, so every read of level 2 finds the zeros it would find without
  the mutant.
- ``row_here`` inverted in ``u_fanout_south.write_here`` (top, seed 3) loads the
  south fan-out write data register (``u_fanout_south.row_wdata_q``) with
  ``staged_row`` at every edge at which ``request_write`` is high and no south
  command is in the ingress register, and skips the slot's own edge 1. The
  COMMAND write sets ``request_write`` two edges before the slot enters the
  ingress register, so the register loads the row at edges -1 and 0, and
  the slave accepts no STAGE write until the response. The partition's write
  data register (``u_row_control.write_data_port``) therefore samples the same
  row at edge 2.
- Bit 8 of the shift amount of ``node[32*row_word +: 32]`` in
  ``u_engine_ne.u_level1.read_word`` (top, seed 2), inverted, points the part
  select 256 bits past the row, which Yosys reads as unknown. Verilator, which
  runs the bench, truncates the index to the 8 bits that address a 256-bit
  row, so the mutated model returns the same word to the stage-6 key register
  at E + 4 and no run can differ. This one is a limit of the simulation, not
  of the ports.
