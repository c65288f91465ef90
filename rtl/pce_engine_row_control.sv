// Row control
module pce_engine_row_control
  import pce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      row_valid,
  input  logic                      row_write,
  input  logic [3:0]                row_table,
  input  logic [7:0]                row_address,
  input  logic [2:0]                row_word,
  input  logic [ROW_WIDTH-1:0]      row_wdata,
  output logic                      reset_n,
  output logic [ROW_WIDTH-1:0]      write_data,
  output logic [12:2]               read_valid,
  // root, stage 2
  output logic                      root_write,
  output logic                      root_read,
  output logic [2:0]                root_word,
  // level 1, stages 3 to 5
  output logic                      level1_enable,
  output logic                      level1_write,
  output logic [3:0]                level1_address,
  output logic                      level1_load,
  output logic                      level1_read,
  output logic [2:0]                level1_word,
  // level 2, stages 6 to 8
  output logic                      level2_enable,
  output logic                      level2_write,
  output logic [5:0]                level2_address,
  output logic                      level2_load,
  output logic                      level2_read,
  output logic [2:0]                level2_word,
  // rule banks, stages 9 to 11
  output logic [NUM_RULE_BANKS-1:0] bank_enable,
  output logic                      bank_select,
  output logic                      bank_write,
  output logic [7:0]                bank_address,
  output logic [NUM_RULE_BANKS-1:0] bank_load,
  output logic [NUM_RULE_BANKS-1:0] bank_read,
  output logic [2:0]                bank_word
);

  logic command_valid;
  logic port_write;
  logic [3:0] port_table;
  logic [7:0] port_address;
  logic [2:0] port_word;
  logic read_port;
  logic write_port;
  logic [12:3] read_stage;
  logic [9:3] write_stage;
  logic [10:2] command_stage;
  logic [11:3] stage_clk;
  logic port_clk;
  logic write_clk;
  logic [ROW_WIDTH-1:0] write_data_port;

  logic [7:0] address [2:9];
  logic [2:0] word [2:11];
  logic [5:3] level1_target;
  logic [8:3] level2_target;
  logic [NUM_RULE_BANKS-1:0] bank_target [3:11];
  logic level1_decoded;
  logic level2_decoded;
  logic [NUM_RULE_BANKS-1:0] bank_decoded;

  logic [7:0] clear_row;
  logic clear_done;
  logic clearing;
  logic root_mapped;

  // register the reset and the command at the port
  always_ff @(posedge clk)
    reset_n <= rst_n;

  always_ff @(posedge clk)
    if (!reset_n)
      command_valid <= 1'b0;
    else
      command_valid <= row_valid;

  pce_clock_gate u_port_gate (
    .clk(clk),
    .enable(row_valid),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_write <= row_write;
    port_table <= row_table;
    port_address <= row_address;
    port_word <= row_word;
  end

  assign address[2] = port_address;
  assign word[2] = port_word;

  assign read_port = command_valid & ~port_write;
  assign write_port = command_valid & port_write;

  // Hold the write data until the rule banks take it, 8 edges after the
  // port. A second row write must therefore come at least 8 slots later.
  pce_clock_gate u_write_gate (
    .clk(clk),
    .enable(row_valid & row_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk)
    write_data_port <= row_wdata;

  // Clear every table after reset. The rst_n port register (reset_n) first
  // holds 1 after edge R. The counter then holds c in the cycle after edge
  // R+c, and row c of every table is written with zero at edge R+1+c: the
  // root at R+1, level 1 up to R+16, level 2 up to R+64 and the rule banks
  // up to R+256, at which clear_done is set. A key or command that the port
  // registers sample at edge R+249 or later meets no clear write.
  always_ff @(posedge clk)
    if (!reset_n) begin
      clear_row <= 8'd0;
      clear_done <= 1'b0;
    end
    else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      clear_done <= clear_row == 8'd255;
    end

  assign clearing = reset_n & ~clear_done;

  // write zeros while clearing
  assign write_data = clearing ? '0 : write_data_port;

  // carry the valid bits
  always_ff @(posedge clk)
    if (!reset_n) begin
      read_stage <= '0;
      write_stage <= '0;
    end
    else begin
      read_stage <= {read_stage[11:3], read_port};
      write_stage <= {write_stage[8:3], write_port};
    end

  assign read_valid = {read_stage, read_port};
  assign command_stage = {read_stage[10], read_stage[9:3] | write_stage, command_valid};

  // gate each stage's command fields
  for (genvar stage = 3; stage <= 11; stage++) begin : g_stage_gate
    pce_clock_gate u_gate (
      .clk(clk),
      .enable(command_stage[stage-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // decode the table
  assign root_mapped = (port_table == TABLE_ROOT) && (address[2] == 8'd0);

  always_ff @(posedge stage_clk[3]) begin
    level1_decoded <= (port_table == TABLE_LEVEL1) && (address[2][7:4] == 4'd0);
    level2_decoded <= (port_table == TABLE_LEVEL2) && (address[2][7:6] == 2'd0);
    for (int bank = 0; bank < NUM_RULE_BANKS; bank++)
      bank_decoded[bank] <= port_table == TABLE_RULE0 + 4'(bank);
  end

  assign level1_target[3] = level1_decoded;
  assign level2_target[3] = level2_decoded;
  assign bank_target[3] = bank_decoded;

  // carry the command fields
  for (genvar stage = 3; stage <= 11; stage++) begin : g_word
    logic [2:0] word_q;

    always_ff @(posedge stage_clk[stage])
      word_q <= word[stage-1];

    assign word[stage] = word_q;
  end

  for (genvar stage = 3; stage <= 9; stage++) begin : g_address
    logic [7:0] address_q;

    always_ff @(posedge stage_clk[stage])
      address_q <= address[stage-1];

    assign address[stage] = address_q;
  end

  for (genvar stage = 4; stage <= 5; stage++) begin : g_level1
    logic target_q;

    always_ff @(posedge stage_clk[stage])
      target_q <= level1_target[stage-1];

    assign level1_target[stage] = target_q;
  end

  for (genvar stage = 4; stage <= 8; stage++) begin : g_level2
    logic target_q;

    always_ff @(posedge stage_clk[stage])
      target_q <= level2_target[stage-1];

    assign level2_target[stage] = target_q;
  end

  for (genvar stage = 4; stage <= 11; stage++) begin : g_bank
    logic [NUM_RULE_BANKS-1:0] target_q;

    always_ff @(posedge stage_clk[stage])
      target_q <= bank_target[stage-1];

    assign bank_target[stage] = target_q;
  end

  // access the root at stage 2
  assign root_write = (write_port & root_mapped) | (clearing & (clear_row == 8'd0));
  assign root_read = read_port & root_mapped;
  assign root_word = word[2];

  // access level 1 at stages 3 to 5
  assign level1_enable = (command_stage[3] & level1_target[3]) | (clearing & (clear_row[7:4] == 4'd0));
  assign level1_write = write_stage[3] | clearing;
  assign level1_address = clearing ? clear_row[3:0] : address[3][3:0];
  assign level1_load = read_stage[4] & level1_target[4];
  assign level1_read = read_stage[5] & level1_target[5];
  assign level1_word = word[5];

  // access level 2 at stages 6 to 8
  assign level2_enable = (command_stage[6] & level2_target[6]) | (clearing & (clear_row[7:6] == 2'd0));
  assign level2_write = write_stage[6] | clearing;
  assign level2_address = clearing ? clear_row[5:0] : address[6][5:0];
  assign level2_load = read_stage[7] & level2_target[7];
  assign level2_read = read_stage[8] & level2_target[8];
  assign level2_word = word[8];

  // access the rule banks at stages 9 to 11
  for (genvar bank = 0; bank < NUM_RULE_BANKS; bank++) begin : g_bank_access
    assign bank_enable[bank] = (command_stage[9] & bank_target[9][bank]) | clearing;
    assign bank_load[bank] = read_stage[10] & bank_target[10][bank];
    assign bank_read[bank] = read_stage[11] & bank_target[11][bank];
  end

  assign bank_select = (command_stage[9] & (|bank_target[9])) | clearing;
  assign bank_write = write_stage[9] | clearing;
  assign bank_address = clearing ? clear_row : address[9];
  assign bank_word = word[11];

endmodule
