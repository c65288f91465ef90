# Hackmanite-PCE

Hackmanite-PCE is the packet classification engine of a line-card forwarding
ASIC. It classifies IPv4 five-tuple keys against an access control list at one
key per cycle, with a boundary-cutting decision tree: a root node in registers,
a level-1 and a level-2 node in SRAM, and a bucket of one rule per rule bank,
matched as ternary value and mask. Four hardened engine partitions
(`pce_engine`), each holding a quarter of the rules, stand in mirrored pairs on
either side of a north-south spine (`pce_top`), which feeds them, merges their
results by priority and gives software access to every table row over
AXI4-Lite. The block is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts
and the team's own Tcl hooks.

<img src="doc/images/pce_top_lowpower_routed.png" width="360" alt="Release 1.3: the routed low-power top, four partitions around the spine">

*Release 1.3: the routed low-power top of runs r35 and r36 (byte-equal
layouts), four partitions around the spine, drawn by
doc/images/picture_top_routed.tcl.*

## Status

Release 1.3 (commit 1d08710, run r36) is the latest release, and it is not
signed off. From a clean checkout of that commit, run r36 gave SIGNOFF PASS
with the release bars at the seven levels of releases 1.0.1 to 1.2, whose
layouts it rebuilt byte for byte, and SIGNOFF FAIL at both levels of the
low-power revision (`pce_engine_lowpower`, `pce_top_lowpower`): the
partition draws 117.13 mW at the sustained workload against its target of
117.0 mW, an item that the release bars do not let stand pending, and the
top's levels check reads the partition's verdict. Every other check and goal
of both levels, their own checks and their fault sets passed. Release 1.2
(commit 43b1095, run r28) stays the latest signed-off release. The revision
gates each SRAM clock with its enable and recovers the logic's hold buffers
and clock tree: at the line rate the partition draws 97.76 mW and the top
394.13 mW, under their targets of 100.0 and 405.0 mW. Its top views do not
drop in for the compact top's within 5 ps. Both misses stay in
signoff/pending after three attempts each. Each release's story, tables,
pictures and known weaknesses are in doc/release_notes.rst.

