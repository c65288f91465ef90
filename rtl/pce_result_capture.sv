// Partition result capture register
module pce_result_capture (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // from the partition ports
  input  logic result_valid,
  input  logic result_hit,
  input  logic [15:0] result_priority,
  input  logic [15:0] result_action,
  input  logic row_rvalid,
  input  logic [31:0] row_rdata,

  output logic captured_hit,
  output logic [15:0] captured_priority,
  output logic [15:0] captured_action,
  output logic captured_rvalid,
  output logic [31:0] captured_rdata
);

  // capture the result
  // The tag delay line carries the key valid along the spine, so the
  // partition valid only opens this gate and is not stored.
  logic result_clk;
  logic hit_q;
  logic [15:0] priority_q;
  logic [15:0] action_q;

  pce_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    hit_q <= result_hit;
    priority_q <= result_priority;
    action_q <= result_action;
  end

  // capture the read return
  logic rvalid_q;
  logic rdata_clk;
  logic [31:0] rdata_q;

  always_ff @(posedge clk)
    if (!reset_n)
      rvalid_q <= 1'b0;
    else
      rvalid_q <= row_rvalid;

  pce_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(row_rvalid),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    rdata_q <= row_rdata;

  assign captured_hit = hit_q;
  assign captured_priority = priority_q;
  assign captured_action = action_q;
  assign captured_rvalid = rvalid_q;
  assign captured_rdata = rdata_q;

endmodule
