r09: parity ECO on the frozen routed partition
===============================================

``make eco-route eco-check eco-check-faults eco-top-gds`` ran at commit
9b9926d on the frozen partition of run r08 (``build/pce_engine/final.odb``).
The ECO stage added the parity check of the *Hackmanite-PCE specification*,
section Parity ECO, to each of the six rule banks: two XOR trees of 127 gates
over the bank's rule read data register, one OR for the error and one OR on
the data input of each of the 33 match flops. It then routed the changed
nets incrementally, filled the rows again and wrote the database, DEF,
netlist, GDS and views. ``signoff run signoff/pce_engine_eco.toml --only
frozen,equiv,rtl,placement,routing,slack,electrical,clocks`` passed all eight
checks, and a second run of antenna, grid, macros, drc and lvs passed as well.

The first trial built the trees of XOR2xp5, as the specification's cell
budget assumes. On the global routes setup missed by 44.8 ps at SS on 66 match
flops (TNS -2,711.6 ps):

.. code-block:: text

   eco_bank2_parity_high_1_1/Y (XOR2xp5)      88.9   482.9
   ...
   eco_bank2_parity_high_7_0/Y (XOR2xp5)     110.4   964.6
   eco_bank2_error/Y (OR2x2, fanout 33)      148.5  1113.1
   eco_bank2_rule_priority_10/Y (OR2x2)       82.7  1195.8
   slack (VIOLATED)                                   -44.8

Each XOR2xp5 level took 67 to 110 ps, against about 40 ps a level in the
estimate, and the rule registers are clocked 51 ps after the match registers.
The flow also keeps every xp cell out of synthesis and repair. A repair of
that layout resized 907 cells and added 14 hold buffers, some of them on frozen
paths whose hold slack lay under the flow's 15 ps margin.
The trees were rebuilt of XOR2x1, and the repair now holds every frozen cell
and every untouched net, so that it can change only the new cells. With
XOR2x1 the worst tree path has +82.5 ps at SS (seven levels in 439 ps, the
error OR in 121 ps), and the repair found nothing to do.

The first sign-off run could not read the ECO netlist, because the error OR
and its net had one name (``Cannot add cell `\eco_bank0_error' because a
signal with the same name was already created``). Every new net now carries a
suffix. The second run paired the tree inputs by place, and equiv left the
next state of all 198 match registers undecided after 681 s. Synthesis of the
patched RTL builds each parity in bit order (full adders at the leaves), so no
inner node of the two netlists matched. The trees now pair neighbouring bits
level by level, and equiv proves every register (15 s when run alone).

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (r08)
     - ECO
   * - setup WNS, func SS (sign-off)
     - +52.4 ps
     - +52.4 ps
   * - setup TNS, func SS (sign-off)
     - 0
     - 0
   * - hold WNS, func FF (sign-off)
     - +11.4 ps
     - +11.4 ps
   * - hold TNS, func FF (sign-off)
     - 0
     - 0
   * - worst path into a match flop, SS / FF (ECO stage extraction)
     - -
     - +70.8 ps / +51.2 ps
   * - cells added, removed, moved, resized
     - -
     - 1,728, 0, 0, 0
   * - nets rerouted (sign-off; the stage counts 3,627)
     - -
     - 3,667
   * - placed cells
     - 16,137
     - 17,865
   * - cell area, utilization
     - 2,633.5 um2, 52.3%
     - 2,918.0 um2, 53.0%
   * - wire length
     - 395,308 um
     - 408,833 um
   * - detailed route violations, DRC
     - 0, PASS
     - 0 (286 in the first iteration), PASS
   * - LEF outline and pins, SRAMs, die and core
     - -
     - equal to the frozen ones

The frozen paths keep their slack: the worst setup path is still the level-1
compare into ``u_level1.u_compare.thermometer[0]``, and the worst path into a
match flop is the match path with its new OR (from
``u_key_pipeline.g_stage[11].key_q[98]`` into ``g_bank[1].u_bank.rule_priority[1]``).
The legalizer placed 30 parity cells up to 6.6 um from their target, inside
their bank channel. The ECO stage's own timing, on the router's extraction,
reads setup 21 ps lower than the sign-off's on the same paths, for the frozen
and the ECO layout alike.

Not run in this record: the ECO's power, IR drop, goals and bench, the DRC
deck outside the 97 of 483 windows that it drew, and the sign-off of
``pce_top_eco``. Those are in the whole sign-off runs of run r10. The runs used
the frozen build of r08 as it stood and did not remake it.
