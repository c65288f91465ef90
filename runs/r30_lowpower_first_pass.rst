r30: the low-power partition's first full pass
==============================================

The first layout of ``pce_engine_lowpower`` (commit 7ac285a, development
build) took the compact partition's settings with the power patch's sources:
a clock gate in each SRAM wrapper, the SRAM gates hung on the SRAM tree after
the register tree, hold repaired to 18 ps after the tree, only hold that
misses outright repaired at global route, a hold stage on the routed
extraction and sizing recovery above 40 ps of setup. A whole sign-off run
(``signoff run signoff/pce_engine_lowpower.toml -j 8``, 808 s) ended SIGNOFF
FAIL on three items::

   FAIL  design       13 of 14 items passed
           fail bench/inside: 3 places where the bench reaches inside the design:
           ... tb/pce_sram_read_check.sv:123 bind pce_engine_node_level, ...
   FAIL  goals        6 of 9 items passed
           fail hold_slack_func_FF_ns: 0.01412 (at least 0.015)
           fail hold_slack_shift_FF_ns: 0.01412 (at least 0.015)
           fail power_mw: 117.28 (at most 117)

Every other group passed, bench (15 items, test=linerate among them),
equivalence, frozen pins and outline, timing, IR, DRC and mutants included.

Causes and fixes
----------------

The SRAM read check binds a checker into the node levels and rule banks. The
sign-off does not let the bench reach inside the design, so the check left
the level's bench file list and runs as the project's own check
(``make sram-read-check``, with its faults in ``make
sram-read-check-faults``), in the revision's own checks and in CI.

The worst hold path ran from ``row_wdata[74]`` into the row control: 14.1 ps
in the sign-off's timing, where the hold stage's own routed extraction had
it at 18.0 ps. Every path under 15 ps was a port input path, so the hold
stage now takes the data inputs' earliest arrival 5 ps sooner
(``constraints/pce_engine_lowpower.hold.sdc``). Run r31 gives the hold
stage's trials.

The power split of this run against the compact partition's own sign-off,
from the sign-off's instance table, by group (mW):

.. list-table::
   :header-rows: 1

   * - group
     - compact (r25)
     - first pass
   * - SRAM Liberty models
     - 39.823
     - 39.937
   * - registers
     - 5.777
     - 5.769
   * - register tree and SRAM tree buffers
     - 2.483
     - 2.120
   * - setup repair buffers
     - 2.279
     - 1.945
   * - other logic
     - 1.070
     - 1.002
   * - clock gates
     - 0.048
     - 0.249
   * - hold buffers (count)
     - 0.712 (5,254)
     - 0.179 (1,604)
   * - port buffers
     - 0.098
     - 0.081
   * - total with the 66.0 mW of SRAM estimates
     - 118.29
     - 117.28

The fourteen SRAM gates cost 0.20 mW at the sustained workload, where every
slot carries a key and every gate is open: each drives its macro's 25 fF
clock pin, which in the compact partition the SRAM tree's buffers drove.
Runs r32 to r34 give the logic recovery that followed.

Not checked in this run: the top level, the hand-off views and the line-rate
figures, which the project's power analysis gives (run r29).
