Hackmanite-PCE integration notes
================================

These notes are for you if you place Hackmanite-PCE in a chip, or rebuild the
top level around the engine partition. The ports and registers are given in
the Hackmanite-PCE interface, and the plan in the Hackmanite-PCE
specification.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, once
for the frozen design (``frozen/``), once for the parity ECO (``eco/``), once
for the compact derivative (``compact/``), once for the metal-only ECO
(``metal/``) and once for the low-power revision (``lowpower/``). Each
version has a folder for the partition (``pce_engine/``)
and one for the top (``pce_top/``), and every file name starts with the
level's name.
``make handoff-frozen``, ``make handoff-eco``, ``make handoff-compact``,
``make handoff-metal`` and ``make handoff-lowpower`` write one version each,
and
``HANDOFF_DIR`` names another folder. The targets hash the content of what
each level reads, so a view is written again only when a layout, a view, a
sign-off run, a constraint file, the sign-off configuration or a hand-off
script has changed. Logs and hashes are kept in ``build/handoff/logs/``.

Each version needs the sign-off run of both of its levels first
(``build/signoff/NAME/``), because the hand-off takes its parasitics and
reference registers from there. A missing layout or sign-off file stops the
version with a line that names the file. In ``flow/handoff.mk`` a version is a
block of variables under its own prefix (``FROZEN_``, ``ECO_``,
``COMPACT_``, ``METAL_``), and ``HANDOFF_VERSIONS`` lists those that
``make handoff`` writes.

The partition views are these.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - view
     - file
     - made by
   * - GDS
     - ``pce_engine.gds``
     - copy of the partition layout, from ``make engine-route`` (frozen) or
       ``make eco-route`` (ECO). The SRAMs are empty cells named as the
       macros.
   * - netlist
     - ``pce_engine.v``
     - copy of the routed netlist, scan stitched
   * - LEF
     - ``pce_engine.lef``
     - copy of the abstract from ``flow/common/abstract.tcl``, every occupied
       layer blocked
   * - Liberty
     - ``pce_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``flow/handoff/liberty.tcl`` on the routed database with the SPEF of
       the same corner, one corner a session
   * - SPEF
     - ``pce_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - copies of the partition sign-off's ``parasitics/SS.spef``,
       ``TT.spef`` and ``FF.spef``, by ``flow/handoff/signoff_spef.py``
   * - SDC
     - ``pce_engine.MODE.CORNER.sdc``, for ``func`` and ``shift`` at
       ``slow``, ``typical`` and ``fast``
     - ``flow/handoff/sdc.tcl`` on the routed database
   * - port budgets
     - ``pce_engine_budgets.csv``
     - ``flow/handoff/port_budgets.py``
   * - pin order
     - ``pce_engine_pins.csv``
     - ``flow/handoff/pin_order.py`` on the routed DEF

The top views are these.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - view
     - file
     - made by
   * - GDS
     - ``pce_top.gds``
     - copy of the top layout from ``make top-route`` (frozen) or
       ``make eco-top-gds`` (ECO), with the partition layout of the same
       version in each of the four instances
   * - netlist
     - ``pce_top.v``
     - copy of the routed netlist, with the four ``pce_engine`` instances
   * - LEF
     - ``pce_top.lef``
     - ``flow/handoff/liberty.tcl`` on the routed top, in the typical session
   * - Liberty
     - ``pce_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``flow/handoff/liberty.tcl`` on the routed top with the SPEF of the
       same corner, one corner a session, with the partition's Liberty view
       of the same corner and version
   * - SPEF
     - ``pce_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - copies of the top sign-off's ``parasitics/SS.spef``, ``TT.spef`` and
       ``FF.spef``, its own wires only
   * - SDC
     - ``pce_top.MODE.CORNER.sdc``
     - ``flow/handoff/sdc.tcl`` on the routed top, with the partition's
       Liberty view of the same corner and version
   * - pin order
     - ``pce_top_pins.csv``, ``pce_top_partitions.csv``
     - ``flow/handoff/pin_order.py`` on the routed DEF
   * - chip-level SDC
     - ``pce_top_axi.sdc``
     - copy of ``flow/handoff/pce_top_axi.sdc``, the AXI4-Lite multicycle
       paths for a chip run with the Liberty views
   * - changed layers
     - ``pce_top_changed_layers.txt`` (metal-only ECO only)
     - copy of ``changed_layers.txt`` from the ECO stage

