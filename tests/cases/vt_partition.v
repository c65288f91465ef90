// SLVT share case: a partition at 20% SLVT

module vt_partition (clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire a_q;
  wire b_q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire [7:0] row;
  wire [255:0] data;

  DFFHQNx1_ASAP7_75t_R a_reg (.CLK(clk), .D(a), .QN(a_q));
  DFFHQNx1_ASAP7_75t_R b_reg (.CLK(clk), .D(b), .QN(b_q));
  NAND2xp5_ASAP7_75t_R u1 (.A(a_q), .B(b_q), .Y(n1));
  NOR2xp33_ASAP7_75t_R u2 (.A(a_q), .B(c), .Y(n2));
  INVx1_ASAP7_75t_R u3 (.A(n1), .Y(n3));
  BUFx2_ASAP7_75t_R u4 (.A(n2), .Y(n4));
  AND2x2_ASAP7_75t_L u5 (.A(n3), .B(n4), .Y(n5));
  OR2x2_ASAP7_75t_L u6 (.A(n3), .B(c), .Y(n6));
  BUFx4_ASAP7_75t_SL u7 (.A(n5), .Y(y));
  INVx2_ASAP7_75t_SL u8 (.A(n6), .Y(z));
  fakeram7_64x256 u_sram (.clk(clk), .ce_in(a_q), .we_in(b_q), .addr_in(row[5:0]), .wd_in(data), .w_mask_in(data), .rd_out());
  TAPCELL_ASAP7_75t_L tap_0 ();
  FILLER_ASAP7_75t_R fill_0 ();
  DECAPx1_ASAP7_75t_R decap_0 ();
endmodule
