r29: power split by group on the compact levels
===============================================

The project's power analysis (``make power-split``, ``flow/power.mk``) was
run on release 1.2's compact partition and top, on the layouts, SPEF and
sign-off reports of run r28's build, at the sustained workload
(``test=workload``) and at the line rate (``test=linerate``). On the
sustained window it gives the sign-off's own figure at both levels, to
0.001 mW, and it splits each figure by group.

How the figure is made
----------------------

The analysis writes the level's netlist from its DEF, without fill, taps and
decaps, and builds the bench with it in Verilator. The partition netlist
stands at ``dut.u_engine_nw`` in the top bench and the other three engines
keep their RTL. The top netlist stands for ``pce_top`` with the partitions
as RTL, as the sign-off runs it. Combinational cells take the kit's models,
sequential cells the zero-delay models in ``flow/power/sequential_cells.sv``
and the SRAMs the project's models. With the kit's sequential models the
workload read back wrong table rows, because a gated clock settled after
the registers that it should have sampled with.

The bench case runs three times from the same seed. The first run prints
the window (``FIGURE stream_start_ns`` and ``stream_end_ns``), and the next
two count SAIF activity from time zero up to the window's start and up to
its end. ``scripts/power_saif.py`` subtracts them, so a toggle counts when
it falls after the start and at or before the end, and it stops when the
three runs print different figures. Two trace files in one run are not used,
because the model's change flags are shared by its trace files and the
second file missed changes. A change inside one time step counts once, so
glitches are not counted, as in the sign-off.

OpenROAD then reads the DEF, the sign-off's typical SPEF, the typical
Liberty of the L, R and SL cells and the SRAM views, drives every input
with BUFx4_ASAP7_75t_R and loads every output as the level's port entries
say, and reads the SAIF file. The SRAM and partition views get their
output arcs without a clock edge, because with the edge the timer dropped
the SAIF figures of the cells behind a macro's outputs (the hold buffers
before the read data registers). The SRAM estimates
of the limits (3 mW per ``fakeram7_64x256``, 5 mW per ``fakeram_256x128``)
are added to each SRAM, and each partition at the top counts as the
partition's own total at the same bench case. Every pin of both levels took
its activity from the SAIF file (81,398 and 31,949 pins).

The groups are found by structure. The clock network is traced back from
every clock pin through buffers, inverters and clock gates, and forward
through buffers and inverters on those nets. A register's clock pin share is
the drop of its internal power when its clock pin's activity is set to zero.
Hold buffers are the layout's ``hold*`` buffers, and a scan link is one
whose buffer chain ends only at SI pins or scan ports. Port buffers touch a
port. Spares are the ``spare_NNN_*`` groups. Combinational cells go to the
RTL module that their hierarchical name leads to. A cell without one takes
the most common module of the cells that it feeds, else of those that feed
it. Cells give their internal and switching power to their group and their
leakage to their threshold voltage, and the SRAMs keep their own leakage.

Match with the sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - partition, sign-off
     - partition, analysis
     - top, sign-off
     - top, analysis
   * - ``power_mw``
     - 118.290
     - 118.290
     - 477.533
     - 477.533
   * - internal
     - 44.970
     - 44.970
     - 2.502
     - 2.502
   * - switching
     - 5.509
     - 5.509
     - 1.868
     - 1.868
   * - leakage
     - 1.811
     - 1.811
     - 0.003
     - 0.003
   * - macros
     - 105.823
     - 105.823 (66.000 estimates, 39.823 SRAM models)
     - 473.161
     - 473.161 (4 x 118.290)

The first complete runs gave 118.273 and 477.428 mW. The outputs' loads
had been given in pF to a timer that reads fF, which cost the output
buffers 0.017 and 0.030 mW of switching power, and at the top 814 pins
behind the partitions' outputs had lost their SAIF figures until the
partition view's arcs were changed as the SRAMs' are. ``power_split.py`` passes when the total and the level's own cells and SRAM
models (internal, switching and leakage, 52.290 and 4.372 mW) are both
within 1% of the sign-off's, and fails otherwise. The same analysis on the low-power revision's development
layouts gave 117.128 mW against the sign-off's 117.128 mW for the partition
and 472.980 against 472.981 mW for the top.

The split
---------

