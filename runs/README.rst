Run records
===========

Each row is one layout or synthesis run that decided something. The record
file beside this table gives its cause, fix and report lines. Figures are at
the SS corner with 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty,
unless the record says otherwise. WNS, TNS and hold are in ps. Overflow is the
global router's, and DRC is the detailed router's count. A dash means the run
did not reach that stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 21eec1e
     - pce_engine
     - synthesis, 4 banks
     - met
     - 0
     - -
     - -
     - -
     - 15,583 with SRAMs
     - r01_first_synthesis.rst
   * - r02
     - 8ccbc25
     - pce_engine
     - global placement, 6 banks
     - +86.3
     - 0
     - +20.4
     - -
     - -
     - 220.86 x 201.42 die
     - r02_engine_placement.rst
   * - r03
     - 094b26e
     - pce_engine
     - GDS, whole sign-off PASS
     - +52.4
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 220.86 x 201.42 die
     - r03_engine_signoff.rst
   * - r04
     - 094b26e
     - pce_top
     - global placement
     - +23.0
     - 0
     - +17.5
     - -
     - -
     - 479.95 x 489.78 die
     - r04_top_placement.rst
   * - r05
     - 6b6790c
     - pce_top
     - GDS, whole sign-off FAIL (equiv, rtl, record)
     - +165.6
     - 0
     - +12.5 (FF)
     - 0
     - 0
     - 479.95 x 489.78 die
     - r05_top_route.rst
   * - r06
     - 8342c9a
     - both
     - GDS, whole sign-off PASS at both levels
     - +52.4 / +165.6
     - 0
     - +11.4 / +12.5 (FF)
     - 0
     - 0
     - 479.95 x 489.78 die
     - r06_signoff_both_levels.rst
   * - r07
     - 62cacc3
     - both
     - make signoff from a clean checkout, PASS at both levels
     - +52.4 / +165.6
     - 0
     - +11.4 / +12.5 (FF)
     - 0
     - 0
     - 479.95 x 489.78 die
     - r07_make_signoff.rst
   * - r08
     - f012b56
     - both
     - make signoff with the outline goals, PASS at both levels, recorded
     - +52.4 / +165.6
     - 0
     - +11.4 / +12.5 (FF)
     - 0
     - 0
     - 479.95 x 489.78 die
     - r08_outline_goals.rst
   * - r09
     - 9b9926d
     - pce_engine_eco
     - parity ECO stage on the frozen routed partition, sign-off checks in part
     - +52.4
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 220.86 x 201.42 die
     - r09_parity_eco_stage.rst
   * - r10
     - 796289d
     - ECO, both
     - whole sign-off: pce_engine_eco PASS, pce_top_eco FAIL (frozen)
     - +52.4 / +165.6
     - 0
     - +11.4 / +12.5 (FF)
     - 0
     - 0
     - 479.95 x 489.78 die
     - r10_eco_signoff.rst
   * - r11
     - 44ae558
     - all four
     - release 1.0: make signoff from a clean checkout, --release, PASS at every level
     - +52.4 / +165.6
     - 0
     - +11.4 / +12.5 (FF)
     - 0
     - 0
     - 479.95 x 489.78 die
     - r11_release_1_0.rst
   * - r12
     - 5482a01
     - all four
     - mutant draws with seeds 2 and 3 and the own draw on the frozen and ECO RTL, bars met at every level; 2 survivors killed by new tests, 5 explained
     - -
     - -
     - -
     - -
     - -
     - -
     - r12_mutant_draws.rst
   * - r13
     - cb29307
     - ECO, both
     - walking parity error in the bench: 14,891 error results; lock, design, bench, coverage, mutants PASS at both ECO levels
     - -
     - -
     - -
     - -
     - -
     - -
     - r13_parity_walk.rst
   * - r14
     - e89eaec
     - both, frozen and ECO
     - hand-off views of r11 layouts: each Liberty view timed in a harness against its layout with SPEF at SS, TT and FF, worst -13.4 ps (tolerance 15), AXI4-Lite 1 ns short without pce_top_axi.sdc
     - -
     - -
     - -
     - -
     - -
     - -
     - r14_view_check.rst
   * - r15
     - 288e2e6
     - both, frozen and ECO
     - hand-off SDC reference registers on r11 layouts: release files over 1 ps in 14 of 24 cases, all 24 exact after the fix
     - -
     - -
     - -
     - -
     - -
     - -
     - r15_handoff_reference.rst
   * - r16
     - 965bfa0
     - both
     - layout stages on content: nothing redone after a touch or a fresh checkout, layouts equal to r11
     - -
     - -
     - -
     - -
     - -
     - -
     - r16_content_stages.rst
   * - r17
     - cb71c96
     - all four
     - release 1.0.1: make signoff from a clean checkout, --release, PASS at every level; make handoff handoff-faults passed
     - +52.4 / +165.6
     - 0
     - +11.4 / +12.5 (FF)
     - 0
     - 0
     - 479.95 x 489.78 die
     - r17_release_1_0_1.rst
   * - r18
     - 102b2ed
     - pce_engine_compact
     - GDS and timing views, three SRAM arrangements tried; sign-off slack and electrical PASS, the other checks not run
     - +89.1
     - 0
     - +24.9 (FF)
     - 23
     - 0
     - 213.03 x 213.03 die
     - r18_compact_partition_trials.rst
   * - r19
     - e4c0074
     - pce_top_compact
     - GDS around the first routed compact partition (213.03 x 213.03 um), after a stand-in build through detailed route, and the geometry test (5 of 5)
     - +115.5 (after the tree)
     - 0
     - +25.0 (slow and fast, after the tree)
     - 1
     - 0
     - 448.85 x 469.80 die
     - r19_compact_top_grid.rst
   * - r20
     - 290ba12
     - pce_engine_compact, pce_top_compact
     - first full pass: SIGNOFF PASS at both levels, own checks 9 of 9 and their faults 8 of 8; the top's hand-off view misses the view check by 0.8 ps
     - +89.1 / +109.9
     - 0
     - +24.9 / +22.1 (FF)
     - 0
     - 0
     - 448.85 x 469.80 die
     - r20_compact_first_pass.rst
   * - r21
     - 7de7c9e
     - both, frozen, ECO and compact
     - hand-off views of the r17 and r20 layouts, SPEF extracted with the timing views loaded: view check worst 3.8 ps (compact top was -15.8 ps, FAIL), reference registers 36 of 36
     - -
     - -
     - -
     - -
     - -
     - -
     - r21_compact_view_check.rst
   * - r22
     - 290ba12
     - all six
     - release 1.1, make signoff from a clean checkout, --release: PASS at five levels, release 1.0.1's four layouts byte-equal; stopped at the compact top, which took the released partition's views (fixed in 1997e8b)
     - as r17, r20
     - 0
     - as r17, r20
     - 0
     - 0
     - 448.85 x 469.80 die planned, 464.51 x 473.85 built
     - r22_release_1_1_first_attempt.rst
   * - r23
     - 1997e8b
     - all six
     - release 1.1, make signoff from a clean checkout, --release: PASS at all six levels, layouts equal to r17 and r20; ended on the derivative's placed-DEF check, fixed in 8f3c34c and then passed on the same build; make handoff handoff-faults of all three versions passed
     - +52.4 / +165.6, +89.1 / +109.9
     - 0
     - +11.4 / +12.5, +24.9 / +22.1 (FF)
     - 0
     - 0
     - 448.85 x 469.80 die
     - r23_release_1_1_second_attempt.rst
   * - r24
     - c565c22
     - all six
     - release 1.1: make signoff from a clean checkout, --release, exit 0 in 81 min, SIGNOFF PASS at all six levels with the record check, every own check and fault set passing; release 1.0.1's four layouts equal to r17 (DEF sha256, GDS without dates), the derivative's equal to r20; make handoff handoff-faults exit 0 in 29 min
     - +52.4 / +165.6, +89.1 / +109.9
     - 0
     - +11.4 / +12.5, +24.9 / +22.1 (FF)
     - 0
     - 0
     - 448.85 x 469.80 die
     - r24_release_1_1.rst
   * - r25
     - d6f7b06, 3c7619e
     - pce_engine_compact, pce_top_compact
     - spare groups in both compact levels (34 a partition, 65 at the top), whole sign-off PASS of both with the goals after four passes (tie nets dont_touch and unrouted, flop clocks open, supplies open, port-input hold under +15 ps at both levels, fixed in the compact flow constraints); reset register beside rst_n, hold buffers 5,656 to 5,254
     - +84.5 / +106.2
     - 0
     - +22.2 / +19.4 (FF)
     - 0
     - 0
     - 448.85 x 469.80 die
     - r25_spare_cells_base.rst
   * - r26
     - cd5746b
     - pce_top_compact_metal
     - metal-only ECO: 25 gates on 9 spare groups, M5 to M9 and V4 to V8 unchanged, proved equal to the patched RTL, whole sign-off PASS (30 checks, frozen 0 cells changed)
     - +89.3
     - 0
     - +18.4 (FF)
     - 0
     - 0
     - 448.85 x 469.80 die
     - r26_metal_eco_stage.rst
   * - r27
     - 9e8cf92
     - all seven
     - release 1.2's make signoff from a clean checkout, --release: SIGNOFF PASS at all seven levels with the record check, release 1.0.1's four layouts equal to r17, the derivative's and the metal ECO's equal to r25 and r26, the own checks and fault sets passing; make handoff handoff-faults not run in the sequence
     - +84.5 / +106.2, metal +89.3
     - 0
     - +22.2 / +19.4, metal +18.4 (FF)
     - 0
     - 0
     - 448.85 x 469.80 die
     - r27_release_1_2_signoff.rst
   * - r28
     - 43b1095
     - all seven
     - release 1.2 from a clean checkout, --release: make signoff (145 min) then make handoff handoff-faults (46 min) in one clone; SIGNOFF PASS at all seven levels with the record check, release 1.0.1's four layouts equal to r17, the derivative's and the metal ECO's equal to r25 and r26, the own checks and fault sets passing, the views of four versions within 6.36 ps of their layouts, axi_wdata +95.6 ps without the credit
     - +84.5 / +106.2, metal +89.3
     - 0
     - +22.2 / +19.4, metal +18.4 (FF)
     - 0
     - 0
     - 448.85 x 469.80 die
     - r28_release_1_2.rst
   * - r29
     - f43fdc7
     - pce_engine_compact, pce_top_compact
     - power analysis split by group on run r28's layouts and SPEF, 118.290 and 477.533 mW at the sustained workload (the sign-off's figures) and 114.888 and 462.550 mW at the line rate, 8 of 8 planted faults caught at each level once the level's own cells are matched too (7 of 8 at the top before)
     - -
     - -
     - -
     - -
     - -
     - -
     - r29_power_split_compact.rst
   * - r30
     - 7ac285a
     - pce_engine_lowpower
     - the revision's first partition: SRAM clock gates, hold at 18 ps after the tree and by the hold stage; sign-off FAIL on the bench's bind into the design, hold +14.1 ps on port paths and 117.28 mW
     - +88.8
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 213.03 x 213.03 die
     - r30_lowpower_first_pass.rst
   * - r31
     - 505a1a8
     - pce_engine_lowpower
     - hold against the routed extraction: padding off at global route, the hold stage in rounds, port inputs 5 ps sooner in the stage; 1,604 hold buffers from 5,254; the measured loss of -0.13 ps sets 15 ps after the tree
     - +57.6
     - 0
     - +18.0 (own extraction)
     - 0
     - 0
     - 213.03 x 213.03 die
     - r31_lowpower_hold_stage.rst
   * - r32
     - 505a1a8
     - pce_engine_lowpower
     - scan chains re-stitched in clock-leaf order: 3,881 of 4,153 links within a leaf, 117.27 to 117.17 mW
     - +55.8
     - 0
     - +18.1 (own extraction)
     - 0
     - 0
     - 213.03 x 213.03 die
     - r32_lowpower_scan_order.rst
   * - r33
     - c270ce4
     - pce_engine_lowpower
     - register tree, clock gates among their registers, SRAM gates ICGx4 and the lead: five trials within 117.14 to 117.29 mW
     - +44.0 to +79.1
     - 0
     - +17.9 to +18.1 (own extraction)
     - 0
     - 0
     - 213.03 x 213.03 die
     - r33_lowpower_clock_tree.rst
   * - r34
     - c270ce4
     - pce_engine_lowpower
     - sizing recovery and the hold margin: six trials within 117.13 to 117.42 mW; the sustained target of 117.0 mW stays pending
     - +50.3 to +82.1
     - 0
     - +17.5 to +18.1 (own extraction)
     - 0
     - 0
     - 213.03 x 213.03 die
     - r34_lowpower_sizing.rst
   * - r35
     - 9ced23b, be5838a
     - pce_engine_lowpower, pce_top_lowpower
     - the revision signed off in development with --record: every check passes but the partition's power goal (117.13 mW, pending) and the top's levels check; top 472.98 mW; drop-in pins, pin order, outline and places equal
     - +74.5 / +128.1
     - 0
     - +16.6 / +23.6 (FF)
     - 0
     - 0
     - 448.85 x 469.80 die
     - r35_lowpower_signoff.rst
   * - r36
     - 1d08710
     - all nine levels
     - release 1.3 from a clean checkout with --release: seven levels PASS and byte-equal, the revision's partition FAIL on its pending power goal (117.13 mW) and its top on levels alone; own checks 13 of 13, fault sets 12 of 12; hand-off passes but the drop-in comparison (968 of 1,044 arcs over 5 ps at SS, 896 at FF)
     - +74.5 / +128.1
     - 0
     - +16.6 / +23.6 (FF)
     - 0
     - 0
     - 448.85 x 469.80 die
     - r36_release_1_3.rst
   * - r37
     - 1d08710
     - pce_top_lowpower views
     - drop-in of the top's views, attempts 2 and 3: one root delay leaves 822 of 960 arcs over 5 ps at SS (best +7.5 ps); the metal top's layout with the revision's partitions leaves 18 of 1,044 (scan_out, scan_en, clock tree path arcs), not taken
     - -
     - -
     - -
     - -
     - -
     - -
     - r37_dropin_attempts.rst