| target | limit | frozen, 1.0.1 (r08) | parity ECO, 1.0.1 (r11) | compact, 1.1 (r20) | compact with spares, 1.2 (r25) | metal ECO, 1.2 (r26) | low-power revision, 1.3 (r35, r36) |
|---|---|---|---|---|---|---|---|
| sign-off, partition and top | SIGNOFF PASS | PASS, PASS, release bars (r17) | PASS, PASS, release bars (r17) | PASS, PASS, release bars (r24) | PASS, PASS, release bars (r28) | PASS, release bars (r28) | FAIL, FAIL with the release bars (r36): the partition's pending power goal, the top's levels check |
| setup at SS, partition and top | 1.0.1 >= 0, compact >= +30 ps | +52.4 ps, +165.6 ps | +52.4 ps, +165.6 ps | +89.1 ps, +109.9 ps | +84.5 ps, +106.2 ps | top +89.3 ps | +74.5 ps, +128.1 ps |
| hold at FF, partition and top | 1.0.1 >= 0, compact >= +15 ps | +11.4 ps, +12.5 ps | +11.4 ps, +12.5 ps | +24.9 ps, +22.1 ps | +22.2 ps, +19.4 ps | top +18.4 ps | +16.6 ps, +23.6 ps |
| flat timing, both modes, setup (SS) and hold (FF) | 1.0.1 >= 0, compact >= +30 ps and >= +15 ps | +52.4 ps, +11.4 ps | +52.4 ps, +11.4 ps | +89.1 ps, +22.9 ps | +84.5 ps, +22.3 ps | +84.5 ps, +22.3 ps | +74.5 ps, +16.6 ps |
| latency, throughput | <= 18 cycles, 1 key per cycle | 16, 1.000 | 16, 1.000 | | | | 16, 1.000; 0.595 keys a cycle in `test=linerate` |
| parity run | error action returned | | 14,891 error results, all as the model, every bit of a row in every bank (r13, r17) | 14,891 error results | | | 14,891 error results |
| outline, pins, pin order, SRAM places | equal to the frozen ones | | 0 changes (`[frozen]`, `make eco-check`) | | | |  |
| cells added by the parity ECO | <= 2,100 | | 1,728 added, 0 moved, 0 resized | | | |  |
| reserved rule values | refuse 16'hFFFF in a rule's priority or action | | | | | `test=reserved`: 78 refusals, 234 accepted, every bit walked | `test=reserved` passes (the metal patch taken in) |
| metal ECO against the base top | M5 to M9, V4 to V8, cells, pins, clock tree unchanged | | | | | 0 cells added, moved or resized, 68 nets rerouted, M5 to M9 and V4 to V8 unchanged |  |
| metal ECO equivalence | netlist equal to the patched RTL | | | | | proved (`make VARIANT=compact metal-equiv`, sign-off `equiv` and `rtl`) |  |
| `axi_wdata` paths without the reconvergence credit | >= +30 ps at SS | | | +298.0 ps (harness, r24) | | +95.6 ps (harness, `axi_wdata[31]` through the join) |  |
| spare groups | every cell within 25 um, north band 17.7 um, >= 6 by the staging registers, none in the held spine section | | | none | 34 a partition, 65 at the top; worst 24.12 um, 24.54 um, north band 15.94 um; 6 | 9 groups used (25 cells) | 34 a partition, 65 at the top; held section 287.7 to 317.7 um from the top's own global route |
| top die area | 1.0.1 <= 236,000 um2, compact <= 221,000 um2 | 235,071 um2 | 235,071 um2 | 210,869 um2 | 210,869 um2 | 210,869 um2 | 210,869 um2 |
| top height over width | >= 1.01 | 1.020 (479.95 x 489.78 um) | 1.020 | 1.047 (448.848 x 469.800 um) | | | 1.047 |
| partition die, aspect | 43,600 to 45,400 um2, 0.9 to 1.1 | 44,486 um2, 1.097 (220.86 x 201.42 um) | 44,486 um2, 1.097 | 45,382 um2, 1.000 | | | 45,382 um2, 1.000 |
| partition utilization | 1.0.1 near 52%, compact 52% or as measured at 45,400 um2 | 52.3% (r06) | 53.0% | 52.1% (routed, r18, r20) | | | 51.7% (23,001 um2 of cells) |
| channel between partitions | <= 12 um | 10.26 um (r05) | 10.26 um | 11.61 um | | |  |
| spine, north band | from their wiring and contents | | 36.072 um, 36.72 um | 20.628 um, 7.29 um (r19) | | |  |
| sensor keep-out | clear of cells and M1 to M7 | | clear | clear | | |  |
| pins | spine edge, one order | | 464, east | 464, east, one order in all four copies | | |  |
| partition power (estimate) | <= 119.4 mW | 116.9 mW (r11) | 117.4 mW | 118.7 mW | 118.3 mW | 118.3 mW | 117.13 mW, target 117.0 mW pending (r34) |
| power at the sustained workload, partition and top | 1.3: <= 117.0 mW, <= 473.0 mW | | | | 118.29 mW, 477.53 mW | | 117.13 mW (pending), 472.98 mW |
| power at line rate, partition and top (own analysis) | 1.3: <= 100.0 mW, <= 405.0 mW | | | | 114.89 mW, 462.55 mW (r29) | | 97.76 mW, 394.13 mW |
| drop-in for the compact derivative | outline, pins, pin order, places; view arcs within 5 ps | | | | | | outline, pins, pin order and places equal (`[frozen]`, drop-in check); view arcs not met, 968 of 1,044 over 5 ps at SS, 896 at FF (r36) |
| AXI4-Lite inputs without the reconvergence credit | 1.3: every input >= +30 ps at SS | | | | | | +195.6 ps (`axi_wdata[0]`) |
| IR drop, partition and top (estimates) | 0.75%, 2.25% | 0.359%, 2.149% | 0.359%, 2.159% | 0.543%, 2.207% | 0.409%, 2.200% | top 2.200% | 0.604%, 2.178% |
| SLVT share | <= 32% | 0% | 0% | 0% | 0% | 0% | 0% |
| partition hold buffers | | | | 5,656 (r24) | 5,254 | 5,254 | 1,167 |
| DRC, router violations | 0 | 0 on the sampled windows | 0 | 0 on the sampled windows, 0 | | | 0, 0 |
| routing layers | partition M6, top M7, power M8 and M9 | as required | | | | |  |
| scan | full scan, 8 chains | 18,611 flops on 8 chains, shift passes | | | | | 8 chains, shift passes (re-ordered by clock leaf) |
| size | about 94,000 cells, 40 SRAMs | 72,739 placed cells, 56 SRAMs at 6 banks (r01, r06) | 79,651 placed cells, 56 SRAMs | 96,767 placed cells (4 x 21,819 + 9,491), 56 SRAMs (r24) | | | 80,416 placed cells (4 x 17,424 + 10,720), 56 SRAMs |
| bench coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, 28 of 30 and 20 of 20 | | | | 28 of 30 mutants | 29 of 30 and 20 of 20 mutants |

