// ==========================================================================
// cells_slvt_share.v
// Approved cells, SLVT share above the limit
// ==========================================================================

// Three of five standard cells are SLVT (60 %). The hierarchy counts the
// inverter pair twice, and the fill cells must not dilute the share.
module inverter_pair (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u_inv_1 (.A(n1), .Y(y));
endmodule

module cells_slvt_share (a, y);
  input a;
  output y;
  wire n1;
  wire n2;

  inverter_pair u_pair_0 (.a(a), .y(n1));
  inverter_pair u_pair_1 (.a(n1), .y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(y));
  FILLER_ASAP7_75t_R u_filler_0 ();
  FILLER_ASAP7_75t_R u_filler_1 ();
  DECAPx10_ASAP7_75t_R u_decap ();
endmodule
