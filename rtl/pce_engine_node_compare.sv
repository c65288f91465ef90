// Node compare
module pce_engine_node_compare
  import pce_pkg::*;
#(
  parameter int BASE_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  enable,
  // Bit 243 and the base bits above BASE_WIDTH are stored but not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROW_WIDTH-1:0]  node,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [KEY_WIDTH-1:0]  key,
  output logic [14:0]           thermometer,
  output logic [BASE_WIDTH-1:0] base
);

  logic [2:0] select;
  logic [3:0] count;
  logic [15:0] slice;
  logic [14:0] passed;
  logic gated_clk;

  // select the key slice
  assign select = node[242:240];

  always_comb begin
    case (select)
      3'd0: slice = key[15:0];
      3'd1: slice = key[31:16];
      3'd2: slice = key[47:32];
      3'd3: slice = key[63:48];
      3'd4: slice = key[79:64];
      3'd5: slice = key[95:80];
      3'd6: slice = {8'd0, key[103:96]};
      default: slice = 16'd0;
    endcase
  end

  // compare the slice with every valid boundary
  assign count = node[247:244];

  for (genvar i = 0; i < 15; i++) begin : g_boundary
    assign passed[i] = (4'(i) < count) && (node[16*i +: 16] <= slice);
  end

  // register the compares and the child base
  pce_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    thermometer <= passed;
    base <= node[248 +: BASE_WIDTH];
  end

endmodule
