r26: the metal-only ECO on the compact top
==========================================

The reserved-value refusal (specification, Metal-only ECO) was mapped onto
the spare cells of run r25's routed compact top by ``make metal-route``, in
the development build at commit cd5746b, and the level
``pce_top_compact_metal`` was signed off there. The ECO stage itself takes
about 30 seconds: the edits, an incremental global route and a detailed route
of the new branches (4 seconds on 8 threads), then the stock final stage.

The stage
---------

The stage (``flow/pce_top_compact_metal/eco.tcl``) works on a copy of the
base top's ``6_final.odb`` in a work folder of its own. It finds the 32
staging registers of STAGE3 and STAGE7 bits 23:8, table bit 3 of the command
and the decode gate that carries the operation bit into the COMMAND decode,
lists the layers of each of those nets, and only then chooses the spares. Four
trials on earlier bases showed what has to be held:

- A new branch on a net that runs on M5 to M7 reroutes that net, and the
  first trial changed 132 M5 statements. Each signal is therefore tapped on
  the first of its net and the buffered or inverted copies of it whose wire
  lies on M1 to M4, and the new branches may use M2 to M4 only. On one base
  the net of table bit 3 ran on M1 to M7 and was tapped at its inverter's
  output, and the gates took the other polarity; on another, one staging
  bit's net reached M5 and was tapped at its hold buffer's output.
- The router moved a sound M5 wire of an untouched net to make room for a
  new branch, and dont_touch on the other nets did not stop it. The stage now
  fixes the wires of every other net while it routes.
- The decode gate is the operation bit's load that feeds no staging register.
  A base with two such gates stopped the stage (FLW-0962), and the search now
  follows buffers on both sides.

The record that the stage writes, for this base
(``build/pce_top_compact_metal/eco_record.txt``)::

   decode gate _05492_ (AND5x1_ASAP7_75t_R), output net _03142_
   table bit 3 on net44 (true): M1 M2 M3
   joined net _03142_: M1 M2 M3
   staging bits: 21 nets on M1 to M3, 11 on M1 to M4, none above
   nets whose wires are fixed while the ECO routes: 10008

.. list-table::
   :header-rows: 1

   * - gates
     - spares used
     - where
   * - priority AND of 16: five NOR2, two NOR3, NAND3, two NAND2, NOR3
     - spare_061, 062 and 064
     - spine, 1 to 3 um north of the held section
   * - action AND of 16: the same
     - spare_012, 013, 063 and 064
     - north and south of the held section
   * - the refusal: AO22 of table bit 3 with both ANDs
     - spare_014
     - spine, y = 373.8 um
   * - the join: INV of the decode gate, NOR2 with the refusal
     - spare_017, spare_015
     - spine north end and north band

25 cells of 9 groups were used, 22 of them in the six groups by the staging
registers. The decode gate's output net (``_03142_``) and the nine groups'
tie nets were rerouted whole, on M1 to M3, and 25 nets were added.

What changed
------------

``changed_layers.txt`` (``scripts/changed_layers.py`` against the base top's
DEF)::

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
   V5   unchanged      0 statements added      0 removed
   V6   unchanged      0 statements added      0 removed
   PASS: held layers unchanged: M5 M6 M7 M8 M9 V4 V5 V6 V7 V8

The sign-off's frozen check agrees::

   PASS  frozen       17 of 17 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=68

Its first run read the base's ``6_final.odb`` and stopped, since the
sign-off's timer cannot read the router's database (schema 0.139 against
0.129); the frozen comparison now starts from the base's ``final.def``.

Proofs and sign-off
-------------------

``make VARIANT=compact metal-equiv`` proved the changed netlist equal to the
patched RTL (EQUIVALENT, scan_en held at 0), once the copy gave engine nw's
``scan_in`` pins the top's ``scan_in`` port again, as the RTL has it: the
layout puts the spine's scan segment in front of them. ``metal-equiv-fault``
sees the same netlist differ from the RTL without the refusal.

::

   SIGNOFF PASS pce_top_compact_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base (r25)
     - metal ECO
   * - setup at SS, func
     - at least +30 ps
     - +106.2 ps
     - +89.3 ps
   * - hold at FF, func and shift
     - at least +15 ps
     - +20.8 ps, +19.4 ps
     - +20.7 ps, +18.4 ps
   * - power, IR drop
     - 2.25%
     - 477.5 mW, 2.200%
     - 477.5 mW, 2.200%
   * - bench
     - parity run, workload, ``test=reserved``
     - 14,891 error results
     - 14,891 error results, 78 refusals and 234 accepted commands
   * - mutants
     - 26 of 30, 14 of 20
     - 28 of 30
     - 28 of 30, 20 of 20

The worst setup path of the metal top now runs through the join, from
``axi_awaddr[4]`` through the decode gate, ``spare_017_inv0`` and
``spare_015_nor2_0`` to ``u_axi_slave.bvalid_q`` (+89.3 ps at SS with the
sign-off's clock reconvergence credit). ``make handoff-metal`` times the
ECO's ``axi_wdata`` paths in the hand-off harness without that credit::

   axi_wdata[13]    567.56   612.44    567.97   44.47  u_axi_slave.command_q[13]$_SDFF_PP0_/D
   PASS worst setup +95.59 ps from axi_wdata[31] without clock reconvergence credit,
     at least +30 ps required (layout +141.32 ps with the credit, to u_axi_slave.bvalid_q$_SDFFE_PP0P_/D)

Before the spares were chosen, the same check read +298.0 ps on release
1.1's compact top.

The metal level's bench runs ``test=reads_metal`` in place of
``test=reads``: the frozen reads case writes two all-ones rule rows, which
this build refuses by specification (42 mismatches in ``test=reads``).
``reads_metal`` is the same case with bit 0 of each reserved field cleared.

The metal level's own checks passed in the same build (``make
VARIANT=compact metal-checks``): the four-state reset check on its sources,
scan shift through every chain of the top (18,867 bits), flat timing (setup
+84.5 ps at SS, hold +22.3 ps at FF, both modes), SLVT 0% and the top
floorplan check with the 25 used spares left out of the tie and load checks.
``make handoff-metal`` wrote its views from the sign-off's SPEF, and every
view check passed.
