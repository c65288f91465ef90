r01: first synthesis count and the number of rule banks
=======================================================

The partition was synthesized at 4 rule banks (commit 21eec1e) at the SS
corner with RVT cells and the SRAMs as black boxes, at a 1000 ps clock.

.. list-table::
   :header-rows: 1

   * - libraries
     - cells
     - flops
     - area (um2)
   * - RVT
     - 8,680
     - 3,565
     - 15,583 (about 1,540 without the SRAMs)
   * - RVT and LVT
     - 8,852
     - 3,565
     - 15,591

The flops match a count by hand (428 row control, 1,051 key pipeline, 275 root,
277 level 1, 279 level 2, 289 in each bank, 99 result), so nothing was
optimized away. The spine alone gave 3,270 cells (1,964 flops), and a flat
synthesis of the top at 6 banks gave 47,591 cells.

The plan assumed 21,000 cells for each partition and 10,000 for the spine.
Each bank adds about 1,000 cells, so no value of NUM_RULE_BANKS between 3 and
6 reaches 94,000 placed cells. Six is the nearest, and NUM_RULE_BANKS was set
to 6 (commit a55f7ba). Nothing was added to the logic to reach a size. The
partition now holds 14 SRAMs and the block 56, against 40 in the plan.
