r31: hold repair against the routed extraction
==============================================

The compact partition carried 5,254 hold buffers (run r25): 3,256 from the
repair after the tree at 25 ps, and 1,998 more from the repair at global
route, with every port input taken 10 ps sooner. The low-power partition
repairs hold after the tree at 18 ps (the planned 15 ps and 3 ps of loss in
routing), and after detailed routing in a scripted stage
(``flow/pce_engine_lowpower/route_hold.tcl``, the detailed route's post
hook). The stage extracts the routed wires with the level's views loaded,
reads the SPEF for each corner, buffers only the ends under 18 ps, reroutes
the nets whose cells were added, changed or moved, extracts again and
repeats, for up to three rounds. It then times setup at SS through every
buffer it added. The trials ran in development builds between commits
244f6cf and 505a1a8.

.. list-table::
   :header-rows: 1

   * - trial
     - after the tree
     - at global route
     - routed hold before the stage
     - hold stage
     - hold buffers in all
   * - global route at 18 ps
     - 1,564
     - 1,897
     - +15.8 ps
     - 910
     - 4,371
   * - global route at 0 ps
     - 1,564
     - 1,790
     - +9.9 ps
     - 1,747 (72 ends under 18 ps)
     - 5,101
   * - global route at -0.1 ps, ends that meet the margin left alone
     - 1,564
     - 0
     - -2.2 ps
     - 39, two rounds, +18.0 ps
     - 1,604
   * - the same, port inputs 5 ps sooner in the stage
     - 1,564
     - 0
     - -7.2 ps
     - 39 and 316 cells resized, one round, +18.0 ps
     - 1,604

The repair pads ends that meet hold narrowly, for coupling and variation
(RSZ-9495: 1,000 ends at global route), unless the margin is just under 0 or
``-hold_missed_only`` is given. At a margin of 0 that padding alone added
1,790 buffers, and in the stage 1,747 buffers for 72 ends under the margin.
The stage and the repair after the tree now pass ``-hold_missed_only``, and
global route repairs at -0.1 ps.

One round of the stage left ``key_port[88]`` at 15.1 ps after its net was
rerouted, so the stage repeats until the routed extraction meets the margin
within 0.5 ps::

   [INFO FLW-0981] routed: setup 57.6 ps (slow), hold -2.2 ps (fast)
   [INFO FLW-0982] hold round 1: 81 cells added or changed, 162 nets routed again, hold 15.1 ps (fast)
   [INFO FLW-0982] hold round 2: 1 cells added or changed, 2 nets routed again, hold 18.0 ps (fast)
   [INFO FLW-0983] after 2 hold rounds: 39 buffers added, setup 57.6 ps (slow), hold 18.0 ps (fast), setup through the added buffers 754.3 ps

The sign-off's timing of that layout (run r30) put the port input paths up
to 3.9 ps below the stage's extraction (``row_wdata[74]``, 14.1 against 18.0
ps), while internal ends agreed, so the stage now takes the data inputs'
earliest arrival 5 ps sooner. The sign-off's figure for that layout is in
run r35.

The SRAM pins keep the same margin as the rest of the partition. Flat timing
across both levels (the revision's own checks) shows whether the loss that
release 1.2 saw there against the partition alone returns.

Margin after the tree
---------------------

The repair after the tree first took 18 ps, the planned 15 ps with 3 ps for
the loss in routing. The loss was then measured on the layout of run r33's
gate trial: hold at FF of every end under 80 ps, timed once on the placement
estimate after the tree and once on the routed extraction, with the flow's
constraints (``make ... run`` with a short timing script, not committed).
Over the 6,421 ends found in both, routing made hold 0.13 ps better on
average (median 0.31 ps better, 90th percentile 3.76 ps worse), and 1.47 ps
better over the 3,067 ends under 30 ps. The repair after the tree therefore
takes 15 ps, and the hold stage keeps 18 ps on the routed extraction. In a
trial at 15 ps the tree's repair added 1,110 buffers where 18 ps took 1,288,
the hold stage 56 where it took 35, and the sign-off's power fell from
117.19 to 117.13 mW.
