// AXI clock divider
module pce_clock_divider (
  input  logic clk,
  input  logic clk_axi_phase,
  input  logic scan_en,
  output logic axi_clk
);

  logic phase_q;
  logic gate_enable;

  // sample the outside AXI clock phase
  // No reset, so the divider runs through both resets and follows the phase
  // from the first clk edge on.
  always_ff @(posedge clk)
    phase_q <= clk_axi_phase;

  // open the gate for every second edge
  // phase_q is high in the cycle after an AXI edge, so the next edge belongs
  // to the AXI clock only when phase_q is low.
  assign gate_enable = !phase_q;

  pce_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(axi_clk)
  );

endmodule
