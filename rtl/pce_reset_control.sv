// Core reset control
module pce_reset_control (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic engine_north_reset_n,
  output logic engine_south_reset_n,
  output logic tables_ready
);

  // Edges that the engines take to clear their tables, plus 4 of margin. The
  // first key or row command is sampled by a partition port register exactly
  // this many edges after that partition's rst_n port register first samples 1.
  localparam int TABLE_CLEAR_CYCLES = 260;

  // The count starts one edge after reset_n rises, while the engines sample
  // their reset one edge later, and a key takes two more edges from the
  // tables_ready edge through key_ready and the ingress to the fan-out.
  localparam int CLEAR_COUNT_LAST = TABLE_CLEAR_CYCLES - 3;

  // Minimum rst_n assertion. The spine needs 2 clk cycles: reset_n must be low
  // at one axi_clk edge, which resets the crossing registers and makes the AXI
  // slave end an outstanding command with SLVERR. Every valid and control
  // register of the spine resets in one edge. The 32 cycles of the
  // specification leave the partitions, which see the reset two edges later,
  // their own reset pipeline and their 11 pipeline stages.

  logic reset_n_q;
  logic engine_north_reset_n_q;
  logic engine_south_reset_n_q;
  logic [8:0] clear_count_q;
  logic tables_ready_q;

  // sample the reset port
  always_ff @(posedge clk)
    reset_n_q <= rst_n;

  // drive the partition resets per latitude
  // The two copies are equal on purpose, one beside each W/E pair, and
  // synthesis must keep both.
  always_ff @(posedge clk) begin
    engine_north_reset_n_q <= reset_n_q;
    engine_south_reset_n_q <= reset_n_q;
  end

  // count the table clear
  always_ff @(posedge clk)
    if (!reset_n_q) begin
      clear_count_q <= '0;
      tables_ready_q <= 1'b0;
    end else if (!tables_ready_q) begin
      clear_count_q <= clear_count_q + 9'd1;
      tables_ready_q <= clear_count_q == 9'(CLEAR_COUNT_LAST);
    end

  assign reset_n = reset_n_q;
  assign engine_north_reset_n = engine_north_reset_n_q;
  assign engine_south_reset_n = engine_south_reset_n_q;
  assign tables_ready = tables_ready_q;

endmodule
