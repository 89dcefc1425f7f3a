// ============================================================================
// fakeram_stubs.v
// SRAM macros as stubs for shift
// ============================================================================

// No macro pin is on a chain, and every scan flop takes SI while scan_en is
// 1, so the read data only has to be known.

module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = 256'd0;

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = 64'd0;

endmodule
