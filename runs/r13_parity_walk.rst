r13: walking parity error in the ECO bench
==========================================

The ECO bench's parity run put its errors on chosen bits of a few rows. It
flipped 26 of the 256 bit positions of a rule row (14 in the low half and 12
in the high half), each in one or a few banks, so most positions were never
flipped in any bank. A missing tree input would have shown only through the
good rows of random content that every run loads.

The walk
--------

The parity run now goes on, after a ``rst_n`` pulse that clears the tables,
to a second generated case (``parity_walk``). Every engine sends each of 24
lanes to its own bucket row, and the lane's walk row stands in one bank of one
engine (lane r in engine r mod 4, bank r div 4), beside a good rule of the
other protocol in the next bank and a catch-all in the next engine. Each lane
has two keys, one that the walk row matches and one that it does not, so that
each key meets exactly one failing row once a bit flips. The generator checks
this with the model for every bit.

For each of the 256 bits, every walk row is written with that bit flipped and
the 48 keys are looked up once, then every row is written back with good
parity and the keys are looked up again. All 24 rows hold the same content, so
one staging write serves all of them and a bit costs two staging writes and 48
row commands. The key stream stops during the row writes. The model gives the
same results for every flipped bit (all error results), so the case holds one
flipped state and the generator checks that every bit gives it.
``+test=parity_walk`` runs the walk alone.

Results
-------

``signoff run signoff/pce_top_eco.toml --only bench -j 2`` was run on commit
65f56c1, before the change, and on the sources of commit 21ac8f5, after it,
one after the other on a machine that other jobs shared. The wall time of the
bench check includes the simulator's build of the bench, about 35 s in both.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 52 s
   figures: bench_keys_per_cycle=1 bench_max_latency_cycles=16 ... bench_parity_errors=14891
   goals  bench_parity_errors pass 14891 (at least 14891)

.. list-table::
   :header-rows: 1

   * - figure
     - before (65f56c1)
     - after (21ac8f5)
   * - parity run, error results
     - 2,603
     - 14,891 (12,288 in the walk)
   * - parity run, keys checked
     - 4,203
     - 28,779
   * - parity run, cycles
     - 23,223
     - 386,774
   * - parity run, AXI4-Lite accesses
     - 1,615
     - 14,931
   * - parity run, simulation wall time
     - 0.26 s
     - 4.7 s
   * - all ten runs (``rtl_simulation_s``)
     - 3.7 s
     - 9.4 s
   * - bench check
     - 41.7 s
     - 52.5 s

The runs stay within the 40 seconds that the design files give. The goal on
``bench_parity_errors`` in the ECO top's configuration is now 14,891, and the
goal item passed in a run of ``--only bench,goals`` on the sources of commit
21ac8f5 (the layout goals of that configuration had no figures in it, as
expected).

A row command takes 22 cycles from acceptance to response, and the walk's
12,288 commands take about 27 cycles each with the AXI4-Lite handshakes, so
they set the walk's length. No command can be saved, because every row must
be written once with the bit flipped and once good, and the slave serves one
request at a time.

The gate-level runs repeat the longer parity run eight times a level. As a
check of their time, ``signoff run signoff/pce_engine_eco.toml --only gatesim
-j 2`` was run on the sources of commit 21ac8f5 with the ECO partition's
netlists of run r11 (synthesis and final layout, whose RTL patch is
unchanged). All 20 items passed in 477 s. The parity run took 13 to 15 s on
the synthesized netlist and 47 to 61 s on the final one, from each of three
random starts and from all ones, against 4 to 5 s on the final netlist in run
r11.

The faulty tree
---------------

``tests/faults/eco_bench_parity_bit0.patch`` leaves row bit 0 out of the low
half's tree (``^rule[127:1]`` in place of ``^rule[127:0]``).
``make eco-bench-faults`` applies it to a copy of the ECO tree and runs the
bench's check on that copy with ``+test=parity_walk`` alone. The walk row has
bit 0 clear, so at bit 0 the faulty tree misses the error in every lane. The
good rule in the next bank has bit 0 set in 11 lanes, and these keys get a
false error in every good state.

.. code-block:: text

   FAIL  bench        0 of 1 items passed, 45 s
           fail run/test=parity_walk,cases=cases: BENCH FAIL, after: MISMATCH at cycle 5798: key 0 (state 1):
           got hit 1 priority 2006 action 2106 tag 1234, expected hit 1 priority ffff action ffff tag 1234
     parity walk: bit 0, 26 mismatches with the bit flipped, 22 after the rewrite
     parity walk: bit 1, 0 mismatches with the bit flipped, 22 after the rewrite
   eco bench fault eco_bench_parity_bit0 caught as expected
   1 passed, 0 failed

The target took 47 s on the sources of commit 21ac8f5 and runs in CI after the
ECO's front-end sign-off. With a patch that changes only a comment, the same
script reported ``NOT caught`` and exited 1.

The same patch against the bench of commit 477b6e9, before the change, was
expected to pass the random-only parity run. It did not. The faulty tree flags every good row with
bit 0 set, and the rows of random content in the parity case and in four other
runs have that bit set often enough:

.. code-block:: text

   parity: 3808 error results among 4203 keys checked
   parity: 23223 cycles, 4203 keys checked, 0 keys lost to resets, 1615 accesses, 1645 mismatches
   BENCH FAIL

Five of the ten runs failed (workload, priority, errors, axi_reset and
parity). A probe of the model, not kept, left each of the 256 bits out of its
half's check in turn and recomputed every case's expected results. Every bit
changed the results of the parity case, so no tree that leaves one input out
passes the earlier bench. The walk therefore closes no gap that a single
missing input left. It checks every position by construction instead of by
the chance that a random good row has the bit set.

Sign-off of the sources
-----------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 2`` was run
on the sources of commit 21ac8f5 for both ECO configurations, and every check
passed.

.. list-table::
   :header-rows: 1

   * - check
     - ``pce_top_eco``
     - ``pce_engine_eco``
   * - design
     - 14 of 14 items
     - 14 of 14 items
   * - bench
     - 13 of 13 items, ``bench_parity_errors`` 14,891
     - 13 of 13 items, 14,891
   * - coverage, lines and branches
     - 100% (298), 100% (114)
     - 100% (121), 100% (51)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - lock
     - PASS
     - PASS
   * - wall time of the run
     - 353 s
     - 240 s

Both levels drew the same mutants as run r11 and gave each the same verdict,
so the walk caught no mutant that the earlier bench missed. Only the run that
caught some of them first differs.

Not run
-------

The whole sign-off, ``make ci`` and the top's gate-level runs were not run,
and the partition's gate-level runs were run only on the netlists of run r11.
The figures in runs/signoff.csv still hold 2,603 error results at both ECO
levels, so the ``record`` check of the next whole run will fail on
``bench_parity_errors`` until the file is renewed with ``--record``.
