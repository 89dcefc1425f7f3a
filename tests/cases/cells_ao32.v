// ==========================================================================
// cells_ao32.v
// AND-OR compound with a group of three
// ==========================================================================

module cells_ao32 (a, b, c, d, e, y);
  input a;
  input b;
  input c;
  input d;
  input e;
  output y;

  AO32x1_ASAP7_75t_R u_ao32 (.A1(a), .A2(b), .A3(c), .B1(d), .B2(e), .Y(y));
endmodule
