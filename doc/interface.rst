Hackmanite-PCE interface
========================

Hackmanite-PCE classifies IPv4 five-tuple keys against an access control list at
one key per cycle. This document gives what you can see at the ports and in the
software-visible registers of the top level (``pce_top``) and of the engine
partition (``pce_engine``). It is complete enough to verify the block from. The
plan, with its floorplan and clocking, is in the Hackmanite-PCE specification.

Build parameter
---------------

``NUM_RULE_BANKS`` is a constant of the package ``pce_pkg``. It sets the rule
banks per engine, within 3 to 6. The hardened partition is instantiated without
a parameter override, so every build has one value throughout. The value of the
current build is readable in the STATUS register.

Top-level ports
---------------

All ports are sampled on, or launched from, the rising edge of ``clk``, except
the AXI4-Lite ports, which belong to ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz in functional mode, 100 MHz in scan shift.
   * - ``clk_axi_phase``
     - in
     - ``clk``
     - High in each ``clk`` cycle that ends on a rising edge of the chip's
       500 MHz AXI clock. It alternates every cycle.
   * - ``rst_n``
     - in
     - ``clk``
     - Core reset, synchronous, active low.
   * - ``axi_aresetn``
     - in
     - ``axi_clk``
     - AXI4-Lite channel reset, synchronous, active low.
   * - ``key_valid``
     - in
     - ``clk``
     - A key is offered.
   * - ``key_ready``
     - out
     - ``clk``
     - The block accepts a key in this cycle. Driven straight from a register.
   * - ``key_data[103:0]``
     - in
     - ``clk``
     - The five-tuple key (see Key layout).
   * - ``key_tag[15:0]``
     - in
     - ``clk``
     - Returned unchanged with the key's result.
   * - ``result_valid``
     - out
     - ``clk``
     - One cycle for each accepted key. There is no backpressure.
   * - ``result_hit``
     - out
     - ``clk``
     - A rule matched, or the ECO build found a parity error (see Parity
       check).
   * - ``result_priority[15:0]``
     - out
     - ``clk``
     - Priority of the winning rule, 0 on a miss, 16'hFFFF on a parity error
       of the ECO build.
   * - ``result_action[15:0]``
     - out
     - ``clk``
     - Action of the winning rule, 0 on a miss, 16'hFFFF on a parity error
       of the ECO build.
   * - ``result_tag[15:0]``
     - out
     - ``clk``
     - ``key_tag`` of the key.
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[19:0]``
     - in, out, in
     - ``axi_clk``
     - AXI4-Lite write address channel. AWPROT is not implemented.
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - ``axi_clk``
     - AXI4-Lite write data channel.
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - ``axi_clk``
     - AXI4-Lite write response channel. OKAY is 2'b00, SLVERR is 2'b10.
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[19:0]``
     - in, out, in
     - ``axi_clk``
     - AXI4-Lite read address channel. ARPROT is not implemented.
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - ``axi_clk``
     - AXI4-Lite read data channel.
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - Scan chain outputs. Driven low in the RTL, and connected when the chains
       are stitched.

Engine partition ports
----------------------

The partition ``pce_engine`` has four instances, ``u_engine_nw`` (engine 0),
``u_engine_ne`` (engine 1), ``u_engine_sw`` (engine 2) and ``u_engine_se``
(engine 3). Every input goes straight to a register and every output comes
from one. The spine registers both sides of every partition port.

.. list-table::
   :header-rows: 1
   :widths: 26 6 68

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - Core clock, and the core reset from the spine's reset register.
   * - ``key_valid``, ``key_data[103:0]``
     - in
     - A key in this slot.
   * - ``row_valid``
     - in
     - A row command in this slot. Never high together with ``key_valid``.
   * - ``row_write``
     - in
     - 1 writes ``row_wdata`` to the row, 0 reads one word of it.
   * - ``row_table[3:0]``
     - in
     - 0 root, 1 level 1, 2 level 2, 8 + b rule bank b.
   * - ``row_address[7:0]``
     - in
     - Row in the table.
   * - ``row_word[2:0]``
     - in
     - Word of a read, row bits 32w+31:32w.
   * - ``row_wdata[255:0]``
     - in
     - Row contents of a write, valid with ``row_valid`` and ``row_write``.
   * - ``row_rvalid``
     - out
     - Read data returned, one cycle for each row read.
   * - ``row_rdata[31:0]``
     - out
     - The word read. Meaningful only with ``row_rvalid``.
   * - ``result_valid``, ``result_hit``, ``result_priority[15:0]``, ``result_action[15:0]``
     - out
     - The engine's own best match for each key, as at the top.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Scan, as at the top.

