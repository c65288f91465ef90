r10: whole sign-off of the parity ECO
=====================================

``signoff run signoff/pce_engine_eco.toml --record`` and then
``signoff/pce_top_eco.toml --record`` were run at commit 796289d (the ECO top
configuration with its goal at 2,603 error results), on the ECO layouts of run
r09 and the frozen layouts of run r08.

The ECO partition passed every check, its goals included:

.. code-block:: text

   PASS  frozen       6 of 6 items passed   (outline, pins, pin_order, ports, placement, clock_tree: 0 changes)
   goals  cells_added   1728 (at most 2100)
   goals  power_mw      117.44 (at most 119.4)
   goals  die_area_um2  44486 (at least 43600, at most 45400)
   SIGNOFF PASS pce_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO top passed 29 checks and failed one:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself
   PASS  ir           drop/VSS 2.1586 % (at most 2.25), 15.1 mV at u_engine_se
   goals  bench_parity_errors 2603
   SIGNOFF FAIL pce_top_eco (not signed off): 29 passed; failed: frozen

The ECO top's configuration named the frozen top's DEF both as its layout and
as the start of ``[frozen]``, and the sign-off refuses to compare a layout
with itself. The ECO top's layout is now written by ``make eco-top-gds``: the
frozen top DEF is read with the ECO partition's LEF and written again
(flow/pce_engine_eco/top_def.tcl). It differs from the frozen DEF only in its
header comment, since the ECO changes nothing at the top, and
``--only frozen`` then passed 5 of 5 items (netlist, placement, pins,
pin_order, outline). The whole ECO top run is repeated in the clean-checkout
run that follows.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pce_engine`` (r08)
     - ``pce_engine_eco``
     - ``pce_top`` (r08)
     - ``pce_top_eco``
   * - placed cells
     - 16,137
     - 17,865 (1,728 added)
     - 8,191
     - 8,191
   * - setup WNS, TNS at SS
     - +52.4 ps, 0
     - +52.4 ps, 0
     - +165.6 ps, 0
     - +165.6 ps, 0
   * - hold WNS, TNS at FF
     - +11.4 ps, 0
     - +11.4 ps, 0
     - +12.5 ps, 0
     - +12.5 ps, 0
   * - utilization
     - 52.3%
     - 53.0%
     - 77.0%
     - 77.0%
   * - power
     - 116.9 mW
     - 117.4 mW
     - 471.5 mW
     - 473.7 mW
   * - IR drop, worst rail
     - 0.359%
     - 0.359%
     - 2.149%
     - 2.159%
   * - DRC (sampled windows)
     - 0
     - 0
     - 0
     - 0

The ECO adds 0.54 mW to a partition, under the 2.5 mW budget of the
specification, and the top's drop rose by 0.01 points, to 2.159% of 2.25%.
The drc deck ran on 97 of the partition's 483 windows and on a sample of the
top's, as in run r08.