Each column header names the run of its figures, and a run in a cell names
another source. Run r08 is commit f012b56, r11 is 44ae558, r20 is 290ba12,
r25 and r26 are development runs at cd5746b, and r35 is a development run
at 9ced23b (partition) and be5838a (top), whose line-rate figures come from
the project's power analysis. Runs r11 and r17 repeated
r08's figures, r17 repeated r11's, runs r23 (1997e8b) and r24 repeated r20's
layouts and sign-off figures, run r28 rebuilt the layouts of r25 and r26
byte for byte, and run r36 those of r35. Releases 1.0.1, 1.1, 1.2 and 1.3
are commits cb71c96 (r17), c565c22 (r24), 43b1095 (r28) and 1d08710 (r36).
The IR and power figures rest on the SRAM power
estimates. An empty cell has no figure in that version's release notes.

## Closed and open

Closed:

- Release 1.0.1's frozen design and parity ECO, release 1.1's compact
  derivative and release 1.2's spare cells and metal-only ECO are signed off
  at every level with the release bars (runs r17, r24, r28). Their hand-off
  views agree with their layouts within 6.36 ps on the sign-off's SPEF (r28).
- The parity ECO returns the error action for a flipped bit anywhere in a
  rule row of every bank (run r13), and keeps the frozen outline, pins, pin
  order and SRAM places (run r11).
- The review of release 1.1 (doc/design_review.rst, rows F1 to F4) is fixed
  in release 1.2.
- Of release 1.3's targets, run r36 met the line rate at both levels, setup
  and hold at both levels, in both modes and in flat timing, IR drop, SLVT,
  the top's power at the sustained workload, every AXI4-Lite input without
  the reconvergence credit, the drop-in outline, pins, pin order and places,
  and the revision's own checks (13 of 13) and fault sets (12 of 12). Review
  rows P3 to P5, G1 and G2 are fixed; P1's gates and line-rate figures are
  in, with the partition's sustained target missed, and P2 is open.

Open (the release notes give the causes and the other known weaknesses):

- The size target is not met: 72,739 placed cells at 6 rule banks, the most
  the specification allows (`size_94000` in signoff/pending).
- Release 1.3 is not signed off. Its partition draws 117.13 mW at the
  sustained workload against 117.0 mW (pending, runs r30 to r34, r36): the
  fourteen SRAM clock gates draw 0.20 mW there, where every slot carries a
  key. With the release bars both of its levels fail, the top on its levels
  check alone, and `make signoff` ends with exit status 2 after every step
  of the revision has run.
- The revision's top views do not drop in for the compact top's within
  5 ps: 968 of 1,044 arcs differ by more at SS and 896 at FF (run r36),
  since a new top layout moves each port's path by its own amount. One delay at the
  top's clock root leaves 822 of 960 arcs over 5 ps at SS, and the metal
  top's layout with the revision's partitions 18 of 1,044, all scan and
  clock tree arcs that reach into the partitions (run r37, not taken).
- The metal top's shift hold is +18.4 ps, 3.4 ps over its goal, the
  revision's partition hold +16.6 ps, 1.6 ps over its goal, and the
  compact top's IR drop 2.200%, 0.05 points under its limit.
- The spare flops' clocks are tied, so flat timing and the placed check leave
  those 201 clock pins out of the unclocked-register rule.
- The metal level's bench runs `test=reads_metal` in place of `test=reads`.
- The compact and metal tops hold a spine section 30 um around run r19's
  congestion peak, a setting. The low-power top finds its own from its
  global route.
- Two mutants survive at the top and the metal level (the write data clock
  gate's clock pin inverted, the root node's constant zero), one more in the
  partition and five from the draws with seeds 2 and 3, none of which a
  bench run can catch.
- `make handoff-faults` plants its faults in the frozen and compact versions'
  views only.
- DRC runs on sampled windows, and the SRAMs are black boxes to drc and lvs.

## Building and testing

The project needs OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform,
Verilator, Yosys, OpenROAD, KLayout and the machine's `signoff` command, which
is the project's sign-off. The synthesis, router, simulator and equivalence
tools that the flow calls, with their versions and the step each runs, are
listed in tools/README.rst.

### Tests

The test command is:

    make ci