A key or command presented at the partition inputs is sampled by the port
register on a rising edge E. The key's result, or the read's word, is on the
partition outputs after edge E + 11, and a row write has reached every table by
then. A partition that receives a table code or row that it does not hold
writes nothing, and answers a read with ``row_rvalid`` and a zero word. The
AXI4-Lite slave never issues such a command.

Row commands at the partition ports must come at least 8 slots apart, because
the partition holds a write's row in one register until the rule banks take
it, 8 edges after the port. The spine's row scheduler issues the next command
only after the previous one has passed the last table stage, so it always
meets this.

Key layout
----------

.. list-table::
   :header-rows: 1

   * - key bits
     - field
   * - 103:96
     - IP protocol
   * - 95:64
     - source address
   * - 63:32
     - destination address
   * - 31:16
     - source port
   * - 15:0
     - destination port

Slice s, for s = 0 to 5, is key bits 16s+15:16s. Slice 6 is the protocol,
zero-extended to 16 bits. Slice 7 is zero.

Lookup
------

Each engine walks the same three-level tree with its own tables:

1. The root node is read from registers, and gives a row of level 1.
2. That level-1 row is read and gives a row of level 2.
3. That level-2 row is read and gives a bucket row r.
4. Row r of every rule bank is read, and each bank's rule is matched.

A node row selects one key slice with its select field and compares it with
its valid boundaries. The child index is the number of valid boundaries that
are less than or equal to the slice, all as unsigned 16-bit numbers. Only the
first ``count`` boundaries (0 to ``count`` - 1) are valid. The index is a count,
so it is defined whatever the order of the boundaries, but software is expected
to write them ascending. The child row is base plus index, taken modulo the
depth of the next table (16 for level 1, 64 for level 2, 256 for the rule
banks).

A rule matches when its valid bit is 1 and the key equals its value on every
bit that its mask sets (mask bit 1 means the bit is compared). The engine
reports the matching rule with the highest priority, comparing priorities as
unsigned numbers. The spine takes the highest priority over the four engines.
Where priorities are equal, the lower engine index wins (nw 0, ne 1, sw 2,
se 3), and within an engine the lower bank index wins.

On a miss ``result_hit``, ``result_priority`` and ``result_action`` are 0.
Priority 16'hFFFF and action 16'hFFFF are reserved for the error result of
the ECO build (see Parity check), and software must not write them into a
rule. The frozen design matches such a rule like any other.

Row formats
-----------

Node rows (root, level 1, level 2) have 256 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 16i+15:16i, i = 0 to 14
     - boundary i, unsigned
   * - 242:240
     - key-slice select
   * - 243
     - unused, stored and read back
   * - 247:244
     - boundary count, 0 to 15
   * - 255:248
     - child base

Rule rows have 256 bits, kept in two SRAMs of 128 bits: lo holds bits 127:0
and hi holds bits 255:128.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 103:0
     - value
   * - 119:104
     - priority
   * - 126:120
     - unused, stored and read back
   * - 127
     - even parity of bits 126:0, written by software
   * - 231:128
     - mask
   * - 247:232
     - action
   * - 248
     - valid
   * - 254:249
     - unused, stored and read back
   * - 255
     - even parity of bits 254:128, written by software

The frozen design stores the parity bits and ignores them in the lookup. Every
bit of every row, used or not, reads back as written.

Parity check (ECO build)
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO build checks both parity bits of every bank's row of the bucket at
each lookup. A row fails when ``^row[127:0]`` or ``^row[255:128]`` is 1. Any
failing row in an engine, valid or not and matching or not, makes that engine
return ``result_hit`` = 1, ``result_priority`` = 16'hFFFF and
``result_action`` = 16'hFFFF for the key, whatever its other banks hold. The
spine's merge keeps the highest priority, so the block returns the same error
result when any engine is in error. Latency and key rate are unchanged.

