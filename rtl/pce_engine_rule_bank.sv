// Rule bank
module pce_engine_rule_bank
  import pce_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  // address stage
  input  logic                 key_valid_address,
  input  logic [7:0]           address,
  input  logic                 row_enable,
  input  logic                 row_write,
  input  logic [ROW_WIDTH-1:0] write_data,
  // read stage
  input  logic                 key_valid_read,
  input  logic                 row_load,
  // match stage
  input  logic                 key_valid_match,
  input  logic [KEY_WIDTH-1:0] key,
  input  logic                 row_read,
  input  logic [2:0]           row_word,
  output logic                 rule_hit,
  output logic [15:0]          rule_priority,
  output logic [15:0]          rule_action,
  output logic [31:0]          read_word
);

  logic [127:0] sram_low;
  logic [127:0] sram_high;
  logic [ROW_WIDTH-1:0] rule;
  logic rule_clk;
  logic match_clk;

  logic [KEY_WIDTH-1:0] value;
  logic [KEY_WIDTH-1:0] mask;
  logic [15:0] priority_field;
  logic [15:0] action_field;
  logic valid;
  logic match;

  // read both halves of the rule row
  pce_sram_256x128 u_sram_low (
    .clk(clk),
    .enable(key_valid_address | row_enable),
    .write(row_write),
    .address(address),
    .write_data(write_data[127:0]),
    .read_data(sram_low)
  );

  pce_sram_256x128 u_sram_high (
    .clk(clk),
    .enable(key_valid_address | row_enable),
    .write(row_write),
    .address(address),
    .write_data(write_data[255:128]),
    .read_data(sram_high)
  );

  // register the rule row
  pce_clock_gate u_rule_gate (
    .clk(clk),
    .enable(key_valid_read | row_load),
    .test_enable(scan_en),
    .gated_clk(rule_clk)
  );

  always_ff @(posedge rule_clk)
    rule <= {sram_high, sram_low};

  // unpack the rule fields
  assign value = rule[103:0];
  assign priority_field = rule[119:104];
  assign mask = rule[231:128];
  assign action_field = rule[247:232];
  assign valid = rule[248];

  // match the key on every masked bit
  assign match = valid & ~|((key ^ value) & mask);

  // register the hit, zero on a miss
  pce_clock_gate u_match_gate (
    .clk(clk),
    .enable(key_valid_match),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    rule_hit <= match;
    rule_priority <= match ? priority_field : 16'd0;
    rule_action <= match ? action_field : 16'd0;
  end

  // select the word of a row read
  assign read_word = row_read ? rule[32*row_word +: 32] : 32'd0;

endmodule
