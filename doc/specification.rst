Hackmanite-PCE specification
============================

Hackmanite-PCE is the packet classification engine of a line card's forwarding
ASIC. It takes one IPv4 five-tuple key per cycle from the parser, finds the
highest-priority access control rule that matches it, and returns that rule's
priority and action with the key's tag. The ASIC has four copies of the block,
one for each 400 Gb/s pipe. Each copy runs at 1.0 GHz in ASAP7.

The block contains four engine partitions (``pce_engine``) and the spine, which
is the logic of the top level (``pce_top``). Every engine holds a quarter of
the rules and searches each key. The spine feeds the keys to the engines,
merges their four answers by priority, and gives software access to all
table rows over AXI4-Lite.

What you see at the ports and registers is defined in the *Hackmanite-PCE
interface*, and is not repeated here. Figures in this document are estimates
from the libraries and the macro views unless a run is named.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 42 30

   * - level
     - module
     - instances
     - SRAMs
   * - partition
     - ``pce_engine``
     - ``u_engine_nw`` (engine 0, R0), ``u_engine_ne`` (engine 1, MY),
       ``u_engine_sw`` (engine 2, R0), ``u_engine_se`` (engine 3, MY)
     - 2 + 2 x ``NUM_RULE_BANKS`` each, 14 at 6 banks
   * - top
     - ``pce_top``
     - the spine and the four partitions
     - none of its own

``NUM_RULE_BANKS`` is 6, so each engine holds 1,536 rules and the block 56
SRAMs (see Rule bank count). The partition is hardened once and placed four
times, so all four engines are the same netlist and layout.

Lookup
------

Each engine classifies a key by walking a three-level boundary-cutting tree.
The root node is held in registers. Its answer selects one node of level 1
(16 nodes), which selects one node of level 2 (64 nodes), which selects a
bucket row. That row is read from every rule bank at once, and each bank
contributes one rule to the bucket. The rules are matched as ternary value and
mask, and the engine keeps the valid match with the highest priority. The spine
then keeps the best of the four engines.

A node compares one 16-bit slice of the key with up to 15 boundaries in
parallel. The number of boundaries at or below the slice is the child index,
and the child row is the node's base plus that index. The field layouts, the
slice numbering, the match rule and the tie order are given in the *Hackmanite-PCE
interface*, sections Key layout, Lookup and Row formats. They are not repeated
here.

Lookup pipeline
---------------

Each stage ends in a register. Partition inputs go straight into a
register and partition outputs come from one, and the spine registers
both sides of each partition port. Because of this, one set of partition port
budgets holds in all four placements (see Partition ports and budgets).

