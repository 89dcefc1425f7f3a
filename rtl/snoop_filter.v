//============================================================================
// snoop_filter.v
// Snoop filter of one home slice
//============================================================================

module snoop_filter #(
  parameter EGRESS_DEPTH = 10
) (
  input          core_clk,
  input          csr_clk,
  input          core_rst_n,
  input          csr_rst_n,

  input          req_valid,
  output         req_ready,
  input  [63:0]  req_data,

  output         rsp_valid,
  input          rsp_ready,
  output [89:0]  rsp_data,

  output         snp_valid,
  input          snp_ready,
  output [114:0] snp_data,

  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [11:0]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [11:0]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp,

  input          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [15:0]  scan_out
);

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  wire core_rst_sync_n;
  wire csr_rst_sync_n;

  sf_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  sf_sync u_csr_reset_sync (
    .clk (csr_clk),
    .d   (csr_rst_n),
    .q   (csr_rst_sync_n)
  );

  wire core_rst_early = ~core_rst_sync_n;
  wire csr_rst        = ~csr_rst_sync_n;

  // Core reset order
  // The AXI slave takes the synchronized core reset at once and the core logic
  // two core cycles later, so the AXI readys have fallen at a csr_clk edge
  // before the core logic enters reset, in either phase. Release is not delayed.
  reg [1:0] core_rst_delay;

  always @(posedge core_clk) begin
    core_rst_delay <= {core_rst_delay[0], core_rst_early};
  end

  wire core_rst = core_rst_early & core_rst_delay[1];

  //--------------------------------------------------------------------------
  // Ingress
  //--------------------------------------------------------------------------

  wire [3:0]  bank_valid;
  wire [63:0] bank_request;
  wire [3:0]  queue_pop;
  wire [3:0]  snoop_credit_free;
  wire        rsp_pop;
  wire        snp_pop;

  sf_ingress #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_ingress (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .bank_valid        (bank_valid),
    .bank_request      (bank_request),
    .bank_pop          (queue_pop),
    .snoop_credit_free (snoop_credit_free),
    .rsp_pop           (rsp_pop),
    .snp_pop           (snp_pop)
  );

  //--------------------------------------------------------------------------
  // Banks
  //--------------------------------------------------------------------------

  wire [3:0]   bank_enable;
  wire [3:0]   in_service;
  wire [3:0]   sweeping;
  wire [3:0]   rsp_write;
  wire [359:0] rsp_payload;
  wire [3:0]   snp_write;
  wire [459:0] snp_payload;
  wire [3:0]   err_valid;
  wire [11:0]  err_code;
  wire [11:0]  err_way;
  wire [31:0]  err_set;
  wire [3:0]   err_multiple;
  wire [3:0]   coarse_event;
  wire [3:0]   broadcast_event;

  sf_bank #(
    .BANK (0)
  ) u_bank_0 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .enable            (bank_enable[0]),
    .in_service        (in_service[0]),
    .sweeping          (sweeping[0]),
    .in_valid          (bank_valid[0]),
    .in_request        (bank_request),
    .queue_pop         (queue_pop[0]),
    .snoop_credit_free (snoop_credit_free[0]),
    .rsp_valid         (rsp_write[0]),
    .rsp_payload       (rsp_payload[89:0]),
    .snp_valid         (snp_write[0]),
    .snp_payload       (snp_payload[114:0]),
    .err_valid         (err_valid[0]),
    .err_code          (err_code[2:0]),
    .err_way           (err_way[2:0]),
    .err_set           (err_set[7:0]),
    .err_multiple      (err_multiple[0]),
    .coarse_event      (coarse_event[0]),
    .broadcast_event   (broadcast_event[0])
  );

  sf_bank #(
    .BANK (1)
  ) u_bank_1 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .enable            (bank_enable[1]),
    .in_service        (in_service[1]),
    .sweeping          (sweeping[1]),
    .in_valid          (bank_valid[1]),
    .in_request        (bank_request),
    .queue_pop         (queue_pop[1]),
    .snoop_credit_free (snoop_credit_free[1]),
    .rsp_valid         (rsp_write[1]),
    .rsp_payload       (rsp_payload[179:90]),
    .snp_valid         (snp_write[1]),
    .snp_payload       (snp_payload[229:115]),
    .err_valid         (err_valid[1]),
    .err_code          (err_code[5:3]),
    .err_way           (err_way[5:3]),
    .err_set           (err_set[15:8]),
    .err_multiple      (err_multiple[1]),
    .coarse_event      (coarse_event[1]),
    .broadcast_event   (broadcast_event[1])
  );

  sf_bank #(
    .BANK (2)
  ) u_bank_2 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .enable            (bank_enable[2]),
    .in_service        (in_service[2]),
    .sweeping          (sweeping[2]),
    .in_valid          (bank_valid[2]),
    .in_request        (bank_request),
    .queue_pop         (queue_pop[2]),
    .snoop_credit_free (snoop_credit_free[2]),
    .rsp_valid         (rsp_write[2]),
    .rsp_payload       (rsp_payload[269:180]),
    .snp_valid         (snp_write[2]),
    .snp_payload       (snp_payload[344:230]),
    .err_valid         (err_valid[2]),
    .err_code          (err_code[8:6]),
    .err_way           (err_way[8:6]),
    .err_set           (err_set[23:16]),
    .err_multiple      (err_multiple[2]),
    .coarse_event      (coarse_event[2]),
    .broadcast_event   (broadcast_event[2])
  );

  sf_bank #(
    .BANK (3)
  ) u_bank_3 (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .enable            (bank_enable[3]),
    .in_service        (in_service[3]),
    .sweeping          (sweeping[3]),
    .in_valid          (bank_valid[3]),
    .in_request        (bank_request),
    .queue_pop         (queue_pop[3]),
    .snoop_credit_free (snoop_credit_free[3]),
    .rsp_valid         (rsp_write[3]),
    .rsp_payload       (rsp_payload[359:270]),
    .snp_valid         (snp_write[3]),
    .snp_payload       (snp_payload[459:345]),
    .err_valid         (err_valid[3]),
    .err_code          (err_code[11:9]),
    .err_way           (err_way[11:9]),
    .err_set           (err_set[31:24]),
    .err_multiple      (err_multiple[3]),
    .coarse_event      (coarse_event[3]),
    .broadcast_event   (broadcast_event[3])
  );

  //--------------------------------------------------------------------------
  // Egress queues
  //--------------------------------------------------------------------------

  sf_egress #(
    .WIDTH (90),
    .DEPTH (EGRESS_DEPTH)
  ) u_rsp_queue (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (rsp_write),
    .in_data   (rsp_payload),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (rsp_data),
    .pop       (rsp_pop)
  );

  sf_egress #(
    .WIDTH (115),
    .DEPTH (EGRESS_DEPTH)
  ) u_snp_queue (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .in_valid  (snp_write),
    .in_data   (snp_payload),
    .out_valid (snp_valid),
    .out_ready (snp_ready),
    .out_data  (snp_data),
    .pop       (snp_pop)
  );

  //--------------------------------------------------------------------------
  // Registers
  //--------------------------------------------------------------------------

  wire        write_flag;
  wire [3:0]  write_select;
  wire [3:0]  write_data;
  wire        write_strobe;
  wire        write_ok;
  wire [7:0]  status;
  wire [17:0] error_log;
  wire [31:0] coarse_count;
  wire [31:0] broadcast_count;

  sf_csr u_csr (
    .clk             (csr_clk),
    .rst             (csr_rst),
    .core_rst        (core_rst_early),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .write_flag      (write_flag),
    .write_select    (write_select),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_ok        (write_ok),
    .bank_enable     (bank_enable),
    .status          (status),
    .error_log       (error_log),
    .coarse_count    (coarse_count),
    .broadcast_count (broadcast_count)
  );

  sf_regs u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .csr_rst         (csr_rst),
    .write_flag      (write_flag),
    .write_select    (write_select),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_ok        (write_ok),
    .in_service      (in_service),
    .sweeping        (sweeping),
    .err_valid       (err_valid),
    .err_code        (err_code),
    .err_way         (err_way),
    .err_set         (err_set),
    .err_multiple    (err_multiple),
    .coarse_event    (coarse_event),
    .broadcast_event (broadcast_event),
    .bank_enable     (bank_enable),
    .status          (status),
    .error_log       (error_log),
    .coarse_count    (coarse_count),
    .broadcast_count (broadcast_count)
  );

  //--------------------------------------------------------------------------
  // Scan
  //--------------------------------------------------------------------------

  // Chains are stitched after placement, which connects scan_in and scan_out.
  assign scan_out = 16'd0;

endmodule
