// ============================================================================
// sf_vector_check.v
// Selected sharer vector decode and coarse byte check
// ============================================================================

module sf_vector_check (
  input  [511:0] vectors,
  input  [63:0]  coarse_row,
  input  [7:0]   select,
  output [55:0]  sharers,
  output         corrected,
  output         uncorrectable,
  output [6:0]   coarse_regions,
  output         parity_error
);

  // --------------------------------------------------------------------------
  // One-hot way select
  // --------------------------------------------------------------------------
  // With no way selected both fields are zero, which decodes clean and has
  // good parity, so no flag is raised.
  reg [63:0] codeword;
  reg [7:0]  coarse_selected;
  integer    w;

  always @(*) begin
    codeword        = 64'd0;
    coarse_selected = 8'd0;
    for (w = 0; w < 8; w = w + 1) begin
      codeword        = codeword | (vectors[64*w +: 64] & {64{select[w]}});
      coarse_selected = coarse_selected | (coarse_row[8*w +: 8] & {8{select[w]}});
    end
  end

  // --------------------------------------------------------------------------
  // Vector decode
  // --------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  wire [56:0] data;
  /* verilator lint_on UNUSEDSIGNAL */

  sf_hamming_64_57_dec u_decode (
    .codeword      (codeword),
    .data          (data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // The reserved bit is dropped here and written back as zero
  assign sharers = data[55:0];

  // --------------------------------------------------------------------------
  // Coarse byte parity
  // --------------------------------------------------------------------------
  assign coarse_regions = coarse_selected[6:0];
  assign parity_error   = ^coarse_selected;

endmodule
