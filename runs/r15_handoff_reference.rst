r15: reference registers of the hand-off constraints
====================================================

Each hand-off SDC names one reference register per clock in its port delays
(``-reference_pin``), the register whose clock arrival is nearest the mean of
its clock. The project's constraints leave that choice to the sign-off's SDC
helper, which makes it again in every sign-off session. This run compared the
two choices on the release 1.0 layouts of run r11, read in place with their
sign-off folders.

The check (``flow/handoff/reference.mk``, run by ``make handoff`` before the
views are complete) times every level, version, mode and corner twice in
OpenROAD, the sign-off's own timer: once under the hand-off file and once
under the project's constraints file. Both sessions read one corner's
Liberty views (at the top, the partition's view of the same corner and
version), the sign-off's ``layout/final.odb`` and its extraction
``parasitics/CORNER.spef``, and the constraints on the built tree with
propagated clocks, from the project's root. Every port but the clock ports
is compared by its worst setup and hold slack, and a difference over 1 ps,
a port in one session only, a port timed in one session only, a missing
table, log or sign-off report, a line that is not understood, a warning
while the constraints are read, or a layout, constraint file or partition
view whose digest differs from the one in the sign-off run's
``report.json`` fails the case. The constraints' session must also take
the same register as the sign-off's constraints as read
(``timing/MODE/CORNER/effective.sdc``), and it did in all 24 cases.

Before
------

The release's hand-off files (written at commit 44ae558) failed 14 of the
24 cases, and none of them named the sign-off's register:

.. code-block:: text

   FAIL  pce_top frozen func typical: setup slack of key_data[16] differs by -2.219 ps, over 1.0 ps
   FAIL  pce_top frozen func typical: hold slack of axi_araddr[11] differs by 2.967 ps, over 1.0 ps
   FAIL  pce_top frozen shift typical: 314 ports, setup 3.352 ps (axi_awaddr[16]), hold 1.625 ps (axi_araddr[4])
   FAIL  pce_engine ECO func slow: 463 ports, setup -1.176 ps, hold 1.931 ps, clk:g_bank[5].u_bank.rule[189]$_DFF_P_/CLK
   reference registers: 7 passed, 5 failed      (frozen)
   reference registers: 3 passed, 9 failed      (ECO)

Cause
-----

``flow/handoff/sdc.tcl`` resolved the reference in the router, on the
router's own quick extraction, which has no coupling capacitance (``Extract
18613 nets, 354667 pieces of metal, 0 ccs``), where the sign-off extracts
with coupling (``Extract 18614 nets, 204038 rsegs, 204038 caps, 289405
ccs``). Registers near the mean differ by a fraction of a picosecond, so a
small change of extraction picks another one. The choice goes by the mean
of each register's late and early arrival, and two registers with nearly the
same mean can differ by several picoseconds in either arrival alone
(``u_axi_slave.u_row_staging.g_lane[30].lane_q[6]`` against the sign-off's
``g_lane[0].lane_q[3]`` at the top, slow corner: late 464.14 against 466.55
ps, early 399.16 against 398.95 ps). Setup counts from the late arrival and
hold from the early one, so the port slack moved by that much.

The extraction was not the only cause. With the sign-off's SPEF read into
the router, the router still took ``u_fanout_south.row_wdata_q[91]`` and
``g_lane[30].lane_q[6]`` for the top's functional slow file, and the setup
difference stayed at 2.41 ps. The standalone sta took
``u_key_pipeline.g_stage[3].key_q[29]`` on the partition (slow, functional)
where OpenROAD took the sign-off's ``g_stage[11].key_q[1]``, with equal clock
arrivals at both registers in both tools and a mean of 225.48 ps against
225.78 ps. Only OpenROAD on the sign-off's layout and extraction gave the
sign-off's register in every case, so both the check and the writer use it.

Fix
---

``flow/handoff/sdc.tcl`` still writes every figure from the constraints in
the router, and then replaces each port delay's reference pin by the
register of its clock from the check's constraints session
(``REFERENCE_DIR/CASE.constraints.tsv``), which ``reference.mk`` makes a
prerequisite of each hand-off SDC. The router's own extraction is no longer
run for the SDCs. The hand-off now needs the sign-off run of both levels of
the version, and stops with a line naming the missing file where there is
none.

