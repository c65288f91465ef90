r16: layout stages that follow content, not dates
==================================================

Before this run the make stages of the frozen flow compared file dates, and a
fresh checkout dates every committed file anew. A clone of commit 477b6e9,
given an up-to-date build folder, listed all 21 stages of both levels under
``make -n engine-route top-route engine-place top-timing``, from the
partition's synthesis to the top's GDS. Commit 965bfa0 gives each stage a
stamp in ``build/stamps`` that holds the sha256 of the committed files the
stage reads and of its settings text (libraries, cell lists, the flow's
folder). ``flow/stamps.mk`` writes a stamp while make reads its files, and
only when a sum differs, so a touched file leaves the stamp and its date as
they were, and ``make -n`` sees the stamps that ``make`` would see. Build
products stay ordinary prerequisites, because only the flow writes them.

The stock flow follows the dates of the hooks that it names itself (the pin,
macro and grid scripts). Once every file had been touched, a call of its
``finish`` target on the routed top listed every step back to
``do-2_1_floorplan``. Each call now holds the results of the stage before it
with ``-o``. With every file touched and the top's ``6_final.gds`` removed,
``make top-route`` ran only ``6_1_fill``, ``6_report`` and the GDS merge, in
27 s.

Stage inputs
------------

The lists come from the stock flow's step logs of this run, which name the
hooks that the flow sources itself except the grid script, and from the
hooks, which source the rest: ``geometry.tcl``, ``engine_clocks.tcl`` and
``macro_clocks.tcl``, the common ``dont_use.tcl`` and ``scan_stitch.tcl`` in
the top, and the flow constraints in the post-tree hook. Placement reads the flow constraints
through ``1_2_yosys.sdc`` in its first step, and the clock tree hook sources
them again. The steps after that read the SDC that the step before them wrote,
so global route, detailed route and finish read no constraint file. Every
step reads ``config.mk`` and ``rc.tcl``. Each constraint file also sources the
sign-off's SDC helper (``/opt/signoff/sdc.tcl``), which is summed as an input
too.

.. list-table:: Partition
   :header-rows: 1

   * - stage (stamp)
     - committed files read
     - build products read
   * - synthesis (``pce_engine.synth``)
     - ``rtl/pce_pkg.sv``, ``pce_clock_gate.sv``, ``pce_sram_*.sv``,
       ``pce_engine*.sv``, ``pce_engine.flow.sdc``, ``pce_engine.func.sdc``,
       ``tools/synth.tcl``
     - none
   * - placement (``pce_engine.place``)
     - ``config.mk``, ``rc.tcl``, ``pce_engine.flow.sdc``,
       ``pce_engine.func.sdc``, ``dont_use.tcl``, ``pins.tcl``,
       ``scan_swap.tcl``, ``macros.tcl``, ``pdn.tcl``, ``scan_stitch.tcl``
     - ``1_2_yosys.v``
   * - placed checks, DEF and netlist (``pce_engine.check_placed``)
     - ``check_placed.tcl``, ``write_views.tcl``, ``pce_engine.flow.sdc``,
       ``pce_engine.func.sdc``, ``pce_engine.shift.sdc``
     - ``3_place.odb``
   * - clock tree (``pce_engine.cts``)
     - ``config.mk``, ``rc.tcl``, ``cts_pre.tcl``, ``cts_post.tcl``,
       ``macro_clocks.tcl``, ``pce_engine.flow.sdc``, ``pce_engine.func.sdc``
     - ``3_place.odb``
   * - global route, detailed route, finish (``pce_engine.grt``, ``.route``,
       ``.finish``)
     - ``config.mk``, ``rc.tcl``
     - ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``
   * - timing views and LEF (``pce_engine.abstract``)
     - ``abstract.tcl``, ``pce_engine.func.sdc``
     - ``final.odb``
   * - feed points (``pce_engine.sources``)
     - ``scripts/partition_sources.py``
     - ``final.def``

