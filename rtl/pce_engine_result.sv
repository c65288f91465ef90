// Result and read return
module pce_engine_result
  import pce_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  // read word, stage 11
  input  logic                               word_valid,
  input  logic [NUM_RULE_BANKS-1:0]          bank_read,
  input  logic [NUM_RULE_BANKS-1:0][31:0]    bank_word,
  input  logic [31:0]                        key_word,
  // bank results and read valid, stage 12
  input  logic                               key_valid,
  input  logic                               read_valid,
  input  logic [NUM_RULE_BANKS-1:0]          bank_hit,
  input  logic [NUM_RULE_BANKS-1:0][15:0]    bank_priority,
  input  logic [NUM_RULE_BANKS-1:0][15:0]    bank_action,
  // ports, stage 13
  output logic                               result_valid,
  output logic                               result_hit,
  output logic [15:0]                        result_priority,
  output logic [15:0]                        result_action,
  output logic                               row_rvalid,
  output logic [31:0]                        row_rdata
);

  logic [31:0] rule_word;
  logic [31:0] read_word;
  logic word_clk;
  logic result_clk;
  logic read_clk;

  logic [NUM_RULE_BANKS-1:0][16:0] score;
  logic [NUM_RULE_BANKS-1:0][NUM_RULE_BANKS-1:0] wins_over;
  logic [NUM_RULE_BANKS-1:0] winner;
  logic hit;
  logic [15:0] best_priority;
  logic [15:0] best_action;

  // take the word of a rule bank read
  always_comb begin
    rule_word = 32'd0;
    for (int bank = 0; bank < NUM_RULE_BANKS; bank++)
      rule_word = rule_word | bank_word[bank];
  end

  pce_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk)
    read_word <= (|bank_read) ? rule_word : key_word;

  // Rank the banks by hit, then priority. Each pair is compared once, and
  // the lower bank wins a tie. A bank without a hit scores zero, so bank 0
  // wins when none hits and the result is all zero.
  for (genvar bank = 0; bank < NUM_RULE_BANKS; bank++) begin : g_score
    assign score[bank] = {bank_hit[bank], bank_priority[bank]};
  end

  for (genvar bank = 0; bank < NUM_RULE_BANKS; bank++) begin : g_rank
    for (genvar other = 0; other < NUM_RULE_BANKS; other++) begin : g_other
      if (other > bank) begin : g_above
        assign wins_over[bank][other] = score[bank] >= score[other];
      end
      else if (other < bank) begin : g_below
        assign wins_over[bank][other] = ~wins_over[other][bank];
      end
      else begin : g_self
        assign wins_over[bank][other] = 1'b1;
      end
    end

    assign winner[bank] = &wins_over[bank];
  end

  // select the winning bank
  always_comb begin
    hit = 1'b0;
    best_priority = 16'd0;
    best_action = 16'd0;
    for (int bank = 0; bank < NUM_RULE_BANKS; bank++) begin
      hit = hit | (winner[bank] & bank_hit[bank]);
      best_priority = best_priority | (winner[bank] ? bank_priority[bank] : 16'd0);
      best_action = best_action | (winner[bank] ? bank_action[bank] : 16'd0);
    end
  end

  // register the ports
  always_ff @(posedge clk)
    if (!reset_n) begin
      result_valid <= 1'b0;
      row_rvalid <= 1'b0;
    end
    else begin
      result_valid <= key_valid;
      row_rvalid <= read_valid;
    end

  pce_clock_gate u_result_gate (
    .clk(clk),
    .enable(key_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_hit <= hit;
    result_priority <= best_priority;
    result_action <= best_action;
  end

  pce_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk)
    row_rdata <= read_word;

endmodule