Every file that a hand-off script writes names that script in its first line,
except the copies (GDS, netlists, LEF of the partition, SPEF and the changed
layers), which are byte-equal to their sources. The SPEF files have the
routed wires of their own level only. For flat timing you read the
partition's SPEF once for each instance (``read_spef -path u_engine_nw`` and
so on) next to the top's.

Parasitics
~~~~~~~~~~

The SPEF of each level and corner is the sign-off's own extraction, so you
time the views and the netlists against what was signed off. The kit's
extraction rules have one corner, so the three files of a level are equal.
``flow/handoff/signoff_spef.py`` copies a file only where the sign-off run's
``report.json`` names the handed-off DEF with the same content, and the SPEF's
design and nets equal the DEF's design and routed nets, name for name. A DEF
net without wires (an unused address port, an unread full-adder carry) has no
SPEF net. A SPEF of another layout, or a missing sign-off run, stops the
version. There is no fallback to an extraction of the hand-off's own.

The router's own extraction, which the hand-off took up to release 1.1, has
about 7% more capacitance on the median net than the sign-off's (run r21).
Views written on it differed from a timing of their layouts on the
sign-off's SPEF by up to 17.7 ps (see Timing views against the layouts).

Frozen and ECO versions
~~~~~~~~~~~~~~~~~~~~~~~

The ECO changes the partition only. The ECO top is the routed frozen top with
the ECO partition's layout streamed in, so its netlist, LEF, SPEF and pin
order are the frozen top's. Its Liberty and SDC files are written again with
the ECO partition's Liberty views loaded.

The ECO partition keeps the frozen outline, pins and SRAM places, so its LEF
and pin order stand in for the frozen ones without change at the top.
``make eco-check`` compares the ECO layout with the frozen one (die and core
outline, the shape and layer of every pin, the place and orientation of every
SRAM) and fails on any difference. ``make handoff-eco`` runs it before it
writes a file.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is a layout of its own at both levels: a 213.03 um
square partition and a 448.848 x 469.800 um top (Hackmanite-PCE
specification, Compact derivative). Its views are not interchangeable with
the released ones. The partition's ports, port order and budgets are the
released ones, but its outline, pin positions and timing differ, and so do
the top's outline, pin positions and the place of the sensor keep-out. Its
views are written from its own layouts and sign-off runs, and its SDCs take
the reference registers of its own sign-off.


Metal-only ECO of the compact top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pce_top_compact_metal`` is the compact top with the reserved-value refusal
(Hackmanite-PCE interface, Reserved rule values). It changes only M1 to M4
and the vias V1 to V3 of the compact top, so the base layers and M5 to M9
masks of the compact derivative stand, and so do its die, pins, pin order,
LEF, placement and clock tree. Its partition is ``pce_engine_compact``
unchanged, with the same LEF, Liberty views and GDS.

You take the metal ECO's GDS, netlist, SPEF, Liberty views and SDC in place of
the compact top's. ``pce_top_changed_layers.txt`` in its hand-off folder, a
copy of the ECO stage's ``changed_layers.txt``, lists, for every layer,
whether its wires or vias differ from the compact top's, and the ECO stage
stops before it writes a GDS if any of M5 to M9 or V4 to V8 has changed. A
chip that has taped out the compact top's base and upper layers needs new
masks for M1 to M4 and V1 to V3 only.

The ECO adds paths from ``axi_wdata[11]`` and ``axi_wdata[31]`` into the
COMMAND decode of the slave, through about 25 spare gates near the staging
registers. With the chip-level AXI4-Lite constraints below, and without the
clock reconvergence credit that the top's own sign-off takes on these inputs,
they keep at least 30 ps of setup slack in the harness (Checks of the
hand-off). Software sees one change: a rule-bank COMMAND whose staged priority
or action is 16'hFFFF is refused with SLVERR.