.. list-table:: Top
   :header-rows: 1

   * - stage (stamp)
     - committed files read
     - build products read
   * - synthesis (``pce_top.synth``)
     - ``rtl/pce_pkg.sv``, ``pce_clock_gate.sv``, the spine's ``pce_*.sv``,
       ``pce_top.sv``, ``pce_top.func.sdc``, ``tools/synth.tcl``
     - partition LEF and timing views
   * - placement (``pce_top.place``)
     - ``config.mk``, ``rc.tcl``, ``pce_top.flow.sdc``, ``pce_top.func.sdc``,
       ``geometry.tcl``, ``floorplan.tcl``, ``pins.tcl``, ``macros.tcl``,
       ``pdn.tcl``, both ``scan_stitch.tcl``, ``dont_use.tcl``,
       ``scan_swap.tcl``
     - ``1_2_yosys.v``, partition LEF and timing views
   * - placed DEF and netlist (``pce_top.placed_views``)
     - ``write_views.tcl``
     - ``3_place.odb``
   * - placed checks (``pce_top.check_placed``)
     - ``check_placed.tcl``, ``pce_top.flow.sdc``, ``pce_top.func.sdc``,
       ``pce_top.shift.sdc``
     - ``placed.def``, partition slow view
   * - bump feed points (``pce_top.sources``)
     - ``bump_sources.tcl``
     - ``placed.def``, partition LEF
   * - partition clock latency (``pce_top.engine_latency``)
     - ``clock_latency.tcl``, ``pce_engine.func.sdc``
     - partition ``final.odb``
   * - clock tree (``pce_top.cts``)
     - ``config.mk``, ``rc.tcl``, ``geometry.tcl``, ``clock_trunk.tcl``,
       ``cts_post.tcl``, ``engine_clocks.tcl``, ``pce_top.flow.sdc``,
       ``pce_top.func.sdc``
     - ``3_place.odb``, latency files
   * - global route, detailed route (``pce_top.grt``, ``.route``)
     - ``config.mk``, ``rc.tcl``
     - ``4_cts.odb``, ``5_1_grt.odb``
   * - finish (``pce_top.finish``)
     - ``config.mk``, ``rc.tcl``, ``final_report_pre.tcl``
     - ``5_route.odb``, partition GDS
   * - final GDS (``pce_top.single_cells``)
     - ``single_cells.py``
     - ``6_final.gds``, partition GDS

Three inputs that the old rules missed are now followed. The top's placement
did not follow ``pce_top.flow.sdc`` or ``rc.tcl``, so an edit of the top's flow
constraints redid the top only from its clock tree. The top's clock tree did
not follow ``engine_clocks.tcl``, and its placed DEF and checks did not follow
``write_views.tcl`` and ``check_placed.tcl``. The partition's placement and
clock tree no longer follow every file in ``flow/common``, only those that
they read.

Runs
----

Every run used ``NUM_CORES=6`` and one build folder, which was empty before
the first. The runs were made on 477b6e9 with the make files of 965bfa0.
The two commits between them change no file that a stage reads, and the
fresh clone was of 965bfa0 itself. Each ``make`` and ``make -n`` named the targets
``engine-route top-route engine-place top-place top-timing``, and
``top-sources`` where the top was redone.

.. list-table::
   :header-rows: 1

   * - action
     - ``make -n`` listed
     - ``make`` redid
     - time
   * - build from an empty folder, ``make engine-route top-route``
     - 
     - all 17 stages of both levels
     - 3 min 15 s
   * - ``git ls-files | xargs touch``
     - nothing
     - nothing
     - 0.4 s
   * - fresh clone of 965bfa0 on the same build folder
     - nothing
     - nothing
     - 
   * - fresh clone of 477b6e9 on the same build folder
     - 21 stages
     - not run
     - 
   * - comment line added to ``pce_engine.shift.sdc``
     - partition placed checks
     - partition placed checks
     - 1.2 s
   * - ``pce_engine.shift.sdc`` restored
     - partition placed checks
     - partition placed checks
     - 1.2 s
   * - comment line added to ``pce_top.flow.sdc``
     - top from placement on (8 stages)
     - top from placement on (8 stages)
     - 1 min 30 s
   * - ``pce_top.flow.sdc`` restored
     - top from placement on
     - top from placement on
     - 1 min 26 s
   * - comment line added to ``pce_engine.func.sdc``, then restored
     - both levels from synthesis on (22 stages)
     - the same 22 stages, after the restore
     - 3 min 21 s

After the touch, with every committed file dated after every build product:

.. code-block:: text

   $ make -n engine-route top-route engine-place top-place top-timing NUM_CORES=6
   make: Nothing to be done for 'engine-route'.
   make: Nothing to be done for 'top-route'.
   make: Nothing to be done for 'engine-place'.
   make: Nothing to be done for 'top-place'.
   make: Nothing to be done for 'top-timing'.

