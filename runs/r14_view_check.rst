r14: timing views against their layouts
=======================================

``make handoff-frozen handoff-eco FROZEN_BUILD= ECO_BUILD= NUM_CORES=3`` and
then ``make handoff-faults`` were run at commit e89eaec on the release 1.0
layouts of run r11, read in place. They wrote every hand-off view of both
versions again and ran the new view check: each level's Liberty view timed in
a harness under the level's port constraints, against the level's netlist
with its SPEF and written SDC, per port group, at the slow, typical and fast
corners. The top's harness was timed with and without ``pce_top_axi.sdc``.

Every comparison passed within the tolerance of 15 ps:

.. code-block:: text

   frozen,pce_engine,slow,-,-9.78,-9.78,results setup,PASS
   frozen,pce_top,fast,with AXI4-Lite constraints,-13.38,-13.38,results setup,PASS
   frozen,pce_top,fast,without AXI4-Lite constraints,-1012.04,-13.38,results setup,PASS
   ECO,pce_engine,typical,-,-10.74,-10.74,results setup,PASS

.. code-block:: text

   frozen,pce_top,slow,without AXI4-Lite constraints: harness less layout, tolerance 15 ps
   group            layout setup view setup     diff layout hold view hold     diff
   axi_inputs             270.84    -729.97 -1000.81      130.55    123.52    -7.03
   axi_outputs            591.47    -420.09 -1011.56      167.45    174.40    +6.95

Worst difference, view less layout, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - frozen, with
     - frozen, without
     - ECO, with
     - ECO, without
   * - ``pce_engine``
     - slow
     - -9.78
     - (none)
     - -9.78
     - (none)
   * - ``pce_engine``
     - typical
     - -10.97
     - (none)
     - -10.74
     - (none)
   * - ``pce_engine``
     - fast
     - -10.37
     - (none)
     - -10.41
     - (none)
   * - ``pce_top``
     - slow
     - -11.57
     - -1011.56
     - -11.57
     - -1011.56
   * - ``pce_top``
     - typical
     - -11.52
     - -1011.52
     - -11.52
     - -1011.52
   * - ``pce_top``
     - fast
     - -13.38
     - -1012.04
     - -13.38
     - -1012.04

"With" and "without" refer to the AXI4-Lite constraints, which apply to the
top only. Without them the worst difference is on the AXI4-Lite setup
slacks, one ``clk`` period short as the check requires, and every other group
is the same as with them.

Two first trials of the harness were wrong and were fixed before this run.
With the output delays moved the same way as the input delays, the output
groups were 460 ps off, since an output delay must shrink by the reference
register's arrival. With every derate dropped from the harness, the outputs
were about 20 ps optimistic in setup and 25 ps in hold. The clock-to-output
arcs of the views were then found to be the layout's paths divided by 1.05
(late) and 0.95 (early), while the one setup arc worked through by hand
(``key_valid`` at SS) matched the derated layout within 0.1 ps, so the
harness keeps the plain derates. A third trial
showed the AXI4-Lite inputs 38 ps apart in setup and 45 ps in hold: the timer
credits the clock reconvergence pessimism of the path up to the divider's
gate on input delays against ``axi_clk`` only. The harness now takes that
credit into its input delays.

In ``make handoff-faults`` the slow partition view timed as the fast one
failed 13 of its 14 slacks, by up to -329.5 ps (results, setup). The one that
passed was the reset setup slack (-4.1 ps).

The bench assertion of the AXI4-Lite two-cycle paths passed all nine tests in
the simulator, with a random start state in ``both_resets`` as well. A scratch
copy of the bench whose top received ``clk_axi_phase`` inverted failed at
cycle 296, and one whose phase skipped a toggle at cycle 2000 failed there.

Not checked: the shift mode, the typical-only SRAM views (the figures are
estimates like every figure that rests on them), and whether the router that
writes the views agrees with sta on the reference register. The router's own
timing takes the early arrival of the reference register for the setup of an
output delay, and sta and the sign-off the late one. The view check
compares with sta.
