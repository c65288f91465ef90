// Zero-delay models of the ASAP7 sequential cells

`define POWER_FLOP_QN(name, edge_kind) \
module name (output wire QN, input wire D, input wire CLK); \
  logic state; \
  always @(edge_kind CLK) state <= D; \
  assign QN = ~state; \
endmodule

`define POWER_FLOP_Q(name, edge_kind) \
module name (output wire Q, input wire D, input wire CLK); \
  logic state; \
  always @(edge_kind CLK) state <= D; \
  assign Q = state; \
endmodule

`define POWER_SCAN_FLOP(name, edge_kind) \
module name (output wire QN, input wire D, input wire SE, input wire SI, input wire CLK); \
  logic state; \
  always @(edge_kind CLK) state <= SE ? SI : D; \
  assign QN = ~state; \
endmodule

`define POWER_LATCH(name, open_level) \
module name (output wire Q, input wire D, input wire CLK); \
  logic state; \
  always_latch if (CLK == open_level) state = D; \
  assign Q = state; \
endmodule

// The clock gate's latch takes a blocking assignment, so that the simulator
// settles a gated clock with the rest of the clock tree and every register
// on an edge samples the values from before that edge. With the kit's
// models of this group the workload read back wrong table rows.
`define POWER_CLOCK_GATE(name) \
module name (output wire GCLK, input wire ENA, input wire SE, input wire CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define POWER_RESET_FLOP(name) \
module name (output wire QN, input wire D, input wire RESETN, input wire SETN, input wire CLK); \
  logic state; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!RESETN) state <= 1'b0; \
    else if (!SETN) state <= 1'b1; \
    else state <= D; \
  assign QN = ~state; \
endmodule

// Every cell of the group at each threshold voltage
`define POWER_SEQUENTIAL_CELLS(vt) \
`POWER_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_``vt) \
`POWER_FLOP_QN(DFFHQNx1_ASAP7_75t_``vt, posedge) \
`POWER_FLOP_QN(DFFHQNx2_ASAP7_75t_``vt, posedge) \
`POWER_FLOP_QN(DFFHQNx3_ASAP7_75t_``vt, posedge) \
`POWER_FLOP_Q(DFFHQx4_ASAP7_75t_``vt, posedge) \
`POWER_FLOP_QN(DFFLQNx1_ASAP7_75t_``vt, negedge) \
`POWER_FLOP_QN(DFFLQNx2_ASAP7_75t_``vt, negedge) \
`POWER_FLOP_QN(DFFLQNx3_ASAP7_75t_``vt, negedge) \
`POWER_FLOP_Q(DFFLQx4_ASAP7_75t_``vt, negedge) \
`POWER_LATCH(DHLx1_ASAP7_75t_``vt, 1'b1) \
`POWER_LATCH(DHLx2_ASAP7_75t_``vt, 1'b1) \
`POWER_LATCH(DHLx3_ASAP7_75t_``vt, 1'b1) \
`POWER_LATCH(DLLx1_ASAP7_75t_``vt, 1'b0) \
`POWER_LATCH(DLLx2_ASAP7_75t_``vt, 1'b0) \
`POWER_LATCH(DLLx3_ASAP7_75t_``vt, 1'b0) \
`POWER_CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`POWER_CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`POWER_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``vt) \
`POWER_CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`POWER_CLOCK_GATE(ICGx4DC_ASAP7_75t_``vt) \
`POWER_CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`POWER_CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`POWER_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``vt) \
`POWER_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``vt) \
`POWER_CLOCK_GATE(ICGx8DC_ASAP7_75t_``vt) \
`POWER_SCAN_FLOP(SDFHx1_ASAP7_75t_``vt, posedge) \
`POWER_SCAN_FLOP(SDFHx2_ASAP7_75t_``vt, posedge) \
`POWER_SCAN_FLOP(SDFHx3_ASAP7_75t_``vt, posedge) \
`POWER_SCAN_FLOP(SDFHx4_ASAP7_75t_``vt, posedge) \
`POWER_SCAN_FLOP(SDFLx1_ASAP7_75t_``vt, negedge) \
`POWER_SCAN_FLOP(SDFLx2_ASAP7_75t_``vt, negedge) \
`POWER_SCAN_FLOP(SDFLx3_ASAP7_75t_``vt, negedge) \
`POWER_SCAN_FLOP(SDFLx4_ASAP7_75t_``vt, negedge)

`POWER_SEQUENTIAL_CELLS(R)
`POWER_SEQUENTIAL_CELLS(L)
`POWER_SEQUENTIAL_CELLS(SL)
