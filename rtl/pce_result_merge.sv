// Two-way result merge register
module pce_result_merge (
  input  logic clk,
  input  logic scan_en,
  input  logic valid,

  // lower engine index first
  input  logic first_hit,
  input  logic [15:0] first_priority,
  input  logic [15:0] first_action,
  input  logic second_hit,
  input  logic [15:0] second_priority,
  input  logic [15:0] second_action,

  output logic merged_hit,
  output logic [15:0] merged_priority,
  output logic [15:0] merged_action
);

  // keep the higher priority, the first on a tie
  logic second_wins;

  assign second_wins = second_hit && (!first_hit || second_priority > first_priority);

  // register the winner
  logic merge_clk;
  logic hit_q;
  logic [15:0] priority_q;
  logic [15:0] action_q;

  pce_clock_gate u_gate (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    hit_q <= first_hit || second_hit;
    priority_q <= second_wins ? second_priority : first_priority;
    action_q <= second_wins ? second_action : first_action;
  end

  assign merged_hit = hit_q;
  assign merged_priority = priority_q;
  assign merged_action = action_q;

endmodule
