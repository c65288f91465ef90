// Row command scheduler
module pce_row_scheduler (
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic scan_en,
  input  logic tables_ready,
  input  logic request_toggle,
  input  logic north_read_valid,
  input  logic [31:0] north_read_data,
  input  logic south_read_valid,
  input  logic [31:0] south_read_data,
  output logic acknowledge_toggle,
  output logic [31:0] read_return,
  output logic command_slot,
  output logic key_ready
);

  // Edges from the slot's ingress edge to the acknowledge. The read word is in
  // the W/E read merge registers after 15, and a write has reached every table
  // after 13.
  localparam int COMMAND_RETURN_CYCLES = 16;

  logic acknowledge_toggle_q;
  logic issued_q;
  logic slot_q;
  logic key_ready_q;
  logic [4:0] return_count_q;

  // take a new command once the tables are cleared
  // The request toggle comes straight from its axi_clk register. Both clocks
  // come from one source, so the path is an ordinary one-cycle path.
  logic pending;
  logic issue;

  assign pending = request_toggle != acknowledge_toggle_q;
  assign issue = pending && !issued_q && tables_ready;

  // insert the slot and count the command through the engines
  always_ff @(posedge clk)
    if (!reset_n) begin
      acknowledge_toggle_q <= 1'b0;
      issued_q <= 1'b0;
      slot_q <= 1'b0;
      return_count_q <= '0;
    end else begin
      slot_q <= issue;
      if (issue) begin
        issued_q <= 1'b1;
        return_count_q <= 5'(COMMAND_RETURN_CYCLES);
      end else if (issued_q && return_count_q != 5'd0) begin
        return_count_q <= return_count_q - 5'd1;
      end else if (issued_q) begin
        issued_q <= 1'b0;
        acknowledge_toggle_q <= !acknowledge_toggle_q;
      end
    end

  // drop key_ready on the first edge that samples rst_n low
  // The registered reset arrives one edge later, and a key accepted in that
  // cycle would be lost in the pipeline reset.
  always_ff @(posedge clk)
    if (!reset_n || !port_reset_n)
      key_ready_q <= 1'b0;
    else
      key_ready_q <= tables_ready && !issue;

  // capture the read word for the AXI side
  logic return_load;
  logic return_clk;
  logic [31:0] return_q;

  assign return_load = north_read_valid || south_read_valid;

  pce_clock_gate u_return_gate (
    .clk(clk),
    .enable(return_load),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk)
    return_q <= (north_read_data & {32{north_read_valid}}) | (south_read_data & {32{south_read_valid}});

  assign acknowledge_toggle = acknowledge_toggle_q;
  assign read_return = return_q;
  assign command_slot = slot_q;
  assign key_ready = key_ready_q;

endmodule