.. list-table::
   :header-rows: 1

   * - group (mW)
     - partition, workload
     - partition, line rate
     - top, workload
     - top, line rate
   * - SRAM estimates
     - 66.000
     - 66.000
     - 0
     - 0
   * - SRAM models, internal
     - 37.660
     - 37.807
     - 0
     - 0
   * - SRAM models, switching
     - 0.358
     - 0.751
     - 0
     - 0
   * - SRAM models, leakage
     - 1.805
     - 1.805
     - 0
     - 0
   * - partitions
     - 0
     - 0
     - 473.161
     - 459.553
   * - clock buffers and inverters
     - 2.482
     - 1.764
     - 1.109
     - 0.881
   * - clock gates
     - 0.048
     - 0.048
     - 0.052
     - 0.052
   * - register clock pins
     - 4.901
     - 2.918
     - 1.364
     - 0.857
   * - register data pins
     - 0.875
     - 0.823
     - 0.259
     - 0.187
   * - hold buffers, scan links
     - 0.144
     - 0.090
     - 0.124
     - 0.089
   * - hold buffers, functional paths
     - 0.567
     - 0.725
     - 0.243
     - 0.148
   * - logic, ``pce_engine_rule_bank``
     - 2.289
     - 1.364
     -
     -
   * - logic, ``pce_engine_result``
     - 0.496
     - 0.300
     -
     -
   * - logic, ``pce_engine_node_compare``
     - 0.294
     - 0.175
     -
     -
   * - logic, ``pce_engine_key_pipeline``
     - 0.179
     - 0.124
     -
     -
   * - logic, other partition modules
     - 0.088
     - 0.121
     -
     -
   * - logic, ``pce_key_fanout``
     -
     -
     - 0.487
     - 0.299
   * - logic, ``pce_result_merge``
     -
     -
     - 0.337
     - 0.201
   * - logic, ``pce_top``
     -
     -
     - 0.162
     - 0.097
   * - logic, ``pce_tag_delay``
     -
     -
     - 0.112
     - 0.089
   * - logic, other spine modules
     -
     -
     - 0.015
     - 0.029
   * - spares
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - port buffers
     - 0.098
     - 0.065
     - 0.105
     - 0.067
   * - leakage, LVT
     - 0.003
     - 0.003
     - 0.001
     - 0.001
   * - leakage, RVT
     - 0.003
     - 0.003
     - 0.002
     - 0.002
   * - leakage, SLVT
     - 0
     - 0
     - 0
     - 0
   * - total
     - 118.290
     - 114.888
     - 477.533
     - 462.550

The line-rate window is 45,042.5 to 51,942.5 ns (``FIGURE keys_per_cycle
0.595``), against 45,041.5 to 49,153.5 ns for the workload. At the line rate
the register clocks and the logic fall with the key rate, but the SRAM read
data switches more: the SRAM model drives unknown read data while
``ce_in`` is low, which two-state simulation takes as zeros, so the read
outputs and the hold buffers behind them toggle between keys. The sign-off
runs the same model.

.. list-table::
   :header-rows: 1

   * - cells
     - partition
     - top
   * - registers (spares left out)
     - 4,161
     - 1,967
   * - clock buffers and inverters
     - 280
     - 272
   * - clock gates
     - 42
     - 73
   * - hold buffers, scan links
     - 991
     - 962
   * - hold buffers, functional paths
     - 4,263
     - 2,340
   * - port buffers
     - 451
     - 259
   * - spare cells
     - 476
     - 910
   * - combinational cells
     - 11,300
     - 3,598

The hold buffers add up to the layouts' 5,254 and 3,302. In the partition
the clock buffers and gates add up to 2.530 mW against the sign-off's clock
figure of 2.531 mW, and the two register groups to 5.776 mW against its
sequential figure of 5.777 mW.

Before routing
--------------

The analysis also runs on an earlier DEF with estimated parasitics
(``POWER_DEF=.../placed.def POWER_PARASITICS=placement`` or
``global_route``). A layout whose clock port drives more than 16 clock pins
has no tree yet, and its clock pins are given 25 ps, about the routed
partition's mean of 24.6 ps at its register clock pins. Without that the
timer clipped the activity of clock pins on the long untreed nets, and the
SRAM models' internal power fell from 37.7 to 6.1 mW. Global route
estimates need a DEF without detailed routes, and the analysis stops on a
routed one.

.. list-table::
   :header-rows: 1

   * - layout and parasitics (partition, workload)
     - total (mW)
     - switching (mW)
   * - placed DEF, placement estimates
     - 115.928
     - 4.603
   * - placed DEF, global route estimates
     - 115.954
     - 4.628
   * - final DEF, placement estimates
     - 118.565
     - 5.764
   * - final DEF, sign-off SPEF
     - 118.290
     - 5.509

