r37: two more attempts at the top views' drop-in
================================================

The revision's top views miss the drop-in target of the plan's section
"Power at line rate (release 1.3)": every arc from ``clk`` and ``axi_clk``
within 5 ps of the compact top's at SS and FF. Run r35 measured the first
attempt, the revision's top laid out afresh with the compact top's settings
and pins: 968 of 1,044 arcs over 5 ps at SS and 896 at FF. This run measured
two more, in the development build, on run r35's low-power layouts and the
metal top's routed layout (byte-equal to runs r26 and r28). Neither is taken
into the release: the revision's levels stay as run r35 built them.

The base views are those of ``make handoff-dropin``: the compact top's for
every arc but the AXI4-Lite ones, which come from the metal top's, both
written by the release run r36 from layouts byte-equal to runs r25 and r26.
The revision's own top views are run r36's too (byte-equal layouts to run
r35). The figures were first taken against the metal top's views of the
development build, for every arc, and came out the same but for the first
attempt's best delay at FF (+4.0 ps, 732 arcs); the compact top's views in
the development build's hand-off folder were older than its layout and were
not used.

Attempt 2: one delay at the top's clock root
--------------------------------------------

The plan makes up a shorter partition tree at the top's clock root. A delay
``d`` there adds ``d`` to every clock-to-output, clock tree path and hold
arc and takes it from every setup arc. ``flow/handoff/root_shift.py`` tries
every ``d`` from -60 to +60 ps in steps of 0.5 ps on run r35's top views and
counts the arcs still over 5 ps::

   python3 flow/handoff/root_shift.py --clocks clk axi_clk --tolerance-ps 5 \
     --view build/handoff/lowpower/pce_top/pce_top_slow.lib \
     --base build/handoff/compact/pce_top/pce_top_slow.lib \
     --base-for 'axi_*' build/handoff/metal/pce_top/pce_top_slow.lib

.. list-table::
   :header-rows: 1

   * - corner
     - best root delay
     - arcs over 5 ps at that delay
     - largest difference
   * - SS
     - +7.5 ps
     - 822 of 960
     - 234.9 ps
   * - FF
     - +8.5 ps
     - 731 of 969
     - 109.9 ps

A further 84 arcs at SS (75 at FF) have tables of another size and cannot
be shifted at all. The revision's top is a new layout, and each port's path
differs from the compact top's by its own amount (``axi_wstrb`` setup by
-189 to -209 ps, ``key_data`` setup by -23 to +49 ps at SS), so no single
delay serves. This attempt changed nothing in the design.

Attempt 3: the metal top's layout with the revision's partitions
----------------------------------------------------------------

The ECO version keeps the frozen top's routed layout and streams the ECO
partition into it. The same was tried here: the metal top's routed database,
netlist and the sign-off's SPEF of the metal top, with the revision's
partition views, in ``make handoff-lowpower`` with the top's variables set
to the metal top's::

   make handoff-lowpower NUM_CORES=4 LOWPOWER_BUILD= HANDOFF_DIR=<out> \
     LOWPOWER_TOP_DIR=build/pce_top_compact_metal \
     LOWPOWER_TOP_DB=build/pce_top_compact_metal/orfs/results/asap7/pce_top/base/6_final.odb \
     LOWPOWER_TOP_SIGNOFF=build/signoff/pce_top_compact_metal

Every check of the hand-off passed (25 lines PASS in the development build: the views within
5.19 ps of the layout on the SPEF, tolerance 15 ps; reference registers;
corner order), and every AXI4-Lite input keeps
+43.71 ps without the reconvergence credit (``axi_awaddr[4]``). Against the
base views:

.. list-table::
   :header-rows: 1

   * - corner
     - arcs over 5 ps
     - largest difference
     - which arcs
   * - SS
     - 18 of 1,044
     - 36.80 ps, ``scan_out[0]``
     - ``scan_out[0]`` to ``[7]`` clock-to-output, ``scan_en`` setup (10.5 ps), the clock tree path arcs of ``clk`` (8.5 ps); ``scan_out[7]``'s table has another size
   * - FF
     - 17 of 1,044
     - 22.57 ps, ``clk`` pulse width
     - ``scan_out`` clock-to-output, ``scan_en`` setup (18.3 ps), the clock tree path (10.6 ps) and pulse width arcs of ``clk``

Every functional port's arc is within 5 ps. The arcs left over come from the
partitions: the top's chains end in the partitions' last scan flops, which
the revision re-ordered by clock leaf, and the top's clock tree path arcs
reach the partitions' registers, whose latency the revision changed. A root
delay does not bring them in (at best 15 of 1,043 at SS and at FF).

What stands in the way of taking it: the top would then be the metal top's
layout, not one of its own, so its held spine section would again be a
setting (review finding G2), and the partitions' scan chain ends and clock
latency would have to be matched to the compact partition's. The top's
timing with the revision's partitions, its power and IR drop were not run
through the sign-off in this arrangement.
