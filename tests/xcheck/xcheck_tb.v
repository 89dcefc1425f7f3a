// ============================================================================
// xcheck_tb.v
// Unknown outputs after reset in four-state simulation
// ============================================================================

`timescale 1ps/1ps

module xcheck_tb;

  localparam CORE_HALF        = 555;
  localparam CORE_RESET_EDGES = 5;
  localparam CSR_RESET_EDGES  = 4;
  localparam WAIT_LIMIT       = 200;
  localparam SIGNALS          = 15;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // csr_clk toggles at every core_clk rising edge, so its rising edges fall
  // on every second core_clk rising edge, as the clock divider gives them.
  reg core_clk;
  reg csr_clk;

  initial begin
    core_clk = 1'b0;
    csr_clk  = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      csr_clk  = ~csr_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  reg          core_rst_n;
  reg          csr_rst_n;
  reg          req_valid;
  reg  [63:0]  req_data;
  reg          rsp_ready;
  reg          snp_ready;
  reg          s_axi_awvalid;
  reg  [11:0]  s_axi_awaddr;
  reg          s_axi_wvalid;
  reg  [31:0]  s_axi_wdata;
  reg  [3:0]   s_axi_wstrb;
  reg          s_axi_bready;
  reg          s_axi_arvalid;
  reg  [11:0]  s_axi_araddr;
  reg          s_axi_rready;
  reg          scan_en;
  reg  [15:0]  scan_in;

  wire         req_ready;
  wire         rsp_valid;
  wire [89:0]  rsp_data;
  wire         snp_valid;
  wire [114:0] snp_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire [15:0]  scan_out;

  snoop_filter dut (
    .core_clk      (core_clk),
    .csr_clk       (csr_clk),
    .core_rst_n    (core_rst_n),
    .csr_rst_n     (csr_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .snp_valid     (snp_valid),
    .snp_ready     (snp_ready),
    .snp_data      (snp_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output watch
  // --------------------------------------------------------------------------

  // Control outputs are checked in every core cycle once both resets have
  // run for their minimum length, payloads only while their valid is 1.
  // scan_out is left out, because after stitching it shows the last flop of
  // each chain, which may be a payload flop without reset.
  reg [8*16-1:0] signal_name [0:SIGNALS-1];
  integer        unknown     [0:SIGNALS-1];
  integer        first_cycle [0:SIGNALS-1];
  integer        samples     [0:SIGNALS-1];
  reg            sample      [0:SIGNALS-1];
  reg            watched     [0:SIGNALS-1];

  reg     checking;
  integer cycle;
  integer index;

  initial begin
    signal_name[0]  = "req_ready";
    signal_name[1]  = "rsp_valid";
    signal_name[2]  = "snp_valid";
    signal_name[3]  = "s_axi_awready";
    signal_name[4]  = "s_axi_wready";
    signal_name[5]  = "s_axi_bvalid";
    signal_name[6]  = "s_axi_arready";
    signal_name[7]  = "s_axi_rvalid";
    signal_name[8]  = "rsp_data";
    signal_name[9]  = "snp_data";
    signal_name[10] = "s_axi_bresp";
    signal_name[11] = "s_axi_rdata";
    signal_name[12] = "s_axi_rresp";
    signal_name[13] = "rsp_transfers";
    signal_name[14] = "snp_transfers";
    for (index = 0; index < SIGNALS; index = index + 1) begin
      unknown[index]     = 0;
      first_cycle[index] = -1;
      samples[index]     = 0;
    end
    checking = 1'b0;
    cycle    = 0;
  end

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (checking) begin
      sample[0]  = ^req_ready;
      sample[1]  = ^rsp_valid;
      sample[2]  = ^snp_valid;
      sample[3]  = ^s_axi_awready;
      sample[4]  = ^s_axi_wready;
      sample[5]  = ^s_axi_bvalid;
      sample[6]  = ^s_axi_arready;
      sample[7]  = ^s_axi_rvalid;
      sample[8]  = ^rsp_data;
      sample[9]  = ^snp_data;
      sample[10] = ^s_axi_bresp;
      sample[11] = ^s_axi_rdata;
      sample[12] = ^s_axi_rresp;
      for (index = 0; index < 8; index = index + 1)
        watched[index] = 1'b1;
      watched[8]  = (rsp_valid === 1'b1);
      watched[9]  = (snp_valid === 1'b1);
      watched[10] = (s_axi_bvalid === 1'b1);
      watched[11] = (s_axi_rvalid === 1'b1);
      watched[12] = (s_axi_rvalid === 1'b1);
      for (index = 0; index < 13; index = index + 1)
        if (watched[index]) begin
          samples[index] = samples[index] + 1;
          if (sample[index] === 1'bx) begin
            if (unknown[index] == 0) begin
              first_cycle[index] = cycle;
              $display("XCHECK %0s unknown in core cycle %0d", signal_name[index], cycle);
            end
            unknown[index] = unknown[index] + 1;
          end
        end
    end
  end

  // Transfers seen, so that a run without traffic cannot pass unnoticed
  always @(posedge core_clk)
    if (checking) begin
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
        samples[13] = samples[13] + 1;
      if (snp_valid === 1'b1 && snp_ready === 1'b1)
        samples[14] = samples[14] + 1;
    end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  integer waited;
  integer timeouts;

  task idle(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  task request(input [5:0] opcode, input [5:0] agent, input [39:0] address, input [11:0] id);
    begin
      @(negedge core_clk);
      req_valid = 1'b1;
      req_data  = {id, opcode, agent, address};
      waited    = 0;
      @(posedge core_clk);
      while (req_ready !== 1'b1 && waited < WAIT_LIMIT) begin
        waited = waited + 1;
        @(posedge core_clk);
      end
      if (waited == WAIT_LIMIT)
        timeouts = timeouts + 1;
      #1;
      req_valid = 1'b0;
      req_data  = 64'd0;
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge core_clk);
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = address;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hf;
      waited        = 0;
      @(posedge csr_clk);
      while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < WAIT_LIMIT) begin
        waited = waited + 1;
        @(posedge csr_clk);
      end
      #1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_awaddr  = 12'd0;
      s_axi_wdata   = 32'd0;
      s_axi_wstrb   = 4'h0;
      @(posedge csr_clk);
      while (s_axi_bvalid !== 1'b1 && waited < WAIT_LIMIT) begin
        waited = waited + 1;
        @(posedge csr_clk);
      end
      if (waited == WAIT_LIMIT)
        timeouts = timeouts + 1;
    end
  endtask

  task axi_read(input [11:0] address);
    begin
      @(negedge core_clk);
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = address;
      waited        = 0;
      @(posedge csr_clk);
      while (s_axi_arready !== 1'b1 && waited < WAIT_LIMIT) begin
        waited = waited + 1;
        @(posedge csr_clk);
      end
      #1;
      s_axi_arvalid = 1'b0;
      @(posedge csr_clk);
      while (s_axi_rvalid !== 1'b1 && waited < WAIT_LIMIT) begin
        waited = waited + 1;
        @(posedge csr_clk);
      end
      if (waited == WAIT_LIMIT)
        timeouts = timeouts + 1;
      #1;
      s_axi_araddr = 12'd0;
    end
  endtask

  integer core_edges;
  integer csr_edges;
  integer failed;

  // Edges that sample each reset at 0
  initial begin
    core_edges = 0;
    csr_edges  = 0;
  end

  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      core_edges = core_edges + 1;

  always @(posedge csr_clk)
    if (csr_rst_n === 1'b0)
      csr_edges = csr_edges + 1;

  initial begin
    core_rst_n    = 1'b0;
    csr_rst_n     = 1'b0;
    req_valid     = 1'b0;
    req_data      = 64'd0;
    rsp_ready     = 1'b1;
    snp_ready     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 12'd0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 32'd0;
    s_axi_wstrb   = 4'h0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'd0;
    s_axi_rready  = 1'b1;
    scan_en       = 1'b0;
    scan_in       = 16'd0;
    timeouts      = 0;

    // Both resets together, each for its minimum number of own edges
    while (core_rst_n === 1'b0 || csr_rst_n === 1'b0) begin
      @(negedge core_clk);
      if (core_edges >= CORE_RESET_EDGES)
        core_rst_n = 1'b1;
      if (csr_edges >= CSR_RESET_EDGES)
        csr_rst_n = 1'b1;
    end
    checking = 1'b1;

    // Idle, then bank 0 enabled and requests to all banks
    idle(32);
    axi_write(12'h000, 32'h0000_0001);
    axi_read(12'h004);
    request(6'h01, 6'd3,  40'h00_1234_5670, 12'h001);
    request(6'h02, 6'd17, 40'h00_0000_0001, 12'h002);
    request(6'h01, 6'd55, 40'h12_3456_789a, 12'h003);
    request(6'h04, 6'd8,  40'h00_0000_0003, 12'h004);
    request(6'h03, 6'd30, 40'hff_ffff_fffe, 12'h005);
    request(6'h00, 6'd1,  40'h00_0000_0010, 12'h006);
    request(6'h01, 6'd60, 40'h00_0000_0020, 12'h007);
    request(6'h02, 6'd9,  40'h00_0000_0000, 12'h008);

    // Bank 0 sweeps for 256 cycles, then serves its waiting requests
    idle(300);
    axi_read(12'h004);
    request(6'h01, 6'd4,  40'h00_0000_0000, 12'h009);
    request(6'h02, 6'd5,  40'h00_0000_0000, 12'h00a);
    request(6'h04, 6'd4,  40'h00_0000_0000, 12'h00b);
    request(6'h01, 6'd6,  40'h00_0000_0400, 12'h00c);
    axi_read(12'h008);
    idle(40);

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    failed = 0;
    for (index = 0; index < 13; index = index + 1)
      if (unknown[index] > 0) begin
        failed = failed + 1;
        $display("XCHECK %0s  FAIL  unknown in %0d of %0d samples, first in core cycle %0d",
                 signal_name[index], unknown[index], samples[index], first_cycle[index]);
      end else
        $display("XCHECK %0s  PASS  %0d samples", signal_name[index], samples[index]);
    for (index = 13; index < SIGNALS; index = index + 1)
      if (samples[index] == 0) begin
        failed = failed + 1;
        $display("XCHECK %0s  FAIL  none seen", signal_name[index]);
      end else
        $display("XCHECK %0s  PASS  %0d", signal_name[index], samples[index]);
    if (timeouts > 0) begin
      failed = failed + 1;
      $display("XCHECK handshakes  FAIL  %0d waited %0d cycles without an answer", timeouts, WAIT_LIMIT);
    end
    $display("XCHECK %0d core cycles, reset lengths %0d core and %0d csr edges, %0d checks failed",
             cycle, core_edges, csr_edges, failed);
    $finish;
  end

endmodule
