// ============================================================================
// scan_shift_tb.v
// Shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS      = 16;
  localparam HALF_PERIOD = 5.0;
  localparam MAX_CYCLES  = 8192;

  // --------------------------------------------------------------------------
  // Chains from the netlist trace
  // --------------------------------------------------------------------------

  integer chain_length [0:CHAINS-1];
  integer chain_invert [0:CHAINS-1];

  initial begin
`include "chains.vh"
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  reg              core_clk;
  reg              csr_clk;
  reg              core_rst_n;
  reg              csr_rst_n;
  reg              scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  wire             req_ready;
  wire             rsp_valid;
  wire [89:0]      rsp_data;
  wire             snp_valid;
  wire [114:0]     snp_data;
  wire             s_axi_awready;
  wire             s_axi_wready;
  wire             s_axi_bvalid;
  wire [1:0]       s_axi_bresp;
  wire             s_axi_arready;
  wire             s_axi_rvalid;
  wire [31:0]      s_axi_rdata;
  wire [1:0]       s_axi_rresp;

  snoop_filter dut (
    .core_clk      (core_clk),
    .csr_clk       (csr_clk),
    .core_rst_n    (core_rst_n),
    .csr_rst_n     (csr_rst_n),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_data      (64'b0),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (1'b0),
    .rsp_data      (rsp_data),
    .snp_valid     (snp_valid),
    .snp_ready     (1'b0),
    .snp_data      (snp_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'b0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  reg     sent [0:CHAINS*MAX_CYCLES-1];
  reg     lfsr_bit;
  reg [30:0] lfsr [0:CHAINS-1];

  integer compared   [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown    [0:CHAINS-1];
  integer first_bad  [0:CHAINS-1];

  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer expected;
  integer failed;
  integer broken;

  // Bit of scan_out[chain] after the given number of shift edges
  task check_outputs(input integer edges);
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (chain_length[chain] > 0 && edges >= chain_length[chain]) begin
          expected = sent[chain*MAX_CYCLES + edges - chain_length[chain]] ^ chain_invert[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected[0]) begin
            if (mismatches[chain] == 0)
              first_bad[chain] = edges;
            mismatches[chain] = mismatches[chain] + 1;
            if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
              unknown[chain] = unknown[chain] + 1;
          end
        end
      end
    end
  endtask

  initial begin
    core_clk   = 1'b0;
    csr_clk    = 1'b0;
    core_rst_n = 1'b1;
    csr_rst_n  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = {CHAINS{1'b0}};

    // The pattern runs twice the longest chain, so every chain is compared
    // for at least its own length after it is full.
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      lfsr[chain]       = 31'h1234567 + 31'h0badf00 * (chain + 1);
      compared[chain]   = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
    end
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL longest chain %0d is beyond the bench limit", longest);
      $finish;
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      if (cycle > 0)
        check_outputs(cycle);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr_bit      = lfsr[chain][30] ^ lfsr[chain][27];
        lfsr[chain]   = {lfsr[chain][29:0], lfsr_bit};
        scan_in[chain] = lfsr_bit;
        sent[chain*MAX_CYCLES + cycle] = lfsr_bit;
      end
      #(HALF_PERIOD);
      core_clk = 1'b1;
      csr_clk  = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      csr_clk  = 1'b0;
    end
    check_outputs(cycles);

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    failed = 0;
    broken = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_length[chain] == 0) begin
        broken = broken + 1;
        $display("SHIFT chain %2d  SKIP  not traced", chain);
      end else if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("SHIFT chain %2d  PASS  %4d flops, %s, %4d bits compared",
                 chain, chain_length[chain], chain_invert[chain] ? "inverted" : "not inverted",
                 compared[chain]);
      end else begin
        failed = failed + 1;
        $display("SHIFT chain %2d  FAIL  %4d flops, %s, %4d of %4d bits wrong (%0d unknown), first after edge %0d",
                 chain, chain_length[chain], chain_invert[chain] ? "inverted" : "not inverted",
                 mismatches[chain], compared[chain], unknown[chain], first_bad[chain]);
      end
    end
    $display("SHIFT %0d cycles at 100 MHz, %0d chains failed, %0d not traced", cycles, failed, broken);
    $finish;
  end

endmodule
