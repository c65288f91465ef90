r28: release 1.2 from a clean checkout
=======================================

Commit 43b1095 was cloned into an empty folder, ``build/`` was linked to an
empty folder beside it, and with an empty HOME the release sequence ran in
that one clone, with no other make on its build folder:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release
   make handoff handoff-faults NUM_CORES=8

SIGNOFF_JOBS sets only how many sign-off checks run side by side; the layout
threads stay at 8, as in runs r17, r24 and r27. The commits between 9e8cf92
(run r27) and 43b1095 change only the README and the run records.

``make signoff`` ended with exit status 0 after 145 minutes and ``make
handoff handoff-faults`` with exit status 0 after 46 minutes. This run is
release 1.2.

Sign-off
--------

Every level passed with the release bars and the record check (19, 19, 20,
20, 20, 20 and 20 items against ``runs/signoff.csv``)::

   SIGNOFF PASS pce_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pce_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pce_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pce_top_compact_metal: 31 passed; not applicable: antenna, rebuilt, faults

The metal ECO's sign-off line, with its figures:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 37 s
           note: compared only with scan_en = 0, u_engine_nw/scan_in = 0
   PASS  bench        14 of 14 items passed, 165 s
   PASS  drc          3 of 3 items passed, 896 s
           note: the deck ran on 423 of the die's 2115 windows; --seed draws others
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.089291 hold_slack_ns=0.018366 timed_endpoints=11306 ...

The sign-off's mutant check at the metal level names two survivors in its
notes (16, a clock gate's clock inverted, and 20, bit 3 of a constant in the
root node's read word), as in run r26; the check passes at its own bar, and
the two stay listed in the README.

Layouts
-------

Release 1.0.1's four layouts came out equal to run r17's: the DEFs byte for
byte (sha256), and the GDS by ``python3 scripts/gds_digest.py``, which leaves
out the date records that every written GDS carries. The compact partition,
compact top and metal top DEFs are equal to those of runs r25, r26 and r27.

.. code-block:: text

   a83815dd...  pce_engine/final.def
   5454850e...  pce_top/final.def
   16fba04a...  pce_engine_eco/final.def
   a8e89eb7...  pce_top_eco/final.def
   4dfa6445...  pce_engine_compact/final.def
   db0af438...  pce_top_compact/final.def
   cefdae16...  pce_top_compact_metal/final.def

   0ffa124c0bd0a9c32b446d5a0238a35952ecf1fe35a5c2530362d3649fd0db76  pce_engine/final.gds  (151 dated records)
   6ea7c3d146486c8d1deba52344636967cdc9084445b235dcc3e35a98fc88a610  pce_top/final.gds  (179 dated records)
   c48b88908ca7128bd314c438590b1b7a5b21edafe4025547bf2d0008d661e8e5  pce_engine_eco/final.gds  (152 dated records)
   ad4d13cf39419f6c9ea06056255d056e1a7a253d045a1ae6bad52f3656cd7ea5  pce_top_eco/final.gds  (180 dated records)

The figures of the derivative with spares and of the metal ECO are therefore
those of runs r25 and r26: partition setup +84.5 ps at SS and hold +22.2 ps
at FF, 118.3 mW, IR 0.409%; compact top setup +106.2 ps, hold +20.8 and
+19.4 ps (func and shift at FF), IR 2.200%; metal top setup +89.3 ps, hold
+20.7 and +18.4 ps; flat timing +84.5 ps and +22.3 ps.

The metal ECO's list of changed layers (``changed_layers.txt``, also handed
off as ``pce_top_changed_layers.txt``):

.. code-block:: text

   M1   changed      116 statements added     91 removed
   M2   changed      454 statements added    156 removed
   M3   changed      584 statements added     21 removed
   M4   changed      153 statements added      1 removed
   M5   unchanged      0 statements added      0 removed
   ...
   M9   unchanged      0 statements added      0 removed
   V1   changed      116 statements added     91 removed
   V2   changed      228 statements added     29 removed
   V3   changed      298 statements added      1 removed
   V4   unchanged      0 statements added      0 removed
   ...

Own checks
----------

