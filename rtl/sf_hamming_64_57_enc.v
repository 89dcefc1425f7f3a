// ============================================================================
// sf_hamming_64_57_enc.v
// Extended Hamming (64,57) encoder
// ============================================================================

module sf_hamming_64_57_enc (
  input  [56:0] data,
  output [63:0] codeword
);

  // Parity-check rows over data bits. Data bit j has the column of Hamming
  // position j, the (j+1)-th integer in 1..63 that is not a power of two.
  localparam [56:0] ROW_0 = 57'h155555556aaad5b;
  localparam [56:0] ROW_1 = 57'h19999999b33366d;
  localparam [56:0] ROW_2 = 57'h1e1e1e1e3c3c78e;
  localparam [56:0] ROW_3 = 57'h1fe01fe03fc07f0;
  localparam [56:0] ROW_4 = 57'h1fffe0003fff800;
  localparam [56:0] ROW_5 = 57'h1fffffffc000000;

  wire [5:0] check;
  wire       parity;

  assign check[0] = ^(data & ROW_0);
  assign check[1] = ^(data & ROW_1);
  assign check[2] = ^(data & ROW_2);
  assign check[3] = ^(data & ROW_3);
  assign check[4] = ^(data & ROW_4);
  assign check[5] = ^(data & ROW_5);

  // Overall parity makes the 64-bit word even
  assign parity = ^{check, data};

  assign codeword = {parity, check, data};

endmodule
