// Row staging registers
module pce_row_staging
  import pce_pkg::*;
(
  input  logic axi_clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [2:0] write_word,
  input  logic [31:0] write_data,
  input  logic [3:0] write_strobe,
  output logic [ROW_WIDTH-1:0] staged_row
);

  // one gated byte per write strobe
  // The gate also opens during reset, because the bytes reset synchronously.
  for (genvar lane = 0; lane < ROW_WIDTH / 8; lane++) begin : g_lane
    logic lane_enable;
    logic lane_clk;
    logic [7:0] lane_q;

    assign lane_enable = !reset_n || (write_enable && write_word == 3'(lane / 4) && write_strobe[lane % 4]);

    pce_clock_gate u_gate (
      .clk(axi_clk),
      .enable(lane_enable),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk)
      if (!reset_n)
        lane_q <= '0;
      else
        lane_q <= write_data[8 * (lane % 4) +: 8];

    assign staged_row[8 * lane +: 8] = lane_q;
  end

endmodule
