// ==========================================================================
// cells_slvt_flop.v
// SLVT flop among LVT logic
// ==========================================================================

module cells_slvt_flop (clk, d, y);
  input clk;
  input d;
  output y;
  wire n1;
  wire n2;
  wire q;

  INVx1_ASAP7_75t_L u_inv_0 (.A(d), .Y(n1));
  INVx1_ASAP7_75t_L u_inv_1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n2), .QN(q));
  INVx1_ASAP7_75t_L u_inv_2 (.A(q), .Y(y));
endmodule