``make handoff-metal`` takes the layout from ``build/pce_top_compact_metal/``
and its sign-off from ``build/signoff/pce_top_compact_metal/``, and the
partition's from the compact derivative's, so its ``pce_engine/`` folder
equals the compact one. It does not build the layout, so you run the ECO
stage and the level's sign-off first. Besides the views of the other versions
it runs the AXI4-Lite write data check of Checks of the hand-off.

Low-power revision
~~~~~~~~~~~~~~~~~~

The low-power revision (Hackmanite-PCE specification, Low-power revision)
keeps the compact top's die, ports, pin shapes, pin order and partition
places, and the compact partition's outline, pins and SRAM places, and it
takes in the metal-only ECO's refusal of reserved rule values. ``make
handoff-lowpower`` takes its layouts from ``build/pce_engine_lowpower/`` and
``build/pce_top_lowpower/`` and their sign-off runs, and holds every
AXI4-Lite input of the top to 30 ps of setup without the clock
reconvergence credit in the harness. ``make handoff-dropin`` compares its top
views with the compact top's, every arc from ``clk`` and ``axi_clk`` within
5 ps at SS and FF, the AXI4-Lite arcs against the metal-only ECO's views.
That comparison does not pass yet (run r35): the revision is a new layout,
so a chip closed on release 1.2's views must time it again before it swaps
the views.

Spare cells
~~~~~~~~~~~

Both compact levels carry spare groups (Hackmanite-PCE specification, Spare
cells). Each partition holds 34 groups and the top 65. The spares are fixed,
their inputs are tied low through the group's TIELOx1, and their outputs are
open. Keep them in any further ECO as dont_touch cells, and map new logic onto
them by type. A group used by the metal ECO is no longer free: the ECO's run
record lists the cells that it took.


Timing views
~~~~~~~~~~~~

Each Liberty view, at both levels, is written in a session with only its own
corner loaded, on the sign-off's SPEF of that corner, from the functional SDC
without ``set_driving_cell`` and without case analysis. The top's views are
written with the partition views of the hand-off, so the partition's sign-off
extraction is inside them too. The session stops on a cell or block without a
timing view and on any warning while it reads the SPEF. With several corners
loaded, the fast view would carry the slow corner's clock-to-output and hide
hold misses at the top. Without case analysis the views keep the scan arcs for
shift. The driving cell is left out because a writer that honours it counts
the clock port's driver into every arc. A slow view of the frozen partition
written with the driving cell kept came out byte-identical in the router used
here, so with this router the removal changes nothing.

``flow/handoff/check_liberty.py`` checks each level's three views as they are
handed off. Each view must carry its own corner's nominal voltage and
temperature (0.63 V and 100 C slow, 0.70 V and 25 C typical, 0.77 V and 0 C
fast), and every clock-to-output arc must be slower at slow than at typical,
and at typical than at fast.

The SRAMs are the platform's fakeram macros, whose views are typical only, so
the sign-off derates them by 10%. Their layout is not in any GDS, and their
power is the specification's estimate (3 mW for each 64x256, 5 mW for each
256x128). Figures that rest on these views are estimates.

The top's views have one clock pin, ``clk``. ``axi_clk`` is divided from it
inside the top, so the views give the AXI4-Lite arcs against every ``clk``
edge. A chip run that launches the AXI4-Lite inputs on its 500 MHz clock would
capture them on the next ``clk`` edge, 1 ns after launch, where the slave
captures them 2 ns after launch, and the outputs are paired with their
capturing edge in the same way. ``pce_top_axi.sdc`` corrects this, as
described in AXI4-Lite in a chip below.

Constraints
~~~~~~~~~~~

The SDC files are the project's mode constraints (``constraints/NAME.func.sdc``
and ``.shift.sdc``), read by the router on the routed layout with the clock
tree built, and written out again. Every figure is a number, and every port
delay names its reference register (``-reference_pin``), so the files need no
helper script. The reference register is the one whose clock arrival is
nearest the mean of its clock at that corner, which is why there is a file
for each corner. The files keep ``set_driving_cell`` and ``set_load`` as the
constraints give them.

