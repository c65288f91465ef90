// Hackmanite-PCE top level
module pce_top
  import pce_pkg::*;
(
  input  logic clk,
  input  logic clk_axi_phase,
  input  logic rst_n,
  input  logic axi_aresetn,

  // keys
  input  logic key_valid,
  output logic key_ready,
  input  logic [KEY_WIDTH-1:0] key_data,
  input  logic [15:0] key_tag,

  // results
  output logic result_valid,
  output logic result_hit,
  output logic [15:0] result_priority,
  output logic [15:0] result_action,
  output logic [15:0] result_tag,

  // AXI4-Lite
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [19:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [19:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // scan
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // clocks and resets
  logic axi_clk;
  logic reset_n;
  logic engine_north_reset_n;
  logic engine_south_reset_n;
  logic tables_ready;

  pce_clock_divider u_clock_divider (
    .clk(clk),
    .clk_axi_phase(clk_axi_phase),
    .scan_en(scan_en),
    .axi_clk(axi_clk)
  );

  pce_reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(reset_n),
    .engine_north_reset_n(engine_north_reset_n),
    .engine_south_reset_n(engine_south_reset_n),
    .tables_ready(tables_ready)
  );

  // AXI4-Lite slave and command crossing
  logic request_toggle;
  logic request_write;
  logic [1:0] request_engine;
  logic [3:0] request_table;
  logic [7:0] request_address;
  logic [2:0] request_word;
  logic [ROW_WIDTH-1:0] staged_row;
  logic acknowledge_toggle;
  logic [31:0] read_return;

  pce_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .axi_aresetn(axi_aresetn),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .tables_ready(tables_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_engine(request_engine),
    .request_table(request_table),
    .request_address(request_address),
    .request_word(request_word),
    .staged_row(staged_row),
    .acknowledge_toggle(acknowledge_toggle),
    .read_return(read_return)
  );

  // row scheduler
  logic command_slot;
  logic north_read_valid;
  logic [31:0] north_read_data;
  logic south_read_valid;
  logic [31:0] south_read_data;

  pce_row_scheduler u_row_scheduler (
    .clk(clk),
    .reset_n(reset_n),
    .port_reset_n(rst_n),
    .scan_en(scan_en),
    .tables_ready(tables_ready),
    .request_toggle(request_toggle),
    .north_read_valid(north_read_valid),
    .north_read_data(north_read_data),
    .south_read_valid(south_read_valid),
    .south_read_data(south_read_data),
    .acknowledge_toggle(acknowledge_toggle),
    .read_return(read_return),
    .command_slot(command_slot),
    .key_ready(key_ready)
  );

  // cycle 0, ingress
  logic ingress_key_valid;
  logic [KEY_WIDTH-1:0] ingress_key_data;
  logic [15:0] ingress_key_tag;
  logic ingress_row_valid;

  pce_key_ingress u_key_ingress (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .key_tag(key_tag),
    .command_slot(command_slot),
    .ingress_key_valid(ingress_key_valid),
    .ingress_key_data(ingress_key_data),
    .ingress_key_tag(ingress_key_tag),
    .ingress_row_valid(ingress_row_valid)
  );

  // cycle 1, fan-out per latitude
  logic north_key_valid;
  logic [KEY_WIDTH-1:0] north_key_data;
  logic nw_row_valid;
  logic ne_row_valid;
  logic north_row_write;
  logic [3:0] north_row_table;
  logic [7:0] north_row_address;
  logic [2:0] north_row_word;
  logic [ROW_WIDTH-1:0] north_row_wdata;

  logic south_key_valid;
  logic [KEY_WIDTH-1:0] south_key_data;
  logic sw_row_valid;
  logic se_row_valid;
  logic south_row_write;
  logic [3:0] south_row_table;
  logic [7:0] south_row_address;
  logic [2:0] south_row_word;
  logic [ROW_WIDTH-1:0] south_row_wdata;

  pce_key_fanout #(
    .WEST_ENGINE(2'd0),
    .EAST_ENGINE(2'd1)
  ) u_fanout_north (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .key_valid(ingress_key_valid),
    .key_data(ingress_key_data),
    .row_valid(ingress_row_valid),
    .row_engine(request_engine),
    .row_write(request_write),
    .row_table(request_table),
    .row_address(request_address),
    .row_word(request_word),
    .row_wdata(staged_row),
    .engine_key_valid(north_key_valid),
    .engine_key_data(north_key_data),
    .west_row_valid(nw_row_valid),
    .east_row_valid(ne_row_valid),
    .engine_row_write(north_row_write),
    .engine_row_table(north_row_table),
    .engine_row_address(north_row_address),
    .engine_row_word(north_row_word),
    .engine_row_wdata(north_row_wdata)
  );

  pce_key_fanout #(
    .WEST_ENGINE(2'd2),
    .EAST_ENGINE(2'd3)
  ) u_fanout_south (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .key_valid(ingress_key_valid),
    .key_data(ingress_key_data),
    .row_valid(ingress_row_valid),
    .row_engine(request_engine),
    .row_write(request_write),
    .row_table(request_table),
    .row_address(request_address),
    .row_word(request_word),
    .row_wdata(staged_row),
    .engine_key_valid(south_key_valid),
    .engine_key_data(south_key_data),
    .west_row_valid(sw_row_valid),
    .east_row_valid(se_row_valid),
    .engine_row_write(south_row_write),
    .engine_row_table(south_row_table),
    .engine_row_address(south_row_address),
    .engine_row_word(south_row_word),
    .engine_row_wdata(south_row_wdata)
  );

  // cycles 2 to 13, partitions
  logic nw_result_valid;
  logic nw_result_hit;
  logic [15:0] nw_result_priority;
  logic [15:0] nw_result_action;
  logic nw_row_rvalid;
  logic [31:0] nw_row_rdata;
  logic [7:0] nw_scan_out;

  logic ne_result_valid;
  logic ne_result_hit;
  logic [15:0] ne_result_priority;
  logic [15:0] ne_result_action;
  logic ne_row_rvalid;
  logic [31:0] ne_row_rdata;
  logic [7:0] ne_scan_out;

  logic sw_result_valid;
  logic sw_result_hit;
  logic [15:0] sw_result_priority;
  logic [15:0] sw_result_action;
  logic sw_row_rvalid;
  logic [31:0] sw_row_rdata;
  logic [7:0] sw_scan_out;

  logic se_result_valid;
  logic se_result_hit;
  logic [15:0] se_result_priority;
  logic [15:0] se_result_action;
  logic se_row_rvalid;
  logic [31:0] se_row_rdata;

  // The scan chain ends at se until the flow stitches the spine segment and
  // connects scan_out.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] se_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  pce_engine u_engine_nw (
    .clk(clk),
    .rst_n(engine_north_reset_n),
    .key_valid(north_key_valid),
    .key_data(north_key_data),
    .row_valid(nw_row_valid),
    .row_write(north_row_write),
    .row_table(north_row_table),
    .row_address(north_row_address),
    .row_word(north_row_word),
    .row_wdata(north_row_wdata),
    .row_rvalid(nw_row_rvalid),
    .row_rdata(nw_row_rdata),
    .result_valid(nw_result_valid),
    .result_hit(nw_result_hit),
    .result_priority(nw_result_priority),
    .result_action(nw_result_action),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(nw_scan_out)
  );

  pce_engine u_engine_ne (
    .clk(clk),
    .rst_n(engine_north_reset_n),
    .key_valid(north_key_valid),
    .key_data(north_key_data),
    .row_valid(ne_row_valid),
    .row_write(north_row_write),
    .row_table(north_row_table),
    .row_address(north_row_address),
    .row_word(north_row_word),
    .row_wdata(north_row_wdata),
    .row_rvalid(ne_row_rvalid),
    .row_rdata(ne_row_rdata),
    .result_valid(ne_result_valid),
    .result_hit(ne_result_hit),
    .result_priority(ne_result_priority),
    .result_action(ne_result_action),
    .scan_en(scan_en),
    .scan_in(nw_scan_out),
    .scan_out(ne_scan_out)
  );

  pce_engine u_engine_sw (
    .clk(clk),
    .rst_n(engine_south_reset_n),
    .key_valid(south_key_valid),
    .key_data(south_key_data),
    .row_valid(sw_row_valid),
    .row_write(south_row_write),
    .row_table(south_row_table),
    .row_address(south_row_address),
    .row_word(south_row_word),
    .row_wdata(south_row_wdata),
    .row_rvalid(sw_row_rvalid),
    .row_rdata(sw_row_rdata),
    .result_valid(sw_result_valid),
    .result_hit(sw_result_hit),
    .result_priority(sw_result_priority),
    .result_action(sw_result_action),
    .scan_en(scan_en),
    .scan_in(ne_scan_out),
    .scan_out(sw_scan_out)
  );

  pce_engine u_engine_se (
    .clk(clk),
    .rst_n(engine_south_reset_n),
    .key_valid(south_key_valid),
    .key_data(south_key_data),
    .row_valid(se_row_valid),
    .row_write(south_row_write),
    .row_table(south_row_table),
    .row_address(south_row_address),
    .row_word(south_row_word),
    .row_wdata(south_row_wdata),
    .row_rvalid(se_row_rvalid),
    .row_rdata(se_row_rdata),
    .result_valid(se_result_valid),
    .result_hit(se_result_hit),
    .result_priority(se_result_priority),
    .result_action(se_result_action),
    .scan_en(scan_en),
    .scan_in(sw_scan_out),
    .scan_out(se_scan_out)
  );

  // cycle 14, capture per partition
  logic nw_hit;
  logic [15:0] nw_priority;
  logic [15:0] nw_action;
  logic nw_rvalid;
  logic [31:0] nw_rdata;

  logic ne_hit;
  logic [15:0] ne_priority;
  logic [15:0] ne_action;
  logic ne_rvalid;
  logic [31:0] ne_rdata;

  logic sw_hit;
  logic [15:0] sw_priority;
  logic [15:0] sw_action;
  logic sw_rvalid;
  logic [31:0] sw_rdata;

  logic se_hit;
  logic [15:0] se_priority;
  logic [15:0] se_action;
  logic se_rvalid;
  logic [31:0] se_rdata;

  pce_result_capture u_capture_nw (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .result_valid(nw_result_valid),
    .result_hit(nw_result_hit),
    .result_priority(nw_result_priority),
    .result_action(nw_result_action),
    .row_rvalid(nw_row_rvalid),
    .row_rdata(nw_row_rdata),
    .captured_hit(nw_hit),
    .captured_priority(nw_priority),
    .captured_action(nw_action),
    .captured_rvalid(nw_rvalid),
    .captured_rdata(nw_rdata)
  );

  pce_result_capture u_capture_ne (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .result_valid(ne_result_valid),
    .result_hit(ne_result_hit),
    .result_priority(ne_result_priority),
    .result_action(ne_result_action),
    .row_rvalid(ne_row_rvalid),
    .row_rdata(ne_row_rdata),
    .captured_hit(ne_hit),
    .captured_priority(ne_priority),
    .captured_action(ne_action),
    .captured_rvalid(ne_rvalid),
    .captured_rdata(ne_rdata)
  );

  pce_result_capture u_capture_sw (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .result_valid(sw_result_valid),
    .result_hit(sw_result_hit),
    .result_priority(sw_result_priority),
    .result_action(sw_result_action),
    .row_rvalid(sw_row_rvalid),
    .row_rdata(sw_row_rdata),
    .captured_hit(sw_hit),
    .captured_priority(sw_priority),
    .captured_action(sw_action),
    .captured_rvalid(sw_rvalid),
    .captured_rdata(sw_rdata)
  );

  pce_result_capture u_capture_se (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .result_valid(se_result_valid),
    .result_hit(se_result_hit),
    .result_priority(se_result_priority),
    .result_action(se_result_action),
    .row_rvalid(se_row_rvalid),
    .row_rdata(se_row_rdata),
    .captured_hit(se_hit),
    .captured_priority(se_priority),
    .captured_action(se_action),
    .captured_rvalid(se_rvalid),
    .captured_rdata(se_rdata)
  );

  // tag and valid along the spine
  logic merge_valid;
  logic output_valid;

  pce_tag_delay u_tag_delay (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .ingress_valid(ingress_key_valid),
    .ingress_tag(ingress_key_tag),
    .merge_valid(merge_valid),
    .output_valid(output_valid),
    .result_valid(result_valid),
    .result_tag(result_tag)
  );

  // cycle 15, W/E merge per latitude
  logic north_hit;
  logic [15:0] north_priority;
  logic [15:0] north_action;
  logic south_hit;
  logic [15:0] south_priority;
  logic [15:0] south_action;

  pce_result_merge u_merge_north (
    .clk(clk),
    .scan_en(scan_en),
    .valid(merge_valid),
    .first_hit(nw_hit),
    .first_priority(nw_priority),
    .first_action(nw_action),
    .second_hit(ne_hit),
    .second_priority(ne_priority),
    .second_action(ne_action),
    .merged_hit(north_hit),
    .merged_priority(north_priority),
    .merged_action(north_action)
  );

  pce_result_merge u_merge_south (
    .clk(clk),
    .scan_en(scan_en),
    .valid(merge_valid),
    .first_hit(sw_hit),
    .first_priority(sw_priority),
    .first_action(sw_action),
    .second_hit(se_hit),
    .second_priority(se_priority),
    .second_action(se_action),
    .merged_hit(south_hit),
    .merged_priority(south_priority),
    .merged_action(south_action)
  );

  pce_read_merge u_read_merge_north (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .first_valid(nw_rvalid),
    .first_data(nw_rdata),
    .second_valid(ne_rvalid),
    .second_data(ne_rdata),
    .merged_valid(north_read_valid),
    .merged_data(north_read_data)
  );

  pce_read_merge u_read_merge_south (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .first_valid(sw_rvalid),
    .first_data(sw_rdata),
    .second_valid(se_rvalid),
    .second_data(se_rdata),
    .merged_valid(south_read_valid),
    .merged_data(south_read_data)
  );

  // cycle 16, N/S merge into the output register
  pce_result_merge u_merge_output (
    .clk(clk),
    .scan_en(scan_en),
    .valid(output_valid),
    .first_hit(north_hit),
    .first_priority(north_priority),
    .first_action(north_action),
    .second_hit(south_hit),
    .second_priority(south_priority),
    .second_action(south_action),
    .merged_hit(result_hit),
    .merged_priority(result_priority),
    .merged_action(result_action)
  );

  // scan outputs, connected when the chains are stitched
  assign scan_out = '0;

endmodule