It runs the landing checks (scripts/ci.sh): the generated cases against their
generator, the four-state reset check and its faults, the scan shift cases,
`signoff run signoff/pce_top.toml --only lock,design,bench,coverage,mutants`,
the partition through placement with its floorplan and scan check and the
faults that check must catch, the equivalence of the placed partition with
the RTL, a scan shift through its chains, its early sign-off, the routed
partition's views and IR feed points, the top floorplan's sizes and area
stop on partition outlines (`make top-geometry-faults`), the top through
placement with its floorplan check, its faults and its bump feed points, the
SLVT share of both placed levels, the top's early sign-off, the parity ECO's patched sources
with `signoff run signoff/pce_top_eco.toml --only lock,design,bench`, and
the compact derivative's partition through placement with its floorplan and
scan check (with its spare cells), that check's faults, its equivalence with
the RTL and its early sign-off, the metal ECO's patched sources with
`signoff run signoff/pce_top_compact_metal.toml --only lock,design,bench`,
the low-power revision's patched sources with `signoff run
signoff/pce_top_lowpower.toml --only lock,design,bench`, `test=linerate` on
the compact and the revision's sources (`make linerate-bench`),
the check that two checkouts on one build folder write the same stage stamps,
the partition feed points against the top's M7 grid with their faults, and
last the early sign-off (`signoff run signoff/NAME.toml --early`) of the
other six levels: the parity ECO's partition on the DEF of its ECO stage,
the ECO top on the frozen top's placed DEF (it keeps that netlist and
placement), the low-power partition on its placed DEF, and the compact,
metal and low-power tops on their synthesized netlists, in which no taps
are judged. For the tops' synthesis and views it runs the parity ECO's
stage and routes the compact and low-power partitions. Every level with a
sign-off configuration thus gets an early sign-off at each landing.
It takes 25 to 35 minutes on a clean clone, past the 20-minute aim: 50
steps in 25 minutes 24 seconds on commit 4897e1b and in 34 minutes 51
seconds on a2c248f, with no other job on the machine and every step slower
alike in the second run. It ends with a line `N passed, N failed`.

### Other targets

`make signoff` rebuilds every level of the frozen design to GDS, runs the
whole sign-off of both levels and the project's own checks (flat timing, scan
shift, SLVT share, four-state reset check, floorplan checks), then does the
same for the parity ECO, whose stage runs on the frozen routed partition, for
the compact derivative, which it lays out from synthesis, for the metal-only
ECO and last for the low-power revision (`VARIANT=lowpower`). `make eco-route`
runs the ECO's stage alone, and `make eco-tree` writes the ECO's patched
sources (eco/*.patch applied to a copy) into `build/eco`. Any flow target runs
on the derivative with `VARIANT=compact` (for example `make VARIANT=compact
top-route`), in the folders `build/pce_engine_compact` and
`build/pce_top_compact`. `make handoff` writes the hand-off views of all five
versions (frozen, ECO, compact, metal, low-power) into `build/handoff`
(doc/integration.rst) and compares the low-power top's views with the compact
top's, `make engine-route` takes the partition to GDS and views, and `make
help` lists the rest. With `SIGNOFF_FLAGS=--release`, `make signoff` runs
every step of the revision even when its partition fails, and ends with exit
status 2 while the revision's pending items are open; the release sequence
runs `make -k handoff handoff-faults`, so that the fault sets run although
the drop-in comparison fails. Keep `build/` as a link to a folder
outside the checkout.

The compact derivative's own checks and their faults run with
`make VARIANT=compact compact-checks compact-faults`, which `make signoff`
runs after the derivative's sign-off. The metal-only ECO's stage runs with
`make metal-route`, and `make eco-metal-tree` writes its patched sources.
`make VARIANT=compact metal-equiv metal-equiv-fault` proves its netlist,
`make VARIANT=compact metal-checks metal-faults` runs its checks and faults,
`make reserved-bench-faults` runs `test=reserved` against faulty slaves and
`make handoff-metal` writes its views. doc/release_notes.rst describes them.

The low-power revision runs any flow target with `VARIANT=lowpower`, in
`build/pce_engine_lowpower` and `build/pce_top_lowpower`, and needs the
compact top's routed layout, whose pins it takes. Its own checks and faults
run with `make VARIANT=lowpower OWN_VERSION=lowpower compact-checks
compact-faults` (these add `make linerate-bench`, `make sram-read-check` and
the drop-in comparison with their faults), `make eco-power-tree` writes its
patched sources, and `make handoff-lowpower handoff-dropin` its views and
their comparison with the compact top's.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/, tests/ | the self-checking testbench, its generated cases and deliberate faults |
| model/ | the reference model and the case generator |
| sim/models/ | simulation models of the SRAM macros and the clock gate cell |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow and its hooks, by level (the compact derivative's in flow/pce_engine_compact and flow/pce_top_compact), the ECO stages (the metal ECO in flow/pce_top_compact_metal, with flow/metal_eco.mk and flow/metal_checks.mk) and the hand-off |
| eco/ | the parity ECO's patches of the RTL, the model and the testbench; eco/metal/ the metal-only ECO's |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, integration notes, review table, release notes |
| runs/ | run table and records |
| scripts/ | own checks and the landing script |
