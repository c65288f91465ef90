r19: compact top floorplan, grid and clock
==========================================

The compact top was sized at commit e4c0074 with the settings that the top
flow's guide derives: a 20.6 um spine, a 7.2 um north band, a south band set
by the keep-out, and a stop on a die over 221,000 um2. It was built twice.

The first build used a stand-in partition, because the compact partition was
not yet routed. This was release 1.0.1's partition abstract with its outline
set to the square candidate, 213.03 x 213.03 um. Its pins were moved onto the
new east edge and 5.808 um north (121 M4 pitches), and its M6 supply pins
were repeated every 5.4 um up to the new height. Its timing views and clock
latencies are the released partition's, copied into the top's
``engine_latency`` folder. It went through detailed route.

The second build used the first routed compact partition (213.03 x 213.03 um)
with its own abstract, layout and clock latencies. It went to ``final.gds``.

These were run:

- ``make top-geometry-faults``: 5 of 5 cases as expected. With the area
  stop taken out of ``geometry.tcl``, the same test failed on the 60 um
  spine and exited 1::

     FAIL wide spine: went on: die 488.268 x 498.150 um (243231 um2, height / width 1.020), spine 60.048 um, ...
     top geometry cases: 1 failed

- ``make top-place`` of the released top at the same commit, with release
  1.0.1's abstract. Its ``placed.def`` is byte-equal to release 1.0.1's.
- On the stand-in: ``make VARIANT=compact top-synth top-place top-check
  top-check-faults top-timing top-sources``, then the clock tree, global
  route and detailed route through ``5_route.odb``.
- On the routed partition: ``make VARIANT=compact top-route top-check
  top-sources-check top-clock top-timing``, and
  ``scripts/partition_sources.py`` on the partition's ``final.def``.

Floorplan
---------

Both builds have the same floorplan, because it follows only the partition's
outline.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (r17)
     - compact
   * - die
     - 479.952 x 489.780 um, 235,071 um2
     - 448.848 x 469.800 um, 210,869 um2
   * - height / width
     - 1.020
     - 1.047
   * - spine
     - 36.072 um
     - 20.628 um
   * - south partitions at
     - y = 38.880 um
     - y = 23.760 um
   * - channel
     - 10.260 um
     - 11.610 um
   * - north band
     - 36.720 um
     - 7.290 um
   * - sensor keep-out
     - (166.940, 0) to (186.940, 20)
     - (159.110, 0) to (179.110, 20)
   * - first VDD crossing of M7 in the partition's frame
     - 1.296 um
     - 1.944 um
   * - bumps under the die, VDD and VSS
     - 90 and 81
     - 81 and 72

The floorplan check passed 30 of 30 targets on both placements, among them::

   PASS aspect: die 448.848 x 469.800 um, height / width 1.047
   PASS spine: west column ends at 214.110, east column starts at 234.738, spine 20.628 um
   PASS keep-out in south band: box (159.110, 0.000) to (179.110, 20.000), south band up to 23.760
   PASS M7 straps alike in every partition frame: 79 straps over u_engine_nw, first VDD at [1.944, 7.344] um from its own west edge

The floorplan check's faults were caught, 10 of 10, on the stand-in's
placement. The bump feed points (``signoff/pce_top_compact.sources.toml``)
match the placement of the second build. The partition's feed points
(``signoff/pce_engine_compact.sources.toml``) were generated from the routed
partition at the 1.944 um crossing: 1,521 points a rail on 39 M6 straps of
each rail.

Spine wiring
------------

