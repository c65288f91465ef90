Hackmanite-PCE design review
============================

The plan of Hackmanite-PCE was reviewed before any design work, against the
requirements only. Each fault was accepted only with a concrete failing case
worked through the plan, and each was fixed in the plan, which is now the
*Hackmanite-PCE specification*. Rows R1 to R11 come from that review. Rows R12
to R14 come from a second reading of the fixed plan, in which nothing was run.
Row R15 comes from a reading of the signed-off frozen design. Rows E1 to E6
come from the review of the parity ECO's plan (the
specification's Parity ECO section), against the requirements, the
specification and the interface only. Rows D1 to D5 come from the review of
the compact derivative's plan (the specification's Compact derivative
sections), against the requirements and the released specification. Rows M1
to M4 come from the review of the plan for spare cells and the metal-only
ECO (the specification's Spare cells and the metal-only ECO section), and
rows F1 to F4 from the review of release 1.1. Rows P1 to P5 come from the
review of the plan for power at line rate (the specification's Low-power
revision section), and rows G1 and G2 from the review of release 1.2.

Each row names the run that covers it. Bench runs are named by their plusarg
(``test=NAME``). A case whose run has not been made yet says so (not run yet).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - ``axi_clk`` took its phase from the edge on which ``rst_n`` was
       released. After a release on the other parity, the outside master
       launched on one set of ``clk`` edges and the slave sampled on the
       other, so transfers were lost or taken twice.
     - high
     - The input ``clk_axi_phase`` carries the master's clock phase. The
       divider follows it, has no reset and runs through both resets. The
       SDC times the AXI ports against ``axi_clk``.
     - ``test=core_reset``, with releases on odd and even cycles and the
       master on the bench's phase: passes in sign-off run r03 at commit 094b26e. The four-state reset check
       (``make xcheck``), which checks that ``axi_clk`` follows
       ``clk_axi_phase`` on both phases: passes at commit 0a1c295. flow:
       signoff run pce_top (slack): +165.6 ps at SS in run r06.
   * - R2
     - ``rst_n`` alone reset the AXI slave while the outside master ran on.
       A row read already accepted never got its R beat, and the bus hung.
     - high
     - ``rst_n`` resets only the core domain and both ends of the command
       crossing. While it is asserted the slave accepts nothing and ends an
       outstanding row access with SLVERR.
     - ``test=core_reset``, with a row read and a row write outstanding and
       an access in the first cycle after release: passes in sign-off run r03 at commit 094b26e.
   * - R3
     - ``axi_aresetn`` alone could reset one end of the command toggle. The
       core then saw a new command and wrote a row from cleared staging
       data, or the next read returned the previous read's word.
     - high
     - Only ``rst_n`` resets the toggles, the command fields and the
       staging registers. After ``axi_aresetn`` the slave holds its readies
       low until the acknowledge equals the request, and drops that
       response.
     - ``test=axi_reset``, after an odd number of commands (no row may
       change) and with an AR in the first cycle after release while a read
       is in flight: passes in sign-off run r03 at commit 094b26e.
   * - R4
     - The tie rule put the bank index before the engine index, which the
       merge cannot do, because a partition result carries no bank index.
       On a tie across engines, engine nw's rule came out where the rule
       called for engine ne's bank 0.
     - medium
     - Ties go to the lower engine index, and within an engine to the lower
       bank index. That is the order the merge tree gives.
     - ``test=priority``, with equal priorities across banks and across engines:
       passes in sign-off run r03 at commit 094b26e.
   * - R5
     - The spine ORed the four read returns, but gated ``row_rdata``
       registers keep their last word. A read of ne after a read of nw gave
       the OR of both words. The read data registers also loaded on a key
       only, so a read slot did not load them.
     - medium
     - The spine ANDs each return with its ``row_rvalid`` before the OR. The
       SRAM read data registers load on a valid key or a row read.
     - ``test=reads``, reading the same row of different engines with
       different contents, back to back and between lookups: passes in sign-off run r03 at commit 094b26e.
   * - R6
     - Requests outside the tables aliased live rows or hung. A write to
       level-1 row 64 landed on row 0, and a read of an unpopulated table
       code got no ``row_rvalid``, so the crossing waited forever. Slice
       select 7 named no slice.
     - medium
     - The slave decodes against the populated map and answers any other
       address with SLVERR, issuing no command. Slice 7 is zero.
     - ``test=errors``, over every unmapped table code and row, checking
       SLVERR and that no row changed: passes in sign-off run r03 at commit 094b26e. It covers the bank
       count of the build only, so each other count needs its own run.
   * - R7
     - The tables had no defined start state. Rule rows never written kept
       their power-up bits and gave unknown results in four-state
       simulation, and after the parity ECO they would fail the check and
       return the error action for ordinary keys.
     - medium
     - After ``rst_n`` every engine clears every row of every table in 256
       cycles, and ``key_ready`` stays low until then. A cleared rule row is
       invalid with even parity.
     - ``test=both_resets``, from a random start state: passes in sign-off run r03 at commit 094b26e. The
       four-state reset check (``make xcheck``), which starts with every
       register unknown and runs the clear, a row write and keys: passes at
       commit 0a1c295. The parity ECO's own run, with partly filled buckets
       (not written yet).
   * - R8
     - The IR split of 1% in a partition and 2% at the top left the top too
       little. ASAP7 tops fed from bumps drop 1.3% to 2.7% depending on the
       bump model, which the plan did not state, against about 0.2% inside a
       block.
     - medium
     - The split is 0.75% in a partition and 2.25% at the top. The bump
       model is stated: each rail on a 50 um grid, each bump as feed points
       over a 16 um pad on M9.
     - flow: signoff run pce_engine (ir): 0.359% against 0.75% in run r03.
       flow: signoff run pce_top (ir): 2.149% against 2.25% in run r06.
   * - R9
     - An SRAM clock lead of 60 ps set at SS shrinks to about 34 ps at FF,
       against 55 ps hold plus 8 ps uncertainty. SRAM inputs driven straight
       from a flop missed hold by up to 5 ps, and flat timing adds 4 to
       6 ps. The plan also took a flop's clock-to-output as 45 ps, where a
       scan flop takes about 100 ps at SS.
     - medium
     - The lead is sized at FF (about 45 ps there, 80 ps at SS). The leaf
       address stage was rechecked at SS with it (about 790 ps of 970), and
       buffers in the bank channels cover any hold still missing.
     - flow: signoff run pce_engine (slack, hold at FF): +11.4 ps in run r03,
       with the SRAMs clocked 53 ps ahead of the registers at FF.
       flow: flat timing across both levels: hold +11.4 ps at FF in run
       r06.
   * - R10
     - The limits did not hold the outline. A 160 x 230 um partition, or a
       top wider than tall, would have signed off, and a cell ceiling of
       twice the estimate lets synthesis reach three times it.
     - medium
     - Aspect goals were added at both levels, and the die area from 52%
       utilization joins them at RTL freeze. Utilization is measured by the
       floorplan check, because the sign-off figure counts the bounding box.
       The cell ceiling stays at twice the estimate, since it only guards
       against runaway synthesis. The size target is the placed total
       nearest 94,000, set by ``NUM_RULE_BANKS``.
     - signoff goals: partition aspect 1.097 in run r03. flow: floorplan
       checks in CI (``make engine-check``, ``make top-check``): pass at
       commit 094b26e (runs r02 and r04).
   * - R11
     - The key layout was not given, and "slice 6 is the protocol byte"
       only fits a protocol at bits 103:96. A model with the protocol at
       7:0 disagreed with the RTL on every node that selects slice 6.
     - low
     - The key layout is given as a table, with the protocol at 103:96.
     - ``test=priority``, with nodes on every slice 0 to 7: passes in sign-off run r03 at commit 094b26e.
   * - R12
     - A row write accepted on the bus right after ``rst_n`` ends could be
       issued during the 256-cycle table clear, and erased by it or lost
       against it, although its OKAY had been given.
     - high
     - The row scheduler issues no command until the clear has finished in
       every engine, on the same condition that releases ``key_ready``. The
       AXI access waits for it.
     - ``test=both_resets``: a COMMAND written during the clear takes effect,
       which passes in sign-off run r03 at commit 094b26e.
   * - R13
     - The 500 ps output budget of the results and ``key_ready`` seemed to
       leave out the clock insertion delay, so the 470 ps inside looked too
       small.
     - low
     - No change. The port budgets count from the mean clock arrival at the
       registers (``at_mean_arrival`` in the SDC), so insertion delay is not
       part of the 470 ps. The result registers sit in the south band beside
       the result pins.
     - flow: signoff run pce_top (slack), after the clock tree: every
       endpoint, the output ports included, at +165.6 ps or more at SS in
       run r06.
   * - R14
     - IR drop along a partition's M6 straps could be missed at both
       levels. The partition run was fed over whole straps, and the top sees
       only the partition's abstract.
     - medium
     - The M7 strap pitch and offset over the partitions are fixed and
       valid for R0 and MY, and the partition's IR run is fed only at those
       crossings, within the same 0.75%.
     - flow: signoff run pce_engine (ir), fed at the M7 crossings: 0.359%
       against 0.75% in run r03.
   * - R15
     - The layout constraints of both levels time ``scan_en`` as a
       multicycle path (setup 10, hold 9), but nothing stated or tested the
       protocol that this implies, so a tester that changed ``scan_en`` within
       ten ``clk`` edges of a capture could capture a mix of shift and
       functional data.
     - medium
     - The interface states when ``scan_en`` may change and which edge each
       register first sees it at (10 ``clk`` edges, 19 or 20 for
       ``axi_clk`` registers at the top). The scan shift simulation asserts
       it and fails on a change inside the window.
     - own: ``make scan-shift`` at both levels in run r11, and
       ``make scan-shift-cases`` with the two protocol faults it must catch.
   * - E1
     - The ECO's power budget of 4 mW a partition could break the top's
       2.25% IR limit. It was checked by scaling the whole block (2.222%),
       but the ECO's current flows only in the bank channels, where about
       4.9% more current gives about 2.254%.
     - medium
     - The budget is 2.5 mW a partition (2.195% scaled, 2.215% near a bank)
       and a goal of the ECO partition's sign-off (power at most 119.4 mW).
       The ECO top's IR run gives the measured drop.
     - flow: signoff run pce_engine_eco (goals, power) and pce_top_eco
       (ir), not run yet.
   * - E2
     - A rule that software writes with priority 16'hFFFF in bank 0 ties
       with a parity error in bank 3, and the engine returns the rule's
       action, not the error action. The same holds across engines.
     - low
     - No change. 16'hFFFF is reserved for the error result in priority and
       action, and the interface bars software from writing it. Clamping a
       rule's priority would change a lookup result that the frozen build
       defines.
     - none. No bench run writes a reserved priority.
   * - E3
     - The plan did not say which register holds the read word, so a read of
       a failing row might return all ones, and a command slot might report
       an error.
     - low
     - Plan fixed. A read takes its word from the rule read data register
       at edge 11, ahead of the check, and the match register loads only in
       key slots. No logic changed.
     - test=parity reads a failing row back and compares every word.
   * - E4
     - The plan's 350 ps for the tree left out the flop's clock to output,
       the error's fan-out, the wire and the setup, and the OR at the match
       register's input sits in series on every match path.
     - low
     - Plan fixed. The tree path is about 610 ps of 970 ps, and the match
       path had +121.8 ps at SS (run r08), about 30 ps of which the OR takes.
     - flow: signoff run pce_engine_eco (slack), not run yet.
   * - E5
     - The plan said node rows have no spare bit, but bit 243 is unused.
     - low
     - Plan fixed. Node rows are not checked because the requirement
       covers the leaf reads only.
     - none needed.
   * - E6
     - The interface's port tables defined ``result_hit`` as a match and
       ``result_priority`` as the winning rule's, which the error result
       contradicts.
     - low
     - Both tables now give the error result of the ECO build.
     - test=parity checks the error result at the top's ports.
   * - D1
     - The derivative's timing targets sat at or above what the flow repairs
       to. The released flow repairs hold to 15 ps and setup to 10 ps, and
       routing and flat timing took hold to +11.4 ps, so a fresh layout with
       those settings misses +15 ps of hold and +30 ps of setup.
     - high
     - Plan fixed. The compact flows repair setup to 30 ps and hold to 25 ps
       at the top and 30 ps in the partition, where routing took up to 19 ps
       from the repair's estimate on port input wires (run r18). The outline
       allows for the extra hold buffers.
     - signoff run pce_engine_compact and pce_top_compact (goals on setup at
       SS and hold at FF in both modes: +89.1 and +24.9 ps, +109.9 and
       +22.1 ps), and flat timing of the derivative (+89.1 ps, +22.9 ps), run
       r20.
   * - D2
     - The plan strengthened M7 to M9 for IR, but M8 and M9 are already at
       their densest legal grid. The M7 offset over a partition also moves
       with the spine width, so the partition's IR feed points no longer
       matched the top.
     - medium
     - Plan fixed. M7 is the only strap layer that changes, counted in the
       spine's width, and the partition's feed points are generated from the
       derivative top's M7 pitch and spine width.
     - signoff ``ir`` at both levels of the derivative (0.543% and 2.207%,
       run r20), and the top grid's run record r19.
   * - D3
     - The SRAM count left out the 13.0 um node-logic column: 218.7 um are
       needed against a core of 199.8 um in portrait. Node SRAMs in the
       channel between the bank rows block the mouths of the easternmost
       banks' channels.
     - medium
     - Plan fixed. The partition may be square or portrait, and the
       arrangement is chosen from trial placements and a routed trial of the
       narrowest bank channel.
     - run r18 (three arrangements placed and routed, the 17.35 um channel
       adopted), and the derivative's sign-off, run r20.
   * - D4
     - A north band of about 19 um broke the area target once the two
       1.08 um margins and the 2.16 um partition step were counted.
     - low
     - Plan fixed. The band limit is derived with the margins and the step,
       and the floorplan script stops on a die over 221,000 um2.
     - the die-area goal of pce_top_compact (210,869 um2, run r20) and
       ``make top-geometry-faults``, whose stop was seen to fail once when
       taken out (run r19).
   * - D5
     - The derivative kept the ECO's 53.0% utilization, but the requirement
       is 52% and the derivative is a fresh layout.
     - low
     - Plan fixed. The outline is sized for 52% from the derivative's
       measured area inside the locked 43,600 to 45,400 um2, and the measured
       figure is recorded where the maximum stops it.
     - the derivative's floorplan check (52.1% routed in 45,382 um2, the
       largest square under 45,400 um2) and die-area goals, run r20.
   * - M1
     - The nets that the ECO changes already run on held layers: the
       AXI4-Lite wires on M4 to M7 and the staged row down the spine on M3,
       M5 and M7. A net whose pins change is rerouted whole, which destroys
       its M5 to M7 shapes and fails the frozen comparison of M5 to M9.
     - high
     - Plan fixed. The ECO stage lists the layers of every net that gains a
       load before it chooses a spare, and taps each signal on the first of
       its net and the buffered or inverted copies of it whose wire lies on
       M1 to M4. The new branches are routed on M2 to M4 while every other
       net's wires are fixed. The refusal joins at the decode gate's output,
       whose net lies on M1 to M3.
     - the frozen check of pce_top_compact_metal (M5 to M9, V4 to V8, base
       layers, placement, pins and clock tree unchanged, 68 nets rerouted)
       and ``changed_layers.txt`` (M1 to M4 and V1 to V3 changed), run r26,
       whose record lists the changed nets and their layers. In trials on
       earlier bases, table bit 3 ran on M1 to M7 and was tapped at its
       inverter's output, and one staging bit's net reached M5 and was tapped
       at its hold buffer's output.
   * - M2
     - ``test=reserved`` accepted only 16'hFFFE in each field, so a patch that
       left priority bit 12 out of the AND passed it, equivalence proved the
       spare netlist equal to that wrong patch, and a legal rule was refused.
     - medium
     - Plan fixed. For each of the 32 bits the run writes 16'hFFFF with that
       one bit cleared and expects OKAY, the row on read-back and its lookup
       result.
     - ``test=reserved`` (78 refusals, 234 accepted commands) and ``make
       reserved-bench-faults``, which catches the patch without priority
       bit 12 and four other faults of the slave; the metal level's mutants
       (28 of 30, three draws in the new logic over five seeds, all caught).
   * - M3
     - The COMMAND decode's slack in the top's sign-off includes about 38 ps
       of clock reconvergence credit on the AXI4-Lite inputs that a chip run
       with the hand-off views does not get.
     - medium
     - Plan fixed. The ECO's new paths from ``axi_wdata`` are held to +30 ps
       without that credit in the hand-off harness with the chip-level
       AXI4-Lite constraints, and the base's decode slack was read that way
       before the spares were chosen.
     - ``make handoff-axi-compact`` on release 1.1's compact top before the
       spares were chosen (+298.0 ps) and ``make handoff-metal`` on the metal
       ECO top (+95.6 ps from ``axi_wdata[31]`` through the join, +141.3 ps
       with the credit), run r26.
   * - M4
     - The spare group listed a multiplexer, which the kit lacks, and the
       smallest NAND3, NOR3, AOI22 and OAI22 are xp33 cells, which the flow's
       dont-use list excludes. One group offers at most 11 inputs of one type,
       and the staging flops give only QN, so 32 first-level inputs need at
       least three groups.
     - low
     - Plan fixed. The group uses an AO22 and x1 sizes (BUFx2, the smallest
       buffer that the list allows), chosen by query against the list. Six
       groups or more lie within 25 um of the staging registers.
     - the spare checks of both compact floorplan checks (masters, sizes,
       reach, six groups by the staging registers, the held spine section)
       with their planted faults, and the ECO's run record (22 of its 25
       gates in the six groups by the staging registers), run r26.
   * - F1
     - The hand-off SPEF and the Liberty views came from the router's own
       extraction, and the compact top's views were up to 17.7 ps optimistic
       against the sign-off's parasitics.
     - medium
     - Fixed at the cause. The hand-off SPEF of every version is the
       sign-off's own, checked to belong to the same layout, and the views
       are written from it and compared against timing with it.
     - ``make handoff handoff-faults`` (run r28, release 1.2).
   * - F2
     - The compact partition repaired hold at 30 ps because of one input
       (``rst_n`` into the row control's reset register), and the extra 5 ps
       cost about a thousand hold buffers.
     - medium
     - Fixed at the cause. The reset register is placed beside the ``rst_n``
       pin after global placement, so its input wire is short, and hold is
       repaired at 25 ps.
     - run r25: hold buffers 5,656 to 4,906, partition power 118.7 to
       118.2 mW, hold at FF +24.9 to +15.3 ps (now a ``scan_in`` port path),
       flat hold +22.9 to +22.0 ps.
   * - F3
     - The partition's IR feed points (``--first 1.944``) were typed in, and
       nothing checked them against the top's M7.
     - low
     - Fixed. ``make engine-sources-top`` maps the built top's M7 straps and
       M6 to M7 vias into each partition's frame, in all four placements, and
       fails where the committed points or the options disagree; it runs
       before the top's sign-off.
     - ``make engine-sources-top`` on both tops (1,521 VDD and 1,521 VSS
       points at 1.944 and 4.644 um for the compact partition) and ``make
       engine-sources-faults`` (18 planted faults), in CI.
   * - F4
     - A stage stamp named the partition database by its absolute path, so two
       clones on one build folder disagreed and one restarted the other's
       stages.
     - low
     - Fixed. Paths in a stamp's settings count from the project and the build
       folder.
     - ``make stamp-paths-check`` in CI: two checkouts linked to one build
       folder write the same stamps, and a planted stamp with absolute paths
       restarts the compact top's clock-latency stage.
   * - P1
     - The power target took the SRAMs at the limits' 66.0 mW alone, but the
       sign-off also charges the SRAM models' 1.345 pJ a clock edge and
       128.9 uW of leakage, 39.5 mW for the fourteen, so the target asked
       for half the logic's power.
     - high
     - Each SRAM clock is gated with the enable of its ``ce_in``, and the
       partition is measured at the line rate (at most 100.0 mW, the top
       405.0 mW) as well as at the sustained workload (117.0 and 473.0 mW).
     - the project's power analysis at both workloads, matched to the
       sign-off's figure within 1% (runs r29 and r35: 97.76 and 394.13 mW at
       line rate); the sign-off's power goals of both levels (runs r30 and
       r35; the partition's 117.0 mW is pending at 117.13 mW, run r34).
   * - P2
     - A shallower partition tree would shorten the block's insertion delay,
       so a chip closed on release 1.2's views could not swap in the
       revision without rebalancing its clock.
     - medium
     - The top's view arcs from ``clk`` and ``axi_clk`` stay within 5 ps of
       the compact top's at SS and FF, with any difference made up at the
       top's clock root.
     - the revision's top views against release 1.2's compact top views
       (``flow/handoff/compare_views.py``, the check of ``make
       handoff-dropin``), runs r35 and r36: not met, 968 of 1,044 arcs over 5 ps at SS and 896
       at FF. Two
       more attempts in run r37: one delay at the clock root leaves 822 of
       960 arcs over 5 ps at SS, and the metal top's layout with the
       revision's partitions 18 of 1,044, all scan and clock tree arcs that
       reach into the partitions (not taken). Open.
   * - P3
     - Sizing recovery to 40 ps would count the top's 45 ps of clock
       reconvergence credit on the AXI4-Lite inputs, about -5 ps in a chip
       run with the views.
     - medium
     - Every AXI4-Lite input of the top is held to 30 ps without the credit
       in the hand-off harness. The top keeps the compact top's settings and
       runs no sizing recovery.
     - ``make handoff-lowpower``, every AXI4-Lite input: the worst +195.6 ps
       without the credit (``axi_wdata[0]``), run r35.
   * - P4
     - The sign-off's equivalence compares the netlist with the patched RTL
       only, so a power patch that drops function passes it.
     - medium
     - The locked bench and ``test=linerate`` run on both versions, and a
       check at each SRAM fails when a read data register loads without a
       macro clock edge, ``ce_in`` high and the presented address at the
       edge before. The sign-off does not let a bench reach inside the
       design, so the check is the project's own run of the bench.
     - ``make sram-read-check`` (12 runs, 56 SRAMs read) and ``make
       sram-read-check-faults`` (the gate enabled by the key valid alone and
       three more faults caught); ``make linerate-bench`` on both trees.
   * - P5
     - The flow's own power estimate reads no switching activity, so it
       credits hold buffers removed from port paths that never switch.
     - low
     - Each idea is judged with the sign-off's power on that layout and the
       bench's activity.
     - runs r31 to r34, each trial's sign-off power on the sustained
       workload, with its split by group.
   * - G1
     - The README had grown to 471 lines with three pictures and a section
       per release, its picture release 1.0's partition.
     - low
     - The README keeps the design, one picture of the latest release, one
       table of targets for every version, what is closed and open, and how
       to build and test. Each release's story moves to the release notes.
     - README and the Hackmanite-PCE release notes.
   * - G2
     - The spine's held section was a setting derived from one run's
       congestion peak, not a query of the level's own global route.
     - low
     - The low-power top routes its placement globally after global
       placement, finds the spine's fullest row of gcells, holds 15 um either
       side of it clear of spare groups and records it, and the floorplan
       check reads that record.
     - ``make VARIANT=lowpower top-check`` (held section 287.7 to 317.7 um,
       peak 72% at 302.7 um) and the planted group moved into it among the
       top floorplan faults.

The reviews also worked through these parts of the plan and found them sound:
the 16-cycle latency against 18 and one key per cycle, the write ordering
against lookups at every table, one command in flight, the node and rule row
fields, base plus index addressing, the merge order, the SRAM area of
14,348 um2, the 188 um partition at 52% and the top of about 420 x 460 um
(all at 4 banks, before the bank count was set to 6), the 464 partition pins
on the spine edge, the keep-out inside the south band and clear of the result
pins, the compare, address, fan-out and
merge stage budgets, the routing layers, and the clocks, uncertainties and
port budgets of the top.
