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

![Routed engine partition: six rule banks west, node SRAMs east, pins on the east edge](doc/images/pce_engine_routed.png)

*The routed engine partition (`make doc-pictures`): twelve rule SRAMs in three
bank columns north and south of the key channel, the two node SRAMs by the
east (spine) edge where the pins are.*

## Status

The figures below come from commit 094b26e, the sign-off run r03 of the
partition and the placement run r04 of the top (runs/).

| target (the specification's) | limit | measured | where |
|---|---|---|---|
| sign-off of the partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r03 |
| sign-off of the top | SIGNOFF PASS | not run yet (top not routed) | |
| setup at SS, func, partition | >= 0 | +52.4 ps | r03 |
| hold at FF, partition | >= 0 | +11.4 ps | r03 |
| setup at SS, top, placed, ideal clocks | >= -50 ps before freeze | +23.0 ps | r04 |
| setup at SS, partition, placed | >= -50 ps before freeze | +90.6 ps | r03 (placed) |
| key to result latency | <= 18 cycles | 16 cycles | bench `test=workload` |
| throughput | 1 key per cycle | 1.000 | bench `test=workload` |
| partition aspect | 0.9 to 1.1 | 1.097 (220.86 x 201.42 um) | r03 |
| partition utilization | near 52% | 52.3% | r03 |
| top height over width | >= 1.01 | 1.020 (479.95 x 489.78 um) | r04 |
| channel between partitions | <= 12 um | 10.8 um | r04 |
| SLVT share | <= 32% | 0% (partition and top) | r03, r04 |
| IR drop, partition | <= 0.75% | 0.359% | r03 |
| IR drop, top | <= 2.25% | not run yet | |
| routing layers | partition M6, top M7 | partition M2 to M6 | r03 |
| size | about 94,000 cells, 40 SRAMs | about 71,000 placed cells, 56 SRAMs at 6 banks | r01, r03, r04 |
| bench coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, 29 of 30 and 20 of 20 | r03 |

Closed: the specification, interface and review table; the RTL and the bench
(9 runs pass, coverage and mutants above their bars); the partition through GDS,
views and a whole sign-off (SIGNOFF PASS); the top through placement.

Open: the top's clock tree, routing, GDS and sign-off; flat timing across both
levels; the scan shift simulation of the top; the RTL freeze; the parity ECO.
The size target is not met: no value of `NUM_RULE_BANKS` from 3 to 6 reaches
94,000 cells, so 6 was chosen as the nearest (runs/r01_first_synthesis.rst),
and nothing was added to the logic to reach a size. Two mutants survive (the
clock pin of a write data clock gate, and the zero word of an unmapped read
that the slave never issues); see the bench notes in doc/design_review.rst.

## Building and testing

The project needs OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform,
Verilator, Yosys, OpenROAD, KLayout and the machine's `signoff` command, which
is the project's sign-off. The synthesis, router, simulator and equivalence
tools that the flow calls, with their versions and the step each runs, are
listed in tools/README.rst.

The test command is:

    make ci

It runs the landing checks (scripts/ci.sh): the generated cases against their
generator, the four-state reset check and its faults, the scan shift cases,
`signoff run signoff/pce_top.toml --only lock,design,bench,coverage,mutants`,
the partition through placement with its floorplan and scan check, the
equivalence of the placed partition with the RTL, a scan shift through its
chains, its early sign-off, the routed partition's views, the top through
placement with its floorplan check and faults, and the top's early sign-off.
It ends with a line `N passed, N failed`.

Other targets: `make signoff` rebuilds every level to GDS and runs the whole
sign-off, `make engine-route` takes the partition to GDS and views,
`make top-place` places the top, and `make help` lists the rest. Keep
`build/` as a link to a folder outside the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/, tests/ | the self-checking testbench, its generated cases and deliberate faults |
| model/ | the reference model and the case generator |
| sim/models/ | simulation models of the SRAM macros and the clock gate cell |
| constraints/ | SDC by level and mode |
| flow/ | the layout flow and its hooks, by level |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, locked limits and pending items |
| doc/ | specification, interface, review table |
| runs/ | run table and records |
| scripts/ | own checks and the landing script |
