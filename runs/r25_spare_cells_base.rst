r25: spare cells in both compact levels
=======================================

Both compact levels were laid out again with spare groups, in the
development build, with 8 threads: the partition from commit d6f7b06 (its
flow constraints, the last change to its layout) and the top from commit
3c7619e (its flow constraints). The partition also carries the
reset-register move and the 25 ps hold margin of the release 1.1 review
(finding F2). Each stage took seconds to a minute: the partition to its
views in about 3 minutes, the top in about 4.

These were run, in this order, each after the fix that the one before it
asked for:

- ``make VARIANT=compact engine-route engine-sources engine-place``, then
  ``make VARIANT=compact top-route top-place``
- ``signoff run signoff/pce_engine_compact.toml -j 12 --record`` and the same
  for ``pce_top_compact``
- ``make VARIANT=compact -j4 flat-timing`` with the derivative's +30/+15 ps
  targets, and ``make VARIANT=compact -k compact-checks compact-faults``

What the sign-off and the checks found on the way
-------------------------------------------------

The first pass inserted the groups with dont_touch on their tie nets. The
router leaves dont_touch nets unrouted, so sign-off found 34 tie nets without
parasitics, and the tie net had the tie cell's own name, which a Verilog
netlist cannot hold (yosys: "Cannot add cell spare_000_tie"). The tie net is
now ``spare_NNN_low`` and routes like any other.

The second pass left every spare flop's clock open, because the insertion
tied only pins of signal type and the flop's clock pin is of clock type.
Sign-off's structure check found 34 undriven clock pins. The third pass
joined the spares to the supplies only at a later stage of the flow, and the
placed check found 952 open supply pins; the spares now get
``global_connect`` as they are added. The project's placed check and flat
timing also counted the spare flops as unclocked registers. Both now share one
rule (``scripts/constraint_gaps.tcl``) that leaves out exactly the spare
flops' clock pins, and a planted fault (one clocked register's clock held
constant) shows that any other unclocked register still fails.

The fourth pass repaired hold at 25 ps everywhere and gave the partition
+15.3 ps at FF; a rebuild that changed only the order of the supply
connections gave +9.9 ps, under the +15 ps goal::

   Startpoint: scan_in[6] (input port clocked by clk)
   Endpoint: u_row_control.write_data_port[38]$_DFF_P_
   ...
                                           0.0099   slack (MET)

It is the same fault as the ``rst_n`` path of run r18: the hold repair times
the wire from an input pin to its first register from the placement
estimate, and routing took 15 to 19 ps from it. The compact flow constraints
(``constraints/pce_engine_compact.flow.sdc``) now take every data input's
earliest arrival 10 ps sooner, so port paths are repaired to 35 ps while the
rest of the partition stays at 25 ps. Sign-off keeps the budget.

The top then missed its hold goal the same way (shift hold +13.5 ps at FF,
from ``key_tag[1]`` into the key ingress register), and its compact flow
constraints (``constraints/pce_top_compact.flow.sdc``) take the core inputs'
earliest arrival 10 ps sooner too. The AXI4-Lite inputs keep theirs.

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS pce_engine_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pce_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - pce_engine_compact
     - pce_top_compact
   * - setup at SS, func
     - at least +30 ps
     - +84.5 ps
     - +106.2 ps
   * - hold at FF, func and shift
     - at least +15 ps
     - +22.2 ps, +22.2 ps
     - +20.8 ps, +19.4 ps
   * - flat timing, both modes
     - +30 ps, +15 ps
     - setup +84.5 ps (SS), hold +22.3 ps (FF)
     -
   * - power
     - partition at most 119.4 mW
     - 118.3 mW
     - 477.5 mW
   * - IR drop
     - 0.75%, 2.25%
     - 0.409%
     - 2.200%
   * - placed cells
     -
     - 21,964 (476 spares)
     - 10,381 (910 spares)
   * - SLVT share
     - at most 32%
     - 0%
     - 0% (98,237 cells in all)

The record check had new layouts to compare, so both runs wrote their
figures with ``--record``. ``make VARIANT=compact -k compact-checks
compact-faults`` passed every check (four-state reset, scan shift of both
levels, flat timing, SLVT share, the floorplan checks of both levels with
the spare checks) and caught every planted fault.

Spare groups
------------

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - worst reach
     - near the staging registers
   * - pce_engine_compact
     - 34
     - 476
     - 24.12 um (25 um)
     -
   * - pce_top_compact
     - 65 (north band 21, spine 13, channel 15, south band 16)
     - 910
     - 24.54 um, north band 15.94 um (17.68 um)
     - 6 (spare_012, 013, 061 to 064)

Every master is the smallest RVT one of its type that the dont-use list
allows (INVx1, BUFx2, NAND2x1, NOR2x1, NAND3x1, NOR3x1, AOI22x1, OAI22x1,
AO22x1, DFFHQNx1, TIELOx1), every spare is FIXED, every input on its group's
tie, no output loaded, and no spare lies in the held spine section
(y = 284.8 to 314.8 um). The floorplan checks' spare faults (a group
removed, moved into the held section, moved out of reach, resized, made
PLACED, an input untied and six more) are all caught.

Release 1.1 review, finding F2
------------------------------

.. list-table::
   :header-rows: 1

   * - partition
     - r24 (hold margin 30 ps)
     - r25 (reset register by its pin, 25 ps, ports 35 ps)
   * - hold buffers (``hold*`` cells in the final netlist)
     - 5,656
     - 5,254
   * - placed cells
     - 21,819
     - 21,964 (21,488 without the 476 spares)
   * - power
     - 118.7 mW
     - 118.3 mW
   * - hold at FF, func and shift
     - +24.9 ps
     - +22.2 ps
   * - setup at SS
     - +89.1 ps
     - +84.5 ps
   * - IR drop
     - 0.543%
     - 0.409%

The saving is 402 hold buffers and 0.4 mW, not the thousand buffers that the
review estimated: the other port inputs needed the extra margin too, and
their 10 ps now costs what the reset path's 5 ps had saved. At 25 ps without
the port margin the partition had 4,906 hold buffers and +9.9 ps.

Not run here: the released levels, which this build does not touch.
