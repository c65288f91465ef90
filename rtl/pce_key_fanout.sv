// Key and row fan-out to one W/E pair
module pce_key_fanout
  import pce_pkg::*;
#(
  parameter logic [1:0] WEST_ENGINE = 2'd0,
  parameter logic [1:0] EAST_ENGINE = 2'd1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // from the ingress register and the command crossing
  input  logic key_valid,
  input  logic [KEY_WIDTH-1:0] key_data,
  input  logic row_valid,
  input  logic [1:0] row_engine,
  input  logic row_write,
  input  logic [3:0] row_table,
  input  logic [7:0] row_address,
  input  logic [2:0] row_word,
  input  logic [ROW_WIDTH-1:0] row_wdata,

  // to the partition ports
  output logic engine_key_valid,
  output logic [KEY_WIDTH-1:0] engine_key_data,
  output logic west_row_valid,
  output logic east_row_valid,
  output logic engine_row_write,
  output logic [3:0] engine_row_table,
  output logic [7:0] engine_row_address,
  output logic [2:0] engine_row_word,
  output logic [ROW_WIDTH-1:0] engine_row_wdata
);

  logic row_to_west;
  logic row_to_east;
  logic row_here;
  logic write_here;

  assign row_to_west = row_valid && row_engine == WEST_ENGINE;
  assign row_to_east = row_valid && row_engine == EAST_ENGINE;
  assign row_here = row_to_west || row_to_east;
  assign write_here = row_here && row_write;

  // register the valids
  // key_valid_q equals the other latitude's copy and the first tag delay
  // stage. Each copy stands beside the pins it drives, and synthesis must
  // keep them apart.
  logic key_valid_q;
  logic west_row_valid_q;
  logic east_row_valid_q;

  always_ff @(posedge clk)
    if (!reset_n) begin
      key_valid_q <= 1'b0;
      west_row_valid_q <= 1'b0;
      east_row_valid_q <= 1'b0;
    end else begin
      key_valid_q <= key_valid;
      west_row_valid_q <= row_to_west;
      east_row_valid_q <= row_to_east;
    end

  // register the key
  logic key_clk;
  logic [KEY_WIDTH-1:0] key_data_q;

  pce_clock_gate u_key_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk)
    key_data_q <= key_data;

  // register the command fields
  // The fields and the staged row are held levels from the AXI side, stable
  // from the request until the acknowledge.
  logic command_clk;
  logic row_write_q;
  logic [3:0] row_table_q;
  logic [7:0] row_address_q;
  logic [2:0] row_word_q;

  pce_clock_gate u_command_gate (
    .clk(clk),
    .enable(row_here),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    row_write_q <= row_write;
    row_table_q <= row_table;
    row_address_q <= row_address;
    row_word_q <= row_word;
  end

  // register the write data
  logic wdata_clk;
  logic [ROW_WIDTH-1:0] row_wdata_q;

  pce_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_here),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk)
    row_wdata_q <= row_wdata;

  assign engine_key_valid = key_valid_q;
  assign engine_key_data = key_data_q;
  assign west_row_valid = west_row_valid_q;
  assign east_row_valid = east_row_valid_q;
  assign engine_row_write = row_write_q;
  assign engine_row_table = row_table_q;
  assign engine_row_address = row_address_q;
  assign engine_row_word = row_word_q;
  assign engine_row_wdata = row_wdata_q;

endmodule
