// Node level
module pce_engine_node_level
  import pce_pkg::*;
#(
  parameter int ADDRESS_WIDTH = 4,
  parameter int CHILD_WIDTH = 6
) (
  input  logic                     clk,
  input  logic                     scan_en,
  // address stage
  input  logic                     key_valid_address,
  input  logic [14:0]              parent_thermometer,
  input  logic [ADDRESS_WIDTH-1:0] parent_base,
  input  logic                     row_enable,
  input  logic                     row_write,
  input  logic [ADDRESS_WIDTH-1:0] row_address,
  input  logic [ROW_WIDTH-1:0]     write_data,
  // read stage
  input  logic                     key_valid_read,
  input  logic                     row_load,
  // compare stage
  input  logic                     key_valid_compare,
  input  logic [KEY_WIDTH-1:0]     key,
  input  logic                     row_read,
  input  logic [2:0]               row_word,
  output logic [14:0]              thermometer,
  output logic [CHILD_WIDTH-1:0]   base,
  output logic [31:0]              read_word
);

  logic [ADDRESS_WIDTH-1:0] address;
  logic [ROW_WIDTH-1:0] sram_data;
  logic [ROW_WIDTH-1:0] node;
  logic node_clk;

  // address the node SRAM
  pce_engine_child_address #(
    .WIDTH(ADDRESS_WIDTH)
  ) u_address (
    .thermometer(parent_thermometer),
    .base(parent_base),
    .row_select(row_enable),
    .row_address(row_address),
    .address(address)
  );

  pce_sram_64x256 u_sram (
    .clk(clk),
    .enable(key_valid_address | row_enable),
    .write(row_write),
    .address(6'(address)),
    .write_data(write_data),
    .read_data(sram_data)
  );

  // register the node row
  pce_clock_gate u_node_gate (
    .clk(clk),
    .enable(key_valid_read | row_load),
    .test_enable(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk)
    node <= sram_data;

  // compare the key
  pce_engine_node_compare #(
    .BASE_WIDTH(CHILD_WIDTH)
  ) u_compare (
    .clk(clk),
    .scan_en(scan_en),
    .enable(key_valid_compare),
    .node(node),
    .key(key),
    .thermometer(thermometer),
    .base(base)
  );

  // select the word of a row read
  assign read_word = row_read ? node[32*row_word +: 32] : 32'd0;

endmodule
