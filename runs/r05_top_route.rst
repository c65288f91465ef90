r05: top clock tree, routing, GDS and first whole sign-off
==========================================================

The top was taken from placement through the clock tree, routing and GDS with
``make top-route`` (commits c088938 to 6b6790c), and signed off twice with
``signoff run signoff/pce_top.toml -j 4`` in a clone of the repository whose
build folder held these layouts. The partition's own run on the same GDS and
RTL passed first.

Global route first stopped on all 1,856 partition pins (DRT-0073), because
the partitions stood at y = 37.26 and 249.48 um, off the top's M4 track grid.
The partitions now sit on a 2.16 um step (whole rows and whole M4 pitches),
which narrowed the channels from 10.80 to 10.26 um and left the die as it
was. Global route then ended with no overflow after four extra iterations
(1,373 at first).

The clock runs as a trunk of four BUFx16f down the spine line to a branch
point in the middle channel, and from there 106 um north and south to a
branch buffer level with each pair of partition clock pins. The tree builder
balanced the partitions by their latest register, which left their registers
24 to 28 ps early against the spine at SS. One delay buffer in front of each
pair of partition pins, sized against the partition's mean register latency
measured at the real pin slew, gives +0.6 ps at SS and +5.5 ps at FF on the
routed layout (``make top-clock`` fails past 30 ps).

The flow's own SDC leaves scan_en free, with a multicycle on it. Counted in
the launching clock, its hold multiplier asked 9 ns of hold at the axi_clk
endpoints (-8,891 ps at the clock tree). Counting it in the capturing clock
gave +15 ps.

The stock GDS merge read the partition's GDS into cells that the top already
had, so every shared standard cell carried each shape twice. A short script
keeps exactly one copy, and all 147 cells then match the platform's GDS.

IR drop
-------

The first whole run read the drop over the limit, almost all of it at the
partitions, whose current runs along their thin M6 straps to the nearest M7
crossing. That run was stopped during drc.

.. list-table::
   :header-rows: 1

   * - top grid
     - VDD
     - VSS
   * - M7 every 10.8 um a rail, M8 and M9 1.6 um on 8 um
     - 2.94%
     - 4.18%
   * - M7 every 5.4 um a rail, M8 and M9 2.0 um on 6 um
     - 1.58%
     - 2.15%

The limit at the top is 2.25%. M8 takes no strap wider than 2.0 um
(PDN-0107), and wide straps need 1.0 um between them. The partition's own
run, fed at the new crossings, still reads 0.359%.

Second whole run
----------------

SIGNOFF FAIL, with 26 checks passed and equiv, rtl and record failed. equiv
and rtl differed on 8 of 1,556 macro inputs, ``u_engine_nw/scan_in[0..7]``,
which the layout rewires to the spine segment of each chain. They are now
held under ``[[inserted]]``, and an ``--only equiv,rtl`` run then passed.
structure had failed in the first run on the unread AXI4-Lite address bits
1:0 and the constant bit 0 of both responses, which the interface fixes, and
these are listed under ``[[allow]]``. record needs a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells of the top
     - 8,191
   * - setup at SS, hold at FF
     - +165.6 ps, +12.5 ps (func and shift alike)
   * - clock latency, skew, port skew, slew at TT
     - 432 ps, 30.2 ps, 19.7 ps, 34.5 ps
   * - router violations, DRC
     - 0, 0 (716,033 markers in rules that stock blocks break too)
   * - IR drop
     - VDD 1.58%, VSS 2.15%
   * - power
     - 471.5 mW

The hold margin is thin (+12.5 ps), worst at the scan input ports into spine
flops. Flat timing across both levels was not part of this run.