The spine's width rests on half of its vertical tracks at the busiest
cross-section. Before the flow was run, the global router was tried alone on
the placed DEFs (layers M2 to M7, the platform's layer adjustment of 0.25).
The released placement and a 24.084 um spine were tried beside the chosen
width:

.. list-table::
   :header-rows: 1

   * - placement
     - overflow of the first routes
     - final overflow
     - tightest area
   * - release 1.0.1, 36.072 um spine
     - 1,415 tracks
     - 0
     - 90%
   * - compact, 24.084 um spine
     - 1,680 tracks
     - 0
     - 98%
   * - compact, 20.628 um spine
     - 2,047 tracks
     - 0
     - 98%

The wider spine did not relieve the tightest area, which lies beside the
north partitions' pins, so the derived width was kept. In the flow the
compact top then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (r17)
     - compact, stand-in
     - compact, routed partition
   * - placed WNS and hold at SS, ideal clocks
     - +95.1 ps, +17.7 ps
     - +75.9 ps, +18.3 ps
     - +94.6 ps, +18.0 ps
   * - hold buffers after the tree
     - 423
     - 1,555
     - 1,642
   * - worst setup and hold after the tree
     - +163.4 ps, +15.0 ps
     - +72.1 ps, +25.0 ps
     - +115.5 ps, +25.0 ps
   * - overflow of the first routes
     - 1,633 tracks
     - 6,970 tracks
     - 7,148 tracks
   * - final overflow
     - 0
     - 0
     - 1 track (vertical)
   * - tightest area at global route
     - 92%
     - 105%
     - 104%, at (225.7, 299.8) um
   * - detailed route violations, first and last iteration
     - 440, 0
     - 540, 0
     - 509, 0
   * - signal wire and vias
     - 195,784 um, 73,908
     - 183,913 um, 84,713
     - 181,073 um, 83,067

The hold margin of 25 ps brings about 3.9 times the released hold buffers,
and the spine is therefore fuller than in the released top. The global router
left one track of overflow on the routed partition's build, and the detailed
router ended without violations. The stand-in's worst placed path ran from
the last stage of the tag delay line to the output ``result_tag[0]``. On the
routed partition it is ``u_merge_output.priority_q[5]``.

Clock
-----

The trunk runs from the clock port at (221.868, 469.758) um down the spine's
middle line to the branch point at (224.424, 242.595) um. The branches are
112.281 um north and 112.359 um south, 6.5 um longer than the released
105.798 and 105.882 um. With the routed partition's latencies the flow added
no delay buffer at the partition clock pins, and the partition registers
stood -6.8 ps (north) and -7.2 ps (south) from the spine registers' mean by
the placement estimate. ``make top-clock`` on the routed, extracted top
gave::

   [INFO FLW-0961] slow u_engine_sw: clock pin 184.1 ps, registers 459.2 ps, spine registers 466.7 ps, gap -7.6 ps
   [INFO FLW-0961] fast u_engine_nw: clock pin 122.8 ps, registers 288.0 ps, spine registers 281.5 ps, gap +6.5 ps
   largest distance of partition registers from the spine mean: 7.6 ps
   partition and spine registers within 30 ps

IR drop
-------

The partition's own drop was run on its routed layout, fed at the compact
top's M7 crossings, with
``signoff run signoff/pce_engine_compact.toml --only power,ir``. The top's
drop was run with ``--only ir``. Sign-off takes a partition's power at the
top only from a partition run that passed in whole, so that run counted the
four partitions at 0 mW and read 0.49%, a figure of the spine alone. The top
was therefore run once more from a copy of its configuration, outside the
repository, that gives each partition the 118.68 mW of its own run as macro
power. That figure is an estimate on a partial sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0.1, ECO (r17)
     - compact
     - limit
   * - partition power
     - 117.4 mW
     - 118.68 mW
     - 119.4 mW
   * - partition, VDD and VSS
     - 0.359%, 0.329%
     - 0.522%, 0.543%
     - 0.75%
   * - top, VDD and VSS
     - 1.588%, 2.159%
     - 2.207%, 1.388%
     - 2.25%

Report lines::

   drop/VDD 0.52214 % (at most 0.75), 3.65 mV at macro_clock_delay_06702 (211.248, 106.65)
   drop/VSS 0.54314 % (at most 0.75), 3.8 mV at macro_clock_delay_16703 (211.248, 106.38)
   drop/VDD 2.2073 % (at most 2.25), 15.5 mV at u_engine_ne (341.253, 352.977)
   drop/VSS 1.3879 % (at most 2.25), 9.71 mV at u_engine_sw (107.595, 127.953)

The partition's worst points lie at its clock delay cells by the spine edge.
At a 213.03 um partition the last M7 crossing of VDD over its M6 straps is at
x = 207.144 um, 4.8 um from those cells, where the released partition had one
2.5 um from its edge. At the top, VDD and VSS traded places against release
1.0.1, because the partitions moved against the bump grids of the two rails.
VDD keeps 0.04% of margin, which is thin.

Not run or not reached
----------------------

- Sign-off of the compact top in whole. The top's drop in the table above
  rests on the partition's partial run.
- The floorplan check on the routed DEF. ``make top-check`` reads the placed
  DEF, and on ``final.def`` the check found no keep-out obstructions (the
  routed DEF does not carry them) and stopped in its signal-wire walk. A
  count of the routed DEF's M1 to M7 wire segments found none in the
  keep-out, but that count is not a project check.
- The portrait candidate, which only the geometry test ran (die 427.140 x
  492.210 um, 210,243 um2).

The first VDD crossing follows the partition's width. If the compact
partition's outline changes from 213.03 um, the bump feed points and
``ENGINE_SOURCES_OPTIONS_pce_engine_compact`` must be generated again from
the new placement.