Each row of the table names the register loaded at rising edge n, counted
from the edge that accepts the key (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - edge
     - place
     - register loaded
   * - 0
     - spine, north band
     - Ingress register: key, tag and valid. A row command takes this slot
       instead of a key.
   * - 1
     - spine, each latitude
     - Fan-out register between the two partitions of the latitude.
   * - 2
     - partition
     - Port register. A row write's data is captured here in a separate
       gated register.
   * - 3
     - partition
     - Root compare: slice select and 15 boundary compares, stored as a
       15-bit thermometer.
   * - 4
     - partition
     - Child index plus base gives the level-1 row, sampled by the level-1
       SRAM.
   * - 5
     - partition
     - Level-1 read data register (256 bits).
   * - 6
     - partition
     - Level-1 compare, thermometer register.
   * - 7
     - partition
     - Level-2 row, sampled by the level-2 SRAM.
   * - 8
     - partition
     - Level-2 read data register.
   * - 9
     - partition
     - Level-2 compare, thermometer register.
   * - 10
     - partition
     - Bucket row, sampled by the lo and hi SRAMs of all rule banks.
   * - 11
     - partition
     - Rule read data registers, 256 bits per bank.
   * - 12
     - partition
     - Ternary match in each bank, with the bank's hit, priority and action.
   * - 13
     - partition
     - Best bank by priority, into the partition's result port register.
   * - 14
     - spine, each latitude
     - Capture register for each partition's result and read return.
   * - 15
     - spine, each latitude
     - West/east merge of the two partitions.
   * - 16
     - spine, south band
     - North/south merge into the output register at the result pins.

The latency is therefore L = 16 cycles, two under the limit of 18. The tag and
the valid bit travel beside the lookup in a 16-stage delay line down the spine,
and join the merged result at edge 16. No stage stalls, because results have
no backpressure, so the block takes one key per cycle, except in the cycles
used by row commands.

A partition port register samples a key at edge E = 2 and its result port
register holds the answer after edge E + 11 = 13, as the *Hackmanite-PCE
interface* states for the partition.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 26 12 22 22

   * - table
     - memory
     - rows used
     - wrapper
     - size (um)
   * - root node
     - 256 flip-flops
     - 1
     - none
     -
   * - level 1
     - one ``fakeram7_64x256``
     - 16 of 64
     - ``pce_sram_64x256``
     - 33.25 x 46.80
   * - level 2
     - one ``fakeram7_64x256``
     - 64
     - ``pce_sram_64x256``
     - 33.25 x 46.80
   * - rule bank b
     - two ``fakeram_256x128`` (lo holds row bits 127:0, hi bits 255:128)
     - 256
     - ``pce_sram_256x128``
     - 16.72 x 84.00 each

The SRAMs are reached only through their wrappers, so the macro can change
without touching the engine. Their signal pins are all on the left edge of the
macro, on M4. Rows 16 to 63 of the level-1 SRAM exist but are never addressed
by a lookup, and the interface does not map them.

The SRAM views are typical only. Their clock-to-output of 218 ps and their
setup and hold of 50 ps are taken 10% worse at all corners (240 ps, and 55 ps
each), which is also how sign-off times instances that have only a typical
view.

Row access
----------

Software reaches the rows through the register map in the *Hackmanite-PCE
interface*, section Register map. This section describes the path a command
takes.

1. The AXI4-Lite slave in the north band (``axi_clk``) collects the row in
   the staging registers. A write to COMMAND, or a read of the row window,
   loads the command fields and flips the request toggle.
2. The row scheduler (``clk``, north band) sees the request differ from its
   acknowledge toggle. It holds ``key_ready`` low for one cycle and puts the
   command into the ingress register in place of a key.
3. The command rides the key's slot through the fan-out register to the
   partition port of the engine it names. There the partition stores the
   write data in its gated write data register, and carries only the command
   fields down the pipeline.
4. Each table is written or read at the edge at which a key in the same slot
   would read it. The root register is written at edge 3, the level-1 SRAM
   at edge 4, the level-2 SRAM at edge 7 and the rule banks at edge 10. A
   read selects its 32-bit word and leaves on ``row_rvalid`` and ``row_rdata``
   after edge 13.
5. The spine captures each return at edge 14, ANDs each word with its
   ``row_rvalid`` and ORs the pair of its latitude at edge 15, and ORs the
   two latitudes into the return register in the north band at edge 16.
6. At edge 16 the scheduler flips the acknowledge toggle. The slave sees it
   on its next edge and gives the response.

The masking in step 5 is needed because the capture registers are clock-gated
and keep their last word. Without it, a read of one engine would be ORed with
an older read of the other engine of the same latitude.

The command fields, the staged row and the two toggles are held levels, and
each side reads the other only while the levels are stable. No one-cycle pulse
crosses between the clocks, because the AXI side sees only one ``clk``
edge in two. Both clocks come from one source, so each path between them is
an ordinary timed path of one ``clk`` period, and no exception is needed.

Only one command is in flight. The scheduler takes the next command only after
the acknowledge, and the slave takes the next request only after the response.
Since a command uses the slot of one key, a write is atomic for the
lookups around it. A key ahead of the slot reads the old row at each level
and a key behind it reads the new row. The outcome of each collision case is
listed in the *Hackmanite-PCE interface*, section Ordering and collisions.

The table clear after ``rst_n`` uses the same write ports. No row command is
issued until the clear has finished in every engine. The engines have no port
for this, so the spine counts the clear itself, from the same reset edge, and
releases the commands and ``key_ready`` on one condition. A command written
during the clear is accepted on the bus and waits in the crossing, so the
clear cannot erase it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - clock
     - source
     - period
     - modes
   * - ``clk``
     - port ``clk``
     - 1.0 ns (func), 10.0 ns (shift)
     - func, shift
   * - ``axi_clk``
     - clock gate on ``clk`` in the north band, passing every second rising
       edge
     - 2.0 ns
     - func

In the SDC, ``axi_clk`` is a generated clock at the output of the gate, with
edges 1, 2 and 5 of ``clk``. It is high for the first half of one ``clk``
cycle in two.

The outside AXI4-Lite master runs on the chip's own 500 MHz clock, so you must
tell the block which ``clk`` edges are AXI edges. The chip drives
``clk_axi_phase`` high in each ``clk`` cycle that ends on a rising edge of the
AXI clock, so the input alternates. The divider registers it. The registered
phase is high in the cycle that follows an AXI edge, which ends on an edge
that is not one, so the gate is enabled by its complement. The gate then
passes the edges on which the master's clock rises, whatever cycle a
reset was released in. The divider has no reset. It runs through both resets,
and in four-state simulation it is known one edge after power-up because its
input is. The AXI port budgets count from ``axi_clk``.

Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and all
clock gates pass all edges, because the test enable of each gate is tied to
``scan_en``. ``axi_clk`` is then not created, and the AXI-domain registers run
on ``clk`` at 100 MHz like the rest.

Resets
------

Each clock domain has its own synchronous, active-low reset. Edge A is the
first ``clk`` edge that samples ``rst_n`` low, and edge B the first that
samples it high again.

No port accepts a transfer while the logic behind it is in reset. A port
stops accepting before the reset reaches the logic behind it, and accepts
again only after that logic has left reset. An AXI4-Lite transfer that
still meets the reset on its handshake edge is refused with SLVERR, never
dropped in silence. A key accepted on edge A is discarded with the keys in
flight.

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` is sampled by the reset register in the north band. From there it
resets the spine directly, and reaches each engine through a register at its
latitude and the partition's port register. The spine's registers are reset
at edge A + 1 and later, and the engines' at edge A + 3 and later.

* ``key_ready`` is low after edge A, so edge A is the last edge that can
  accept a key. The ingress is reset one edge later. A result that is in the
  output register after edge A is given. Every later result of a key accepted
  before the reset is dropped, and ``result_valid`` is low after edge A + 1.
* The AXI4-Lite channel state, except the write/read arbitration, is not
  reset, so the outside master, which is not in reset, always gets an
  answer. The slave's readies are low from the first ``axi_clk`` edge at
  which it sees the core reset. A request whose handshake falls on that same
  edge changes nothing and is answered with SLVERR. A row command that is
  outstanding is answered with SLVERR, and its row may or may not have been
  written.
* Both ends of the command crossing (the request and acknowledge toggles, the
  command fields and the staging registers) are reset together, so a
  half-finished command cannot be seen again after the reset.
* After edge B every engine clears every row of every table, the root
  included, one row per cycle for 256 cycles. ``key_ready`` rises no earlier
  than the clear has finished in all engines, and no later than edge
  B + 264. Row commands wait for the same condition.

``axi_aresetn`` alone
~~~~~~~~~~~~~~~~~~~~~

``axi_aresetn`` resets the channel registers of the slave: the ready and valid
signals, the response registers and the write/read arbitration. The staging
registers, COMMAND and both toggles keep their values, and the core domain,
lookups included, runs on undisturbed. A command that was already issued
completes in the core. After release, the slave holds its readies low until
the acknowledge equals the request, and drops that one response. A new command
can therefore not be mistaken for the old one.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last long enough to clear the clocks, pipelines and handshakes
behind it, from any start state.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``rst_n`` must cover
     - ``clk`` cycles
   * - the reset pipeline to the deepest register (reset register, latitude
       register, partition port register)
     - 3
   * - the lookup pipeline: a stage may be cleared by the empty slots that
       follow the last key rather than by its own reset, so the 16 stages
       must drain before any register leaves reset
     - 16
   * - ``axi_clk``: the divider is known one edge after power-up, and the
       crossing registers in the AXI domain must then see the reset on at
       least one ``axi_clk`` edge, which comes at most 2 edges later
     - 3
   * - total
     - 22
   * - specified minimum
     - 32

The 10 spare cycles let the reset pipeline gain registers in the layout
without a change to the contract.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``axi_aresetn`` must cover
     - ``axi_clk`` cycles
   * - the channel registers, which reset on the first edge that samples it
     - 1
   * - the five channel handshakes: each valid and ready shows its reset
       value for one full cycle, so the master and the slave see each other
       idle before release
     - 1
   * - total
     - 2
   * - specified minimum
     - 8

The 6 spare cycles leave room for a reset register on the input and for the
master's own reset sequence. A row command in flight is not part of the
count, because the slave waits for its acknowledge after release.

Both resets may be asserted apart or together, in any order and in any cycle,
including each cycle of a command crossing between the clocks.

Partition ports and budgets
---------------------------

The partition has 464 pins, all on its spine edge (east in R0) on M4, with the
clock pin in the middle of the edge:

====================================================  ====
group                                                 pins
====================================================  ====
``key_valid``, ``key_data``                            105
``row_valid`` to ``row_wdata``                         273
``row_rvalid``, ``row_rdata``                           33
``result_valid``, ``result_hit``, priority, action      34
``scan_en``, ``scan_in``, ``scan_out``                  17
``clk``, ``rst_n``                                       2
total                                                  464
====================================================  ====

The 202 um edge gives 202 / 0.048 = 4,208 M4 tracks, about 9 tracks for each
pin. The pins keep one north-to-south order in R0 and MY. From north to south
it is: the read return, the scan inputs and ``rst_n``, the key, the row
command, the write data around the clock pin, then the results and the scan
outputs at the south end. The read return sits at the north end and the
results at the south end so that, in both rows of partitions, the long spine
paths (fan-out, read return and merge) are each about 250 um. With the read
return beside the results instead, the south partitions' return would cross
about 420 um of spine in one cycle.

The budgets below count from the mean clock arrival at the registers, and the
spine's port registers sit next to the pins in the spine. Each side of a port
is one register and at most 18 um of spine wire, the same in all placements,
so one set of budgets holds for R0 and MY.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - partition pins
     - budget
     - derivation at SS
   * - inputs, max
     - 200 ps
     - spine scan flop 100 ps + BUFx4 and wire about 50 ps + 30 ps for the
       spine register's clock against the mean = 180 ps
   * - inputs, min
     - 0 ps
     - FF flop and buffer about 45 ps, less 30 ps of clock, stays above 0
   * - outputs, max
     - 150 ps
     - BUFx4 and wire about 50 ps + spine register setup about 35 ps + 30 ps
       of clock = 115 ps
   * - outputs, min
     - -20 ps
     - the spine register's hold and clock allowance, less the buffer, need
       about 13 ps after the edge

This leaves 970 - 200 = 770 ps from an input pin to its port register, and
970 - 150 = 820 ps from an output register to its pin, where 970 ps is the
period less the 30 ps setup uncertainty.

At the top, the port budgets are these (drivers BUFx4, loads 5 fF):

.. list-table::
   :header-rows: 1
   :widths: 42 20 38

   * - ports
     - delay
     - left inside, after 30 ps
   * - ``key_valid``, ``key_data``, ``key_tag`` (in)
     - 450 ps
     - 520 ps to the ingress register
   * - ``key_ready``, ``result_*`` (out)
     - 500 ps
     - 470 ps from the register
   * - ``axi_*``, both ways, against ``axi_clk``
     - 1.0 ns
     - 970 ps
   * - ``rst_n``, ``clk_axi_phase``, scan (func)
     - 500 ps
     - 470 ps
   * - every port in ``shift``
     - 2.0 ns of 10 ns
     - 7,970 ps

Because the budgets count from the mean arrival (``at_mean_arrival`` in the
SDC), the clock insertion delay is not part of the 470 ps. The result registers
sit in the south band beside the result pins and ``key_ready``'s register in
the north band beside its pin.

Floorplan
---------

Partition
~~~~~~~~~

The core area follows from the SRAMs, sized from their LEF views, and the
cells.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - each (um2)
     - per engine (um2)
   * - 2 x ``fakeram7_64x256``, 33.25 x 46.80 um
     - 1,556.1
     - 3,112.2
   * - 12 x ``fakeram_256x128``, 16.72 x 84.00 um
     - 1,404.5
     - 16,853.8
   * - SRAMs at 6 banks
     -
     - 19,966
   * - cells: about 10,700 at about 0.2 um2, with taps and buffers
     -
     - about 2,700

At 52% utilization the core is (19,966 + 2,700) / 0.52 = 43,588 um2.

The data enter on the east edge and flow west. In R0, from east to west:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - column
     - width
     - contents
   * - port strip
     - about 16 um
     - port registers, the write data register, the result port register
   * - node SRAMs
     - 33.25 um
     - level 1 in the north half and level 2 in the south half, R0, so their
       pin edges face west
   * - node logic
     - about 10 um
     - the compare logic in front of the node SRAM pins
   * - rule banks
     - 3 x 53.44 um
     - three banks side by side in the north half and three in the south half
   * - total
     - about 219 um
     - 16 + 33.25 + 10 + 160.3 = 219.6

Each bank is lo, channel and hi: 16.72 + 20 + 16.72 = 53.44 um wide. The lo
SRAM is placed MY and the hi SRAM R0, so both pin edges face the 20 um channel
between them. The channel holds the bank's read data register and its ternary
match. Its width is set by the wiring of the 2 x 267 SRAM pins, not by cell
area.

The columns set the width, and the utilization then sets the height:
43,588 / 219 = 199 um. The banks are 84 um tall and stand against the north
and south edges, so the two rows take 168 um and leave a channel of about
31 um between them. That channel holds the root node, the compare stages and
the bucket address, which it carries west to the six bank channels. The core
is therefore about 219 x 200 um. With a margin of about 1 um at each edge the
outline is about 221 x 202 um, an aspect of 1.09, near the edge of the
sign-off goal of 0.9 to 1.1. More cell area adds height and brings the
partition nearer square. Less cell area cannot take height away without
breaking the aspect goal, so the utilization then falls a little below 52%.
The outline is fixed at RTL freeze from the measured cell area.

Measured at 6 banks: 10,231 cells after synthesis and 16,137 placed cells
(2,633 um2 without fill and taps) at 52.3% utilization, in sign-off run r06.

The partition routes signals on M2 to M6.

Compact partition
~~~~~~~~~~~~~~~~~

The compact derivative (``pce_engine_compact``) holds the same SRAMs and the
parity ECO's logic in a square die of 213.03 x 213.03 um. Its core lies
1.08 um inside each edge and is 210.87 um square, 3,905 sites by 781 rows, or
44,466 um2.

The outline follows from the routed area. The SRAMs take 19,966 um2 and the
cells, taps left out, about 3,190 um2, so 52% utilization needs a core of
about 44,530 um2 and a die of about 45,440 um2. That is over the outline's
limit of 45,400 um2, so the die is the largest square on the site grid below
it, and the routed layout fills 52.1% of the core.

The released arrangement needs 218.7 um of width, 7.8 um more than the core.
The node SRAMs, the node-logic column and the port strip keep about their
released widths, and the three bank channels give up the difference. In R0,
from east to west:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - column
     - width
     - contents
   * - port strip
     - 10.06 um
     - port registers, the write data register, the result port register
   * - node SRAMs
     - 33.25 um
     - level 1 in the north half and level 2 in the south half, R0, so their
       pin edges face west
   * - node logic
     - 12.98 um
     - the compare logic in front of the node SRAM pins
   * - rule banks
     - 154.58 um
     - three banks of 16.72 + 17.35 + 16.72 um side by side, about 1.1 um
       apart, in the north half and three in the south half
   * - total
     - 210.87 um
     - 10.06 + 33.25 + 12.98 + 154.58

The bank rows take 2 x 84 = 168 um of the height and leave a channel of
42.87 um between them for the root node, the compare stages and the bucket
address, 12 um more than in the released partition. The node SRAMs are centred
at 28% and 72% of the core height. The 464 pins stay on the east edge on M4,
in the released order with ``clk`` in the middle of the edge.

A bank channel is sized by its wiring, not its cells. About 740 cells fill 11%
of the 17.35 um channel, and its vertical wiring is about as long as in a
20 um channel. In run r18 the channel of bank 4 holds about 10,000 um each of
M3 and M5 wire, which uses 25% of the M3 tracks and 34% of the M5 tracks, and
the partition routed without violations. You can set the channel and the
node-logic column with ``BANK_CHANNEL`` and ``NODE_COLUMN`` in
``flow/pce_engine_compact/config.mk``, and the SRAM placement stops with an
error if the node SRAMs no longer fit inside the core.

The register clock tree of the square outline comes out deeper than the
released one, so the SRAM clocks would lead the registers by about 120 ps at
SS instead of 80 ps. The compact flow therefore delays the SRAM tree at its
root until the lead is back at the planned figure (81.2 ps at SS and 52.8 ps
at FF in run r18), and repairs hold to 30 ps because routing takes up to
19 ps from the repair's estimate on long port input wires.

A portrait outline of 201.96 x 224.37 um with 13.52 um bank channels, and the
square with the released 20 um channels and a 5 um node-logic column, were
also routed without violations in run r18. The portrait missed the hold target
at FF on its port inputs at every hold margin tried, and the narrow node-logic
column gathered the global-route overflow in front of the node SRAM pins.

Measured in run r18 by the sign-off slack check: +89.1 ps of setup at SS and
+24.9 ps of hold at FF. The bucket address has +125.5 ps by the routing's own
extraction, and the global route leaves 23 gcell edges of overflow, which
detailed routing clears. No SLVT cells are used.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - region
     - size
     - contents
   * - north band
     - 36 um tall
     - AXI4-Lite slave, staging registers, row scheduler, key ingress, reset
       register, clock divider, under the north pins
   * - partitions
     - about 221 x 202 um each
     - two columns of two, nw and sw in R0 west of the spine, ne and se in
       MY east of it
   * - spine
     - 36 um wide
     - fan-out, capture and merge registers of each latitude, the tag delay
       line and the clock trunk
   * - channel
     - at most 12 um
     - between the north and south partitions
   * - south band
     - 36 um tall
     - final merge and output registers, with the result pins in the spine's
       width on the south edge

The width is 2 x 221 + 36 = 478 um, plus a margin of about 1 um at the west
and east edges, about 480 um. The height is 36 + 202 + 12 + 202 + 36 = 488 um
at the widest channel, plus the same margins. The top is taller than wide, but
only by about 2% (488 / 480 = 1.02), against the goal of at least 1.01,
because the partition is wider than tall. If the partition grows wider, height
must be added in the bands. The floorplan is symmetric about the spine's
centre line.

The spine's width is set by wiring, not cells. At the busiest cross-section,
between the north band and the south latitude, about 470 signals run along it:
the key and row command with its 256-bit write data down, the tag line, the
north latitude's merged result down and the south latitude's read return up.
In 36 um, M3, M5 and M7 give 1,000 + 750 + 562 = 2,312 vertical tracks, so
these take about a fifth of them before the power straps. The spine's cells
are a few percent of its area.

The chip's sensor grid places a process and thermal monitor on the south edge.
Its keep-out is a 20 x 20 um box for cells and for M1 to M7. Its east edge
lies 35 um west of the spine's west edge and it rises 20 um from the south
edge. With the spine's west edge at about 1 + 221 = 222 um, the box spans
x = 167 to 187 um and y = 0 to 20 um. It lies wholly inside the south band,
16 um below the south-west partition, and 35 um clear of the result pins.
Power on M8 and M9 may cross it.

The top routes signals on M2 to M7.

.. figure:: images/pce_top_routed.png

   The routed top of the ``make signoff`` run at commit f012b56, drawn by ``make top-routed-picture``.
   Each partition is its abstract, an M6 obstruction crossed by its M6 supply pins, and the clock trunk is yellow.

Stage timing
------------

The budget of a stage is 1,000 ps less 30 ps of setup uncertainty, which
leaves 970 ps. The figures are estimates at SS (0.63 V, 100 C) with scan
flops, taking a scan flop's clock-to-output as about 100 ps and the SRAMs at
their derated 240 ps and 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 50 13 13

   * - stage
     - path
     - estimate
     - margin
   * - node compare (edges 3, 6, 9)
     - read data register 100 ps, 7:1 slice select, 16-bit compare, setup
     - 650 ps
     - 320 ps
   * - bucket address (edge 10)
     - thermometer register 100 ps, index encode, 8-bit add, command mux,
       wire to the SRAM pins of all banks, 55 ps setup, 80 ps clock advance
     - 790 ps
     - 180 ps
   * - north/south merge (edge 16)
     - W/E merge register, priority compare and select, about 220 um of
       spine to the output register (4 banks)
     - 730 ps
     - 240 ps

The bucket address is the worst stage inside the partition. After the flop,
the setup and the clock advance, 790 - 100 - 55 - 80 = 555 ps is left for the
encode, the add, the mux and the wire. The estimate was made for 4 banks,
whose channels lie within about 110 um of the node logic. At 6 banks the wire
also reaches a third column of banks, about 53 um further west, and drives 12
SRAMs instead of 8, which takes part of the 180 ps margin. The level-1 and
level-2 address stages have the same logic with a shorter wire.

The merge estimate was also made for 4 banks. With the taller partitions of 6
banks its wire grows to about 250 um, and the extra 30 um of buffered wire
comes out of its 240 ps margin. The fan-out (edge 1) and the read return
(edge 16) cross about the same length of spine as the merge but carry no
compare, so they fit within its estimate.

The SRAM read stages (edges 5, 8 and 11) take 240 ps, less the 80 ps by which
the SRAM clock leads, plus a short wire into a register beside the pins.

Placed timing of ``pce_engine`` at SS, with scan flops, clock gates, 5% OCV and
30 ps uncertainty, must reach within 5% of the period (50 ps) before the RTL is
frozen.

Measured in run r06: the worst setup slack at SS is +52.4 ps in the partition
(the level-1 node compare, from the slice select bits) and +165.6 ps in the spine, and flat timing across
both levels gives +52.4 ps of setup at SS and +11.4 ps of hold at FF.

Clock tree
----------

The clock pin is on the north edge at the spine. The trunk runs down the
spine to its middle, at the channel between the north and south partitions,
about 245 um. There it branches north and south with equal length. Each branch
runs about 105 um to the height of the partition clock pins, which sit in the
middle of each partition's spine edge, and 18 um east or west to the pins. The
same branches feed the spine registers of their half, the north band and the
south band.

The top's tree counts each partition's internal insertion delay, from its timing
views, as part of the sink at its clock pin. Spine and partition registers then
see the same mean arrival, and the registers on port paths stay within 30 ps
of it. ``axi_clk`` is a branch of the same tree through its gate, so it is
balanced with ``clk``.

The SRAM clock pins are taken from an earlier point of the partition's tree
so that they lead the registers around them. The lead is sized at FF, where
the hold is hardest. There the SRAM needs its 55 ps hold plus 8 ps of
uncertainty, 63 ps, and a clock buffer's delay is about 0.55 times its delay
at SS. A lead of about 45 ps at FF, which is about 45 / 0.55 = 80 ps at SS, leaves
63 - 45 = 18 ps that the launching flop's clock-to-output covers when it
drives an SRAM input directly. The 80 ps at SS is paid by the address stages
and is part of their estimate above. Any hold still missing at an SRAM pin,
including the 4 to 6 ps that flat timing adds, is met by buffers in the bank
channel in front of it.

SLVT cells stay at or below 32% of the cells, counted per level and for the
block.

Power grid and IR drop
----------------------

The partition's grid has M1 and M2 rails and M5 and M6 straps, and its supply
pins are the M6 straps. The top's spine and bands carry the same rails and
straps. The top adds M7 straps over the whole die, which join the partition
pins where they cross them, and distributes power on M8 and M9.

The static IR budget of 3% per rail is shared between the levels, because
their drops add. The top carries the whole block's current from the bumps, so
it takes the larger share.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - level
     - share
     - at 0.70 V (typical)
   * - partition
     - 0.75%
     - 5.25 mV
   * - top
     - 2.25%
     - 15.75 mV
   * - block
     - 3.00%
     - 21.0 mV

The SRAM power estimates are 3 mW per ``fakeram7_64x256`` and 5 mW per
``fakeram_256x128``. At 6 banks that is 2 x 3 + 12 x 5 = 66 mW per engine
and 264 mW for the block, before the cells.

The top's feed points model the chip's bumps. Each rail has bumps on a
50 um grid, about 90 per rail over the die, and each bump is a set of
feed points spread over a 16 um pad on M9, not a whole strap.

The partition's IR run is fed only where the top's M7 straps cross its M6
straps, so that a drop along an M6 strap between crossings is counted inside
the partition's 0.75%. The M7 straps have one pitch (5.4 um per rail) and are
symmetric about the spine's centre line, with a VDD strap on that line. An MY
partition is the mirror of an R0 partition about the same line, so all four
partitions see the same crossings in their local coordinates. One set of feed
points therefore holds for R0 and MY.

Measured in run r06: 0.359% in the partition and 2.149% at the top. Both
rest on the SRAM power estimates.

Scan
----

Scan is full. Flip-flops are swapped to scan flops after the floorplan and
stitched by location after global placement, into 8 chains in each partition
and 8 segments in the spine. Top chain k starts at ``scan_in[k]`` on the north
edge, runs through spine segment k, then through chain k of nw, ne, sw and se
in that order, and ends at ``scan_out[k]`` on the south edge. Because the
partition is one layout, its chain k is the same in all four instances.

In ``shift`` the chains run at 100 MHz. There is one clock, since ``axi_clk``
is replaced by ``clk``, so no lock-up latches are needed. Hold between chain
segments is met by buffers.

Measured in run r06: 520 or 521 flops in each partition chain, and 18,611
flops on the top's 8 chains in all, through which the scan shift simulation
passes.

Clock gating
------------

Every clock gate is an instance of ``pce_clock_gate``, which wraps an ICG cell,
and its test enable is tied to ``scan_en``. Gates are placed on:

* the root node register,
* the write data register of each partition and the staging registers,
* the data registers of each pipeline stage, enabled by that stage's valid,
  and the SRAM read data registers, enabled by a valid key or a row read,
* ``axi_clk`` itself, in the clock divider.

Valid bits and control state are not gated. A gated register that is reset
(the staging registers) has its gate opened during the reset, because the
reset is synchronous.

Rule bank count
---------------

``NUM_RULE_BANKS`` sets the rule banks of each engine, within 3 to 6. It was
4 until the first synthesis was counted, and was then set to bring the placed
total of the block nearest 94,000 cells. Each bank adds 256 rule slots to each
engine at the same key rate, and two ``fakeram_256x128``.

The first synthesis of ``pce_engine`` at 4 banks counted 8,680 cells, 3,565 of
them flops, against the 21,000 planned, and each bank adds about 1,000 cells.
Even 6 banks leave the block far below 94,000 cells, so 6 is the value that
comes nearest, and it is the value of the build. The size target is not met.
No logic is added to reach it.

.. list-table::
   :header-rows: 1

   * - banks
     - rules per engine
     - SRAMs per engine
     - SRAMs in the block
     - SRAM area per engine (um2)
   * - 3
     - 768
     - 8
     - 32
     - 11,539
   * - 4
     - 1,024
     - 10
     - 40
     - 14,348
   * - 5
     - 1,280
     - 12
     - 48
     - 17,157
   * - 6
     - 1,536
     - 14
     - 56
     - 19,966

The planned size below replaces the requirements' estimate, which was made
before the first synthesis and at 4 banks. Its figures were measured in run
r06 at ``NUM_RULE_BANKS = 6``.

.. list-table::
   :header-rows: 1

   * - level
     - requirements' estimate
     - planned, 6 banks
   * - ``pce_engine``, each
     - 21,000 cells, 10 SRAMs
     - 10,231 cells synthesized, 16,137 placed, 14 SRAMs
   * - ``pce_top`` spine
     - 10,000 cells
     - 4,398 cells synthesized, 8,191 placed, no SRAM
   * - block (four partitions and the spine)
     - about 94,000 cells, 40 SRAMs
     - 72,739 placed cells, 56 SRAMs

The placed counts include tap cells, the clock tree, the scan ports' buffers
and the timing and hold repair. The function needs fewer cells than estimated
because every table row, node and rule alike, is in SRAM and only the root
node is in registers. What remains is the pipeline between the SRAMs, in
which most cells are flops (3,565 of 8,680 at 4 banks), and the compares. In
ASAP7 the complex cells (AOI, OAI, XNOR) take several inputs each, so the
boundary compares and the ternary matches need few cells for their width. The
gap to 94,000
cells stays open in the sign-off's pending list, because no logic is added to
reach a size.

Parity ECO
----------

After sign-off, the leaf reads check the even parity that software writes into
the spare bit of each rule half (bit 127 over bits 126:0, bit 255 over bits
254:128). The check is an ECO inside the partition. It keeps the outline, the
pins and the macro placement, and the frozen build stays as it is, so you can
rebuild either version.

Function
~~~~~~~~

At edge 12 each bank computes ``error = ^rule[127:0] | ^rule[255:128]`` on its
rule read data register, beside the ternary match, and loads its match register
as follows.

.. list-table::
   :header-rows: 1

   * - bank state at edge 12
     - hit
     - priority
     - action
   * - parity error, whatever the rule
     - 1
     - 16'hFFFF
     - 16'hFFFF
   * - good parity, rule matches
     - 1
     - rule priority
     - rule action
   * - good parity, no match
     - 0
     - 0
     - 0

The match register loads only in key slots, because its clock gate opens on
the key's valid at the match stage, and a row read takes its word from the
rule read data register at edge 11, ahead of the check. A command slot
therefore neither reports an error nor returns a changed word. The result
stage at edge 13 and the spine's merges are unchanged. A bank in
error scores the highest priority, so the engine returns hit with priority and
action 16'hFFFF, and every merge passes it. The lookup keeps L = 16 cycles and
one key per cycle, because the check adds no stage.

The requirements leave the following cases open. The ECO settles them so.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - case
     - result
     - reason
   * - failing row whose rule is invalid
     - error
     - The valid bit is in the hi half and under its parity. A flipped valid
       bit would otherwise hide the failing rule as a miss.
   * - failing row whose rule would not have matched
     - error
     - The failing field is not known, so the stored value and mask can't say
       whether the rule written would have matched.
   * - failing row in one bank, matching rule in another bank of the engine
     - error
     - The failing row may have held the best rule of the bucket, so the
       other bank's rule may be the wrong answer.
   * - errors in several engines for one key
     - error
     - Each such engine returns the same error result, and the lowest engine
       index wins the tie.
   * - error in one engine, real hit in another
     - error
     - 16'hFFFF is above every priority that software may write.
   * - row write in the slot before or after the key
     - as the row that the key reads
     - A row write is atomic at each table, as in the frozen build. The key
       before the write checks the old row and the key after checks the new
       one, so a failing row rewritten with good parity is cleared from the
       next key on.
   * - row read of a failing row
     - the stored bits
     - Reads return every bit as written, with no check, so that software can
       find the failing row. A command slot carries no key, so it never gives a
       result.
   * - the cleared tables after ``rst_n``
     - miss
     - A cleared row is all zero, which has even parity.
   * - node rows (root, level 1, level 2)
     - not checked
     - The requirement covers the leaf reads only, and software writes no
       parity into node rows.

Software must keep 16'hFFFF out of the priority and action of every rule. A
rule with priority 16'hFFFF in a lower bank or engine would tie with an error
and could return its own action.

Implementation and budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Each half needs a 128-input XOR tree of 127 two-input gates. The bank's error
is one OR of the two tree outputs, and each of the 33 bits of the match
register (hit, priority, action) gets one two-input OR with the error at its
data input. The ECO stage adds these cells beside each bank's rule read data
register, between the lo and hi SRAMs of the bank, and nowhere else.

.. list-table::
   :header-rows: 1

   * - figure
     - per bank
     - per partition (6 banks)
   * - XOR2 cells
     - 254
     - 1,524
   * - OR2 cells
     - 34
     - 204
   * - cells before repair
     - 288
     - 1,728
   * - cell area before repair (um2)
     - 47.4
     - 284.5
   * - cells added, budget with repair buffers
     - 350
     - 2,100

The area is 254 x 0.175 um2 (XOR2x1) plus 34 x 0.087 um2 (OR2x2) for each
bank, under 0.7% of the partition's 44,486 um2 die, so the utilization of 52.3%
moves by less than one point (53.0% after the ECO, run r09). The plan first
took XOR2xp5 (0.131 um2), but the flow keeps every xp cell out of synthesis
and repair, and trees of it missed setup by 44.8 ps at SS in the ECO's first
trial, with 67 to 110 ps a level.

The trees run from the rule read data register (edge 11) to the match register
(edge 12) beside the match, so the SRAM's clock-to-output is not on their
path. The plan gave the tree path about 610 ps at SS of the 970 ps that the
cycle leaves after the setup uncertainty: 100 ps from clock to output of the
scan flop, 350 ps in seven XOR levels and two OR levels, 50 ps to buffer the
error to 33 loads, 75 ps of wire along the bank's 84 um edge and 35 ps of
setup. On the ECO layout of run r09 the seven XOR2x1 levels take 439 ps and
the error OR with its 33 loads 121 ps, and the worst tree path has +82.5 ps at
SS on the ECO stage's own extraction.
The last OR sits in series on every match path too. The worst match path had
+121.8 ps at SS in run r08 (from the key pipeline's stage-11 register into a
bank's action bit, timed on the sign-off parasitics), and the OR adds about 30
ps to it. Every new path ends at a match register and is longer than the
match path it joins, so hold at the match registers can only improve. The existing hold margins (+11.4 ps
in the partition and in flat timing, +12.5 ps at the top's scan inputs, run
r06) are on paths that the ECO does not touch, and the ECO stage keeps every
frozen cell in place.

The rule read data registers load once for each key. With random rule data
each XOR2 then switches about once every two cycles, about 0.9 uW a gate at
1.0 GHz, so the ECO adds about 1.5 mW to a partition's 116.9 mW (runs r06 and
r08). Glitches in the trees can double that, and the sign-off's power figure,
from a run without cell delays, leaves them out. The budget is 2.5 mW a
partition, held as a goal of the ECO partition's sign-off (at most 119.4 mW).

The top's drop was 2.149% of the 2.25% limit at the block's 471.5 mW (run
r06). Scaled with the block's power, 10 mW more gives 2.195%. The ECO's
current is not spread evenly, though, since it flows only in the six bank
channels. If each bank and its channel draw about 13.6 mW, 0.42 mW more in
each bank raises the drop near it by 3.1%, to 2.215%. Both leave margin, and
the ECO top's own IR run gives the measured figure.

The ECO build has its own sign-off configuration at each level. Its limits are
the frozen level's, its ``[frozen]`` table starts from the frozen routed
database, and its goals are the parity run's error count, the cells added and the
partition's power within the budget above.

Compact derivative
------------------

Release 1.1 adds a compact derivative beside the released design. It lays out
the parity ECO's function afresh in a smaller outline, and the frozen and ECO
builds stay as they are. The levels are ``pce_engine_compact`` and
``pce_top_compact``, with sign-off configurations and build folders of the
same names. Modules, instance names, clocks, modes, ports and the partition
port budgets are those of the released design. You build any target of the
flow for the derivative with ``make VARIANT=compact``.

The function is the frozen RTL with the parity ECO's patch, as ``make
eco-tree`` writes it, and the testbench is the ECO's with the parity run.
Synthesis of these sources with the released settings gives the ECO's netlist
exactly, and the derivative then goes through scan insertion, placement,
clock tree and routing afresh.

Outline
~~~~~~~

The released partition is landscape, so two partitions side by side made the
top about 480 um wide, and the top was taller than wide only because both
bands were grown to about 37 um. The derivative's partition is square (see
Compact partition in the Floorplan section), so the top's height comes from
the partitions themselves, and the spine and the bands are sized from their
contents.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - region
     - released
     - compact
     - sized by
   * - partition
     - 220.86 x 201.42 um
     - 213.03 x 213.03 um
     - 52% utilization inside the locked 45,400 um2
   * - spine
     - 36.072 um
     - 20.628 um
     - its vertical wiring
   * - north band
     - 36.72 um
     - 7.29 um
     - the AXI4-Lite wires that run east to the slave
   * - south partitions at
     - y = 38.88 um
     - y = 23.76 um
     - the sensor keep-out and the partitions' 2 um halo
   * - channel
     - 10.26 um
     - 11.61 um
     - the 2.16 um partition step, at most 12 um
   * - die
     - 479.952 x 489.780 um
     - 448.848 x 469.800 um
     - sum of the above and two 1.08 um margins
   * - die area
     - 235,071 um2
     - 210,869 um2
     - target at most 221,000 um2

The spine carries about 470 through-signals and its local wiring north and
south on M3, M5 and M7. The released routed top has 607 vertical wires at the
busiest cross-section, beside the north partitions' pins. After the M5 and M7
straps these layers leave 59.0 tracks per um of width, and half of them are
kept for detours and for the spine cells' pin access, so the spine needs
607 / 29.5 = 20.6 um, rounded up to whole site pairs. The spine's cells are
placed in its north end and along its length, so the north band holds little
more than the 123 AXI4-Lite wires on M4 and M6. The die is taller than wide
(469.80 / 448.85 = 1.047), which the square partition gives without any band
height. The floorplan script stops with an error on a die over 221,000 um2.

Power grid
~~~~~~~~~~

M8 and M9 are already at their densest legal grid (2.0 um straps, 1.0 um
apart, 6.0 um a pair), so M7 is the only strap layer that could change. It
keeps its 5.4 um per rail, with a VDD strap on the spine's centre line, and
its straps are counted in the spine's width above. The bump model is
unchanged: each rail on a 50 um grid, each bump a 16 um pad on M9. The M7
crossings over a partition move with the spine width. In the partition's own
frame the first VDD crossing is at (partition width + spine width / 2) modulo
5.4 um, which is 1.944 um for the derivative, against 1.296 um in the released
top. The partition's IR feed points (``signoff/pce_engine_compact.sources.toml``)
are generated at those crossings, and its 0.75% is run against them.

Clock tree
~~~~~~~~~~

The trunk runs down the spine from the north clock pin to the branch point
at the channel, and branches of 112.3 um north and 112.4 um south reach the
partition clock pins in the middle of their spine edges, 6.5 um longer than
the released branches. The SRAM clock lead in the partition is sized at FF as
in the released design. The partition's register tree comes out deeper on the
square outline, so the compact flow delays the SRAM tree at its root until the
lead is back at about 80 ps at SS (Compact partition, Floorplan section).

Repair margins
~~~~~~~~~~~~~~

The released flows repair setup to 10 ps and hold to 15 ps, and routing and
flat timing took the hold to +11.4 ps. The derivative's hold target of +15 ps
at FF, at both levels and in flat timing, needs more. Flat timing adds about
6 ps at the SRAM pins and routing takes a few more, so the compact top
repairs hold to 25 ps and setup to 30 ps. The compact partition repairs hold
to 30 ps, because routing took up to 19 ps from the repair's estimate on its
long port input wires (run r18). The outline's 52% allows for the extra hold
buffers.

Targets
~~~~~~~

The derivative's targets stand beside the locked limits that both sign-off
configurations include. The sign-off holds those marked as goals, and the
project's own checks hold the rest.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - target
     - value
     - held by
   * - top die area
     - at most 221,000 um2
     - goal, floorplan script
   * - top height over width
     - at least 1.01
     - locked goal, floorplan check
   * - channel between partitions
     - at most 12 um
     - floorplan check
   * - sensor keep-out
     - clear of cells and of M1 to M7
     - floorplan check
   * - partition utilization
     - 52%, or as measured where 45,400 um2 stops the outline
     - floorplan check
   * - pins
     - on the spine edge only, one order for all four placements
     - floorplan check
   * - setup at SS, both levels, both modes
     - at least +30 ps
     - goals, flat timing
   * - hold at FF, both levels, both modes
     - at least +15 ps
     - goals, flat timing
   * - partition power
     - at most 119.4 mW
     - goal
   * - IR drop
     - partition 0.75%, top 2.25%
     - sign-off
   * - SLVT share
     - at most 32%
     - SLVT check
   * - parity run and sustained workload
     - as in the ECO
     - sign-off bench

Spare cells and the metal-only ECO
----------------------------------

Release 1.2 gives both compact levels spare cells, so that a late fix to
their logic costs only metal masks, and makes the first such fix on the
compact top. The released frozen and ECO builds are unchanged.

Spare cells
~~~~~~~~~~~

A spare group holds 13 cells at the smallest size that the flow's dont-use
list allows (x1, since the xp33 and xp5 sizes are excluded) and one tie cell.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - cell
     - count
     - use
   * - ``INVx1``
     - 2
     - inversion, such as the staging flops' QN
   * - ``BUFx2``
     - 1
     - a long net (the kit's smallest buffer that the list allows)
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input logic
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - three-input logic
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or terms
   * - ``AO22x1``
     - 1
     - a multiplexer, which the kit does not have
   * - ``DFFHQNx1``
     - 1
     - a register, clock and data tied
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

The gates are RVT, since a spare draws only leakage until it is used. Every
input is tied, every cell but the flop is dont_touch, and every cell is placed
fixed, so that no later step of the flow moves, resizes or removes it. The
flop is left free because the clock tree builder stops on a dont_touch
register.

The groups are added after global placement. The script finds the
standard-cell area by query (the rows less the SRAMs, their halos, the
partitions and the keep-out) and adds groups until every standard cell of the
level lies within 25 um of the centre of a whole group. The top's north band,
where the AXI4-Lite wires arrive and control logic of the slave and the row
scheduler is placed, is covered within 17.7 um (25 um divided by the square
root of 2), which gives it about twice the density of groups. At least six
groups lie within 25 um of a staging register. The spine's tightest section,
beside the north partitions' row data pins, where release 1.1's global route
reached 104% of capacity, gets no group. That section is held as the spine's
width between y = 284.8 and 314.8 um, 15 um either side of the peak of run
r19's global route. Note that placement puts the 256 staging registers in
the spine beside those same pins, which they drive (x 216.3 to 231.2 um,
y 290.8 to 321.6 um), mostly inside the held section, so the six groups near
them stand just north and south of it. The counts that this gives are in the
table below (run r25).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level and region
     - groups
     - cells
   * - ``pce_engine_compact``: bank channels, node column, port strip
     - 34
     - 476 (each of the four partitions)
   * - ``pce_top_compact``: north band
     - 21
     - 294
   * - ``pce_top_compact``: spine, less the held section
     - 13
     - 182
   * - ``pce_top_compact``: channel
     - 15
     - 210
   * - ``pce_top_compact``: south band
     - 16
     - 224
   * - whole block
     - 201
     - 2,814

A group covers 1.59 um2 (5.886 um of one row), so the spares take 0.12% of the
partition's core and 0.05% of the top's core (0.35% of the top's standard-cell
area outside the partitions).

Metal-only ECO: reserved rule values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parity ECO returns priority and action 16'hFFFF for a row that fails its
parity. A rule that software writes with either field at 16'hFFFF could tie
with that error result. The metal-only ECO makes the slave refuse such a rule,
in the level ``pce_top_compact_metal``. The partition is
``pce_engine_compact`` unchanged.

A write of COMMAND that the slave would otherwise accept, to a rule bank
(table 8 to 7 + ``NUM_RULE_BANKS``), is refused when the staged row holds
16'hFFFF in its priority (row bits 119:104, STAGE3 bits 23:8) or in its action
(row bits 247:232, STAGE7 bits 23:8). The response is SLVERR at once, no
command is issued and COMMAND keeps its value, as for every refused command.
Node tables are not checked, since these bits hold boundaries there. Every
other response, the lookups and their latency are unchanged. The response
table of this build is in the *Hackmanite-PCE interface*, section Reserved
rule values.

The logic is about 25 gates in the ``axi_clk`` domain: two 16-input ANDs of
the staging bits, their OR, table bit 3 of the command (the rule banks, since
tables 14 and 15 are already refused as unmapped) and the join into the
COMMAND decode. No register is added, so the scan chains and the clock tree
are unchanged. The gates are mapped onto free spare cells near the staging
registers on the routed base top, and only their new wires are routed, on M1
to M4. The change is a patch to the RTL after the parity ECO's, and the
testbench and reference model have patches of their own, since the locked
files stay as they are.

The refusal joins the COMMAND decode, which is timed from the ``axi_wdata``
inputs against their 1.0 ns budget. The top's own sign-off credits about 40 ps
of clock reconvergence pessimism on these inputs (45.0 ps on the compact top's
worst ``axi_wdata`` path) that a chip run with the hand-off views does not
get. The ECO's paths from ``axi_wdata`` are therefore held to at least +30 ps
of setup at SS without that credit, in the hand-off harness with the
chip-level AXI4-Lite constraints (``make handoff-axi-metal``). Read that way
before the spares were chosen, the compact base top's worst ``axi_wdata``
path had +298.0 ps (release 1.1's layout).

Low-power revision
------------------

Release 1.3 is a revision of the compact derivative that draws less power at
the ASIC's line rate. It gates the clock of every SRAM with the SRAM's own
enable, and takes back logic power that the compact flow spent on hold
margins and on a deep register tree. The levels are ``pce_engine_lowpower``
and ``pce_top_lowpower``. The partition keeps the compact partition's outline,
pin shapes, pin order and macro placement, and the top keeps the compact top's
outline, partition placements, ports and pins. The RTL is the frozen RTL with
the parity ECO's patch, the metal-only ECO's patch and a power patch, applied
by make, so this revision also refuses reserved rule values. The released
builds are unchanged.

Gated SRAM clocks
~~~~~~~~~~~~~~~~~

In the compact derivative every SRAM macro is clocked on every edge, and only
its ``ce_in`` follows the accesses. The power patch places a
``pce_clock_gate`` (``u_clock_gate``) in each SRAM wrapper, between the
wrapper's clock and the macro's clock pin. The gate is enabled by the
wrapper's ``enable``, which also drives ``ce_in``, and its test enable is
``scan_en``. A macro is therefore clocked exactly at the edges at which it is
enabled, and at every edge in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - SRAM
     - enable of the gate and ``ce_in``
     - read data register
     - register loads on
   * - level 1 or 2 (``u_sram``)
     - ``key_valid_address | row_enable`` (edge 4 or 7)
     - ``node`` (edge 5 or 8)
     - ``key_valid_read | row_load``
   * - rule bank, lo and hi (``u_sram_low``, ``u_sram_high``)
     - ``key_valid_address | row_enable`` (edge 10)
     - ``rule`` (edge 11)
     - ``key_valid_read | row_load``

``row_enable`` covers row reads, row writes and the table clear after
``rst_n``. In a slot with no access the macro gets no edge, so its read data
holds the output of its last access. Without the gate, an edge with ``ce_in``
low leaves the read data undefined (the simulation model drives X). Neither
value is ever loaded. A read data register loads only for a valid key or a
row read at its stage, and that key or read enabled the SRAM at the edge
before. The read data registers, and so every later register and every port,
therefore hold the same values in every cycle as without the gate.

The SRAM clocks lead the registers around them by about 80 ps at SS and 45 ps
at FF (see Clock tree). In this revision the lead is measured at the macro's
clock pin, after the gate, because the gate adds its own delay to the SRAM
branch. The gate's enable is launched on the register clock and captured at
the gate on the early SRAM clock, so its setup is timed against the early
clock and loses the lead.

Line rate
~~~~~~~~~

One 400 Gb/s pipe carries at most 595 Mpps of minimum frames. At 1.0 GHz that
is 0.595 keys a cycle, so 0.405 of each engine's slots are idle at line rate.
In the sustained workload every slot carries a key, so gating saves almost
nothing there.

The bench case ``test=linerate`` offers the sustained workload's rules and
keys at line rate, as 119 keys in every 200 cycles, evenly spread. A key is
offered in cycle t when the integer part of 119(t + 1) / 200 is greater than
that of 119t / 200. The stream is as long as the workload's, no row is
written inside it, and every result is compared with the reference model. The
run prints its stream window and ``FIGURE keys_per_cycle``, which must read
0.595. The case applies after the metal-only ECO's bench, so the compact build
runs it too and both versions are measured with the same activity.

Power figures and targets
~~~~~~~~~~~~~~~~~~~~~~~~~

Two power figures are kept for each level. The sign-off's own figure stays on
the sustained workload, because that is the block's worst activity and the IR
drop check uses it. The line-rate figure comes from the project's own power
analysis, which repeats the sign-off's power setup (netlist, extraction, SRAM
estimates and models, corner) and reads the activity of a named window of a
bench run. Its line-rate figures count only after it has given the sign-off's
figure within 1% on the sustained workload's window of the same build. The
analysis is not a check. It also splits each figure into the SRAM estimates,
the SRAM models, the clock network, the register data pins, the hold buffers,
the combinational logic of each unit, the spares, and the leakage of each
threshold voltage.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - figure
     - partition
     - top
     - measured by
   * - power at line rate (``test=linerate`` window)
     - at most 100.0 mW
     - at most 405.0 mW
     - the project's power analysis
   * - power at the sustained workload
     - at most 117.0 mW
     - at most 473.0 mW
     - sign-off, as goals

The other targets are those of the compact derivative (see Compact
derivative, Targets). In addition, every AXI4-Lite input path of the top keeps
at least +30 ps of setup at SS without the clock reconvergence credit, in the
hand-off harness, because sizing for power at the top could otherwise spend
it. What an integrator sees of the revision, the hand-off arcs included, is in
the *Hackmanite-PCE interface*, section Low-power revision.

Verification
------------

The self-checking top-level testbench is written from this specification and
the *Hackmanite-PCE interface*, and loads its tables over AXI4-Lite. Its
sustained workload prints ``FIGURE keys_per_cycle`` and ``FIGURE
max_latency_cycles``, which the sign-off limits hold to at least 1.0 and at
most 18. Each partition is tested where it stands, through the top.

The ECO build's testbench adds the run ``test=parity``. It loads rows that
fail in the lo half and in the hi half in every bank, in rules that would and
would not match and in invalid rules, errors in several engines for one key
and beside a real hit of another engine, reads every failing row back and
rewrites failing rows with good parity in mid-stream. After a reset it walks a
single flipped bit through all 256 bits of one rule row in every bank of every
engine. Each such row is the only failing row that its two keys meet, and after
each bit every row is written back with good parity and the keys run again.
Every result is compared with the reference model, and the run prints
``FIGURE parity_errors``, the count of error results, which the ECO top's
sign-off holds to at least 14,891 (2,603 before the walk and 12,288 in it, run
r13). Its cases are generated into the ECO's source copy and found there with
``+cases``.

The metal-only ECO's testbench adds the run ``test=reserved``, whose case the
patched reference model generates into the ECO's source copy. In every rule
bank of every engine it writes COMMAND with 16'hFFFF staged in the priority,
in the action and in both. Each such command must be answered SLVERR no later
than a STAGE write is. COMMAND, STAGE3, STAGE7, the whole target row and the
result of every key must then be as before. In each bank the run then writes
the 16 priorities and the 16 actions that are 16'hFFFF with one bit cleared,
the priorities in one engine and the actions in another. Each row must be
accepted, read back as written, and hit by its own key with its priority and
action. The three reserved patterns are also written to the root, a level-1
and a level-2 row of every engine and read back. In every bank a refused
command is followed at once by an accepted one to a level-2 row. With
``NUM_RULE_BANKS`` = 6 the run refuses 78 commands and accepts 234 in 85,242
cycles. The frozen ``reads`` case loads two all-ones rule rows, which this
build refuses, so the build runs ``test=reads_metal`` in its place: the same
case with bit 0 of each reserved field cleared. ``make reserved-bench-faults``
checks that ``test=reserved`` passes on the patched copy and fails on five
faults of the slave: the parity ECO's slave, priority bit 12 left out of the
check, the action check reading the priority field, the table decode left
out, and a refused command that is still issued.

The low-power revision runs the metal-only ECO's testbench and
``test=linerate`` on its own RTL. The sign-off's equivalence check compares
the netlist with the patched RTL only, so the power patch itself is shown by
these runs and by a read check that the revision's bench patch binds into
every node level and rule bank.
At each edge at which a node or rule read data register loads, the check
requires that the SRAM's macro clock pin rose at the edge before, with
``ce_in`` 1, ``we_in`` 0 and ``addr_in`` equal to the address that the level
or bank presented at that edge. A failure is an ``$error``. Loads are judged
only from the edge after one that finds the engine's ``reset_n`` low, because
a random start state can load at any edge before it. At the end of a run the
check prints the reads that it judged, the row reads among them, and how many
of the 56 SRAMs (14 an engine) had one. ``make sram-read-check`` runs every
case of the metal-only ECO's list and ``test=linerate`` with the check on the
revision's RTL, and fails unless every run passes and every SRAM is read.
``make sram-read-check-faults`` plants four faults in a copy of that RTL and
fails unless the check reports each of them: the gate enabled by the key's
valid alone, so that every row access is lost, the gate closed on row reads
only, a write at every access, and address bit 0 inverted at the macro.
