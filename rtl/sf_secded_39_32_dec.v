// ============================================================================
// sf_secded_39_32_dec.v
// Hsiao (39,32) SEC-DED decoder
// ============================================================================

module sf_secded_39_32_dec (
  input  [38:0] codeword,
  output [38:0] corrected_word,
  output        corrected,
  output        uncorrectable
);

  // Same rows as the encoder
  localparam [31:0] ROW_0 = 32'h112c4b2d;
  localparam [31:0] ROW_1 = 32'h22549556;
  localparam [31:0] ROW_2 = 32'h4499269b;
  localparam [31:0] ROW_3 = 32'h88e238e3;
  localparam [31:0] ROW_4 = 32'h0f03c0fc;
  localparam [31:0] ROW_5 = 32'hf003ff00;
  localparam [31:0] ROW_6 = 32'hfffc0000;

  wire [31:0] data  = codeword[31:0];
  wire [6:0]  check = codeword[38:32];

  // --------------------------------------------------------------------------
  // Syndrome
  // --------------------------------------------------------------------------
  wire [6:0] syndrome;

  assign syndrome[0] = check[0] ^ (^(data & ROW_0));
  assign syndrome[1] = check[1] ^ (^(data & ROW_1));
  assign syndrome[2] = check[2] ^ (^(data & ROW_2));
  assign syndrome[3] = check[3] ^ (^(data & ROW_3));
  assign syndrome[4] = check[4] ^ (^(data & ROW_4));
  assign syndrome[5] = check[5] ^ (^(data & ROW_5));
  assign syndrome[6] = check[6] ^ (^(data & ROW_6));

  // --------------------------------------------------------------------------
  // Error position
  // --------------------------------------------------------------------------
  wire [38:0] flip;

  genvar j;
  generate
    for (j = 0; j < 32; j = j + 1) begin : gen_data_flip
      wire [6:0] column = {ROW_6[j], ROW_5[j], ROW_4[j], ROW_3[j], ROW_2[j], ROW_1[j], ROW_0[j]};
      assign flip[j] = (syndrome == column);
    end
    for (j = 0; j < 7; j = j + 1) begin : gen_check_flip
      assign flip[32 + j] = (syndrome == (7'd1 << j));
    end
  endgenerate

  // A nonzero syndrome that names no column is a multiple error, and the word
  // passes through unchanged.
  assign corrected      = |flip;
  assign uncorrectable  = (|syndrome) & ~corrected;
  assign corrected_word = codeword ^ flip;

endmodule
