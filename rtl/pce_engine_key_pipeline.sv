// Key pipeline
module pce_engine_key_pipeline
  import pce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 key_valid_port,
  input  logic [KEY_WIDTH-1:0] key_data,
  input  logic [10:2]          read_valid,
  // read words joining at stages 3, 6 and 9
  input  logic [31:0]          root_word,
  input  logic                 level1_read,
  input  logic [31:0]          level1_word,
  input  logic                 level2_read,
  input  logic [31:0]          level2_word,
  output logic [12:2]          key_valid,
  output logic [KEY_WIDTH-1:0] key_root,
  output logic [KEY_WIDTH-1:0] key_level1,
  output logic [KEY_WIDTH-1:0] key_level2,
  output logic [KEY_WIDTH-1:0] key_rule
);

  logic [KEY_WIDTH-1:0] key [2:11];
  logic [KEY_WIDTH-1:0] key_port;
  logic [11:2] stage_clk;

  // carry the valid bits
  always_ff @(posedge clk)
    if (!reset_n)
      key_valid <= '0;
    else
      key_valid <= {key_valid[11:2], key_valid_port};

  // register the key at the port
  pce_clock_gate u_port_gate (
    .clk(clk),
    .enable(key_valid_port),
    .test_enable(scan_en),
    .gated_clk(stage_clk[2])
  );

  always_ff @(posedge stage_clk[2])
    key_port <= key_data;

  assign key[2] = key_port;

  // A row read carries its word in the low bits of the key registers, since
  // its slot has no key. The word starts as the root word or zero and is
  // replaced where the read meets its table.
  for (genvar stage = 3; stage <= 11; stage++) begin : g_stage
    logic [31:0] word;
    logic [KEY_WIDTH-1:0] key_q;

    if (stage == 3) begin : g_root
      assign word = read_valid[2] ? root_word : key[2][31:0];
    end
    else if (stage == 6) begin : g_level1
      assign word = level1_read ? level1_word : key[5][31:0];
    end
    else if (stage == 9) begin : g_level2
      assign word = level2_read ? level2_word : key[8][31:0];
    end
    else begin : g_carry
      assign word = key[stage-1][31:0];
    end

    pce_clock_gate u_gate (
      .clk(clk),
      .enable(key_valid[stage-1] | read_valid[stage-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage])
      key_q <= {key[stage-1][KEY_WIDTH-1:32], word};

    assign key[stage] = key_q;
  end

  assign key_root = key[2];
  assign key_level1 = key[5];
  assign key_level2 = key[8];
  assign key_rule = key[11];

endmodule
