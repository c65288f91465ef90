// Key ingress register
module pce_key_ingress
  import pce_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic key_valid,
  input  logic key_ready,
  input  logic [KEY_WIDTH-1:0] key_data,
  input  logic [15:0] key_tag,
  input  logic command_slot,
  output logic ingress_key_valid,
  output logic [KEY_WIDTH-1:0] ingress_key_data,
  output logic [15:0] ingress_key_tag,
  output logic ingress_row_valid
);

  logic accept;
  logic key_clk;
  logic key_valid_q;
  logic row_valid_q;
  logic [KEY_WIDTH-1:0] key_data_q;
  logic [15:0] key_tag_q;

  assign accept = key_valid && key_ready;

  // take a key or a command slot
  always_ff @(posedge clk)
    if (!reset_n) begin
      key_valid_q <= 1'b0;
      row_valid_q <= 1'b0;
    end else begin
      key_valid_q <= accept;
      row_valid_q <= command_slot;
    end

  // capture the key and tag
  pce_clock_gate u_key_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_data_q <= key_data;
    key_tag_q <= key_tag;
  end

  assign ingress_key_valid = key_valid_q;
  assign ingress_key_data = key_data_q;
  assign ingress_key_tag = key_tag_q;
  assign ingress_row_valid = row_valid_q;

endmodule
