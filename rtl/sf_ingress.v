//============================================================================
// sf_ingress.v
// Request register, bank hash and credit counters
//============================================================================

module sf_ingress #(
  parameter EGRESS_DEPTH = 10
) (
  input             clk,
  input             rst,
  input             scan_en,

  input             req_valid,
  output            req_ready,
  input      [63:0] req_data,

  output     [3:0]  bank_valid,
  output     [63:0] bank_request,

  input      [3:0]  bank_pop,
  input      [3:0]  snoop_credit_free,
  input             rsp_pop,
  input             snp_pop
);

  localparam [3:0] BANK_CREDITS   = 4'd8;
  localparam [3:0] EGRESS_CREDITS = EGRESS_DEPTH[3:0];

  genvar  bank;
  genvar  quarter;

  //--------------------------------------------------------------------------
  // Request register
  //--------------------------------------------------------------------------

  wire accept = req_valid & req_ready;

  // The bank hash is split across the register. Each quarter of the twenty
  // address groups is folded at the pins, and the last two levels and the
  // decode follow the register, so neither side of it holds the whole tree.
  wire [7:0] partial_hash;

  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : gen_partial_hash
      wire [9:0] groups = req_data[10*quarter +: 10];

      assign partial_hash[2*quarter +: 2] = groups[1:0]
                                          ^ groups[3:2]
                                          ^ groups[5:4]
                                          ^ groups[7:6]
                                          ^ groups[9:8];
    end
  endgenerate

  wire        request_clk;
  reg  [63:0] request;
  reg  [7:0]  request_hash;
  reg         accepted;

  sf_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request      <= req_data;
    request_hash <= partial_hash;
  end

  always @(posedge clk) begin
    if (rst)
      accepted <= 1'b0;
    else
      accepted <= accept;
  end

  //--------------------------------------------------------------------------
  // Bank select
  //--------------------------------------------------------------------------

  wire [1:0] hash = request_hash[1:0]
                  ^ request_hash[3:2]
                  ^ request_hash[5:4]
                  ^ request_hash[7:6];

  wire [3:0] take;

  assign take[0] = accepted & (hash == 2'd0);
  assign take[1] = accepted & (hash == 2'd1);
  assign take[2] = accepted & (hash == 2'd2);
  assign take[3] = accepted & (hash == 2'd3);

  assign bank_valid   = take;
  assign bank_request = request;

  //--------------------------------------------------------------------------
  // Registered credit returns
  //--------------------------------------------------------------------------

  reg [3:0] bank_return;
  reg [3:0] snoop_return;
  reg       rsp_return;
  reg       snp_return;

  always @(posedge clk) begin
    if (rst) begin
      bank_return  <= 4'b0000;
      snoop_return <= 4'b0000;
      rsp_return   <= 1'b0;
      snp_return   <= 1'b0;
    end else begin
      bank_return  <= bank_pop;
      snoop_return <= snoop_credit_free;
      rsp_return   <= rsp_pop;
      snp_return   <= snp_pop;
    end
  end

  //--------------------------------------------------------------------------
  // Bank credits
  //--------------------------------------------------------------------------

  // A bank credit is taken one edge after acceptance, once the hash of the
  // registered request is known. Ready is formed before the next request's
  // bank is known, so a request accepted at this edge holds a spare credit
  // in every bank until it is counted.
  reg  [3:0] bank_free [0:3];
  wire [3:0] bank_ok;

  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank_credit
      wire [3:0] base = bank_free[bank] + {3'b000, bank_return[bank]};
      wire [3:0] next = base - {3'b000, take[bank]};

      assign bank_ok[bank] = accept ? (next >= 4'd2) : (next >= 4'd1);

      always @(posedge clk) begin
        if (rst)
          bank_free[bank] <= BANK_CREDITS;
        else
          bank_free[bank] <= next;
      end
    end
  endgenerate

  //--------------------------------------------------------------------------
  // Egress credits
  //--------------------------------------------------------------------------

  reg  [3:0] rsp_free;
  reg  [3:0] snp_free;

  wire [2:0] snoop_returns = {2'b00, snoop_return[0]}
                           + {2'b00, snoop_return[1]}
                           + {2'b00, snoop_return[2]}
                           + {2'b00, snoop_return[3]}
                           + {2'b00, snp_return};

  wire [3:0] rsp_base = rsp_free + {3'b000, rsp_return};
  wire [3:0] snp_base = snp_free + {1'b0, snoop_returns};
  wire [3:0] rsp_less = rsp_base - 4'd1;
  wire [3:0] snp_less = snp_base - 4'd1;

  wire rsp_ok = accept ? (rsp_base >= 4'd2) : (rsp_base >= 4'd1);
  wire snp_ok = accept ? (snp_base >= 4'd2) : (snp_base >= 4'd1);

  always @(posedge clk) begin
    if (rst) begin
      rsp_free <= EGRESS_CREDITS;
      snp_free <= EGRESS_CREDITS;
    end else if (accept) begin
      rsp_free <= rsp_less;
      snp_free <= snp_less;
    end else begin
      rsp_free <= rsp_base;
      snp_free <= snp_base;
    end
  end

  //--------------------------------------------------------------------------
  // Ready
  //--------------------------------------------------------------------------

  reg ready;

  always @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= (&bank_ok) & rsp_ok & snp_ok;
  end

  // Gated by the reset itself, so no request is taken in the first cycle of
  // a reset, before the registered ready has fallen.
  assign req_ready = ready & ~rst;

endmodule