The compact derivative's own checks passed (9 of 9) and caught every planted
fault (8 of 8 sets; the partition floorplan set 24 of 24 cases and the top's
29 of 29). The metal ECO's netlist proved equal to the patched RTL
(``make VARIANT=compact metal-equiv``) and not equal to the unpatched RTL.
The metal ECO's own checks passed (5 of 5: four-state reset, scan shift of
the top, flat timing of both levels and modes at SS and FF, SLVT share, top
floorplan with its 25 used spares) and caught every planted fault (5 of 5
sets, 29 of 29 cases in the top floorplan set).

Hand-off
--------

``make handoff`` wrote the views of the four versions (frozen, ECO, compact,
metal): GDS, LEF, Liberty at three corners, netlist, the sign-off's SPEF at
three corners, SDCs of both modes at three corners, budgets and pin order,
and for the metal top the list of changed layers. Each Liberty view is
written in a layout session of its own corner. In every version the three
corners' clock-to-output arcs came out in order (150 arcs of the partition,
196 of the top, 0 faults), so no fast view carries slow delays.

The view check against each layout on the sign-off's SPEF (tolerance 15 ps):

.. code-block:: text

   version,level,corner,constraints,worst_ps,worst_from_expected_ps,where,result
   frozen,pce_engine,slow,-,+2.67,+2.67,scan_inputs hold,PASS
   frozen,pce_top,slow,with AXI4-Lite constraints,-6.36,-6.36,axi_inputs setup,PASS
   ECO,pce_top,slow,with AXI4-Lite constraints,-6.36,-6.36,axi_inputs setup,PASS
   compact,pce_engine,typical,-,-2.38,-2.38,reset setup,PASS
   compact,pce_top,typical,with AXI4-Lite constraints,+5.18,+5.18,keys hold,PASS
   metal,pce_engine,typical,-,-2.38,-2.38,reset setup,PASS
   metal,pce_top,slow,with AXI4-Lite constraints,+5.03,+5.03,keys hold,PASS
   metal,pce_top,typical,with AXI4-Lite constraints,+5.19,+5.19,keys hold,PASS
   metal,pce_top,fast,with AXI4-Lite constraints,+4.03,+4.03,keys hold,PASS

(the worst row of each level and version, and every row of the metal top; all
36 rows passed, the worst at 6.36 ps.) The hand-off SDCs name the sign-off's
reference registers in 12 of 12 cases in each of the four versions.

The write data paths from ``axi_wdata`` without the clock reconvergence
credit, in the hand-off harness with the chip-level AXI4-Lite constraints, at
the slow corner (at least +30 ps required):

.. code-block:: text

   metal pce_top, axi_wdata[*], slow: setup slack in ps, worst first
   port               view   layout no credit  credit  endpoint in the layout
   axi_wdata[31]     95.59   141.32     96.85   44.47  u_axi_slave.bvalid_q$_SDFFE_PP0P_/D
   axi_wdata[30]    117.15   162.46    117.99   44.47  u_axi_slave.bvalid_q$_SDFFE_PP0P_/D
   axi_wdata[11]    122.72   180.38    135.91   44.47  u_axi_slave.bvalid_q$_SDFFE_PP0P_/D
   PASS worst setup +95.59 ps from axi_wdata[31] without clock reconvergence credit, at least +30 ps required (layout +141.32 ps with the credit, to u_axi_slave.bvalid_q$_SDFFE_PP0P_/D)
   frozen: PASS worst setup +240.93 ps from axi_wdata[25] ...
   compact: PASS worst setup +220.60 ps from axi_wdata[23] ...

``make handoff-faults`` caught every planted fault of the frozen design and of
the compact derivative: the reference register faults (4 of 4 each) and the
hand-off faults (9 of 9 each: a constraint on a missing port and on a missing
pin, the slow partition view as the fast one in the corner order check and
timed at the fast corner, the top's view without the partition's view, the
SPEF of another layout handed off and timed, the write data check at a limit
of 1 ns, and a port left out). The slow view timed as the fast one shows what
a fast view with slow delays would hide: at the partition's result outputs
the view read hold +294.78 ps where the layout has +96.00 ps.

Not run
-------

The hand-off fault sets were not run on the ECO and metal versions' views;
those views pass the same checks that the fault sets exercise on the frozen
and compact versions. DRC ran on sampled windows, as at every level.
