r21: compact top view check and the hand-off SPEF
=================================================

The first hand-off run of the compact derivative (run r20) failed the view
check of the top at all three corners, on one port group. The partition passed, and
the frozen design and the ECO passed as in run r17.

.. code-block:: text

   compact,pce_top,slow,with AXI4-Lite constraints: harness less layout, tolerance 15 ps
   group            layout setup view setup     diff layout hold view hold     diff
   axi_outputs            584.52     568.76   -15.76      143.04    154.70   +11.66 FAIL setup off by -15.76 ps
   results                183.62     170.45   -13.17      137.74    146.50    +8.76
   key_ready              301.93     289.73   -12.20      133.52    142.69    +9.17
   keys                   205.08     212.02    +6.94       71.74     62.28    -9.46

The other groups were off in the same sense by 2 to 13 ps, at every corner.
The outputs had less setup and more hold slack in the view than in the
layout, and the inputs more setup and less hold slack. That is what a later
clock at the registers gives.

Worst path
----------

The worst ``axi_outputs`` path at SS runs from
``u_axi_slave.rdata_q[16]$_SDFF_PP0_`` through ``output232`` and
``load_slew3988`` to ``axi_rdata[16]``, whose port wire is 12.9 fF. Both
sides had the same required time (1460.86 ps), so the whole difference was in
the arrival:

.. list-table::
   :header-rows: 1

   * - timed on
     - clock at the register (ps)
     - arrival at the port (ps)
     - slack (ps)
   * - netlist and hand-off SPEF, sta
     - 481.67
     - 876.34
     - 584.52
   * - Liberty view, arc ``clk`` to ``axi_rdata[16]`` (885.57 ps) after the clock port
     - -
     - 892.10
     - 568.76
   * - routed database in the router, as the view is written
     - 494.44
     - 892.18
     - 561.60

The router's own timing, which the view records, puts the launching clock
12.8 ps later and the data path 3.1 ps longer than sta on the hand-off SPEF.
The router and sta were then given the same parasitics. With the hand-off
SPEF read into the router, its arrival was 876.43 ps (sta 876.34), so the
two timers agree. The difference was in the extraction. Whether the router's
extraction went to its timer at once, as in the view's session, or through a
SPEF file, the arrival was 892.18 ps, so that was not the cause.

Cause
-----

``flow/handoff/spef.tcl`` read the routed database alone, without any Liberty
view. The views are written in a session that has loaded the cells' views and
the partition's view. The router extracts the same capacitance in both cases,
but less resistance without the views. On ``axi_rdata[16]`` the
capacitance was 12.89 fF both ways, and the resistance 1418.5 ohm without the
views against 1539.9 ohm with them (the sign-off's extraction has 12.38 fF and
1543.7 ohm). Without the partition's view, the top is extracted differently
again.

Over every net with more than 50 ohm and 1 fF, each extraction was compared
with the sign-off's own at SS (``parasitics/SS.spef``), as a ratio per net:

.. list-table::
   :header-rows: 1

   * - layout
     - nets
     - resistance, without views (median, 10%)
     - resistance, with views (median, 10%)
     - capacitance (median)
   * - compact ``pce_top``
     - 4,002
     - 0.817, 0.575
     - 0.993, 0.984
     - 1.073
   * - compact ``pce_engine``
     - 9,517
     - 0.763, 0.515
     - 0.991, 0.983
     - 1.064
   * - frozen ``pce_top``
     - 4,122
     - 0.836, 0.601
     - 0.993, 0.985
     - 1.081
   * - frozen ``pce_engine``
     - 8,684
     - 0.748, 0.518
     - 0.991, 0.982
     - 1.068

The hand-off SPEF of every version so far, release 1.0.1's included, was
therefore about 16 to 25% low in wire resistance on the median net. The
partition's "about 8 ps slower" views, which the tolerance had allowed for
since run r14, came from the same cause. On the compact top the difference
reached 15.8 ps.

Fix
---

``spef.tcl`` now reads the Liberty views that the level's own timing views
are written with, before the extraction: the slow cell views and the SRAM
views for the partition, and the slow cell views and the partition's slow
view for the top. Extractions with the typical or fast views differed from
the slow one only in the last digit of a few values. The script stops with
``FAIL no timing view of ...`` on an instance whose master has signal pins
and no Liberty view. Fillers, tap cells and decaps have no signal pins and
are not counted. ``make handoff-faults`` runs it on the top without the
partition's view and requires that stop. The tolerance stays 15 ps.

``make handoff handoff-faults FROZEN_BUILD= ECO_BUILD= COMPACT_BUILD=
NUM_CORES=4`` was run with the hand-off scripts of commit 7de7c9e, on copies
of release 1.0.1's frozen and ECO layouts and sign-off folders (run r17) and
of the compact ones (run r20). It wrote every hand-off view again and passed:

.. code-block:: text

   compact,pce_top,slow,with AXI4-Lite constraints: harness less layout, tolerance 15 ps
   axi_outputs            581.61     581.59    -0.02      144.46    144.31    -0.15
   results                182.52     181.99    -0.53      137.36    137.14    -0.22
   scan_inputs           -858.62    -858.75    -0.13       75.40     79.19    +3.79
   worst +3.79 ps as timed, +3.79 ps from the expected (scan_inputs hold), 0 faults
   reference registers: 12 passed, 0 failed      (each of frozen, ECO and compact)
   FAIL no timing view of pce_engine
   the hand-off checks failed all five faults, as they must

Worst difference, view less layout, in ps, with the AXI4-Lite constraints at
the top:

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
     - -9.78, -9.79
     - +1.86
     - -10.97, -10.74
     - +2.14
     - -10.37, -10.41
     - +1.78, +1.77
   * - frozen and ECO
     - ``pce_top``
     - -11.56
     - -3.83
     - -11.51
     - +2.67
     - -13.38
     - -2.94
   * - compact
     - ``pce_engine``
     - -9.38
     - +3.24
     - -10.26
     - +3.28
     - -10.88
     - -1.60
   * - compact
     - ``pce_top``
     - -15.76 (FAIL)
     - +3.79
     - -15.84 (FAIL)
     - +3.03
     - -15.79 (FAIL)
     - +3.04

The "before" figures of the frozen design and the ECO are run r17's, and the
compact ones run r20's. Without the AXI4-Lite constraints the top's AXI4-Lite
setup slacks were one ``clk`` period short, as required, within the same
figures.

Not checked
-----------

- The views and the hand-off SPEF now agree because both come from the
  router's extraction. The sign-off extracts on its own, with the same
  resistance but about 7% less capacitance on the median net. A trial outside
  make timed the compact top's views against its layout with the sign-off's
  SPEF of each corner in place of the hand-off one. It differed by up to
  +17.67 ps (``results`` setup, SS), +15.22 ps (TT) and +12.64 ps (FF), and at
  SS ``scan_inputs`` setup was off by -15.32 ps. The views are optimistic by
  that much against the sign-off's extraction at the ``results`` ports. The
  view check does not test this, and the views are not written from the
  sign-off's parasitics.
- The hand-off SPEF of release 1.0.1 as already handed over is the low
  resistance one. The layouts, the released flows and the partition views
  that the top flow reads are unchanged.
- The shift mode and the typical-only SRAM views are unchecked, as in run
  r14.
