// ============================================================================
// sf_hamming_64_57_dec.v
// Extended Hamming (64,57) decoder
// ============================================================================

module sf_hamming_64_57_dec (
  input  [63:0] codeword,
  output [56:0] data,
  output        corrected,
  output        uncorrectable
);

  // Same rows as the encoder
  localparam [56:0] ROW_0 = 57'h155555556aaad5b;
  localparam [56:0] ROW_1 = 57'h19999999b33366d;
  localparam [56:0] ROW_2 = 57'h1e1e1e1e3c3c78e;
  localparam [56:0] ROW_3 = 57'h1fe01fe03fc07f0;
  localparam [56:0] ROW_4 = 57'h1fffe0003fff800;
  localparam [56:0] ROW_5 = 57'h1fffffffc000000;

  wire [56:0] received = codeword[56:0];
  wire [5:0]  check    = codeword[62:57];

  // --------------------------------------------------------------------------
  // Syndrome and overall parity
  // --------------------------------------------------------------------------
  wire [5:0] syndrome;
  wire       parity;

  assign syndrome[0] = check[0] ^ (^(received & ROW_0));
  assign syndrome[1] = check[1] ^ (^(received & ROW_1));
  assign syndrome[2] = check[2] ^ (^(received & ROW_2));
  assign syndrome[3] = check[3] ^ (^(received & ROW_3));
  assign syndrome[4] = check[4] ^ (^(received & ROW_4));
  assign syndrome[5] = check[5] ^ (^(received & ROW_5));

  assign parity = ^codeword;

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  wire [56:0] flip;

  genvar j;
  generate
    for (j = 0; j < 57; j = j + 1) begin : gen_flip
      wire [5:0] column = {ROW_5[j], ROW_4[j], ROW_3[j], ROW_2[j], ROW_1[j], ROW_0[j]};
      assign flip[j] = parity & (syndrome == column);
    end
  endgenerate

  // Odd overall parity is one error, in a data, check or parity bit. Even
  // parity with a nonzero syndrome is a double error.
  assign corrected     = parity;
  assign uncorrectable = ~parity & (|syndrome);
  assign data          = received ^ flip;

endmodule
