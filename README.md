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

Both levels are signed off: `signoff run` gave SIGNOFF PASS for `pce_engine`
and for `pce_top` at commit 8342c9a (run r06 in runs/), and the project's own
checks pass on those layouts. `make signoff` repeated both passes from a
clean checkout of commit 62cacc3 (run r07). The RTL is frozen at commit 0f2f786. Later RTL
changes need a reason from a report, a review or a failing test, named in the
commit. The parity ECO has not been started.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| sign-off, partition and top | SIGNOFF PASS | SIGNOFF PASS at both levels | r06 |
| setup at SS, func | >= 0 | partition +52.4 ps, top +165.6 ps | r06 |
| hold at SS and FF | >= 0 | partition +11.4 ps, top +12.5 ps (FF) | r06 |
| flat timing across both levels | >= 0, both modes | setup +52.4 ps (SS), hold +11.4 ps (FF) | r06 |
| key to result latency | <= 18 cycles | 16 cycles | bench `test=workload`, r06 |
| throughput | 1 key per cycle | 1.000 | bench `test=workload`, r06 |
| partition aspect | 0.9 to 1.1 | 1.097 (220.86 x 201.42 um) | r06 |
| partition utilization | near 52% | 52.3% | r06 |
| top height over width | >= 1.01 | 1.020 (479.95 x 489.78 um) | r06 |
| channel between partitions | <= 12 um | 10.26 um | r05 |
| SLVT share | <= 32% | 0% at each level and in total | r06 |
| IR drop | partition <= 0.75%, top <= 2.25% | 0.359%, 2.149% (estimates) | r06 |
| routing layers | partition M6, top M7, power M8 and M9 | as required | r06 |
| scan | full scan, 8 chains | 18,611 flops on 8 chains, shift passes | r06 |
| size | about 94,000 cells, 40 SRAMs | 72,739 placed cells, 56 SRAMs at 6 banks | r01, r06 |
| bench coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, 28 of 30 and 20 of 20 | r06 |

Open items stand in signoff/pending. The size target is not met: no value of
`NUM_RULE_BANKS` from 3 to 6 reaches 94,000 cells, so 6 was chosen as the
nearest (run record r01 in runs/), and nothing was added to the logic to
reach a size. The IR and power figures rest on the SRAM power estimates, and
the SRAMs have no layout in the GDS, so drc and lvs take them as black boxes.
Two mutants survive and are above the bars: an inverted clock pin on the
write data clock gate, which only loads the same data half a cycle early, and
a constant in the root's zero word for an unmapped read, which the AXI4-Lite
slave never issues. No test was found that reaches either.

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
the partition through placement with its floorplan and scan check and the
faults that check must catch, the equivalence of the placed partition with
the RTL, a scan shift through its chains, its early sign-off, the routed
partition's views and IR feed points, the top through placement with its
floorplan check, its faults and its bump feed points, the SLVT share of both
placed levels, and the top's early sign-off. It takes about 20 minutes. It ends with a line `N passed, N failed`.

Other targets: `make signoff` rebuilds every level to GDS, runs the whole
sign-off of both levels and the project's own checks (flat timing, scan
shift, SLVT share, four-state reset check, floorplan checks), `make handoff`
collects the hand-off views, `make engine-route` takes the partition to GDS and views,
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