Row reads return the stored bits without a check. A row write takes effect for
the parity check exactly as for the match, so the key after a write of a row
with good parity no longer sees the error. The cleared tables after ``rst_n``
have even parity and give misses. Node rows are not checked.

Latency and throughput
----------------------

A key is accepted on the rising edge of ``clk`` at which ``key_valid`` and
``key_ready`` are both high. Its result is on the result ports, with
``result_valid`` high, in the cycle after the 16th rising edge that follows
(L = 16 cycles, against a limit of 18). Results leave in the order the keys
were accepted, one cycle apart if the keys were.

``key_ready`` is low:

* while ``rst_n`` is asserted,
* for 256 cycles after the reset reaches the engines, while the tables are
  cleared (see Resets), and
* for exactly one cycle for each row command, which takes one key's slot.

Otherwise it is high, so a source that always offers a key gets one accepted in
every cycle but the command slots.

Register map
------------

The slave decodes a 20-bit byte address. Accesses are 32 bits wide and the
address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 14 8 58

   * - address
     - name
     - access
     - function
   * - 0x00000 + 4w, w = 0 to 7
     - STAGE0 to STAGE7
     - RW
     - Row bits 32w+31:32w of the next row write. Write strobes select the
       bytes written. Reset to 0 by ``rst_n``.
   * - 0x00020
     - COMMAND
     - RW
     - Writing it starts a row write with the staged row (fields below). A
       read returns the last COMMAND write accepted (row reads leave it), 0
       after ``rst_n``.
   * - 0x00024
     - STATUS
     - RO
     - Bit 0: the tables are cleared and commands are accepted. Bit 0 reads 1
       from the edge that releases ``key_ready`` and the row commands after
       the clear. Bits 7:4: ``NUM_RULE_BANKS``. Other bits 0.
   * - 0x80000 to 0xFFFFC
     - ROW window
     - RO
     - One word of one row. Address bits 18:17 engine, 16:13 table, 12:5 row,
       4:2 word.

COMMAND fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - row
   * - 11:8
     - table: 0 root, 1 level 1, 2 level 2, 8 + b rule bank b
   * - 13:12
     - engine: 0 nw, 1 ne, 2 sw, 3 se
   * - 30:14
     - must be 0
   * - 31
     - operation: 1 writes the staged row

The populated map is: table 0 row 0, table 1 rows 0 to 15, table 2 rows 0 to
63, tables 8 to 7 + ``NUM_RULE_BANKS`` rows 0 to 255, in each of the four
engines.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - request
     - response
   * - write STAGE0 to STAGE7
     - OKAY, at once.
   * - write COMMAND, mapped row, operation 1, bits 30:14 zero, all four
       strobes set
     - One row write is issued. OKAY once the write has reached every table
       stage in the engine.
   * - write COMMAND otherwise
     - SLVERR at once. No command is issued and COMMAND keeps its value.
   * - read STAGE0 to STAGE7, COMMAND, STATUS
     - OKAY with the value.
   * - read the ROW window at a mapped row
     - One row read is issued. OKAY with the word once it returns.
   * - read the ROW window at an unmapped row
     - SLVERR with data 0, at once. No command is issued.
   * - write STATUS or the ROW window, any access to 0x00028 to 0x7FFFF
     - SLVERR (data 0 on a read). Nothing changes.

At once: the response is valid from the handshake edge, so the master sees it
at its next ``axi_clk`` edge. Every SLVERR read returns data 0.

A write address and its data are taken together: ``axi_awready`` and
``axi_wready`` rise in the same cycle, once both valid signals are high.

Reserved rule values
~~~~~~~~~~~~~~~~~~~~

