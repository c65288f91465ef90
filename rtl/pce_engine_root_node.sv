// Root node
module pce_engine_root_node
  import pce_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  // row command or clear, at the port stage
  input  logic                 row_write,
  input  logic [ROW_WIDTH-1:0] write_data,
  input  logic                 row_read,
  input  logic [2:0]           row_word,
  // key at the port stage
  input  logic                 key_valid,
  input  logic [KEY_WIDTH-1:0] key,
  // level-1 child, registered
  output logic [14:0]          thermometer,
  output logic [3:0]           base,
  output logic [31:0]          read_word
);

  logic [ROW_WIDTH-1:0] node;
  logic node_clk;

  // hold the root row
  pce_clock_gate u_node_gate (
    .clk(clk),
    .enable(row_write),
    .test_enable(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk)
    node <= write_data;

  // compare the key
  pce_engine_node_compare #(
    .BASE_WIDTH(4)
  ) u_compare (
    .clk(clk),
    .scan_en(scan_en),
    .enable(key_valid),
    .node(node),
    .key(key),
    .thermometer(thermometer),
    .base(base)
  );

  // select the word of a row read
  assign read_word = row_read ? node[32*row_word +: 32] : 32'd0;

endmodule
