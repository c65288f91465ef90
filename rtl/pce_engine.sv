// Engine partition
module pce_engine
  import pce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         key_valid,
  input  logic [103:0] key_data,
  input  logic         row_valid,
  input  logic         row_write,
  input  logic [3:0]   row_table,
  input  logic [7:0]   row_address,
  input  logic [2:0]   row_word,
  input  logic [255:0] row_wdata,
  output logic         row_rvalid,
  output logic [31:0]  row_rdata,
  output logic         result_valid,
  output logic         result_hit,
  output logic [15:0]  result_priority,
  output logic [15:0]  result_action,
  input  logic         scan_en,
  // The scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic reset_n;
  logic [ROW_WIDTH-1:0] write_data;
  logic [12:2] read_valid;
  logic [12:2] key_valid_stage;
  logic [KEY_WIDTH-1:0] key_root;
  logic [KEY_WIDTH-1:0] key_level1;
  logic [KEY_WIDTH-1:0] key_level2;
  logic [KEY_WIDTH-1:0] key_rule;

  logic root_write;
  logic root_read;
  logic [2:0] root_word;
  logic [31:0] root_read_word;
  logic [14:0] root_thermometer;
  logic [3:0] root_base;

  logic level1_enable;
  logic level1_write;
  logic [3:0] level1_address;
  logic level1_load;
  logic level1_read;
  logic [2:0] level1_word;
  logic [31:0] level1_read_word;
  logic [14:0] level1_thermometer;
  logic [5:0] level1_base;

  logic level2_enable;
  logic level2_write;
  logic [5:0] level2_address;
  logic level2_load;
  logic level2_read;
  logic [2:0] level2_word;
  logic [31:0] level2_read_word;
  logic [14:0] level2_thermometer;
  logic [7:0] level2_base;

  logic [NUM_RULE_BANKS-1:0] bank_enable;
  logic bank_select;
  logic bank_write;
  logic [7:0] bank_row_address;
  logic [7:0] bucket;
  logic [NUM_RULE_BANKS-1:0] bank_load;
  logic [NUM_RULE_BANKS-1:0] bank_read;
  logic [2:0] bank_word;
  logic [NUM_RULE_BANKS-1:0] bank_hit;
  logic [NUM_RULE_BANKS-1:0][15:0] bank_priority;
  logic [NUM_RULE_BANKS-1:0][15:0] bank_action;
  logic [NUM_RULE_BANKS-1:0][31:0] bank_read_word;

  // decode row commands and clear the tables
  pce_engine_row_control u_row_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_write(row_write),
    .row_table(row_table),
    .row_address(row_address),
    .row_word(row_word),
    .row_wdata(row_wdata),
    .reset_n(reset_n),
    .write_data(write_data),
    .read_valid(read_valid),
    .root_write(root_write),
    .root_read(root_read),
    .root_word(root_word),
    .level1_enable(level1_enable),
    .level1_write(level1_write),
    .level1_address(level1_address),
    .level1_load(level1_load),
    .level1_read(level1_read),
    .level1_word(level1_word),
    .level2_enable(level2_enable),
    .level2_write(level2_write),
    .level2_address(level2_address),
    .level2_load(level2_load),
    .level2_read(level2_read),
    .level2_word(level2_word),
    .bank_enable(bank_enable),
    .bank_select(bank_select),
    .bank_write(bank_write),
    .bank_address(bank_row_address),
    .bank_load(bank_load),
    .bank_read(bank_read),
    .bank_word(bank_word)
  );

  // carry the key
  pce_engine_key_pipeline u_key_pipeline (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .key_valid_port(key_valid),
    .key_data(key_data),
    .read_valid(read_valid[10:2]),
    .root_word(root_read_word),
    .level1_read(level1_read),
    .level1_word(level1_read_word),
    .level2_read(level2_read),
    .level2_word(level2_read_word),
    .key_valid(key_valid_stage),
    .key_root(key_root),
    .key_level1(key_level1),
    .key_level2(key_level2),
    .key_rule(key_rule)
  );

  // walk the root, stage 3
  pce_engine_root_node u_root (
    .clk(clk),
    .scan_en(scan_en),
    .row_write(root_write),
    .write_data(write_data),
    .row_read(root_read),
    .row_word(root_word),
    .key_valid(key_valid_stage[2]),
    .key(key_root),
    .thermometer(root_thermometer),
    .base(root_base),
    .read_word(root_read_word)
  );

  // walk level 1, stages 4 to 6
  pce_engine_node_level #(
    .ADDRESS_WIDTH(4),
    .CHILD_WIDTH(6)
  ) u_level1 (
    .clk(clk),
    .scan_en(scan_en),
    .key_valid_address(key_valid_stage[3]),
    .parent_thermometer(root_thermometer),
    .parent_base(root_base),
    .row_enable(level1_enable),
    .row_write(level1_write),
    .row_address(level1_address),
    .write_data(write_data),
    .key_valid_read(key_valid_stage[4]),
    .row_load(level1_load),
    .key_valid_compare(key_valid_stage[5]),
    .key(key_level1),
    .row_read(level1_read),
    .row_word(level1_word),
    .thermometer(level1_thermometer),
    .base(level1_base),
    .read_word(level1_read_word)
  );

  // walk level 2, stages 7 to 9
  pce_engine_node_level #(
    .ADDRESS_WIDTH(6),
    .CHILD_WIDTH(8)
  ) u_level2 (
    .clk(clk),
    .scan_en(scan_en),
    .key_valid_address(key_valid_stage[6]),
    .parent_thermometer(level1_thermometer),
    .parent_base(level1_base),
    .row_enable(level2_enable),
    .row_write(level2_write),
    .row_address(level2_address),
    .write_data(write_data),
    .key_valid_read(key_valid_stage[7]),
    .row_load(level2_load),
    .key_valid_compare(key_valid_stage[8]),
    .key(key_level2),
    .row_read(level2_read),
    .row_word(level2_word),
    .thermometer(level2_thermometer),
    .base(level2_base),
    .read_word(level2_read_word)
  );

  // address the bucket row, stage 10
  pce_engine_child_address #(
    .WIDTH(8)
  ) u_bucket (
    .thermometer(level2_thermometer),
    .base(level2_base),
    .row_select(bank_select),
    .row_address(bank_row_address),
    .address(bucket)
  );

  // match every rule bank, stages 10 to 12
  for (genvar bank = 0; bank < NUM_RULE_BANKS; bank++) begin : g_bank
    pce_engine_rule_bank u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .key_valid_address(key_valid_stage[9]),
      .address(bucket),
      .row_enable(bank_enable[bank]),
      .row_write(bank_write),
      .write_data(write_data),
      .key_valid_read(key_valid_stage[10]),
      .row_load(bank_load[bank]),
      .key_valid_match(key_valid_stage[11]),
      .key(key_rule),
      .row_read(bank_read[bank]),
      .row_word(bank_word),
      .rule_hit(bank_hit[bank]),
      .rule_priority(bank_priority[bank]),
      .rule_action(bank_action[bank]),
      .read_word(bank_read_word[bank])
    );
  end

  // select the best bank, stage 13
  pce_engine_result u_result (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .word_valid(read_valid[11]),
    .bank_read(bank_read),
    .bank_word(bank_read_word),
    .key_word(key_rule[31:0]),
    .key_valid(key_valid_stage[12]),
    .read_valid(read_valid[12]),
    .bank_hit(bank_hit),
    .bank_priority(bank_priority),
    .bank_action(bank_action),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_priority(result_priority),
    .result_action(result_action),
    .row_rvalid(row_rvalid),
    .row_rdata(row_rdata)
  );

  // tie the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

endmodule
