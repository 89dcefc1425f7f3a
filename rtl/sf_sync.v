//============================================================================
// sf_sync.v
// Two-flop synchronizer
//============================================================================

module sf_sync (
  input  clk,
  input  d,
  output q
);

  reg stage_1;
  reg stage_2;

  always @(posedge clk) begin
    stage_1 <= d;
    stage_2 <= stage_1;
  end

  assign q = stage_2;

endmodule