With a comment line added to ``constraints/pce_engine.shift.sdc``, whose
first and only reader among the stages is the partition's placed check:

.. code-block:: text

   == inputs of pce_engine.check_placed changed
   make: Nothing to be done for 'engine-route'.
   make: Nothing to be done for 'top-route'.
   == placed timing and layout checks
   worst slack max 90.6
   ...
   == placed DEF and netlist
   make: Nothing to be done for 'top-place'.
   make: Nothing to be done for 'top-timing'.

With a comment line added to ``constraints/pce_top.flow.sdc``, whose first
reader is the top's placement:

.. code-block:: text

   == inputs of pce_top.place changed
   == inputs of pce_top.check_placed changed
   == inputs of pce_top.cts changed
   make: Nothing to be done for 'engine-route'.
   == layout of pce_top through placement
   == clock tree of pce_top
   == global route of pce_top
   == detailed route and fill of pce_top
   == final DEF, netlist and GDS of pce_top
   make: Nothing to be done for 'engine-place'.
   == placed DEF and netlist of pce_top
   == placed timing and layout checks of pce_top
   == bump feed points of pce_top

Restoring each file changed its stamps once more, and the same stages were
redone. The comment line in ``pce_engine.func.sdc`` was shown with ``make -n``
only, which listed both levels from the partition's synthesis on. It was
restored before any build, and the next ``make`` rebuilt both levels in 3 min
21 s.

A failed synthesis now removes its netlist (commit ed5e39d), since a netlist
dated after its stamp would otherwise count as built. Synthesis run with its
command replaced by ``false`` left no ``synth.v``, ``make -n`` then listed all 17 stages of both
levels, and ``make`` rebuilt them in 3 min 4 s.

With ``flow/pce_top/bump_sources.tcl`` moved away, the stamp could not be
written and the stage stopped:

.. code-block:: text

   sha256sum: flow/pce_top/bump_sources.tcl: No such file or directory
   pce_top.sources: an input named above is missing, so the stage cannot run
   make: *** [.../flow/stamps.mk:27: .../build/stamps/pce_top.sources.sha256] Error 1

Layouts
-------

The layouts came out equal to those of run r11. The synthesized netlists,
the routed databases, DEFs and netlists of both levels, the partition's LEF
and three timing views, the partition's clock latencies and both sets of feed
points are equal byte for byte to those of the release build at 44ae558. The
two GDS files differ only in their time stamps, and KLayout's layout
comparison found them equal. The partition therefore keeps the 16,137
placed cells of run r11. ``signoff run signoff/pce_engine.toml --only slack``
on this build passed its 36 items in 2 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 119 s
   figures: period_ns=1 setup_slack_ns=0.052381 hold_slack_ns=0.011372

The CI steps that touch the flow (engine-place, engine-check, engine-equiv,
engine-route, engine-sources, top-place, top-check, top-sources-check) passed
on this build, and then ``bash scripts/ci.sh`` passed in full, confined to
six cores, in 14 minutes (``ci: 22 passed, 0 failed``). Every layout stage
in it was up to date, so it ran none of them.

Limits
------

- A stage that is redone because a product before it was rewritten is redone
  even when that product came out equal. After the comment line in
  ``pce_engine.func.sdc``, synthesis wrote the same netlist and both levels
  were still redone.
- A stamp holds only the latest sums. A file edited and restored redoes its
  stages once more, also when nothing was built in between, and ``make -n``
  writes the stamps as ``make`` does.
- Library, LEF and platform files are named in the settings text by path,
  not summed. A change inside the flow's folder or the kit is not followed.
- A change of a rule's recipe or of a make variable that is not in a
  settings text does not redo the stage.
- Editing ``config.mk`` redoes from placement, even where the setting that
  changed is read only by a later stage.
- ``1_2_yosys.sdc`` names the flow constraints of the checkout that wrote it.
  A build folder shared between checkouts reads the constraints of the first
  one until synthesis runs again.
- The hand-off views and the whole sign-off were not run here, and the top's
  routed layout had no sign-off check (CI's early check read its placed
  DEF). ``make eco-route`` ran once on this build in
  42 s, its DEF, netlist and LEF equal those of the release build, and after
  a touch of every committed file it redid nothing.
