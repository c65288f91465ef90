// AXI4-Lite slave
module pce_axi_slave
  import pce_pkg::*;
(
  input  logic axi_clk,
  input  logic axi_aresetn,
  input  logic reset_n,
  input  logic scan_en,
  input  logic tables_ready,

  // AXI4-Lite
  input  logic axi_awvalid,
  output logic axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // command crossing
  output logic request_toggle,
  output logic request_write,
  output logic [1:0] request_engine,
  output logic [3:0] request_table,
  output logic [7:0] request_address,
  output logic [2:0] request_word,
  output logic [ROW_WIDTH-1:0] staged_row,
  input  logic acknowledge_toggle,
  input  logic [31:0] read_return
);

  // axi_aresetn is a synchronous reset of the channel registers, used as it
  // comes from the port. Each of them resets in one axi_clk edge, so the 8
  // cycles of the specification are margin for the master's own handshakes.

  // populated rows of the map
  function automatic logic row_is_mapped(input logic [3:0] table_code, input logic [7:0] row);
    logic [3:0] bank;
    logic rule_table;
    bank = table_code - TABLE_RULE0;
    rule_table = table_code >= TABLE_RULE0 && 32'(bank) < NUM_RULE_BANKS;
    case (table_code)
      TABLE_ROOT: return row == 8'd0;
      TABLE_LEVEL1: return row[7:4] == 4'd0;
      TABLE_LEVEL2: return row[7:6] == 2'd0;
      default: return rule_table;
    endcase
  endfunction

  logic write_ready_q;
  logic read_ready_q;
  logic write_wait_q;
  logic read_wait_q;
  logic bvalid_q;
  logic bresp_error_q;
  logic rvalid_q;
  logic rresp_error_q;
  logic read_served_last_q;
  logic [31:0] rdata_q;
  logic request_toggle_q;
  logic [14:0] command_q;

  // decode the write address and data
  logic write_to_stage;
  logic write_to_command;
  logic command_fields_valid;

  assign write_to_stage = axi_awaddr[19:5] == 15'd0;
  assign write_to_command = axi_awaddr[19:2] == 18'h00008;
  assign command_fields_valid = axi_wstrb == 4'hF && axi_wdata[31] && axi_wdata[30:14] == 17'd0 && row_is_mapped(axi_wdata[11:8], axi_wdata[7:0]);

  // decode the read address
  logic read_from_stage;
  logic read_from_command;
  logic read_from_status;
  logic read_from_row;

  assign read_from_stage = axi_araddr[19:5] == 15'd0;
  assign read_from_command = axi_araddr[19:2] == 18'h00008;
  assign read_from_status = axi_araddr[19:2] == 18'h00009;
  assign read_from_row = axi_araddr[19] && row_is_mapped(axi_araddr[16:13], axi_araddr[12:5]);

  // choose the next request
  // A request is taken only when nothing is outstanding, the core is out of
  // reset and the last command was acknowledged. After axi_aresetn the last
  // condition holds the readies low until an issued command completes, and its
  // response is dropped.
  logic idle;
  logic acknowledged;
  logic accept;
  logic write_request;
  logic choose_write;
  logic choose_read;

  assign idle = !(write_ready_q || read_ready_q || write_wait_q || read_wait_q || bvalid_q || rvalid_q);
  assign acknowledged = acknowledge_toggle == request_toggle_q;
  assign accept = idle && reset_n && acknowledged;
  assign write_request = axi_awvalid && axi_wvalid;
  assign choose_write = accept && write_request && (read_served_last_q || !axi_arvalid);
  assign choose_read = accept && axi_arvalid && (!read_served_last_q || !write_request);

  // act on a handshake
  // A handshake that meets the core reset, which can rise while a ready is
  // high, changes nothing and is answered with SLVERR.
  logic write_handshake;
  logic read_handshake;
  logic stage_write;
  logic command_write;
  logic row_read;
  logic register_read;
  logic issue;
  logic write_done;
  logic read_done;

  assign write_handshake = write_ready_q && write_request && axi_aresetn;
  assign read_handshake = read_ready_q && axi_arvalid && axi_aresetn;
  assign stage_write = write_handshake && reset_n && write_to_stage;
  assign command_write = write_handshake && reset_n && write_to_command && command_fields_valid;
  assign row_read = read_handshake && reset_n && read_from_row;
  assign register_read = read_handshake && reset_n && (read_from_stage || read_from_command || read_from_status);
  assign issue = command_write || row_read;

  // end a command on its acknowledge, or with SLVERR in a core reset
  assign write_done = write_wait_q && (!reset_n || acknowledged);
  assign read_done = read_wait_q && (!reset_n || acknowledged);

  // update the channel state
  always_ff @(posedge axi_clk)
    if (!axi_aresetn) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
      write_wait_q <= 1'b0;
      read_wait_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_error_q <= 1'b0;
    end else begin
      write_ready_q <= choose_write;
      read_ready_q <= choose_read;

      if (command_write)
        write_wait_q <= 1'b1;
      else if (write_done)
        write_wait_q <= 1'b0;

      if (row_read)
        read_wait_q <= 1'b1;
      else if (read_done)
        read_wait_q <= 1'b0;

      if ((write_handshake && !command_write) || write_done) begin
        bvalid_q <= 1'b1;
        bresp_error_q <= write_done ? !reset_n : !stage_write;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end

      if ((read_handshake && !row_read) || read_done) begin
        rvalid_q <= 1'b1;
        rresp_error_q <= read_done ? !reset_n : !register_read;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end

  // alternate writes and reads, the write first after either reset
  always_ff @(posedge axi_clk)
    if (!axi_aresetn || !reset_n)
      read_served_last_q <= 1'b1;
    else if (choose_write)
      read_served_last_q <= 1'b0;
    else if (choose_read)
      read_served_last_q <= 1'b1;

  // select the read data
  logic [31:0] command_value;
  logic [31:0] status_value;
  logic [31:0] register_value;
  logic [31:0] rdata_next;
  logic rdata_load;
  logic rdata_clk;

  assign command_value = {command_q[14], 17'd0, command_q[13:0]};
  assign status_value = {24'd0, 4'(NUM_RULE_BANKS), 3'd0, tables_ready};

  always_comb begin
    register_value = '0;
    if (read_from_stage)
      register_value = staged_row[32 * axi_araddr[4:2] +: 32];
    else if (read_from_command)
      register_value = command_value;
    else if (read_from_status)
      register_value = status_value;
  end

  always_comb begin
    rdata_next = '0;
    if (read_done && reset_n)
      rdata_next = read_return;
    else if (register_read)
      rdata_next = register_value;
  end

  assign rdata_load = (read_handshake && !row_read) || read_done;

  pce_clock_gate u_rdata_gate (
    .clk(axi_clk),
    .enable(rdata_load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    rdata_q <= rdata_next;

  // toggle the request, reset with the core
  always_ff @(posedge axi_clk)
    if (!reset_n)
      request_toggle_q <= 1'b0;
    else if (issue)
      request_toggle_q <= !request_toggle_q;

  // hold the command fields for the core
  logic request_clk;

  pce_clock_gate u_request_gate (
    .clk(axi_clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk)
    if (command_write) begin
      request_write <= 1'b1;
      request_engine <= axi_wdata[13:12];
      request_table <= axi_wdata[11:8];
      request_address <= axi_wdata[7:0];
      request_word <= 3'd0;
    end else begin
      request_write <= 1'b0;
      request_engine <= axi_araddr[18:17];
      request_table <= axi_araddr[16:13];
      request_address <= axi_araddr[12:5];
      request_word <= axi_araddr[4:2];
    end

  // keep the last command accepted
  logic command_enable;
  logic command_clk;

  assign command_enable = command_write || !reset_n;

  pce_clock_gate u_command_gate (
    .clk(axi_clk),
    .enable(command_enable),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk)
    if (!reset_n)
      command_q <= '0;
    else
      command_q <= {1'b1, axi_wdata[13:0]};

  // stage the row
  pce_row_staging u_row_staging (
    .axi_clk(axi_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_enable(stage_write),
    .write_word(axi_awaddr[4:2]),
    .write_data(axi_wdata),
    .write_strobe(axi_wstrb),
    .staged_row(staged_row)
  );

  assign axi_awready = write_ready_q;
  assign axi_wready = write_ready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = {bresp_error_q, 1'b0};
  assign axi_arready = read_ready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = {rresp_error_q, 1'b0};
  assign request_toggle = request_toggle_q;

endmodule