The metal-only ECO of the compact derivative (``pce_top_compact_metal``)
refuses a rule row that could tie with the parity ECO's error result. In that
build the COMMAND rows of the response table above read as follows. All other
rows are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - request
     - response
   * - write COMMAND, mapped row, operation 1, bits 30:14 zero, all four
       strobes set, table 8 to 7 + ``NUM_RULE_BANKS``, and the staged row
       holds 16'hFFFF in its priority (STAGE3 bits 23:8) or its action
       (STAGE7 bits 23:8)
     - SLVERR at once. No command is issued and COMMAND keeps its value.
   * - write COMMAND, mapped row, operation 1, bits 30:14 zero, all four
       strobes set, otherwise
     - One row write is issued. OKAY once the write has reached every table
       stage in the engine. Node tables (0 to 2) are written whatever these
       bits hold.
   * - write COMMAND otherwise
     - SLVERR at once. No command is issued and COMMAND keeps its value.

A refused command leaves the tables, the staging registers and COMMAND as they
were, so a row read and every lookup return what they returned before it.
Software that needs a rule with either field at 16'hFFFF must choose another
value, since such a rule could not be told from a parity error.

Ordering and collisions
-----------------------

The slave serves one request at a time. A write (address and data) or a read
is accepted only when no earlier response is outstanding, and its response is
given before the next request is accepted. When a write and a read are both
waiting for an idle slave, the kind that was not served last goes first
(the write goes first after either reset). A write is waiting once both
``axi_awvalid`` and ``axi_wvalid`` are high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a row write against lookups
     - The command takes one slot. A key accepted before the slot sees the old
       row at every table, and a key accepted after it sees the new row. A
       row write is atomic for lookups. Writes of several rows are not.
   * - a row read against lookups
     - The read takes one slot and sees every row write whose OKAY has been
       given.
   * - a read after a row write
     - The read is not accepted until the write's OKAY, so it returns the new
       row.
   * - back-to-back commands
     - The next command is accepted only after the previous response, so
       only one command is in flight at a time.
   * - a STAGE write during a command
     - Not accepted until the command's response, so a row write always
       writes the staged row as it was when COMMAND was written.
   * - a command before the tables are cleared
     - Accepted, and held until the clear has finished in every engine, then
       issued. The clear never erases a row written by a command.
   * - a key and a command in the same cycle
     - The command takes the next slot, and ``key_ready`` is low in it.

Resets
------

The block has one synchronous, active-low reset for each clock domain.

``rst_n`` resets the core domain: the key and result pipelines, the row
scheduler, both ends of the command crossing (the request and acknowledge
toggles, the command register and the staging registers), and the engines.
Edge A is the first ``clk`` edge that samples it low, and edge B the first
that samples it high again. From the cycle after edge A, ``key_ready`` is
low, and one cycle later ``result_valid`` is low. The AXI4-Lite readies are
low from the slave's first ``axi_clk`` edge after edge A (A + 1 or A + 2).
Keys and results in flight are discarded, including a key accepted on edge
A. An AXI4-Lite handshake in the cycle before the readies fall is answered
with SLVERR and changes nothing. A row command that is outstanding when
``rst_n`` is asserted is answered with SLVERR, and the row it named may or
may not have been written. The slave ends it at its first ``axi_clk`` edge
after edge A, one or two ``clk`` cycles later, so a master whose ready is
high sees the SLVERR response within 4 ``clk`` cycles of edge A. After
``rst_n`` is released, every engine clears every row of every table, the
root included, in 256 cycles. A cleared node has count 0, select 0 and base
0, and a cleared rule row is all zero, so it is invalid with even parity.
``key_ready`` stays low and no row command is issued until the clear has
finished. The readies can rise again from the slave's first ``axi_clk`` edge
after edge B. The block keeps no record of a core reset. Software learns of
one from the chip, and stages and writes every row again.

``axi_aresetn`` resets the AXI4-Lite channel state only: the valid and ready
signals, the response registers and the arbitration. A row command that was
already issued completes in the core. After ``axi_aresetn`` is released, the
slave keeps its ready signals low until the acknowledge toggle equals the
request toggle, and discards that one response. Staging registers and
COMMAND keep their values. The core domain, lookups included, is not
disturbed.

The clock divider has no reset and runs through both resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
   * - ``rst_n``
     - 32 ``clk`` cycles
   * - ``axi_aresetn``
     - 8 ``axi_clk`` cycles

