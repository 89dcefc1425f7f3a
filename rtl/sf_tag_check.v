// ============================================================================
// sf_tag_check.v
// Tag word decode, compare and free way
// ============================================================================

module sf_tag_check (
  input  [311:0] words,
  input  [29:0]  tag,
  output [311:0] corrected_words,
  output [7:0]   corrected,
  output [7:0]   uncorrectable,
  output         hit,
  output [7:0]   hit_way,
  output         free_any,
  output [7:0]   free_way
);

  wire [7:0] match;
  wire [7:0] free;

  // --------------------------------------------------------------------------
  // Per-way decode and compare
  // --------------------------------------------------------------------------
  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : gen_way
      wire [38:0] word_fixed;

      sf_secded_39_32_dec u_decode (
        .codeword       (words[39*w +: 39]),
        .corrected_word (word_fixed),
        .corrected      (corrected[w]),
        .uncorrectable  (uncorrectable[w])
      );

      assign corrected_words[39*w +: 39] = word_fixed;

      // An uncorrectable way neither matches nor counts as free
      assign match[w] = word_fixed[30] & ~uncorrectable[w] & (word_fixed[29:0] == tag);
      assign free[w]  = ~word_fixed[30] & ~uncorrectable[w];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Lowest way first
  // --------------------------------------------------------------------------
  assign hit_way[0] = match[0];
  assign hit_way[1] = match[1] & ~match[0];
  assign hit_way[2] = match[2] & ~(|match[1:0]);
  assign hit_way[3] = match[3] & ~(|match[2:0]);
  assign hit_way[4] = match[4] & ~(|match[3:0]);
  assign hit_way[5] = match[5] & ~(|match[4:0]);
  assign hit_way[6] = match[6] & ~(|match[5:0]);
  assign hit_way[7] = match[7] & ~(|match[6:0]);
  assign hit       = |match;

  assign free_way[0] = free[0];
  assign free_way[1] = free[1] & ~free[0];
  assign free_way[2] = free[2] & ~(|free[1:0]);
  assign free_way[3] = free[3] & ~(|free[2:0]);
  assign free_way[4] = free[4] & ~(|free[3:0]);
  assign free_way[5] = free[5] & ~(|free[4:0]);
  assign free_way[6] = free[6] & ~(|free[5:0]);
  assign free_way[7] = free[7] & ~(|free[6:0]);
  assign free_any    = |free;

endmodule
