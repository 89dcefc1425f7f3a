// ==========================================================================
// cells_unreadable.v
// Truncated netlist without endmodule
// ==========================================================================

module cells_unreadable (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y)
