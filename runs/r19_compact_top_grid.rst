r19: compact top floorplan, grid and clock
==========================================

The compact top was sized at commit e4c0074 with the settings that the top
flow's guide derives: a 20.6 um spine, a 7.2 um north band, a south band set
by the keep-out, and a stop on a die over 221,000 um2. The compact partition
was not yet routed, so the top was built around a stand-in. This was
release 1.0.1's partition abstract with its outline set to the square
candidate, 213.03 x 213.03 um. Its pins were moved onto the new east edge and
5.808 um north (121 M4 pitches), and its M6 supply pins were repeated every
5.4 um up to the new height. Its timing views and clock latencies are the
released partition's. Every figure of the compact top below rests on that
stand-in and is an estimate.

These were run:

- ``make top-geometry-faults``: 5 of 5 cases as expected. With the area
  stop taken out of ``geometry.tcl``, the same test failed on the 60 um
  spine ("FAIL wide spine: went on: die 487.728 x 497.610 um (242698 um2)").
- ``make VARIANT=compact top-synth top-place top-check top-picture
  top-timing top-sources top-sources-check`` with
  ``TOP_ENGINE_ABSTRACT`` set to the stand-in: 30 of 30 floorplan targets.
  ``make VARIANT=compact top-check-faults`` on that placement caught 10 of 10
  faults.
- The clock tree, global route and detailed route of the same top through
  ``5_route.odb``, with the released partition's clock latencies copied into
  the top's ``engine_latency`` folder.
- ``make top-place`` of the released top at the same commit, with release
  1.0.1's abstract. Its ``placed.def`` is byte-equal to release 1.0.1's.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (r17)
     - compact, stand-in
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

The floorplan check gave, among its 30 passes::

   PASS aspect: die 448.848 x 469.800 um, height / width 1.047
   PASS spine: west column ends at 214.110, east column starts at 234.738, spine 20.628 um
   PASS keep-out in south band: box (159.110, 0.000) to (179.110, 20.000), south band up to 23.760
   PASS M7 straps alike in every partition frame: 79 straps over u_engine_nw, first VDD at [1.944, 7.344] um from its own west edge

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
   * - placed WNS and hold at SS, ideal clocks
     - +95.1 ps, +17.7 ps
     - +75.9 ps, +18.3 ps
   * - hold buffers after the tree
     - 423
     - 1,555
   * - worst setup and hold after the tree
     - +163.4 ps, +15.0 ps
     - +72.1 ps, +25.0 ps
   * - overflow of the first routes
     - 1,633 tracks
     - 6,970 tracks
   * - final overflow
     - 0
     - 0
   * - tightest area at global route
     - 92%
     - 105%, at (223.4, 298.7) um
   * - detailed route violations, first and last iteration
     - 440, 0
     - 540, 0
   * - signal wire and vias
     - 195,784 um, 73,908
     - 183,913 um, 84,713

The placed WNS of the compact top is on the output ``result_tag[0]``, from
the last stage of the tag delay line, and the hold margin of 25 ps brings
about 3.7 times the released hold buffers. The spine is therefore fuller than
in the released top. The global router still ended without overflow, and the
detailed router without violations.

Clock
-----

The trunk runs from the clock port at (222.252, 469.758) um down the spine's
middle line to the branch point at (224.424, 242.595) um. The branches are
112.281 um north and 112.359 um south, 6.5 um longer than the released
105.798 and 105.882 um. After the delay buffers, the partition registers
stood +6.3 ps (north) and +5.4 ps (south) from the spine registers' mean by
the placement estimate, against +3.4 and +4.5 ps in the released top.

Not run or not reached
----------------------

- The IR drop at either level. The top's check needs the routed compact
  partition and its power, and the partition's own run needs its routed DEF
  for ``signoff/pce_engine_compact.sources.toml``, which is therefore not
  yet generated.
- The final stage (fill, GDS, final report), ``make top-clock`` and any
  sign-off of the compact top. The stand-in has no layout of its own.
- Routing to the partition's real pins. The stand-in's pins lie 5.808 um
  north of where the released partition had them.
- The portrait candidate, which only the geometry test ran (die 427.140 x
  492.210 um, 210,243 um2).

The first VDD crossing follows the partition's width. If the compact
partition's outline differs from 213.03 um, the bump feed points and
``ENGINE_SOURCES_OPTIONS_pce_engine_compact`` must be generated again from
the new placement.
