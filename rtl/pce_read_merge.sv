// Two-way read return merge register
module pce_read_merge (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic first_valid,
  input  logic [31:0] first_data,
  input  logic second_valid,
  input  logic [31:0] second_data,
  output logic merged_valid,
  output logic [31:0] merged_data
);

  logic either_valid;
  logic valid_q;
  logic data_clk;
  logic [31:0] data_q;

  assign either_valid = first_valid || second_valid;

  always_ff @(posedge clk)
    if (!reset_n)
      valid_q <= 1'b0;
    else
      valid_q <= either_valid;

  // mask each word with its valid before the OR
  // Captured words hold their last value, so an unmasked OR would mix in an
  // earlier read of the other partition.
  pce_clock_gate u_gate (
    .clk(clk),
    .enable(either_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk)
    data_q <= (first_data & {32{first_valid}}) | (second_data & {32{second_valid}});

  assign merged_valid = valid_q;
  assign merged_data = data_q;

endmodule
