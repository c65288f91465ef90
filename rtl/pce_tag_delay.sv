// Tag delay line
module pce_tag_delay (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic ingress_valid,
  input  logic [15:0] ingress_tag,
  output logic merge_valid,
  output logic output_valid,
  output logic result_valid,
  output logic [15:0] result_tag
);

  // Stages after the ingress register. Stage 16 is the output register, in
  // step with the result data.
  localparam int STAGES = 16;

  logic [STAGES:0] stage_valid;
  logic [15:0] stage_tag [STAGES + 1];

  assign stage_valid[0] = ingress_valid;
  assign stage_tag[0] = ingress_tag;

  // shift the tag behind its valid
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic valid_q;
    logic tag_clk;
    logic [15:0] tag_q;

    always_ff @(posedge clk)
      if (!reset_n)
        valid_q <= 1'b0;
      else
        valid_q <= stage_valid[stage - 1];

    pce_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[stage - 1]),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk)
      tag_q <= stage_tag[stage - 1];

    assign stage_valid[stage] = valid_q;
    assign stage_tag[stage] = tag_q;
  end

  // valids of the data entering the W/E merge and the output registers
  assign merge_valid = stage_valid[STAGES - 2];
  assign output_valid = stage_valid[STAGES - 1];
  assign result_valid = stage_valid[STAGES];
  assign result_tag = stage_tag[STAGES];

endmodule