ASAP7's views count time in ps and capacitance in fF, and so do these files.
Their second line is ``set_units -time ps -capacitance fF``, so a reader whose
libraries use other units warns.

Each file names the reference register that the sign-off takes. The figures
are written by the router, and the register of each clock is found in
OpenROAD, which reads the constraints on the sign-off's layout
(``build/signoff/NAME/layout/final.odb``) with its extraction
(``parasitics/CORNER.spef``) as the sign-off does. You therefore need the
sign-off run of both levels of a version before ``make handoff``, which
otherwise stops with a line that names the missing file. ``make handoff``
then times every port of each level, mode and corner twice, under the written
file and under the project's constraints, each in a session of its own on the
same layout, views and parasitics. It fails where a port's worst setup or
hold slack differs by more than 1 ps, where a port is missing or timed in one
session only, where the constraints' session takes another register than the
sign-off's constraints as read, or where a layout, constraint file or
partition view has changed since the sign-off run. The tables are kept in
``build/handoff/logs/VERSION/reference/``. In run r15 every case matched
exactly, while the files of release 1.0 named other registers in all 24 cases
and missed by up to 3.4 ps in 14 of them.

Each file is also read back in sta onto the handed-off netlist with the same
corner's views, and the target fails on any warning or error from that read,
such as an object that the file names and the netlist lacks.

