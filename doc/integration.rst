Hackmanite-PCE integration notes
================================

These notes are for you if you place Hackmanite-PCE in a chip, or rebuild the
top level around the engine partition. The ports and registers are given in
the Hackmanite-PCE interface, and the plan in the Hackmanite-PCE
specification.

Views
-----

``make engine-route`` writes the partition's views into
``build/pce_engine/``, and ``make handoff`` collects the views of both levels
into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - partition (``pce_engine``)
     - top (``pce_top``)
   * - GDS
     - ``final.gds``, SRAMs as empty cells named as the macros
     - ``final.gds``, with the partition's layout streamed in
   * - LEF
     - ``abstract/pce_engine.lef``
     - from the top's routed database
   * - Liberty
     - ``abstract/pce_engine_{slow,typical,fast}.lib``
     - not written
   * - netlist
     - ``final.v``, scan stitched
     - ``final.v``, scan stitched
   * - SPEF
     - ``orfs/results/.../6_final.spef`` (the flow's extraction)
     - the same for the top
   * - SDC
     - ``constraints/pce_engine.func.sdc``, ``.shift.sdc``
     - ``constraints/pce_top.func.sdc``, ``.shift.sdc``

Each Liberty view is written in a session with only its own corner loaded,
from the functional SDC without ``set_driving_cell`` and without case
analysis. With several corners loaded, the fast view would carry the slow
corner's clock-to-output and hide hold misses at the top. The SRAMs are the
platform's fakeram macros, whose views are typical only, so the sign-off
derates them by 10%. Their layout is not in any GDS, and their power is the
specification's estimate (3 mW for each 64x256, 5 mW for each 256x128).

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
