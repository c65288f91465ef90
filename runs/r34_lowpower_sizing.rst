r34: sizing recovery and the hold margin after the tree
=======================================================

After the tree, the low-power partition repairs setup at both corners to
40 ps, then gives setup slack above 40 ps back as power with the repair's
power recovery (``flow/pce_engine_lowpower/recovery.tcl``): smaller cells
and slower threshold voltages off the critical paths. Clock cells, hold
buffers, spares, ties, clock gates and port buffers are held at their size
while it runs. Hold is repaired after it. The trials below ran in
development builds between commits 505a1a8 and c270ce4, each a whole layout
from placement, and each power figure is ``signoff run
signoff/pce_engine_lowpower.toml --only power`` at the sustained workload.

.. list-table::
   :header-rows: 1

   * - trial
     - setup after routing (ps)
     - power (mW)
     - taken
   * - recovery after the tree (t4)
     - 79.1
     - 117.19
     - yes
   * - no LVT in the repairs after the tree (t2, on run r30's settings, 117.27 mW without it)
     - 50.3
     - 117.42
     - no
   * - a second recovery on the global routes (t6)
     - 77.4
     - 117.20
     - no
   * - hold repaired to 15 ps after the tree, as run r31 measured (t9)
     - 54.8
     - 117.13
     - yes
   * - t9 without the recovery (t12)
     - 79.6
     - 117.16
     - no
   * - t9 with a lead of 70 ps (t10)
     - 54.6
     - 117.15
     - no
   * - t10 with leaf clusters of 30 (t11)
     - 82.1
     - 117.15
     - no

Without LVT cells the repair sized the RVT cells up, and power rose. The
second recovery on the global routes changed nothing that the sign-off could
see, and the recovery after the tree itself gave 0.03 mW (t12 against t9),
less than the spread between layouts of one setting. It is kept, since it
costs no setup that the targets need. The hold margin of run r31 paid
0.06 mW.

The partition's sustained figure stays above its target of 117.0 mW. The
fourteen SRAM clock gates draw 0.20 mW at the sustained workload, where every
slot carries a key, and the logic that the plan expected to recover was
recovered: hold buffers from 0.71 to 0.11 mW, setup repair buffers from 2.28
to 1.74 mW and the tree from 2.48 to 2.12 mW, with the registers 0.14 mW
higher for the direct scan links of run r32. The miss is listed in
signoff/pending with its figure.
