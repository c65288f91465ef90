// SLVT share case: behavioural code where a netlist is expected

module vt_unparsed (clk, a, y);
  input clk;
  input a;
  output y;
  reg q;

  INVx1_ASAP7_75t_R u1 (.A(q), .Y(y));
  always @(posedge clk) q <= a;
endmodule
