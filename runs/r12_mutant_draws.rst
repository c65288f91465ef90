r12: mutant draws with seeds 2 and 3
====================================

The sign-off's mutant check draws its mutants from each expression's text, so
every run of the same RTL meets the same 50. A probe on the ECO bench with
other seeds had left four survivors in frozen logic. To find and answer
them, ``signoff run CONFIG --only mutants --seed N -j 2`` was run with seeds 2
and 3 for ``signoff/pce_top.toml`` and ``signoff/pce_engine.toml`` at commit
477b6e9, the bench as it then stood. The four are all at the top:

.. list-table::
   :header-rows: 1

   * - survivor
     - seed
     - draw (number in mutants.csv)
   * - bit 8 of the shift amount in ``u_engine_ne.u_level1.read_word``
     - 2
     - all (20)
   * - ``'!reset_n'`` stuck at 0 in ``u_axi_slave.write_done``
     - 2
     - control (97)
   * - ``'clear_row[7:6] == 2'd0'`` stuck at 1 in ``u_engine_se.u_row_control.level2_enable``
     - 3
     - all (23)
   * - ``row_here`` inverted in ``u_fanout_south.write_here``
     - 3
     - control (108)

The same draws left three more: ``address[5]`` stuck at 1 at the address pin
of the level-2 SRAM of ``u_engine_se`` (top, seed 2), and in the partition's
seed 2 draw ``root_mapped`` stuck at 1 in ``u_row_control.root_read`` and
``port_address[6]`` stuck at 0 in ``u_row_control.level2_decoded``.

Tests
-----

Two survivors change what the ports show, and the bench now catches both.

The stuck level-2 address pin writes and reads alike, so a row read back
after its own write looks right, and no case wrote two level-2 rows of
engine se that differ in bit 5. The reads case now writes row 0 and every
power-of-two row of level 1, level 2 and each rule bank in every engine, each
with its own word 0, and reads word 0 of each back (``address_walk`` in
model/gen_cases.py). The rule rows are invalid with even parity, so no lookup
result of the case changes in either version. The reads run grew from 13,186
to 35,118 cycles and its watchdog from 30,000 to 70,000 cycles.

Without the ``!reset_n`` term, a write outstanding at ``rst_n`` is still
answered with SLVERR, one AXI cycle late, when the two toggles have both been
reset. The bench accepted any SLVERR. It now also requires the SLVERR of an
access outstanding at ``rst_n`` by 4 cycles after edge A: the slave sees the
reset at its first AXI edge after A (A + 1 or A + 2), and the master takes the
answer one AXI edge later. With the mutant applied by hand to a copy of the
RTL, ``test=core_reset`` failed on 19 accesses:

.. code-block:: text

   original   write outstanding at rst_n, answered 3 or 4 cycles after edge A
   mutant     write outstanding at rst_n, answered 5 or 6 cycles after edge A
   mutant     test=core_reset: 19 mismatches, BENCH FAIL

The reads of the same sweep still come at 3 or 4 cycles, because the mutant
is in the write path only.

Survivors without a test
------------------------

The other five are listed with their reasons in the README's list of
survivors. The second clear, the south fan-out enable and the shift amount
were applied by hand to copies of the RTL, where every bench run passed. The
copies carried probes for the reasoning, as did a copy of the unchanged RTL
for the other two:

- The second clear of level 2 wrote 192 extra rows in each clear, and no key
  or command reached level 2 while the clear ran.
- The south fan-out register held the staged row at every south write slot
  (283 slots in ``test=workload``, 157 in ``test=core_reset``).
- No command to a table or row that the engine does not hold reached a
  partition port in any run, which covers ``root_mapped`` and
  ``port_address[6]``.
- The shift amount with bit 8 set reads the intended words in the
  simulator, which truncates the index to the width of the row.

Draws
-----

"Before" is the bench at commit 477b6e9 and "after" the bench with the tests
above. "Own" is the sign-off's own draw, without ``--seed``. Caught is given
for the draw over all modules, then for the control draw (bars 26 of 30 and
14 of 20). The ECO rows ran on the ECO tree that ``make eco-tree`` wrote
with the parity run's walking error (commit a6673df), and gave the same
figures and survivors on the tree before it.

