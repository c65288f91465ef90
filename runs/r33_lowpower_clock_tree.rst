r33: the register tree, the clock gates and the SRAM lead
=========================================================

The compact partition's register tree has 266 buffers, 6 to 7 levels from
the clock port, and its SRAM tree 13 buffers behind a root at the port. In
the low-power partition each SRAM clock pin hangs behind its own clock gate,
so the SRAM tree drives the fourteen gates, and the lead of 80 ps at SS over
the registers is timed at the macro clock pins behind the gates.

The gates
---------

The power patch's gate is ``ICGx1_ASAP7_75t_R``. Beside its macro, it drove
the 25 fF clock pin with 389 ps of slew at SS (CTS-0915 in the first trial),
and the SRAM tree came out 130 ps late. The flow swaps each SRAM gate to
``ICGx4_ASAP7_75t_L`` after global placement (``SRAM_CLOCK_GATE``), the same
function, and moves it 2.5 um off its macro's clock pin. ``ICGx3`` drew the
same 14.5 uW a gate and made the SRAMs' own power 0.1 mW higher (trial t7
below). The other 42 clock gates of the RTL are moved to the middle of the
registers that they clock.

Trials
------

Each trial is a whole layout from placement in a development build between
commits 505a1a8 and c270ce4, with the scan re-order of run r32, and its power
is ``signoff run signoff/pce_engine_lowpower.toml --only power``.

.. list-table::
   :header-rows: 1

   * - trial
     - register tree
     - buffers at the register root
     - lead SS / FF (ps)
     - hold buffers
     - setup after routing (ps)
     - power (mW)
   * - t3: gates where placement put them
     - 239 to 257 ps, 5 to 7 levels
     - 3
     - 88.2 / 64.1
     - 1,257
     - 55.8
     - 117.17
   * - t4: gates among their registers
     - 252 to 277 ps, 5 to 7 levels, 248 buffers
     - 2
     - 85.5 / 65.2
     - 1,323
     - 79.1
     - 117.19
   * - t5: t4, leaf clusters of 30 sinks and 30 um
     - 273 to 301 ps, 276 buffers
     - 0
     - 96.5 / 69.0
     - 1,387
     - 50.1
     - 117.14
   * - t7: t5 with ICGx3 SRAM gates
     - 247 to 279 ps, 5 to 6 levels, 261 buffers
     - 2
     - 71.8 / 55.9
     - 1,304
     - 44.0
     - 117.29
   * - t8: t4, lead 70 ps
     - as t4
     - 1
     - 66.9 / 53.8
     - 1,257
     - 64.9
     - 117.14

Larger leaf clusters gave a deeper and later tree, not a shallower one: the
tree builder fills each cluster to its limit and balances the fuller leaves
with more levels above them. None of the trials moved the power by more than
0.15 mW, which is as large as the spread between layouts of one setting. The
flow keeps the compact partition's tree settings, the gates among their
registers (t4, for its setup) and the lead of 80 ps, which the SRAMs' 55 ps
hold asks for. The lead is made by delay buffers at the register root, two in
t4, and the SRAM tree itself has two buffers below its root, where the compact
partition's had 13.
