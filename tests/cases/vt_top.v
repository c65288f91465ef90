// SLVT share case: a top at 50% SLVT over four partitions at 20%

module vt_top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire [3:0] y_part;
  wire [3:0] z_part;
  wire n1;
  wire n2;
  wire n3;

  vt_partition u_part_nw (.clk(clk), .a(a), .b(b), .c(c), .y(y_part[0]), .z(z_part[0]));
  vt_partition u_part_ne (.clk(clk), .a(a), .b(b), .c(c), .y(y_part[1]), .z(z_part[1]));
  vt_partition u_part_sw (.clk(clk), .a(a), .b(b), .c(c), .y(y_part[2]), .z(z_part[2]));
  vt_partition u_part_se (.clk(clk), .a(a), .b(b), .c(c), .y(y_part[3]), .z(z_part[3]));
  AND4x1_ASAP7_75t_R u1 (.A(y_part[0]), .B(y_part[1]), .C(y_part[2]), .D(y_part[3]), .Y(n1));
  OR4x1_ASAP7_75t_R u2 (.A(z_part[0]), .B(z_part[1]), .C(z_part[2]), .D(z_part[3]), .Y(n2));
  XOR2xp5_ASAP7_75t_SL u3 (.A(n1), .B(n2), .Y(n3));
  BUFx4_ASAP7_75t_SL u4 (.A(n3), .Y(y));
endmodule