.. list-table::
   :header-rows: 1

   * - seed
     - level
     - version
     - bench
     - caught
     - survivors
     - answer
   * - 2
     - ``pce_engine``
     - frozen
     - before, after
     - 28 of 30, 20 of 20
     - ``root_mapped`` in ``root_read``, ``port_address[6]`` in ``level2_decoded``
     - README
   * - 3
     - ``pce_engine``
     - frozen
     - before, after
     - 30 of 30, 20 of 20
     - none
     -
   * - own
     - ``pce_engine``
     - frozen
     - after
     - 29 of 30, 20 of 20
     - ``result_valid`` stuck at 1
     - README (already listed)
   * - 2
     - ``pce_top``
     - frozen
     - before
     - 28 of 30, 19 of 20
     - level-2 address pin of se, level-1 shift amount of ne, ``!reset_n`` in ``write_done``
     - ``test=reads``, README, ``test=core_reset``
   * - 2
     - ``pce_top``
     - frozen
     - after
     - 29 of 30, 20 of 20
     - level-1 shift amount of ne
     - README
   * - 3
     - ``pce_top``
     - frozen
     - before, after
     - 29 of 30, 19 of 20
     - second clear of level 2 in se, south fan-out write enable
     - README
   * - own
     - ``pce_top``
     - frozen
     - after
     - 28 of 30, 20 of 20
     - write data gate clock pin, root read constant zero
     - README (already listed)
   * - 2
     - ``pce_engine_eco``
     - ECO
     - after
     - 28 of 30, 20 of 20
     - ``root_mapped`` in ``root_read``, ``port_address[6]`` in ``level2_decoded``
     - README
   * - 3
     - ``pce_engine_eco``
     - ECO
     - after
     - 30 of 30, 20 of 20
     - none
     -
   * - own
     - ``pce_engine_eco``
     - ECO
     - after
     - 29 of 30, 20 of 20
     - ``result_valid`` stuck at 1
     - README (already listed)
   * - 2
     - ``pce_top_eco``
     - ECO
     - after
     - 29 of 30, 20 of 20
     - level-1 shift amount of ne
     - README
   * - 3
     - ``pce_top_eco``
     - ECO
     - after
     - 29 of 30, 19 of 20
     - second clear of level 2 in se, south fan-out write enable
     - README
   * - own
     - ``pce_top_eco``
     - ECO
     - after
     - 28 of 30, 20 of 20
     - write data gate clock pin, root read constant zero
     - README (already listed)

Every draw passed its bars. The ECO draws meet the same survivors as the
frozen ones, because the parity check adds no survivor of its own in these
draws.

Bench time
----------

``signoff run CONFIG --only bench -j 4`` was run for ``pce_top`` and
``pce_top_eco``, one after the other, on commit cb29307 (the bench before the
tests above) and then with them. The limit of 40 seconds applies to the runs
together. The bench check's time also includes building the bench.

.. list-table::
   :header-rows: 1

   * - version
     - bench
     - runs, total
     - ``test=reads``
     - ``test=core_reset``
     - bench check
   * - frozen
     - before
     - 3.4 s
     - 0.28 s, 13,186 cycles
     - 0.47 s
     - 27 s
   * - frozen
     - after
     - 3.2 s
     - 0.39 s, 35,118 cycles
     - 0.44 s
     - 40 s
   * - ECO
     - before
     - 8.1 s
     - 0.24 s, 13,186 cycles
     - 0.56 s
     - 36 s
   * - ECO
     - after
     - 7.9 s
     - 0.53 s, 35,118 cycles
     - 0.69 s
     - 45 s

The reads run adds 21,932 cycles, between 0.1 and 0.6 s. Other jobs shared
the machine, and the totals moved by more than that between repeats (4.7 s
before and 6.1 s after on the frozen bench in an earlier pair), so only the
run times and cycles are a fair comparison. The core_reset run keeps its
43,220 cycles.

Not run
-------

Only seeds 2 and 3 and the own draw were run. ``--only design,bench,coverage``
passed at both levels of the frozen version. ``--only gatesim`` passed at
every level on copies of the release 1.0 netlists of run r11, which the
unchanged RTL and ECO patch still match: 18 of 18 items for ``pce_engine``
and ``pce_top``, 20 of 20 for ``pce_engine_eco`` and ``pce_top_eco`` with
the walking parity error.
``make ci`` as a whole was not run. The hand-applied mutants and their probes
ran in copies of the RTL outside the repository, and are not kept.

The SLVERR timing of 4 cycles is read from the RTL and from the
specification's statement that the slave's readies fall at its first AXI
edge that sees the core reset. The interface does not state when an
outstanding command is answered, so the bench holds the block to a time that
the interface does not yet give.

The address walk reads word 0 only. It finds a stuck or swapped address bit
of a node or rule SRAM, but not a fault in the word select of a read, which
the other reads of the case cover for five rows.
