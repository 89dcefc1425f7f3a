// ============================================================================
// sf_secded_39_32_enc.v
// Hsiao (39,32) SEC-DED encoder
// ============================================================================

module sf_secded_39_32_enc (
  input  [31:0] data,
  output [38:0] codeword
);

  // Parity-check rows over data bits. Every data column has weight three, the
  // 32 weight-3 columns in increasing order without 0x07, 0x0B and 0x70.
  localparam [31:0] ROW_0 = 32'h112c4b2d;
  localparam [31:0] ROW_1 = 32'h22549556;
  localparam [31:0] ROW_2 = 32'h4499269b;
  localparam [31:0] ROW_3 = 32'h88e238e3;
  localparam [31:0] ROW_4 = 32'h0f03c0fc;
  localparam [31:0] ROW_5 = 32'hf003ff00;
  localparam [31:0] ROW_6 = 32'hfffc0000;

  wire [6:0] check;

  assign check[0] = ^(data & ROW_0);
  assign check[1] = ^(data & ROW_1);
  assign check[2] = ^(data & ROW_2);
  assign check[3] = ^(data & ROW_3);
  assign check[4] = ^(data & ROW_4);
  assign check[5] = ^(data & ROW_5);
  assign check[6] = ^(data & ROW_6);

  assign codeword = {check, data};

endmodule