The placed layout has no clock tree and no hold buffers, which make up most
of the 2.3 mW that it lacks.

Planted faults
--------------

``make power-split-faults`` runs the split again on planted inputs of the
finished analysis of a level: a reference figure 2% high, a missing report,
a report without ``power_mw``, an unparsed line in the instance table, a
missing instance table, a SPEF with every capacitance doubled, and the
activity of another engine in place of ``u_engine_nw``. The last two run
the analysis again through its make rule.

The first set caught all eight faults on the partition but only seven on
the top. There the doubled SPEF gave 478.685 mW, 0.24% above the sign-off's
477.533 mW, because the four partitions are 99% of the top's total and 1%
of it is more than all the spine's cells. The split now also holds the
level's own cells and SRAM models to 1%, and the same fault reads::

   power_split: FAIL: 478.685 mW (cells and SRAM models 5.524 mW) is not within 1% of the sign-off's 477.533 mW (4.372 mW)

With that check both levels catch every fault (``faults/`` of each
analysis)::

   PASS as built: exit 0, passes
   PASS reference 2% high: exit 1, caught: 118.290 mW (cells and SRAM models 52.290 mW) is not within 1% of the sign-off's 120.656 mW (52.290 mW)
   PASS no report: exit 1, caught
   PASS no power_mw in the report: exit 1, caught
   PASS unparsed line in instances.tsv: exit 1, caught: ...instances.tsv:105217: unparsed line 'hold1 BUFx2_ASAP7_75t_R nan? 0 0 0'
   PASS no instances.tsv: exit 1, caught
   PASS SPEF with doubled capacitances: exit 2, caught: 121.321 mW (cells and SRAM models 55.321 mW) is not within 1% of the sign-off's 118.290 mW (52.290 mW)
   PASS activity of another engine: exit 2, caught: only 0 of 81398 pins have activity from the bench
   8 passed, 0 failed

The top's set also ended with 8 passed, 0 failed.

Commands
--------

With ``R`` for run r28's checkout and ``B`` for its build folder::

   make power-split POWER_LEVEL=pce_engine_compact POWER_ROOT=$R POWER_BUILD=$B
   make power-split POWER_LEVEL=pce_top_compact POWER_ROOT=$R POWER_BUILD=$B
   make eco-linerate-tree
   make power-split POWER_LEVEL=pce_engine_compact POWER_TEST=linerate POWER_TREE=$BUILD_DIR/eco_linerate POWER_ROOT=$R POWER_BUILD=$B
   make power-split POWER_LEVEL=pce_top_compact POWER_TEST=linerate POWER_TREE=$BUILD_DIR/eco_linerate POWER_ROOT=$R POWER_BUILD=$B
   make power-split-faults POWER_LEVEL=pce_engine_compact POWER_ROOT=$R POWER_BUILD=$B
   make power-split-faults POWER_LEVEL=pce_top_compact POWER_ROOT=$R POWER_BUILD=$B

The partition's sustained workload took 258 seconds on 4 threads: 2.4
minutes to build the bench, 16 seconds for the three runs, 7 seconds for the
window and 93 seconds in OpenROAD. The top took 139 seconds, and the line
rate 290 and 176 seconds.

What was not checked
--------------------

- The line-rate figures have no sign-off figure to match. They rest on the
  same set-up as the matched workload figures.
- At a top, a fault in the partitions' own figure shows only through the
  partition's analysis, which the top takes as it is.
- The split's groups were not checked against an independent count. The
  hold buffers and the clock group were compared only as totals, above.
  Hold buffers are found by their names, which the layout flow gives them.
- The unit of an unnamed combinational cell is a vote over the cells that
  it feeds, so logic shared by two modules goes wholly to one of them.
- The register clock pin share takes the clock pin's activity to zero and
  keeps its duty. Power tables of other pins that depend on the clock's
  activity would move with it. That was not checked cell by cell.
- Glitches are not counted, and the SRAM model's unknown read data counts
  as zeros, as in the sign-off.
- Only one seed was run, and the three runs agreeing on their figures is
  the only check that they took the same course.
- Placement and global route estimates were compared with the sign-off's
  SPEF on one partition only, and global route used OpenROAD's default
  settings, not the layout flow's.
