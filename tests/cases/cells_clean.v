// ==========================================================================
// cells_clean.v
// Approved cells only, SLVT in logic below the limit
// ==========================================================================

module cells_clean (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire q;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  AO221x1_ASAP7_75t_R u_ao221 (.A1(a), .A2(b), .B1(n1), .B2(a), .C(b), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(q));
  INVx2_ASAP7_75t_R u_inv (.A(q), .Y(y));
  FILLERxp5_ASAP7_75t_R u_filler ();
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x64 u_macro (.clk(clk));
endmodule
