// SLVT share case: a cell of another library

module vt_unknown_cell (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
  sky130_fd_sc_hd__inv_1 u2 (.A(n1), .Y(y));
endmodule