After
-----

``make -j4 handoff handoff-faults FROZEN_BUILD= ECO_BUILD= NUM_CORES=1``
at commit 288e2e6 rewrote every view of both versions and passed in 7
minutes, with the view check of run r14:

.. code-block:: text

   PASS  pce_top frozen func slow: 314 ports, setup 0.000 ps, hold 0.000 ps, axi_clk:u_axi_slave.u_row_staging.g_lane[0].lane_q[3]$_SDFF_PP0_/CLK clk:u_fanout_south.row_wdata_q[93]$_DFF_P_/CLK
   reference registers: 12 passed, 0 failed      (frozen)
   reference registers: 12 passed, 0 failed      (ECO)

Worst difference, hand-off less constraints, setup / hold in ps, and the
register each file names (``/CLK`` left out):

.. list-table::
   :header-rows: 1

   * - level
     - version
     - mode
     - corner
     - ports
     - release
     - release register
     - fixed
     - fixed register (the sign-off's)
   * - ``pce_engine``
     - frozen
     - func
     - slow
     - 463
     - +0.76 / +0.64
     - ``u_level1.node[226]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_key_pipeline.g_stage[11].key_q[1]$_DFF_P_``
   * - ``pce_engine``
     - frozen
     - func
     - typical
     - 463
     - -0.90 / -0.61
     - ``g_bank[0].u_bank.rule[144]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_level2.node[136]$_DFF_P_``
   * - ``pce_engine``
     - frozen
     - func
     - fast
     - 463
     - +0.79 / +0.79
     - ``u_key_pipeline.g_stage[5].key_q[98]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_key_pipeline.g_stage[4].key_q[76]$_DFF_P_``
   * - ``pce_engine``
     - frozen
     - shift
     - slow
     - 463
     - +0.76 / +0.64
     - ``u_level1.node[226]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_key_pipeline.g_stage[11].key_q[1]$_DFF_P_``
   * - ``pce_engine``
     - frozen
     - shift
     - typical
     - 463
     - -0.90 / -0.61
     - ``g_bank[0].u_bank.rule[144]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_level2.node[136]$_DFF_P_``
   * - ``pce_engine``
     - frozen
     - shift
     - fast
     - 463
     - -0.79 / +0.79
     - ``u_key_pipeline.g_stage[5].key_q[98]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_key_pipeline.g_stage[4].key_q[76]$_DFF_P_``
   * - ``pce_engine``
     - ECO
     - func
     - slow
     - 463
     - -1.18 / +1.93 (fail)
     - ``g_bank[5].u_bank.rule[189]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_row_control.port_word[0]$_DFF_P_``
   * - ``pce_engine``
     - ECO
     - func
     - typical
     - 463
     - -0.64 / +1.43 (fail)
     - ``g_bank[5].u_bank.rule[18]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_row_control.port_table[2]$_DFF_P_``
   * - ``pce_engine``
     - ECO
     - func
     - fast
     - 463
     - -0.12 / -0.05
     - ``g_bank[2].u_bank.rule[244]$_DFF_P_``
     - +0.00 / +0.00
     - ``g_bank[4].u_bank.rule_priority[0]$_DFF_P_``
   * - ``pce_engine``
     - ECO
     - shift
     - slow
     - 463
     - -1.18 / +1.93 (fail)
     - ``g_bank[5].u_bank.rule[189]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_row_control.port_word[0]$_DFF_P_``
   * - ``pce_engine``
     - ECO
     - shift
     - typical
     - 463
     - -0.64 / +1.43 (fail)
     - ``g_bank[5].u_bank.rule[18]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_row_control.port_table[2]$_DFF_P_``
   * - ``pce_engine``
     - ECO
     - shift
     - fast
     - 463
     - -0.12 / -0.05
     - ``g_bank[2].u_bank.rule[244]$_DFF_P_``
     - +0.00 / +0.00
     - ``g_bank[4].u_bank.rule_priority[0]$_DFF_P_``
   * - ``pce_top``
     - frozen
     - func
     - slow
     - 314
     - +2.41 / -1.31 (fail)
     - ``u_axi_slave.u_row_staging.g_lane[30].lane_q[6]$_SDFF_PP0_`` (axi_clk), ``u_capture_nw.action_q[11]$_DFF_P_`` (clk)
     - +0.00 / +0.00
     - ``u_axi_slave.u_row_staging.g_lane[0].lane_q[3]$_SDFF_PP0_`` (axi_clk), ``u_fanout_south.row_wdata_q[93]$_DFF_P_`` (clk)
   * - ``pce_top``
     - frozen
     - func
     - typical
     - 314
     - -2.22 / +2.97 (fail)
     - ``u_axi_slave.read_ready_q$_SDFF_PP0_`` (axi_clk), ``u_fanout_south.row_wdata_q[123]$_DFF_P_`` (clk)
     - +0.00 / +0.00
     - ``u_axi_slave.request_address[4]$_DFF_P_`` (axi_clk), ``u_capture_se.rdata_q[20]$_DFF_P_`` (clk)
   * - ``pce_top``
     - frozen
     - func
     - fast
     - 314
     - +1.97 / -1.14 (fail)
     - ``u_axi_slave.request_word[0]$_DFF_P_`` (axi_clk), ``u_capture_sw.action_q[6]$_DFF_P_`` (clk)
     - +0.00 / +0.00
     - ``u_axi_slave.request_engine[0]$_DFF_P_`` (axi_clk), ``u_fanout_north.row_word_q[0]$_DFF_P_`` (clk)
   * - ``pce_top``
     - frozen
     - shift
     - slow
     - 314
     - -0.41 / +1.79 (fail)
     - ``u_axi_slave.u_row_staging.g_lane[28].lane_q[1]$_SDFF_PP0_``
     - +0.00 / +0.00
     - ``u_axi_slave.u_row_staging.g_lane[27].lane_q[2]$_SDFF_PP0_``
   * - ``pce_top``
     - frozen
     - shift
     - typical
     - 314
     - +3.35 / +1.62 (fail)
     - ``u_merge_north.action_q[8]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_axi_slave.u_row_staging.g_lane[6].lane_q[1]$_SDFF_PP0_``
   * - ``pce_top``
     - frozen
     - shift
     - fast
     - 314
     - -0.58 / +0.57
     - ``u_axi_slave.u_row_staging.g_lane[6].lane_q[1]$_SDFF_PP0_``
     - +0.00 / +0.00
     - ``u_axi_slave.u_row_staging.g_lane[7].lane_q[3]$_SDFF_PP0_``
   * - ``pce_top``
     - ECO
     - func
     - slow
     - 314
     - +2.41 / -1.31 (fail)
     - ``u_axi_slave.u_row_staging.g_lane[30].lane_q[6]$_SDFF_PP0_`` (axi_clk), ``u_capture_nw.action_q[11]$_DFF_P_`` (clk)
     - +0.00 / +0.00
     - ``u_axi_slave.u_row_staging.g_lane[0].lane_q[3]$_SDFF_PP0_`` (axi_clk), ``u_fanout_south.row_wdata_q[93]$_DFF_P_`` (clk)
   * - ``pce_top``
     - ECO
     - func
     - typical
     - 314
     - -2.22 / +2.97 (fail)
     - ``u_axi_slave.read_ready_q$_SDFF_PP0_`` (axi_clk), ``u_fanout_south.row_wdata_q[123]$_DFF_P_`` (clk)
     - +0.00 / +0.00
     - ``u_axi_slave.request_address[4]$_DFF_P_`` (axi_clk), ``u_capture_se.rdata_q[20]$_DFF_P_`` (clk)
   * - ``pce_top``
     - ECO
     - func
     - fast
     - 314
     - +1.97 / -1.14 (fail)
     - ``u_axi_slave.request_word[0]$_DFF_P_`` (axi_clk), ``u_capture_sw.action_q[6]$_DFF_P_`` (clk)
     - +0.00 / +0.00
     - ``u_axi_slave.request_engine[0]$_DFF_P_`` (axi_clk), ``u_fanout_north.row_word_q[0]$_DFF_P_`` (clk)
   * - ``pce_top``
     - ECO
     - shift
     - slow
     - 314
     - -0.41 / +1.79 (fail)
     - ``u_axi_slave.u_row_staging.g_lane[28].lane_q[1]$_SDFF_PP0_``
     - +0.00 / +0.00
     - ``u_axi_slave.u_row_staging.g_lane[27].lane_q[2]$_SDFF_PP0_``
   * - ``pce_top``
     - ECO
     - shift
     - typical
     - 314
     - +3.35 / +1.62 (fail)
     - ``u_merge_north.action_q[8]$_DFF_P_``
     - +0.00 / +0.00
     - ``u_axi_slave.u_row_staging.g_lane[6].lane_q[1]$_SDFF_PP0_``
   * - ``pce_top``
     - ECO
     - shift
     - fast
     - 314
     - -0.58 / +0.57
     - ``u_axi_slave.u_row_staging.g_lane[6].lane_q[1]$_SDFF_PP0_``
     - +0.00 / +0.00
     - ``u_axi_slave.u_row_staging.g_lane[7].lane_q[3]$_SDFF_PP0_``

The ports are every input but the clock and every output (463 at the
partition, 314 at the top). At the top, ``axi_bresp[0]`` and
``axi_rresp[0]`` are constant and untimed in both sessions, and every other
port is timed at both checks. The differences after the fix are exactly 0
because both files then name the same registers and give the same figures.

Faults
------

``make handoff-faults`` runs the check on four faults, with the frozen
partition's functional file at the slow corner, and each fails:

.. code-block:: text

   FAIL  pce_engine frozen func other_register: setup slack of key_data[23] differs by -3.779 ps, over 1.0 ps
   FAIL  pce_engine frozen func missing_port: key_valid: setup timed in one session only (504.625 against None)
   FAIL  pce_engine frozen func unparsed: .../faults/unparsed.tsv:105: line not understood: port	key_valid	input	12.5 ps	3.0
   FAIL  pce_engine frozen func stale_run: constraints/pce_engine.func.sdc has changed since the sign-off run .../report.json
   the reference register check failed all four faults, as it must

The other register is ``u_result.result_valid$_SDFF_PP0_``, whose late and
early clock arrive 3.8 and 9.3 ps after those of the sign-off's register.
The stale run reads the project's constraints from a copy with one line
added to the functional file. ``make handoff-frozen`` in a build folder
without the sign-off folders stopped before any session with ``FAIL
.../signoff/pce_engine/layout/final.odb is missing: run the sign-off of the
frozen design first``. A crash of a session is seen only as a failed
command or a missing table, and no crash was provoked on purpose.

Not checked
-----------

- The timer drops a clock gate's CLK to GCLK arc under ``scan_en = 1``,
  because the arc's condition names the enables. The check reads copies of
  the views without that condition, as ``scripts/flat_timing.tcl`` does.
  That the sign-off times through the gates in shift was read from its
  reports (ICG ``GCLK`` pins on the clock paths of
  ``timing/shift/SS/setup.rpt``, and at the partition the same register and
  arrival in both modes), not from its own settings.
- The Liberty files are those of the hand-off writer, the LVT and RVT views
  of each corner with the first file of each group by name (the fast corner
  has two SIMPLE RVT files). Which files the sign-off loads was not read from
  a report. Only the equal register choice in all 24 cases speaks for them.
- The digests tie the sign-off run to the DEF files, constraint files and
  partition views that it read. The hand-off copies the routed database,
  netlist and GDS beside the DEF, and nothing ties those to the run. At the
  ECO top, the hand-off's DEF is the frozen top's, which the ECO run also
  lists, while its own layout is ``build/pce_top_eco/final.def``.
- The writer takes its registers from the same session script as the check,
  so the check's own comparison with the sign-off's constraints as read is
  the independent part.
- Every file in ``flow/handoff`` is hashed into the hand-off's input stamps,
  so a change to the check writes every view again (about 7 minutes for both
  versions on 4 jobs).
- The figures of run r14 were made with the release's registers.
