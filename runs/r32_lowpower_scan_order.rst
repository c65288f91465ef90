r32: scan chains in clock-leaf order
====================================

The scan chains are stitched after the first global placement by location
(``flow/common/scan_stitch.tcl``), eight bands of equal count, each a
serpentine, closed by the flop nearest its ``scan_out`` pin. Neighbouring
flops then often hang on different leaves of the register tree, and the skew
between leaves is what the hold repair pays for on a scan link. A link's
hold buffer switches with its flop's data in the functional mode too.

The low-power partition stitches the chains again after the tree is built
(``flow/pce_engine_lowpower/scan_order.tcl``, from the post-tree hook, ahead
of every repair). It traces each chain from ``scan_in`` through the buffers
and inverter pairs that placement's repair put on its links, keeps each
chain's members, its ``scan_in`` net and its closing flop, and orders the
rest by leaf: the leaves of a band follow one another as the placement order
did, west along the upper half and back east along the lower, and each
leaf's flops follow from the one nearest the previous leaf's last. The
chains stay balanced (520 flops, and 521 in chain 7), and buffers or
inverters that the old links left without loads are removed (15 in the run
below).

In the development build at commit 505a1a8, against the same build without
the re-order (run r30's settings with the hold stage of run r31)::

   [INFO FLW-0987] scan links between flops of one leaf: 2803 of 4153 before, 3881 after
   [INFO FLW-0988] removed 15 buffers and inverters that the old links left without loads

The link length between flop origins fell from 14,461 um to about
10,300 um (measured on the placed database).

.. list-table::
   :header-rows: 1

   * - figure
     - placement order
     - leaf order
   * - hold buffers after the tree
     - 1,564
     - 1,245
   * - hold buffers in the hold stage
     - 39
     - 12
   * - sign-off power at the sustained workload
     - 117.27 mW
     - 117.17 mW
   * - registers (mW)
     - 5.769
     - 5.910
   * - setup repair buffers (mW)
     - 1.945
     - 1.744
   * - hold buffers (mW)
     - 0.171
     - 0.115

The power figures come from ``signoff run signoff/pce_engine_lowpower.toml
--only power`` on each layout, and the groups from its instance table. The
re-order pays 0.10 mW and is kept. The registers' own power rose by
0.14 mW: the links now run from each flop's output straight to the next scan
input, where placement's repair had put a buffer or inverter pair on some,
and the flop drives that wire itself. The scan shift simulation through every
chain is among the revision's own checks.