Timing views against the layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` times every Liberty view against its own layout, for both
levels and versions at the slow, typical and fast corners. The sign-off does
not make this comparison. Each level and corner is timed twice in sta, with
one corner loaded a session:

* on its layout: the handed-off netlist, the sign-off's SPEF of that corner
  and its written functional SDC, over the same corner's cell views (and, at
  the top, the partition's view of that corner);
* as its view: a harness netlist (``flow/handoff/view_harness.py``) that
  instantiates the level's cell from its Liberty view, every port wired
  straight to a harness port, under the same port constraints translated to
  the harness.

``flow/handoff/view_timing.tcl`` reports the worst setup and hold slack of
each port group in both sessions, and ``flow/handoff/view_check.py``
compares them. The groups are those of the constraints: reset, key, row
commands, row read return, results, scan inputs and scan outputs in the
partition, and keys, ``key_ready``, results, AXI4-Lite inputs, AXI4-Lite
outputs, ``rst_n`` with ``clk_axi_phase``, scan inputs and scan outputs at
the top. Every port but ``clk`` must be in one group, and every group must
have a setup and a hold path on both sides. The views are written without case
analysis, so both sides are timed without it, which leaves the scan paths in
at the functional clock.

The level's budgets count from the mean clock arrival of its registers
through a reference register (``-reference_pin``), which the harness lacks,
because the block is one cell whose arcs count from its ``clk`` pin. Each
budget is therefore moved by the reference register's clock arrival on the
layout: an input delay grows by it and an output delay shrinks by it. The
timer takes the late arrival for ``-max`` delays and the early one for
``-min`` delays, on inputs and outputs alike, so the harness does the same.
The reference register of the partition sat 240.5 ps (late) and 200.6 ps
(early) after the clock edge at SS in run r14.

The views do not carry the on-chip-variation derates evenly. Their setup and
hold arcs were found to include the level's 5% derates (one arc worked
through by hand, and every input group within 11 ps), and their
clock-to-output arcs to include none (their late and early tables are the
layout's paths divided by 1.05 and 0.95). The harness keeps the level's plain
derates, which the timer puts on cell and net delays but never on checks, so
each derate counts once. The 10% SRAM derates are inside the partition's arcs
and are dropped from the harness. If you time the views in a chip, keep your
own 5% cell derate on them for the same reason.

On the AXI4-Lite inputs, whose reference register is clocked by ``axi_clk``,
the timer also credits the clock reconvergence pessimism of the path up to the
divider's gate (39.5 ps on the frozen top and 45.0 ps on the compact top at
SS), which the reference register shares with the capturing registers. It
credits none against ``clk`` and none on outputs. The view cannot carry that
credit, and a chip run will not give it either, so the top's sign-off slack on
these inputs is that much more optimistic than a chip run with the views. The
harness takes the credit into its input delays, so that the comparison is
between like figures.

The layout session stops on any warning while it reads the SPEF, and on a
driver with a load that the SPEF leaves without parasitics, so that a SPEF of
another layout cannot be timed. The tolerance is 15 ps, half the setup
uncertainty. The views are written on the same SPEF as the layout is timed
on, so what is left comes from the views' table interpolation and from the
port drivers, which see the view's pin capacitance where the layout has its
port wire. A missing file, group or slack, or a failed session, fails the
target as well. A view of the wrong corner is off by far more than the
tolerance (see Checks of the hand-off).

The worst differences (view less layout, in ps) are below, on the layouts and
sign-off runs of run r23, which are release 1.1's. Before, the views were
written on the router's extraction, as up to release 1.1, and were timed here
against the same layouts on the sign-off's SPEF. They had agreed within 3.8 ps
with the router's own SPEF (run r21), which the check then took. After, the
views are written on the sign-off's SPEF. The top's figures are with
``pce_top_axi.sdc``.

.. list-table::
   :header-rows: 1

   * - version
     - level
     - slow before
     - slow after
     - typical before
     - typical after
     - fast before
     - fast after
   * - frozen and ECO
     - ``pce_engine``
     - -11.9
     - +2.7
     - -7.7
     - +2.9
     - -3.7
     - -0.9
   * - frozen and ECO
     - ``pce_top``
     - +7.5
     - -6.4
     - +6.8
     - -2.8
     - +4.9
     - -3.2
   * - compact
     - ``pce_engine``
     - -15.4 (fail)
     - +5.2
     - -10.0
     - -2.5
     - -6.1
     - -2.5
   * - compact
     - ``pce_top``
     - +17.7 (fail)
     - +1.8
     - +15.2 (fail)
     - +2.2
     - +12.6
     - +2.6

Before, the partition views were slower than their layouts on the read return
and scan inputs, and the compact top's views were optimistic on the results by
up to 17.7 ps. After, the largest difference is the frozen top's AXI4-Lite
inputs at SS (-6.4 ps, from ``axi_araddr[12]`` to a read data register), which
was -3.8 ps on the router's SPEF. Without ``pce_top_axi.sdc`` the AXI4-Lite
setup differences come out one ``clk`` period short, within the same figures,
as the check requires.

AXI4-Lite in a chip
~~~~~~~~~~~~~~~~~~~

``pce_top_axi.sdc`` gives the chip-level constraints of the AXI4-Lite ports
for a chip run with the top's views. You read it after the chip's clocks and
port delays, with ``pce_top_instance`` set to the hierarchical name of the
``pce_top`` instance and ``axi_clock`` to the chip's 500 MHz AXI clock. It
sets a setup multicycle of 2 from ``axi_clock`` through the AXI4-Lite input
pins and through the output pins to ``axi_clock``, with the hold check left
on the launch edge.

The multicycle paths are true only under this condition: ``axi_clock`` comes
from the source of ``clk`` at half its frequency with each rising edge on a
rising edge of ``clk``, and the chip drives ``clk_axi_phase`` high in each
``clk`` cycle that ends on a rising edge of ``axi_clock`` and low in the
others. The divider then passes exactly the edges on which ``axi_clock``
rises, so every AXI4-Lite transfer has two ``clk`` periods. ``axi_aresetn``
must be driven from ``axi_clock`` like the other inputs.

The testbench asserts this at every AXI edge of every test: ``clk_axi_phase``
alternates, and neither the AXI4-Lite inputs nor the outputs change in the
``clk`` cycle that ends on an AXI edge. The inputs are not checked at an AXI
edge that finds ``axi_aresetn`` low, because the reset tests assert it at any
``clk`` edge. A copy of the bench whose top received ``clk_axi_phase``
inverted failed at cycle 296 (an output changed before an AXI edge), and one
whose phase skipped a toggle failed at cycle 2000.

In the harness, the AXI4-Lite ports are timed against a 500 MHz clock with
the edges of ``axi_clk``. With ``pce_top_axi.sdc`` they agree with the top's
own timing within the tolerance. Without it their setup slacks are one
``clk`` period short, and the check requires that too.

The top's own timing, the sign-off's included, credits the clock
reconvergence pessimism of the divider's clock path on every AXI4-Lite input,
because the inputs' reference register and the capturing registers share
that path. A chip run with the views gets no such credit, so its setup slack
on these inputs is smaller by that much. ``make handoff-axi-VERSION`` times
the slow view in the harness under ``pce_top_axi.sdc`` with input delays that
leave the credit out, and lists the worst setup slack from each
``axi_wdata`` bit beside the layout's, with and without the credit, and the
layout's endpoint. It fails where the worst is below ``HANDOFF_AXI_MIN_PS``
(30 ps unless you set it), the least slack that the metal-only ECO's new
paths from ``axi_wdata`` must keep (Hackmanite-PCE specification, Spare cells
and the metal-only ECO). ``make handoff-metal`` runs it. On the layouts and
sign-off runs of run r23 it gave these figures at SS.

.. list-table::
   :header-rows: 1

   * - version
     - worst view slack
     - from
     - layout endpoint
     - layout slack
     - credit
   * - compact
     - +298.0 ps
     - ``axi_wdata[2]``
     - ``u_axi_slave.request_table[2]``
     - +343.6 ps
     - 45.0 ps
   * - frozen and ECO
     - +240.9 ps
     - ``axi_wdata[25]``
     - ``u_axi_slave.request_table[1]``
     - +281.0 ps
     - 39.5 ps

The worst path from every bit but ``axi_wdata[13:12]`` ends at a request
register that loads the command fields only when the COMMAND decode accepts
the write, so these figures are the decode's. The view gives one arc a pin,
so the check cannot tell a new path of an ECO from an old one through the same
pin. The view's figures are within 5.5 ps of the layout's without the credit,
always the lower, and within 0.6 ps on the worst bit.

Partition outline and pins
--------------------------

The partition is 220.86 x 201.42 um, with its core 1.08 um inside the die.
Every pin is on the east edge in R0 (the spine edge), on M4, in one
north-to-south order that holds in R0 and MY alike:

1. ``row_rvalid``, ``row_rdata``, ``scan_en``, ``scan_in``, ``rst_n``
2. ``key_valid``, ``key_data``
3. ``row_valid``, ``row_write``, ``row_table``, ``row_address``,
   ``row_word``, ``row_wdata[255:190]``
4. ``clk``, in the middle of the edge
5. ``row_wdata[189:0]``
6. ``result_valid``, ``result_hit``, ``result_priority``, ``result_action``
7. ``scan_out``

The read return stands at the north end, so that the south partitions'
returns travel no further up the spine than the results travel down it. The
order is set by ``PIN_ORDER`` in ``flow/pce_engine/config.mk``.

``pce_engine_pins.csv`` gives every signal pin with its edge, its number
along the edge from the north end, its direction and layer, and the centre of
its shape in the partition's own frame. The supply pins are the M6 straps in
the LEF. The table gives each pin in MY too. MY mirrors the partition about
its vertical centre line, so a pin at (x, y) in R0 lies at (220.86 - x, y) on
the west edge, and the north-to-south order stays the same.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``edge``, ``order``
     - die edge in R0, and the pin's number along it (north to south on the
       east and west edges, west to east on the north and south edges)
   * - ``pin``, ``direction``, ``layer``
     - port name, direction and pin layer
   * - ``x_um``, ``y_um``
     - centre of the pin shape in R0
   * - ``edge_my``, ``x_my_um``
     - die edge and x of the same pin in MY (partition table only)

``pce_top_pins.csv`` gives the top's pins in the same form (M5, on the north
and south edges), and ``pce_top_partitions.csv`` gives each partition
instance with its orientation and the lower left corner of its outline in the
top. A pin at (x, y) of the partition table lies at (X + x, Y + y) in an R0
instance at (X, Y), and at (X + 220.86 - x, Y + y) in an MY instance.

Port budgets
------------

One set of budgets holds in all four placements, because the spine registers
both sides of every partition port within 18 um of the pins. The budgets
count from the mean clock arrival at the partition's registers, so the top
must clock its port registers at the partition's own insertion delay, which
the Liberty views give as the clock tree path of ``clk``.

.. list-table::
   :header-rows: 1

   * - ports
     - functional
     - scan shift
   * - every input
     - 200 ps max, 0 ps min
     - 2.0 ns
   * - every output but ``scan_out``
     - 150 ps max, -20 ps min
     - 2.0 ns
   * - ``scan_out[7:0]``
     - 600 ps max, -20 ps min
     - 2.0 ns

The derivation is in ``constraints/pce_engine.func.sdc``. ``scan_out`` is the
only partition output that the spine does not register. The last flop of
each chain sits beside its ``scan_out`` pin, so that the top's own 500 ps
output budget holds on ``scan_out`` after engine se.

``pce_engine_budgets.csv`` gives the budgets for each port group (a port or
the bits of a bus that share their figures) and mode, as the written slow
corner SDC holds them, beside the specification's limits from the partition's
sign-off configuration. All times are in ns.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``mode``, ``ports``, ``direction``, ``pins``, ``clock``
     - mode, port group, direction, number of pins and clock
   * - ``min_ns``, ``max_ns``
     - the SDC's ``-min`` and ``-max`` delay
   * - ``limit_min_ns``, ``limit_max_ns``
     - the limits, where the ``-min`` delay must be at most the first and
       the ``-max`` delay at least the second
   * - ``driver``, ``load_ff``
     - driving cell and load that the limits assume at each port

Power
-----

The partition's supply pins are its M6 straps (VDD and VSS, 5.4 um pitch).
The top crosses them with M7 straps 5.4 um apart for each rail, with VDD at
1.296 + 5.4 k um from the partition's own west edge and VSS 2.7 um further.
Because a VDD strap lies on the die's middle line, the same crossings hold in
R0 and MY. The partition's IR drop (0.75% of the 3% budget) is computed with
current fed only at these crossings (``signoff/pce_engine.sources.toml``,
made by ``scripts/partition_sources.py``). If you move the M7 straps, make
that file again.

Clock and scan
--------------

The partition's clock pin is in the middle of its east edge. Inside, the
SRAMs have their own clock tree from the pin, and are clocked ahead of the
registers (86 ps at SS, 53 ps at FF in run r03) to meet their hold.

Each partition has 8 scan chains of 520 or 521 flops. At the top, chain k
runs from ``scan_in[k]`` through its spine segment, then through chain k of
nw, ne, sw and se, to ``scan_out[k]``. ASAP7's scan flop has only an inverted
output, so every flop inverts the shifted data. ``make scan-shift`` shifts a
pattern through every chain of a stitched netlist.

Checks of the hand-off
----------------------

``make handoff-faults`` runs the hand-off checks on faulty copies of the
frozen views, and again on the compact derivative's, and each must fail:

* the read-back on an SDC that names a port the netlist lacks, and on one
  that names a missing reference register;
* the corner check on a fast view that carries the slow view's delays;
* the view check on the slow partition view timed as the fast one;
* the timing view of the top written without the partition's view;
* the SPEF copy given the partition sign-off of the ECO (the frozen design's
  DEF is among that run's inputs, so its nets must tell them apart, and the
  compact DEF is not);
* the layout session of the partition timed on the ECO partition's SPEF;
* the AXI4-Lite write data check at a limit of 1 ns, and on a view table
  without ``axi_wdata[2]``;
* the reference register check on a file with another reference register, a
  port without its delays, a table line that is not understood and a
  constraint file changed after the sign-off run.

The hand-off checks no more than that. The GDS, netlists, partition LEF and
SPEF files are copies of what the flows and the sign-off wrote, and the
sign-off reads the same GDS files and, at the top, the same partition LEF.
The top's sign-off reads the partition views that the partition flow wrote,
on the router's extraction, while the top's hand-off views are written with
the hand-off's partition views, on the sign-off's. The top's timing views
have been timed only in the harness described above, and its LEF has not
been used in a chip-level placement. The view check covers the functional
mode only.