The derivation of these lengths is in the Hackmanite-PCE specification, section Resets.
Both resets may be asserted together or apart, in any order, in any cycle,
including any cycle of a transfer between the clocks.

Scan
----

In scan shift (``scan_en`` high) every clock gate passes every edge, and the
registers of the AXI4-Lite slave are clocked by ``clk``. Each partition has 8
chains. Top chain k runs from ``scan_in[k]`` through its spine segment, then
through partition chain k of nw, ne, sw and se, to ``scan_out[k]``.
After scan, assert both resets.

Changing scan_en
~~~~~~~~~~~~~~~~

The layout constraints time ``scan_en`` as a multicycle path, so that one
buffer tree can reach every scan flop and clock gate. Setup is checked at
the tenth rising edge of the capturing clock after the launching edge, and
hold at the launching edge itself. You must change ``scan_en`` only as these constraints
assume. Let L be a rising edge of ``clk``. ``scan_en`` may change after L, at
most 500 ps after it at the top (200 ps at a partition port), and never
before it. Each register sees the new value from the edge given below. An
edge between L and that edge may find some registers shifting and others
capturing, so the clock must give none.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - registers
     - first edge that sees the change
     - ``clk`` at 1 GHz
     - ``clk`` at 100 MHz
   * - clocked by ``clk``: the partitions and the spine
     - the tenth rising edge of ``clk`` after L, at L + 10 ns
     - 10 cycles
     - the next edge
   * - clocked by ``axi_clk`` in ``func``: the AXI4-Lite slave (top only)
     - the tenth rising edge of ``axi_clk`` after L, at L + 20 ns if L is an
       ``axi_clk`` edge and at L + 19 ns if not
     - 20 or 19 cycles
     - the second edge

To go from a capture to a shift, raise ``scan_en`` after the capture edge and
give the first shift edge 10 ns later at a partition and 20 ns later at the
top. At the top this leaves one shift period without an edge, because the
AXI4-Lite registers are timed to ``axi_clk`` and may still see the old value
10 ns after L. To go from a shift to a capture, lower ``scan_en`` after the
last shift edge and give the first capturing edge of ``clk`` 10 ns later and
the first of ``axi_clk`` 20 ns later. Sign-off times each mode with
``scan_en`` held constant (0 in ``func``, 1 in ``shift``), so these windows
are timed only in layout.

The scan shift simulation holds its testbench to the same rule. It changes
``scan_en`` 100 ps after an edge and waits out the window of the level
(10 ns for ``pce_engine``, 20 ns for ``pce_top``), and it fails on a change
later than the input delay after its edge or on an edge inside the window.

Low-power revision
------------------

The low-power revision (release 1.3, levels ``pce_engine_lowpower`` and
``pce_top_lowpower``) replaces the compact derivative as release 1.2 delivers
it, with the metal-only ECO. The top is ``pce_top`` and the partition
``pce_engine``, with the ports listed above. Every port behaves in every
cycle as in the metal-only ECO build, whose refusal of reserved rule values
this revision keeps (see Reserved rule values). The power drawn in idle
slots and the hand-off timing arcs change.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - against the compact derivative
   * - ports, port order and pin shapes, both levels
     - unchanged
   * - partition outline and macro placement
     - unchanged (``pce_engine_compact``)
   * - top outline, partition placements and pins
     - unchanged (``pce_top_compact``)
   * - hand-off timing arcs from ``clk`` and ``axi_clk``
     - not within 5 ps: 968 of 1,044 arcs differ by more at SS and 896 at FF
       (run r36)
   * - port budgets, latency, key rate, registers and responses
     - unchanged (metal-only ECO build)

A chip closed on release 1.2's views must be timed again with the revision's
views.

Inside each partition every SRAM clock passes through a clock gate, and
``scan_en`` is the test enable of these gates as of all others. In scan shift
every SRAM is therefore clocked on every edge, as in the compact derivative.
Its ``ce_in`` and ``we_in`` come from registers that shift with the chains,
so a shift can write any row of any table. The reset after scan clears them
(see Scan and Resets).
