// ============================================================================
// snoop_filter_tb.sv
// Self-checking top-level testbench of snoop_filter
// ============================================================================

`timescale 1ns/1ps

module snoop_filter_tb;

  import sf_tb_pkg::*;
  import sf_reference_model::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         csr_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         csr_rst_n  = 1'b0;

  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [63:0]  req_data  = '0;

  wire          rsp_valid;
  logic         rsp_ready = 1'b0;
  wire  [89:0]  rsp_data;

  wire          snp_valid;
  logic         snp_ready = 1'b0;
  wire  [114:0] snp_data;

  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr  = '0;
  logic         s_axi_wvalid  = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr  = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Inputs written by the bench steps reach the pins through this copy,
  // because logic behind a port that a class method writes is not
  // re-evaluated by the simulator. A module process moves them to the pins
  // a little after each falling core_clk edge.
  logic         pin_core_rst_n    = 1'b0;
  logic         pin_csr_rst_n     = 1'b0;
  logic         pin_s_axi_awvalid = 1'b0;
  logic [11:0]  pin_s_axi_awaddr  = '0;
  logic         pin_s_axi_wvalid  = 1'b0;
  logic [31:0]  pin_s_axi_wdata   = '0;
  logic [3:0]   pin_s_axi_wstrb   = '0;
  logic         pin_s_axi_bready  = 1'b0;
  logic         pin_s_axi_arvalid = 1'b0;
  logic [11:0]  pin_s_axi_araddr  = '0;
  logic         pin_s_axi_rready  = 1'b0;

  snoop_filter dut (
    .core_clk      (core_clk),
    .csr_clk       (csr_clk),
    .core_rst_n    (pin_core_rst_n),
    .csr_rst_n     (pin_csr_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .snp_valid     (snp_valid),
    .snp_ready     (snp_ready),
    .snp_data      (snp_data),
    .s_axi_awvalid (pin_s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (pin_s_axi_awaddr),
    .s_axi_wvalid  (pin_s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (pin_s_axi_wdata),
    .s_axi_wstrb   (pin_s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (pin_s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (pin_s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (pin_s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (pin_s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam bit [11:0] REG_CONTROL         = 12'h000;
  localparam bit [11:0] REG_STATUS          = 12'h004;
  localparam bit [11:0] REG_ERROR_LOG       = 12'h008;
  localparam bit [11:0] REG_COARSE_COUNT    = 12'h00C;
  localparam bit [11:0] REG_BROADCAST_COUNT = 12'h010;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int CORE_RESET_CYCLES = 5;
  localparam int CSR_RESET_CYCLES  = 4;
  localparam int SWEEP_CYCLES      = 256;
  localparam int LATENCY_LIMIT     = 7;

  string   test_name = "workload";
  int      seed      = 1;
  longint  cycle     = 0;
  real     period_ns = 1.111;
  int      error_count = 0;
  int      printed_errors = 0;

  sf_model model;

  // Stimulus has its own generator, so +seed alone selects it
  int stimulus_seed = 1;

  function automatic int unsigned random_word();
    return $random(stimulus_seed);
  endfunction

  function automatic int unsigned random_range(int unsigned high, int unsigned low = 0);
    if (high < low)
      return low - random_word() % (low - high + 1);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (printed_errors < 40)
      $display("ERROR [%0s cycle %0d] %0s", test_name, cycle, message);
    else if (printed_errors == 40)
      $display("ERROR [%0s] further errors not printed", test_name);
    printed_errors++;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // csr_clk toggles at every core_clk rising edge, so its rising edges fall
  // on every second core_clk rising edge.
  real high_ns = 0.555;
  real low_ns  = 0.556;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      csr_clk  = ~csr_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  always @(negedge core_clk) begin
    #(period_ns / 20.0);
    pin_core_rst_n    = core_rst_n;
    pin_csr_rst_n     = csr_rst_n;
    pin_s_axi_awvalid = s_axi_awvalid;
    pin_s_axi_awaddr  = s_axi_awaddr;
    pin_s_axi_wvalid  = s_axi_wvalid;
    pin_s_axi_wdata   = s_axi_wdata;
    pin_s_axi_wstrb   = s_axi_wstrb;
    pin_s_axi_bready  = s_axi_bready;
    pin_s_axi_arvalid = s_axi_arvalid;
    pin_s_axi_araddr  = s_axi_araddr;
    pin_s_axi_rready  = s_axi_rready;
  end

  // ==========================================================================
  // Request driver and egress ready patterns
  // ==========================================================================

  bit [63:0] send_queue[$];
  bit        request_taken     = 1'b0;
  int        valid_percent     = 100;
  int        rsp_ready_percent = 100;
  int        snp_ready_percent = 100;
  int        rsp_stall         = 0;
  int        snp_stall         = 0;
  bit [11:0] next_id           = '0;

  always @(negedge core_clk) begin
    if (request_taken) begin
      void'(send_queue.pop_front());
      request_taken = 1'b0;
      req_valid     = 1'b0;
    end
    if (!req_valid && send_queue.size() != 0 && random_range(99) < valid_percent) begin
      req_valid = 1'b1;
      req_data  = send_queue[0];
    end else if (!req_valid) begin
      req_data = {random_word(), random_word()};
    end

    if (rsp_stall > 0) begin
      rsp_ready = 1'b0;
      rsp_stall--;
    end else
      rsp_ready = random_range(99) < rsp_ready_percent;
    if (snp_stall > 0) begin
      snp_ready = 1'b0;
      snp_stall--;
    end else
      snp_ready = random_range(99) < snp_ready_percent;
  end

  function automatic bit [63:0] build(bit [39:0] address, int agent, bit [5:0] opcode);
    bit [63:0] request;
    request = make_request(address, agent, opcode, next_id);
    next_id++;
    return request;
  endfunction

  function automatic void send(bit [39:0] address, int agent, bit [5:0] opcode);
    send_queue.push_back(build(address, agent, opcode));
  endfunction

  function automatic void send_any_id(bit [39:0] address, int agent, bit [5:0] opcode);
    send_queue.push_back(make_request(address, agent, opcode, 12'(random_word())));
  endfunction

  function automatic bit [39:0] line(int bank, int set, int tag);
    return line_address(tag[29:0], set[7:0], bank[1:0]);
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================

  longint csr_cycle      = 0;
  longint accepted_total = 0;
  longint first_accept   = -1;
  longint last_accept    = -1;
  longint window_start   = 0;
  longint window_end     = 0;
  longint window_accepts = 0;
  bit     measure_latency = 1'b0;
  int     max_snoop_latency = 0;
  int     latency_samples   = 0;
  longint snoops_total      = 0;
  longint broadcast_snoops  = 0;
  longint last_broadcast_accepts[$];

  bit     core_reset_done    = 1'b0;
  bit     csr_reset_done     = 1'b0;
  int     core_low_edges     = 0;
  int     core_release_edges = 0;
  bit     core_blocked       = 1'b0;
  int     core_resets_seen   = 0;
  int     csr_low_edges      = 0;
  int     csr_release_edges  = 0;
  bit     csr_blocked        = 1'b0;
  int     csr_resets_seen    = 0;
  longint first_accept_after_reset = -1;
  longint core_release_cycle = 0;
  longint core_reset_start   = -1;

  bit         rsp_held = 1'b0;
  bit [89:0]  rsp_last = '0;
  bit         snp_held = 1'b0;
  bit [114:0] snp_last = '0;

  int         axi_writes_open = 0;
  int         writes_since_csr_reset = 0;
  int         axi_reads_open  = 0;
  longint     write_accept_cycle = -1;
  bit         write_action_due      = 1'b0;
  bit         write_action_in_reset = 1'b0;
  longint     read_accept_cycle  = -1;
  bit         b_held = 1'b0;
  bit [1:0]   b_last = '0;
  bit         r_held = 1'b0;
  bit [33:0]  r_last = '0;

  // One request followed by its ID
  bit         watch_on        = 1'b0;
  bit [11:0]  watch_id        = '0;
  longint     watch_accepted  = -1;
  longint     watch_answered  = -1;
  int         watch_responses = 0;
  bit [89:0]  watch_response  = '0;
  int         watch_snoops    = 0;
  bit [114:0] watch_snoop     = '0;

  always @(posedge core_clk) begin
    string message;
    cycle++;
    core_cycle <= core_cycle + 1;

    // Core reset window: the synchronizer takes two edges and the core
    // logic's reset two more, so transfers are legal at the first four edges
    // of the reset and forbidden after that until two edges past the release.
    if (!core_rst_n) begin
      core_low_edges++;
      core_release_edges = 0;
      if (core_low_edges == 1)
        core_reset_start = cycle;
      if (core_low_edges == 5) begin
        core_reset_done = 1'b1;
        model.core_reset();
        reset_epoch <= reset_epoch + 1;
        core_resets_seen++;
        rsp_held = 1'b0;
        snp_held = 1'b0;
      end
    end else if (core_low_edges != 0) begin
      core_release_edges++;
      if (core_release_edges > 2) begin
        core_low_edges     = 0;
        core_release_edges = 0;
        core_release_cycle = cycle;
        first_accept_after_reset = -1;
      end
    end
    // Outputs are not judged before the first reset has acted
    core_blocked = core_low_edges >= 5 || !core_reset_done;

    // A register write acts at the core edge after its handshake
    if (write_action_due) begin
      write_action_in_reset = core_blocked;
      write_action_due      = 1'b0;
    end

    if (core_blocked && core_reset_done) begin
      if (req_ready)
        fail("req_ready high while core_clk domain is in reset");
      if (rsp_valid)
        fail("rsp_valid high while core_clk domain is in reset");
      if (snp_valid)
        fail("snp_valid high while core_clk domain is in reset");
    end

    // Held messages must not change
    if (!core_blocked && rsp_held && (!rsp_valid || rsp_data !== rsp_last))
      fail("response changed or withdrawn before rsp_ready");
    if (!core_blocked && snp_held && (!snp_valid || snp_data !== snp_last))
      fail("snoop changed or withdrawn before snp_ready");

    if (!core_blocked) begin
      if (req_valid && req_ready) begin
        model.accept(req_data, cycle);
        request_taken = 1'b1;
        accepted_total++;
        if (first_accept < 0)
          first_accept = cycle;
        last_accept = cycle;
        if (watch_on && req_data[63:52] == watch_id)
          watch_accepted = cycle;
        if (first_accept_after_reset < 0)
          first_accept_after_reset = cycle;
        if (cycle >= window_start && cycle < window_end)
          window_accepts++;
      end
      if (rsp_valid && rsp_ready) begin
        message = model.check_response(rsp_data);
        if (message != "")
          fail(message);
        if (watch_on && rsp_data[11:0] == watch_id) begin
          watch_responses++;
          watch_response = rsp_data;
          watch_answered = cycle;
        end
      end else if (rsp_valid) begin
        message = model.peek_response(rsp_data);
        if (message != "")
          fail(message);
      end
      if (snp_valid && snp_ready) begin
        message = model.check_snoop(snp_data, cycle);
        snoops_total++;
        if (watch_on && snp_data[112:101] == watch_id) begin
          watch_snoops++;
          watch_snoop = snp_data;
        end
        if (snp_data[100])
          broadcast_snoops++;
        if (message != "")
          fail(message);
        else if (measure_latency) begin
          latency_samples++;
          if (model.last_snoop_latency > max_snoop_latency)
            max_snoop_latency = model.last_snoop_latency;
        end
      end else if (snp_valid) begin
        message = model.peek_snoop(snp_data);
        if (message != "")
          fail(message);
      end
    end
    while (model.row_messages.size() != 0)
      fail(model.row_messages.pop_front());
    rsp_held = rsp_valid && !rsp_ready && !core_blocked;
    rsp_last = rsp_data;
    snp_held = snp_valid && !snp_ready && !core_blocked;
    snp_last = snp_data;

    if (csr_clk)
      csr_edge();
  end

  // AXI4-Lite checks at each csr_clk rising edge (a core_clk edge as well)
  function automatic void csr_edge();
    csr_cycle++;
    if (!csr_rst_n) begin
      csr_low_edges++;
      csr_release_edges = 0;
      if (csr_low_edges == 3) begin
        csr_reset_done = 1'b1;
        csr_resets_seen++;
        writes_since_csr_reset = 0;
        axi_writes_open = 0;
        axi_reads_open  = 0;
        write_action_due      = 1'b0;
        write_action_in_reset = 1'b0;
        b_held = 1'b0;
        r_held = 1'b0;
      end
    end else if (csr_low_edges != 0) begin
      csr_release_edges++;
      if (csr_release_edges > 2) begin
        csr_low_edges     = 0;
        csr_release_edges = 0;
      end
    end
    csr_blocked = csr_low_edges >= 3 || !csr_reset_done;

    // No AXI transfer is accepted while either domain is in reset
    if (csr_reset_done && core_reset_done && (csr_blocked || core_blocked)) begin
      if (s_axi_awready)
        fail($sformatf("s_axi_awready high while in reset (csr %0b core %0b)", csr_blocked, core_blocked));
      if (s_axi_wready)
        fail($sformatf("s_axi_wready high while in reset (csr %0b core %0b)", csr_blocked, core_blocked));
      if (s_axi_arready)
        fail($sformatf("s_axi_arready high while in reset (csr %0b core %0b)", csr_blocked, core_blocked));
      if (!csr_blocked && s_axi_awvalid && s_axi_awready)
        fail("AXI write accepted while the core logic is in reset");
      if (!csr_blocked && s_axi_arvalid && s_axi_arready)
        fail("AXI read accepted while the core logic is in reset");
    end
    if (csr_blocked && csr_reset_done) begin
      if (s_axi_bvalid)
        fail("s_axi_bvalid high while csr_clk domain is in reset");
      if (s_axi_rvalid)
        fail("s_axi_rvalid high while csr_clk domain is in reset");
    end
    if (csr_blocked)
      return;

    if (b_held && (!s_axi_bvalid || s_axi_bresp !== b_last))
      fail("B response changed or withdrawn before s_axi_bready");
    if (r_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_last))
      fail("R response changed or withdrawn before s_axi_rready");

    if (s_axi_awvalid && s_axi_awready) begin
      axi_writes_open++;
      writes_since_csr_reset++;
      write_accept_cycle    = cycle;
      write_action_due      = 1'b1;
      write_action_in_reset = 1'b0;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      axi_reads_open++;
      read_accept_cycle = cycle;
    end
    if (s_axi_bvalid && s_axi_bready) begin
      if (axi_writes_open == 0)
        fail("B response without an open write");
      else
        axi_writes_open--;
      if (write_action_in_reset && s_axi_bresp !== RESP_SLVERR)
        fail($sformatf("write accepted at cycle %0d met the core reset but was answered %02b",
                       write_accept_cycle, s_axi_bresp));
    end
    if (s_axi_rvalid && s_axi_rready) begin
      if (axi_reads_open == 0)
        fail("R response without an open read");
      else
        axi_reads_open--;
    end
    if (s_axi_bvalid && axi_writes_open == 0 && !(s_axi_bready))
      fail("s_axi_bvalid high without an open write");
    if (s_axi_rvalid && axi_reads_open == 0 && !(s_axi_rready))
      fail("s_axi_rvalid high without an open read");
    b_held = s_axi_bvalid && !s_axi_bready;
    b_last = s_axi_bresp;
    r_held = s_axi_rvalid && !s_axi_rready;
    r_last = {s_axi_rresp, s_axi_rdata};
  endfunction

  // ==========================================================================
  // Bench steps
  // ==========================================================================

  // The steps live in a class, so each is compiled once as a coroutine
  // instead of being inlined at every call.
  class bench_steps;

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    int     axi_ready_percent = 100;
    longint write_handshake_cycle = 0;
    longint write_response_cycle  = 0;
    longint read_handshake_cycle  = 0;

    // Inputs change half a core period after a csr_clk rising edge.
    task automatic csr_drive_point();
      @(posedge csr_clk);
      @(negedge core_clk);
    endtask

    task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                             output bit [1:0] response, output bit completed);
      bit     address_done;
      bit     data_done;
      int     waited;
      completed = 1'b0;
      response  = 2'b11;
      csr_drive_point();
      while (!csr_rst_n)
        csr_drive_point();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = address;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = strobe;
      address_done  = 1'b0;
      data_done     = 1'b0;
      waited        = 0;
      while (!(address_done && data_done)) begin
        @(posedge csr_clk);
        if (!csr_rst_n) begin
          @(negedge core_clk);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          return;
        end
        if (s_axi_awvalid && s_axi_awready)
          address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          data_done = 1'b1;
        write_handshake_cycle = cycle;
        @(negedge core_clk);
        if (address_done)
          s_axi_awvalid = 1'b0;
        if (data_done)
          s_axi_wvalid = 1'b0;
        if (++waited > 4000) begin
          fail($sformatf("AXI write to %03h never accepted", address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
          return;
        end
      end
      s_axi_wdata  = {random_word()};
      s_axi_awaddr = {random_word()} & 12'hffc;
      waited = 0;
      forever begin
        s_axi_bready = random_range(99) < axi_ready_percent;
        @(posedge csr_clk);
        if (!csr_rst_n) begin
          @(negedge core_clk);
          s_axi_bready = 1'b0;
          return;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          response  = s_axi_bresp;
          completed = 1'b1;
          write_response_cycle = cycle;
          @(negedge core_clk);
          s_axi_bready = 1'b0;
          return;
        end
        @(negedge core_clk);
        if (++waited > 4000) begin
          fail($sformatf("AXI write to %03h never answered", address));
          s_axi_bready = 1'b0;
          return;
        end
      end
    endtask

    task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                            output bit completed);
      int waited;
      completed = 1'b0;
      response  = 2'b11;
      data      = '0;
      csr_drive_point();
      while (!csr_rst_n)
        csr_drive_point();
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = address;
      waited        = 0;
      forever begin
        @(posedge csr_clk);
        if (!csr_rst_n) begin
          @(negedge core_clk);
          s_axi_arvalid = 1'b0;
          return;
        end
        if (s_axi_arready) begin
          read_handshake_cycle = cycle;
          @(negedge core_clk);
          s_axi_arvalid = 1'b0;
          s_axi_araddr  = {random_word()} & 12'hffc;
          break;
        end
        @(negedge core_clk);
        if (++waited > 4000) begin
          fail($sformatf("AXI read of %03h never accepted", address));
          s_axi_arvalid = 1'b0;
          return;
        end
      end
      waited = 0;
      forever begin
        s_axi_rready = random_range(99) < axi_ready_percent;
        @(posedge csr_clk);
        if (!csr_rst_n) begin
          @(negedge core_clk);
          s_axi_rready = 1'b0;
          return;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          data      = s_axi_rdata;
          response  = s_axi_rresp;
          completed = 1'b1;
          @(negedge core_clk);
          s_axi_rready = 1'b0;
          return;
        end
        @(negedge core_clk);
        if (++waited > 4000) begin
          fail($sformatf("AXI read of %03h never answered", address));
          s_axi_rready = 1'b0;
          return;
        end
      end
    endtask

    function automatic bit mapped(bit [11:0] address);
      return address[11:2] <= 10'd4;
    endfunction

    // Register write with the model kept in step at the B response
    task automatic csr_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
      bit [1:0] response;
      bit       completed;
      if (address[11:2] == 0 && strobe[0])
        model.disable_starting(data[3:0]);
      axi_write(address, data, strobe, response, completed);
      if (!completed) begin
        fail($sformatf("write to %03h not completed", address));
        return;
      end
      if (response !== (mapped(address) ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("write to %03h answered %02b", address, response));
      case (address[11:2])
        0: if (strobe[0]) model.write_control(data[3:0]);
        2: if (strobe[0] && data[0]) model.clear_log();
        3: model.coarse_count = '0;
        4: model.broadcast_count = '0;
        default: ;
      endcase
    endtask

    task automatic csr_read(bit [11:0] address, output bit [31:0] data);
      bit [1:0] response;
      bit       completed;
      axi_read(address, data, response, completed);
      if (!completed)
        fail($sformatf("read of %03h not completed", address));
      else if (response !== (mapped(address) ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("read of %03h answered %02b", address, response));
    endtask

    task automatic csr_expect(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] data;
      csr_read(address, data);
      if (data !== expected)
        fail($sformatf("%0s: register %03h read %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic check_registers(string what);
      csr_expect(REG_CONTROL, {28'b0, model.control}, what);
      csr_expect(REG_STATUS, {24'b0, 4'b0, model.control}, what);
      csr_expect(REG_ERROR_LOG, model.error_log_value(), what);
      csr_expect(REG_COARSE_COUNT, model.coarse_count, what);
      csr_expect(REG_BROADCAST_COUNT, model.broadcast_count, what);
    endtask

    task automatic clear_registers();
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
      csr_write(REG_COARSE_COUNT, 32'h0);
      csr_write(REG_BROADCAST_COUNT, 32'h0);
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    task automatic wait_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_quiet(int limit = 4000);
      int waited;
      waited = 0;
      while ((send_queue.size() != 0 || req_valid || model.outstanding() != 0) && waited < limit) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("no progress for %0d cycles:%0s", limit, model.describe_outstanding()));
        send_queue.delete();
        for (int bank = 0; bank < 4; bank++) begin
          model.unevaluated[bank].delete();
          model.awaiting_response[bank].delete();
          model.awaiting_snoop[bank].delete();
        end
      end
      wait_cycles(4);
    endtask

    task automatic isolated(bit [39:0] address, int agent, bit [5:0] opcode);
      send(address, agent, opcode);
      wait_quiet();
    endtask

    task automatic enable_banks(bit [3:0] value);
      bit [31:0] status;
      bit [3:0]  starting;
      longint    write_cycle;
      int        reads;
      starting = value & ~model.control;
      csr_write(REG_CONTROL, {28'b0, value});
      write_cycle = write_handshake_cycle;
      reads = 0;
      do begin
        csr_read(REG_STATUS, status);
        reads++;
        for (int bank = 0; bank < 4; bank++) begin
          if (!value[bank] && status[bank] | status[bank + 4])
            fail($sformatf("bank %0d disabled but STATUS reads %02h", bank, status[7:0]));
          if (value[bank] && status[bank] && status[bank + 4])
            fail($sformatf("bank %0d both sweeping and in service", bank));
          if (starting[bank] && status[bank] && cycle - write_cycle < SWEEP_CYCLES)
            fail($sformatf("bank %0d in service %0d cycles after enable", bank, cycle - write_cycle));
        end
        if (status[31:8] != 0)
          fail($sformatf("STATUS reads %08h", status));
      end while ((status[3:0] != value || status[7:4] != 0) && reads < 400);
      if (reads >= 400)
        fail($sformatf("banks %04b never in service", value));
    endtask

    task automatic reset_both(int cycles);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      csr_rst_n  = 1'b0;
      wait_cycles(cycles);
      core_rst_n = 1'b1;
      csr_rst_n  = 1'b1;
      wait_cycles(4);
    endtask

    task automatic core_reset_pulse(int cycles);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      wait_cycles(cycles);
      core_rst_n = 1'b1;
    endtask

    // csr_rst_n changes half a core period after a csr_clk edge, so it is seen
    // by exactly the given number of csr_clk edges.
    task automatic csr_reset_pulse(int cycles);
      csr_drive_point();
      csr_rst_n = 1'b0;
      wait_cycles(2 * cycles);
      csr_rst_n = 1'b1;
    endtask

    // Flips bits of one word in the design's macros and in the model alike.
    task automatic inject_word(int bank, int set, int kind, int way, int first, int second = -1);
      bit [255:0] masks [5];
      int         role;
      int         position;
      int         indices [2];
      indices[0] = first;
      indices[1] = second;
      foreach (masks[i])
        masks[i] = '0;
      foreach (indices[i]) begin
        if (indices[i] < 0)
          continue;
        case (kind)
          0:       tag_bit_place(way, indices[i], role, position);
          1:       vector_bit_place(way, indices[i], role, position);
          default: coarse_bit_place(way, indices[i], role, position);
        endcase
        masks[role][position] = ~masks[role][position];
      end
      foreach (masks[i])
        if (masks[i] != 0) begin
          sf_tb_pkg::inject(bank, i, set, masks[i]);
          model.flip(bank, i, set, masks[i]);
        end
    endtask

    localparam int WORD_TAG    = 0;
    localparam int WORD_VECTOR = 1;
    localparam int WORD_COARSE = 2;

    // Lines of one set, filled into ways in order
    task automatic fill_set(int bank, int set, int first_tag, int count, int agent);
      for (int i = 0; i < count; i++)
        send(line(bank, set, first_tag + i), agent, OP_READ_SHARED);
      wait_quiet();
    endtask

    function automatic bit [5:0] random_opcode(int illegal_percent);
      int pick;
      pick = random_range(99);
      if (pick < illegal_percent)
        return (random_range(1)) ? 6'h00 : 6'(random_range(63, 5));
      pick = random_range(99);
      if (pick < 45) return OP_READ_SHARED;
      if (pick < 65) return OP_READ_UNIQUE;
      if (pick < 80) return OP_CLEAN_UNIQUE;
      return OP_CLEAN_EVICT;
    endfunction

    function automatic int random_agent(int illegal_percent);
      if (random_range(99) < illegal_percent)
        return random_range(63, 56);
      return random_range(55);
    endfunction

    // ========================================================================
    // workload: banks in turn, every lookup writing, both readys high
    // ========================================================================

    task automatic test_workload();
      int total;
      int bank;
      int set;
      int tag;
      real rate;
      enable_banks(4'hf);
      total        = 11000;
      window_start = cycle + 600;
      window_end   = window_start + 10000;
      window_accepts = 0;
      for (int i = 0; i < total; i++) begin
        bank = i % 4;
        set  = ((i / 4) * 37 + bank * 64) % 256;
        tag  = random_range(11) + 16 * bank;
        send(line(bank, set, tag), random_range(55), random_opcode(0));
      end
      wait_quiet(40000);
      rate = real'(window_accepts) / 10000.0;
      if (cycle < window_end)
        fail("workload ended before its measuring window");
      $display("FIGURE req_per_cycle %0.4f", rate);
      $display("workload: %0d accepted in 10000 cycles, %0d lookups, %0d evictions", window_accepts,
               model.lookups, model.evictions);
      check_registers("after workload");
    endtask

    // ========================================================================
    // random: random addresses, opcodes and back-pressure
    // ========================================================================

    task automatic test_random();
      longint start_accepts;
      longint start_cycle;
      real    rate;
      int     bank;
      axi_ready_percent = 60;

      // Untracked broadcasts of random lines through full egress queues
      for (int i = 0; i < 1000; i++)
        send_any_id({random_word(), random_word()} & 40'hff_ffff_ffff, random_agent(2), random_opcode(8));
      wait_under_pressure(20000);

      enable_banks(4'hf);

      // Rate with uniformly random addresses
      for (int i = 0; i < 3000; i++)
        send({random_word(), random_word()} & 40'hff_ffff_ffff, random_range(55), random_opcode(0));
      while (send_queue.size() > 2980)
        @(negedge core_clk);
      start_cycle   = cycle;
      start_accepts = accepted_total;
      while (send_queue.size() > 20)
        @(negedge core_clk);
      rate = real'(accepted_total - start_accepts) / real'(cycle - start_cycle);
      $display("FIGURE random_req_per_cycle %0.4f", rate);
      wait_quiet();

      tracked_under_pressure(8, 250);

      // Colliding lines, illegal requests and back-pressure
      valid_percent     = 70;
      rsp_ready_percent = 60;
      snp_ready_percent = 50;
      for (int i = 0; i < 3000; i++) begin
        bank = random_range(3);
        send(line(bank, random_range(3) * 61, random_range(13)), random_agent(2), random_opcode(3));
        if (i % 500 == 250) begin
          rsp_stall = random_range(60, 20);
          snp_stall = random_range(60, 20);
        end
      end
      wait_quiet(40000);
      valid_percent     = 100;
      rsp_ready_percent = 100;
      snp_ready_percent = 100;
      check_registers("after random traffic");
    endtask

    // Waits for the send queue to empty while both egress channels are held
    // in turn for long enough to fill every queue entry, then for quiet.
    task automatic wait_under_pressure(int limit);
      int waited;
      int next_event;
      waited     = 0;
      next_event = 0;
      while ((send_queue.size() != 0 || req_valid) && waited < limit) begin
        @(negedge core_clk);
        waited++;
        next_event--;
        if (next_event <= 0) begin
          case (random_range(2))
            0:       rsp_stall = random_range(40, 12);
            1:       snp_stall = random_range(40, 12);
            default: begin
              rsp_stall = random_range(40, 12);
              snp_stall = random_range(40, 12);
            end
          endcase
          rsp_ready_percent = random_range(100, 40);
          snp_ready_percent = random_range(100, 40);
          next_event = random_range(70, 25);
        end
      end
      rsp_ready_percent = 100;
      snp_ready_percent = 100;
      wait_quiet(limit);
    endtask

    // Random lines of a few sets per bank, with random sharers, victims and
    // stored errors, so the messages that queue up vary in every field
    task automatic tracked_under_pressure(int rounds, int burst);
      int        pool_bank [24];
      int        pool_set  [24];
      int        pool_tags [24][6];
      int        pick;
      int        tag_index;
      int        way;
      int        first;
      int        second;
      foreach (pool_bank[p]) begin
        pool_bank[p] = p % 4;
        pool_set[p]  = random_range(255);
        foreach (pool_tags[p][t])
          pool_tags[p][t] = random_word();
      end
      foreach (pool_bank[p])
        foreach (pool_tags[p][t]) begin
          send_any_id(line(pool_bank[p], pool_set[p], pool_tags[p][t]), random_range(55), OP_READ_SHARED);
          send_any_id(line(pool_bank[p], pool_set[p], pool_tags[p][t]), random_range(55), OP_READ_SHARED);
        end
      wait_quiet();

      for (int round = 0; round < rounds; round++) begin
        // Stored errors, met by the next lookups of the set. Vector and
        // coarse errors go to a way that holds a line of the pool, since
        // only the selected way is checked.
        foreach (pool_bank[p]) begin
          if (random_range(1))
            inject_word(pool_bank[p], pool_set[p], WORD_TAG, random_range(7), random_range(38));
          way = model.way_of(line(pool_bank[p], pool_set[p], pool_tags[p][random_range(5)]));
          if (way < 0)
            way = random_range(7);
          case (random_range(9))
            0, 1, 2: inject_word(pool_bank[p], pool_set[p], WORD_VECTOR, way, random_range(63));
            3, 4, 5: begin
              first = random_range(63);
              do second = random_range(63); while (second == first);
              inject_word(pool_bank[p], pool_set[p], WORD_VECTOR, way, first, second);
            end
            6, 7, 8: inject_word(pool_bank[p], pool_set[p], WORD_COARSE, way, random_range(7));
            default: ;
          endcase
          if (round == 1 && p < 2)
            inject_word(pool_bank[p], pool_set[p], WORD_TAG, random_range(7), 3, 36);
        end

        for (int i = 0; i < burst; i++) begin
          pick      = random_range(23);
          tag_index = random_range(5);
          if (random_range(9) >= 7)
            pool_tags[pick][tag_index] = random_word();
          send_any_id(line(pool_bank[pick], pool_set[pick], pool_tags[pick][tag_index]), random_agent(1),
                      random_opcode(4));
        end
        wait_under_pressure(20000);
      end
      clear_registers();
    endtask

    // ========================================================================
    // latency: isolated requests through every bank
    // ========================================================================

    task automatic test_latency();
      bit [39:0] address;
      measure_latency = 1'b1;

      // Disabled banks answer untracked with a broadcast
      for (int bank = 0; bank < 4; bank++) begin
        isolated(line(bank, 5, 100), 3, OP_READ_SHARED);
        isolated(line(bank, 5, 101), 4, OP_READ_UNIQUE);
      end
      enable_banks(4'hf);

      for (int bank = 0; bank < 4; bank++) begin
        address = line(bank, 17 + bank, 200);
        isolated(address, 1, OP_READ_SHARED);
        isolated(address, 2, OP_READ_SHARED);
        isolated(address, 3, OP_READ_UNIQUE);
        isolated(address, 4, OP_CLEAN_UNIQUE);
        for (int way = 1; way < 8; way++)
          isolated(line(bank, 17 + bank, 200 + way), 5, OP_READ_SHARED);
        isolated(line(bank, 17 + bank, 300), 6, OP_READ_SHARED);
        inject_word(bank, 17 + bank, WORD_VECTOR, 2, 3, 9);
        isolated(line(bank, 17 + bank, 202), 7, OP_READ_UNIQUE);
        inject_word(bank, 17 + bank, WORD_TAG, 7, 30);
        isolated(line(bank, 17 + bank, 203), 8, OP_READ_SHARED);
      end
      measure_latency = 1'b0;
      $display("FIGURE snoop_latency_cycles %0d", max_snoop_latency);
      $display("latency: %0d snoops measured", latency_samples);
      if (latency_samples < 30)
        fail($sformatf("only %0d snoop latencies measured", latency_samples));
      if (max_snoop_latency > LATENCY_LIMIT)
        fail($sformatf("request-to-snoop latency %0d cycles exceeds %0d", max_snoop_latency, LATENCY_LIMIT));
      clear_registers();
      check_registers("after latency");
    endtask

    // ========================================================================
    // opcodes: every opcode hit and miss, victims, illegal requests
    // ========================================================================

    task automatic test_opcodes();
      bit [39:0] x;
      bit [39:0] y;
      bit [39:0] z;
      enable_banks(4'h7);

      for (int bank = 0; bank < 3; bank++) begin
        x = line(bank, 40, 7);
        y = line(bank, 40, 8);
        z = line(bank, 40, 9);

        // Hits and misses on one line
        isolated(x, 5, OP_READ_SHARED);
        isolated(x, 5, OP_READ_SHARED);
        isolated(x, 9, OP_READ_SHARED);
        isolated(x, 12, OP_READ_UNIQUE);
        isolated(x, 12, OP_CLEAN_UNIQUE);
        isolated(x, 20, OP_CLEAN_UNIQUE);
        isolated(x, 33, OP_CLEAN_EVICT);
        isolated(x, 20, OP_CLEAN_EVICT);
        isolated(x, 20, OP_CLEAN_EVICT);
        isolated(y, 0, OP_READ_UNIQUE);
        isolated(z, 55, OP_CLEAN_UNIQUE);
        isolated(x, 55, OP_READ_SHARED);
        isolated(x, 0, OP_READ_SHARED);
        isolated(x, 54, OP_CLEAN_EVICT);
        isolated(x, 0, OP_READ_UNIQUE);

        // Fill the set, then evict with every allocating opcode
        fill_set(bank, 40, 20, 5, 30);
        isolated(line(bank, 40, 50), 1, OP_READ_SHARED);
        isolated(line(bank, 40, 51), 55, OP_READ_UNIQUE);
        isolated(line(bank, 40, 52), 30, OP_CLEAN_UNIQUE);
        isolated(line(bank, 40, 53), 31, OP_CLEAN_EVICT);
        isolated(line(bank, 40, 20), 30, OP_READ_SHARED);
        isolated(line(bank, 40, 54), 30, OP_READ_SHARED);

        // Illegal opcodes and agents
        isolated(line(bank, 41, 1), 3, 6'h00);
        isolated(line(bank, 41, 1), 3, 6'h05);
        isolated(line(bank, 41, 1), 3, 6'h3f);
        isolated(line(bank, 41, 1), 56, OP_READ_SHARED);
        isolated(line(bank, 41, 1), 63, OP_READ_UNIQUE);
        isolated(line(bank, 41, 1), 3, OP_CLEAN_EVICT);
        isolated(line(bank, 41, 1), 4, OP_READ_SHARED);
      end

      // Disabled bank
      isolated(line(3, 40, 7), 5, OP_READ_SHARED);
      isolated(line(3, 40, 7), 6, OP_READ_UNIQUE);
      isolated(line(3, 40, 7), 7, OP_CLEAN_UNIQUE);
      isolated(line(3, 40, 7), 8, OP_CLEAN_EVICT);
      isolated(line(3, 40, 7), 8, 6'h07);
      isolated(line(3, 40, 7), 60, OP_READ_SHARED);

      // Every opcode back to back in every bank
      for (int i = 0; i < 64; i++)
        send(line(i % 4, 90 + i % 3, i % 5), random_agent(5), random_opcode(8));
      wait_quiet();
      check_registers("after opcodes");
    endtask

    // ========================================================================
    // hazards: same line, same set, same bank, full queues, back-pressure
    // ========================================================================

    task automatic test_hazards();
      bit [39:0] x;
      longint    accepted_before;
      longint    accepted;
      enable_banks(4'hf);

      // Same line back to back
      x = line(1, 12, 3);
      send(x, 1, OP_READ_SHARED);
      send(x, 2, OP_READ_SHARED);
      send(x, 3, OP_READ_UNIQUE);
      send(x, 4, OP_READ_SHARED);
      send(x, 3, OP_CLEAN_EVICT);
      send(x, 4, OP_CLEAN_EVICT);
      send(x, 5, OP_CLEAN_UNIQUE);
      send(x, 6, OP_READ_SHARED);
      wait_quiet();

      // Same set back to back, with evictions
      for (int i = 0; i < 14; i++)
        send(line(2, 77, 40 + i), i, (i % 3 == 0) ? OP_READ_UNIQUE : OP_READ_SHARED);
      for (int i = 0; i < 14; i++)
        send(line(2, 77, 40 + i), 20 + i, OP_READ_SHARED);
      wait_quiet();

      // Same bank back to back, different sets
      for (int i = 0; i < 24; i++)
        send(line(0, i, 5), i, OP_READ_SHARED);
      for (int i = 0; i < 24; i++)
        send(line(0, i, 5), 30 + i % 20, OP_READ_UNIQUE);
      wait_quiet();

      // Two sets alternating in two banks
      for (int i = 0; i < 32; i++)
        send(line(i % 2 == 0 ? 3 : 1, 200, i % 10), i % 7, random_opcode(0));
      wait_quiet();

      // One set of one bank: the bank queue fills behind the held head
      for (int i = 0; i < 30; i++)
        send(line(3, 9, i % 11), i, random_opcode(0));
      wait_quiet();

      // Full bank queue during a sweep: eight requests enter, then all wait
      csr_write(REG_CONTROL, 32'h7);
      wait_quiet();
      csr_write(REG_CONTROL, 32'hf);
      accepted_before = accepted_total;
      for (int i = 0; i < 12; i++)
        send(line(3, 100 + i, 1), i, OP_READ_SHARED);
      wait_cycles(150);
      accepted = accepted_total - accepted_before;
      if (accepted != 8)
        fail($sformatf("%0d requests accepted into a sweeping bank, expected 8", accepted));
      enable_banks(4'hf);
      wait_quiet();

      // Long response back-pressure
      rsp_stall = 400;
      accepted_before = accepted_total;
      for (int i = 0; i < 40; i++)
        send(line(i % 4, 150 + i / 4, 2), i, OP_READ_SHARED);
      wait_cycles(300);
      accepted = accepted_total - accepted_before;
      $display("hazards: %0d requests accepted while responses were held", accepted);
      if (accepted < 4 || accepted > 12)
        fail($sformatf("%0d requests accepted while responses were held", accepted));
      wait_quiet();

      // Long snoop back-pressure on requests that all snoop
      snp_stall = 400;
      accepted_before = accepted_total;
      for (int i = 0; i < 40; i++)
        send(line(i % 4, 150 + i / 4, 2), 50, OP_READ_UNIQUE);
      wait_cycles(300);
      accepted = accepted_total - accepted_before;
      $display("hazards: %0d snooping requests accepted while snoops were held", accepted);
      if (accepted < 4 || accepted > 12)
        fail($sformatf("%0d snooping requests accepted while snoops were held", accepted));
      wait_quiet();

      // Snoops held while non-snooping requests go through
      snp_stall = 300;
      for (int i = 0; i < 40; i++)
        send(line(i % 4, 210 + i / 4, 2), 51, OP_READ_SHARED);
      wait_quiet();

      // Both held, then released in pieces
      rsp_stall = 200;
      snp_stall = 250;
      for (int i = 0; i < 60; i++)
        send(line(i % 4, 150 + (i / 4) % 10, 2), i % 56, random_opcode(0));
      wait_quiet();

      // Random toggling
      rsp_ready_percent = 30;
      snp_ready_percent = 30;
      for (int i = 0; i < 300; i++)
        send(line(random_range(3), random_range(7), random_range(9)), random_range(55), random_opcode(2));
      wait_quiet(20000);
      rsp_ready_percent = 100;
      snp_ready_percent = 100;
      check_registers("after hazards");
    endtask

    // ========================================================================
    // errors: injected SRAM errors, error log and counters
    // ========================================================================

    task automatic expect_log(bit valid, bit overflow, bit [2:0] code, int way, int set, int bank, string what);
      bit [31:0] expected;
      expected = valid ? {14'b0, bank[1:0], set[7:0], way[2:0], code, overflow, 1'b1} : {30'b0, overflow, 1'b0};
      if (expected !== model.error_log_value())
        fail($sformatf("%0s: model log %08h differs from the intended %08h", what, model.error_log_value(), expected));
      csr_expect(REG_ERROR_LOG, expected, what);
    endtask

    task automatic test_errors();
      bit [39:0] x;
      bit [39:0] y;
      int        way;
      enable_banks(4'hf);

      // Single tag error in the hit way, corrected and written back
      fill_set(0, 10, 1, 3, 4);
      x = line(0, 10, 3);
      inject_word(0, 10, WORD_TAG, 2, 5);
      isolated(x, 9, OP_READ_SHARED);
      expect_log(1, 0, ERROR_TAG_CORRECTED, 2, 10, 0, "tag corrected in the hit way");
      isolated(x, 10, OP_READ_SHARED);
      expect_log(1, 0, ERROR_TAG_CORRECTED, 2, 10, 0, "tag corrected once");
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
      expect_log(0, 0, 0, 0, 0, 0, "log cleared");

      // Single errors in unselected ways, on a check bit and on a valid bit
      inject_word(0, 10, WORD_TAG, 0, 38);
      inject_word(0, 10, WORD_TAG, 7, 30);
      isolated(x, 11, OP_READ_SHARED);
      expect_log(1, 1, ERROR_TAG_CORRECTED, 0, 10, 0, "two tag errors in one lookup");
      isolated(line(0, 10, 9), 12, OP_READ_SHARED);
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Unused bits of tag B are ignored
      sf_tb_pkg::inject(0, ROLE_TAG_B, 10, 256'hff << 56);
      model.flip(0, ROLE_TAG_B, 10, 256'hff << 56);
      isolated(x, 13, OP_READ_SHARED);
      expect_log(0, 0, 0, 0, 0, 0, "unused tag B bits");

      // Vector single error in the hit way
      fill_set(1, 20, 1, 6, 3);
      x = line(1, 20, 2);
      inject_word(1, 20, WORD_VECTOR, 1, 17);
      isolated(x, 40, OP_READ_SHARED);
      expect_log(1, 0, ERROR_VECTOR_CORRECTED, 1, 20, 1, "vector corrected");
      isolated(x, 41, OP_READ_UNIQUE);
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Error in an unselected way is logged only when that way is selected
      inject_word(1, 20, WORD_VECTOR, 4, 60);
      isolated(x, 42, OP_READ_SHARED);
      isolated(line(1, 20, 1), 43, OP_READ_SHARED);
      expect_log(0, 0, 0, 0, 0, 0, "unselected vector error not logged");
      isolated(line(1, 20, 5), 44, OP_READ_SHARED);
      expect_log(1, 0, ERROR_VECTOR_CORRECTED, 4, 20, 1, "vector error logged when selected");
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Uncorrectable vector rebuilt from the coarse copy
      x = line(1, 21, 9);
      isolated(x, 3, OP_READ_SHARED);
      isolated(x, 17, OP_READ_SHARED);
      inject_word(1, 21, WORD_VECTOR, 0, 2, 40);
      isolated(x, 40, OP_READ_SHARED);
      expect_log(1, 0, ERROR_VECTOR_UNCORRECTABLE, 0, 21, 1, "vector uncorrectable");
      isolated(x, 41, OP_READ_SHARED);
      isolated(x, 19, OP_CLEAN_EVICT);
      isolated(x, 2, OP_READ_UNIQUE);
      isolated(x, 9, OP_READ_SHARED);
      csr_expect(REG_COARSE_COUNT, 32'd1, "one fallback counted");
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Bad coarse parity alone
      inject_word(1, 21, WORD_COARSE, 0, 7);
      isolated(x, 11, OP_READ_SHARED);
      expect_log(1, 0, ERROR_COARSE_PARITY, 0, 21, 1, "coarse parity");
      isolated(x, 12, OP_READ_SHARED);
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Double failure: every region stored, broadcast snoop
      inject_word(1, 21, WORD_VECTOR, 0, 0, 63);
      inject_word(1, 21, WORD_COARSE, 0, 3);
      isolated(x, 7, OP_READ_SHARED);
      expect_log(1, 1, ERROR_VECTOR_UNCORRECTABLE, 0, 21, 1, "double failure");
      isolated(x, 8, OP_READ_SHARED);
      isolated(x, 8, OP_CLEAN_EVICT);
      isolated(x, 8, OP_READ_UNIQUE);
      isolated(x, 9, OP_READ_SHARED);
      csr_expect(REG_COARSE_COUNT, 32'd2, "two fallbacks counted");
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Double failure on a hit made exact by the request
      inject_word(1, 21, WORD_VECTOR, 0, 10, 11);
      inject_word(1, 21, WORD_COARSE, 0, 0);
      isolated(x, 30, OP_CLEAN_UNIQUE);
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Victim with an uncorrectable vector, then with bad parity as well
      fill_set(2, 30, 1, 8, 13);
      isolated(line(2, 30, 1), 22, OP_READ_SHARED);
      inject_word(2, 30, WORD_VECTOR, 0, 4, 5);
      isolated(line(2, 30, 20), 13, OP_READ_SHARED);
      expect_log(1, 0, ERROR_VECTOR_UNCORRECTABLE, 0, 30, 2, "victim vector uncorrectable");
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
      inject_word(2, 30, WORD_VECTOR, 1, 50, 51);
      inject_word(2, 30, WORD_COARSE, 1, 1);
      isolated(line(2, 30, 21), 13, OP_READ_SHARED);
      expect_log(1, 1, ERROR_VECTOR_UNCORRECTABLE, 1, 30, 2, "victim double failure");
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Several errors in one lookup: priority and overflow
      fill_set(3, 40, 1, 4, 2);
      inject_word(3, 40, WORD_VECTOR, 1, 33);
      inject_word(3, 40, WORD_TAG, 3, 12);
      inject_word(3, 40, WORD_COARSE, 1, 6);
      isolated(line(3, 40, 2), 6, OP_READ_SHARED);
      expect_log(1, 1, ERROR_COARSE_PARITY, 1, 40, 3, "priority of coarse parity");
      isolated(line(3, 40, 3), 6, OP_READ_SHARED);
      expect_log(1, 1, ERROR_COARSE_PARITY, 1, 40, 3, "overflow kept");
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Uncorrectable tag: the set is poisoned until the bank sweeps again
      fill_set(2, 60, 1, 3, 3);
      x = line(2, 60, 3);
      isolated(x, 7, OP_READ_SHARED);
      inject_word(2, 60, WORD_TAG, 2, 0, 1);
      isolated(x, 9, OP_READ_SHARED);
      expect_log(1, 0, ERROR_TAG_UNCORRECTABLE, 2, 60, 2, "tag uncorrectable");
      isolated(x, 11, OP_READ_UNIQUE);
      isolated(x, 3, OP_CLEAN_EVICT);
      isolated(line(2, 60, 1), 12, OP_READ_SHARED);
      isolated(line(2, 60, 40), 12, OP_READ_SHARED);
      isolated(line(2, 60, 40), 12, OP_READ_SHARED);
      isolated(line(2, 60, 41), 12, OP_CLEAN_EVICT);
      expect_log(1, 1, ERROR_TAG_UNCORRECTABLE, 2, 60, 2, "tag uncorrectable overflow");
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Uncorrectable across the two tag macros
      fill_set(2, 61, 1, 8, 5);
      inject_word(2, 61, WORD_TAG, 6, 21, 22);
      isolated(line(2, 61, 7), 6, OP_READ_SHARED);
      isolated(line(2, 61, 30), 6, OP_READ_UNIQUE);
      expect_log(1, 1, ERROR_TAG_UNCORRECTABLE, 6, 61, 2, "tag uncorrectable across macros");
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // The sweep clears the poison
      csr_write(REG_CONTROL, 32'hb);
      wait_quiet();
      enable_banks(4'hf);
      isolated(x, 9, OP_READ_SHARED);
      isolated(line(2, 61, 30), 6, OP_READ_UNIQUE);
      expect_log(0, 0, 0, 0, 0, 0, "no error after the sweep");

      // Counters clear on write
      check_registers("before counter clears");
      csr_write(REG_COARSE_COUNT, 32'h0);
      csr_write(REG_BROADCAST_COUNT, 32'h0);
      check_registers("after counter clears");

      tag_single_errors();
      tag_fatal_in_every_way();
      coarse_in_every_bank();
      test_clear_race();
      duplicate_tags_in_every_bank();
      check_registers("after errors");
    endtask

    // Single errors on every bit of the tag words, data and check bits, in
    // every way of every bank. Each lookup has an error in all eight ways at
    // different bits. Then check bits in one way at a time.
    task automatic tag_single_errors();
      int set;
      for (int bank = 0; bank < 4; bank++) begin
        set = 100 + bank;
        fill_set(bank, set, 1, 8, 3 + bank);
        for (int position = 0; position < 39; position++) begin
          for (int way = 0; way < 8; way++)
            inject_word(bank, set, WORD_TAG, way, (position + 5 * way) % 39);
          isolated(line(bank, set, 1 + (position + bank) % 8), 10 + position % 40, OP_READ_SHARED);
          expect_log(1, 1, ERROR_TAG_CORRECTED, 0, set, bank, "tag errors in every way");
          csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
        end
        for (int way = 0; way < 8; way++) begin
          inject_word(bank, set, WORD_TAG, way, 32 + (way + bank) % 7);
          isolated(line(bank, set, 1 + (way + 3) % 8), 20 + way, OP_READ_UNIQUE);
          expect_log(1, 0, ERROR_TAG_CORRECTED, way, set, bank, "check bit error in one way");
          csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
        end
      end
    endtask

    // A double-bit error in each way of each bank, in a full set of its own;
    // misses are then untracked and hits on the other ways go on as usual.
    task automatic tag_fatal_in_every_way();
      int set;
      int first;
      int second;
      int other;
      for (int bank = 0; bank < 4; bank++)
        for (int way = 0; way < 8; way++)
          for (int tag = 1; tag <= 8; tag++)
            send(line(bank, 120 + 8 * bank + way, tag), (tag * 7 + way) % 56, OP_READ_SHARED);
      wait_quiet();

      for (int bank = 0; bank < 4; bank++)
        for (int way = 0; way < 8; way++) begin
          set   = 120 + 8 * bank + way;
          first = random_range(38);
          do second = random_range(38); while (second == first);
          if (way == 6) begin
            first  = random_range(21);
            second = random_range(38, 22);
          end
          inject_word(bank, set, WORD_TAG, way, first, second);
        end

      for (int bank = 0; bank < 4; bank++)
        for (int way = 0; way < 8; way++) begin
          set   = 120 + 8 * bank + way;
          other = (way + 1 + random_range(6)) % 8;
          send(line(bank, set, 40), 9, OP_READ_SHARED);
          send(line(bank, set, 1 + other), 11, OP_READ_SHARED);
          send(line(bank, set, 1 + way), 12, OP_READ_UNIQUE);
          send(line(bank, set, 41), 13, OP_CLEAN_EVICT);
          send(line(bank, set, 1 + other), 14, OP_CLEAN_UNIQUE);
          send(line(bank, set, 40), 15, OP_READ_SHARED);
        end
      wait_quiet();
      expect_log(1, 1, ERROR_TAG_UNCORRECTABLE, 0, 120, 0, "uncorrectable tag in every way");
      clear_registers();
    endtask

    // Coarse entries made by fallback in two ways of every bank, then hit
    // with every opcode, and one of them evicted while still coarse
    task automatic coarse_in_every_bank();
      int        set;
      int        ways [2];
      int        first;
      int        second;
      int        misses;
      bit [39:0] x;
      for (int bank = 0; bank < 4; bank++) begin
        set = 160 + bank;
        for (int tag = 1; tag <= 8; tag++) begin
          send(line(bank, set, tag), (tag * 9 + bank) % 56, OP_READ_SHARED);
          send(line(bank, set, tag), (tag * 9 + bank + 20) % 56, OP_READ_SHARED);
        end
        wait_quiet();
        ways[0] = bank;
        ways[1] = 7 - bank;
        foreach (ways[i]) begin
          first = random_range(63);
          do second = random_range(63); while (second == first);
          inject_word(bank, set, WORD_VECTOR, ways[i], first, second);
        end

        x = line(bank, set, 1 + ways[0]);
        send(x, 30, OP_READ_SHARED);
        send(x, 47, OP_READ_SHARED);
        send(x, 2, OP_CLEAN_EVICT);
        send(x, 55, OP_READ_SHARED);
        send(x, 33, OP_READ_UNIQUE);
        send(x, 5, OP_READ_SHARED);
        send(x, 33, OP_CLEAN_EVICT);
        x = line(bank, set, 1 + ways[1]);
        send(x, 17, OP_READ_SHARED);
        send(x, 17, OP_CLEAN_EVICT);
        send(x, 40, OP_READ_SHARED);
        send(x, 0, OP_CLEAN_UNIQUE);
        send(x, 50, OP_READ_SHARED);
        wait_quiet();

        // Make way ways[1] coarse again and evict it
        first = random_range(55);
        inject_word(bank, set, WORD_VECTOR, ways[1], first, 63);
        isolated(x, 8, OP_READ_SHARED);
        misses = (ways[1] - model.victim_pointer[bank] + 8) % 8 + 1;
        for (int i = 0; i < misses; i++)
          send(line(bank, set, 30 + i), 20 + i, OP_READ_SHARED);
        wait_quiet();
      end
      csr_expect(REG_COARSE_COUNT, model.coarse_count, "fallbacks in every bank");
      clear_registers();
    endtask

    // Turns the stored word of way higher into an exact copy of the word of
    // way lower, flipping only the bits that differ.
    task automatic copy_tag_word(int bank, int set, int lower, int higher);
      bit [255:0] masks [5];
      bit [38:0]  difference;
      int         role;
      int         position;
      foreach (masks[i])
        masks[i] = '0;
      difference = model.tag_word(bank, set, lower) ^ model.tag_word(bank, set, higher);
      for (int index = 0; index < 39; index++)
        if (difference[index]) begin
          tag_bit_place(higher, index, role, position);
          masks[role][position] = ~masks[role][position];
        end
      foreach (masks[i])
        if (masks[i] != 0) begin
          sf_tb_pkg::inject(bank, i, set, masks[i]);
          model.flip(bank, i, set, masks[i]);
        end
    endtask

    // Two valid ways of a set holding one tag, as a corrupted row can. Every
    // way has its own sharer, so a request served by the wrong way or by both
    // shows in the snoop mask as well as in the way field.
    task automatic duplicate_tags_in_every_bank();
      int        pairs [3][2];
      int        set;
      int        lower;
      int        higher;
      int        status;
      bit [31:0] data;
      bit [39:0] x;
      for (int bank = 0; bank < 4; bank++) begin
        pairs = '{'{bank, 7}, '{6, 7}, '{bank, 6}};
        foreach (pairs[p]) begin
          set    = 200 + p;
          lower  = pairs[p][0];
          higher = pairs[p][1];
          for (int way = 0; way < 8; way++)
            send(line(bank, set, 1 + way), 7 * way + bank, OP_READ_SHARED);
          wait_quiet();
          x = line(bank, set, 1 + lower);
          if (model.way_of(x) != lower || !model.way_valid(bank, set, higher))
            fail($sformatf("bank %0d set %0d not filled in way order", bank, set));

          copy_tag_word(bank, set, lower, higher);
          data = model.tag_data(bank, set, higher, status);
          if (status != 0 || !data[30] || data[29:0] != x[39:10])
            fail($sformatf("bank %0d set %0d way %0d holds no clean copy of way %0d",
                           bank, set, higher, lower));

          isolated(x, 55, OP_READ_SHARED);
          isolated(x, 55, OP_CLEAN_EVICT);
          isolated(x, 54, OP_READ_UNIQUE);
        end
      end
      expect_log(0, 0, 0, 0, 0, 0, "clean duplicate tags");
    endtask

    // A clear of the error log meets a new error near the same core cycle, in
    // both csr_clk phases. Before the switch the error is erased with the
    // older one; from the switch on it is kept with no overflow.
    task automatic test_clear_race();
      bit [39:0] x;
      bit [39:0] y;
      bit [31:0] value;
      bit [31:0] kept;
      int        outcome [int];
      int        switches;
      int        last;
      longint    base;
      x = line(0, 50, 1);
      y = line(1, 60, 1);
      isolated(x, 1, OP_READ_SHARED);
      isolated(y, 1, OP_READ_SHARED);
      kept = {14'b0, 2'd0, 8'd50, 3'd0, ERROR_VECTOR_CORRECTED, 1'b0, 1'b1};
      for (int offset = -8; offset <= 12; offset++) begin
        csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
        inject_word(1, 60, WORD_TAG, 0, 3);
        isolated(y, 2, OP_READ_SHARED);
        inject_word(0, 50, WORD_VECTOR, 0, 20 + (offset & 15));
        fork
          begin
            if (offset < 0)
              wait_cycles(-offset);
            csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
          end
          begin
            if (offset > 0)
              wait_cycles(offset);
            @(negedge core_clk);
            send(x, 2, OP_READ_SHARED);
          end
        join
        wait_quiet();
        csr_read(REG_ERROR_LOG, value);
        if (value == 0)
          outcome[offset] = 0;
        else if (value == kept)
          outcome[offset] = 1;
        else begin
          outcome[offset] = 2;
          fail($sformatf("clear race offset %0d: log reads %08h, expected 0 or %08h", offset, value, kept));
        end
        model.log_valid    = value[0];
        model.log_overflow = value[1];
        model.log_code     = value[4:2];
        model.log_way      = value[7:5];
        model.log_set      = value[15:8];
        model.log_bank     = value[17:16];
      end
      switches = 0;
      last     = 0;
      for (int offset = -8; offset <= 12; offset++) begin
        if (outcome[offset] != last)
          switches++;
        last = outcome[offset];
      end
      if (outcome[-8] != 0 || outcome[12] != 1 || switches != 1) begin
        string text;
        text = "";
        for (int offset = -8; offset <= 12; offset++)
          text = {text, $sformatf(" %0d:%0d", offset, outcome[offset])};
        fail($sformatf("clear race outcomes by offset (0 erased, 1 kept):%0s", text));
      end
      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);

      // Counter cleared while a broadcast is counted in every cycle
      for (int phase = 0; phase < 2; phase++) begin
        bit [31:0] count;
        csr_write(REG_CONTROL, 32'h7);
        wait_quiet();
        for (int i = 0; i < 60; i++)
          send(line(3, i, 3), 5, OP_READ_SHARED);
        wait_cycles(20 + phase);
        csr_write(REG_BROADCAST_COUNT, 32'h0);
        wait_quiet();
        csr_read(REG_BROADCAST_COUNT, count);
        if (count == 0 || count >= 60)
          fail($sformatf("broadcast count %0d after a clear in mid-stream", count));
        model.broadcast_count = count;
        enable_banks(4'hf);
      end
    endtask

    // ========================================================================
    // enables: enable and disable under traffic, sweeps
    // ========================================================================

    task automatic background_traffic(bit [3:0] banks, int count);
      int bank;
      for (int i = 0; i < count; i++) begin
        do bank = random_range(3); while (!banks[bank]);
        send(line(bank, random_range(255), random_range(20)), random_range(55), random_opcode(2));
      end
    endtask

    task automatic test_enables();
      bit [31:0] status;
      bit [39:0] x;

      // Untracked traffic while every bank is disabled
      background_traffic(4'hf, 100);
      wait_quiet();

      // Bank 0 enabled under traffic to the others
      background_traffic(4'he, 200);
      csr_write(REG_CONTROL, 32'h1);
      csr_read(REG_STATUS, status);
      if (status[7:0] != 8'h10)
        fail($sformatf("STATUS %02h right after enabling bank 0", status[7:0]));
      x = line(0, 33, 4);
      send(x, 4, OP_READ_SHARED);
      send(line(0, 34, 4), 5, OP_READ_UNIQUE);
      enable_banks(4'h1);
      wait_quiet();
      isolated(x, 6, OP_READ_UNIQUE);

      // The other banks, one at a time
      for (int bank = 1; bank < 4; bank++) begin
        background_traffic(4'hf & ~(4'h1 << bank), 150);
        enable_banks(model.control | (4'h1 << bank));
        x = line(bank, 33, 4);
        send(x, 4, OP_READ_SHARED);
        wait_quiet();
        isolated(x, 7, OP_READ_UNIQUE);
      end

      // Disable under traffic to the same bank
      x = line(1, 70, 2);
      isolated(x, 9, OP_READ_SHARED);
      background_traffic(4'hf, 300);
      wait_cycles(40);
      csr_write(REG_CONTROL, 32'hd);
      background_traffic(4'hf, 100);
      wait_quiet();
      isolated(x, 10, OP_READ_UNIQUE);
      enable_banks(4'hf);
      isolated(x, 11, OP_READ_UNIQUE);

      // Disable while sweeping: waiting requests are answered untracked
      csr_write(REG_CONTROL, 32'h7);
      wait_quiet();
      csr_write(REG_CONTROL, 32'hf);
      for (int i = 0; i < 6; i++)
        send(line(3, 80 + i, 1), i, OP_READ_SHARED);
      wait_cycles(30);
      csr_write(REG_CONTROL, 32'h7);
      wait_quiet();
      enable_banks(4'hf);

      // Enable and disable in one write, and a write without strobe 0
      csr_write(REG_CONTROL, 32'h7);
      wait_quiet();
      background_traffic(4'h7, 100);
      csr_write(REG_CONTROL, 32'ha, 4'hf);
      background_traffic(4'h2, 50);
      wait_quiet();
      enable_banks(4'ha);
      csr_write(REG_CONTROL, 32'hf, 4'he);
      csr_expect(REG_CONTROL, 32'ha, "CTRL written without strobe 0");
      enable_banks(4'hf);
      background_traffic(4'hf, 200);
      wait_quiet();

      // Requests at the edges around the action of a CTRL write
      control_write_edges();

      // Write to STATUS is ignored, and a write and a read presented together
      csr_write(REG_STATUS, 32'hff);
      csr_expect(REG_STATUS, 32'hf, "STATUS after a write to it");
      write_and_read_together(4'hf);
      csr_expect(REG_STATUS, 32'hf, "STATUS after a write and read together");

      // Unmapped registers
      csr_expect(12'h014, 32'h0, "unmapped register");
      csr_expect(12'hffc, 32'h0, "unmapped register");
      csr_write(12'h020, 32'hffff_ffff);
      csr_expect(REG_CONTROL, 32'hf, "after an unmapped write");
      check_registers("after enables");
    endtask

    // Lowest set of a bank with no valid way
    function automatic int empty_set(int bank);
      for (int set = 0; set < 256; set++)
        if (model.valid_ways(bank, set) == 0)
          return set;
      return 0;
    endfunction

    function automatic bit [63:0] watch_request(bit [39:0] address, int agent, bit [5:0] opcode);
      bit [63:0] request;
      request         = build(address, agent, opcode);
      watch_id        = request[63:52];
      watch_accepted  = -1;
      watch_answered  = -1;
      watch_responses = 0;
      watch_snoops    = 0;
      watch_on        = 1'b1;
      return request;
    endfunction

    task automatic watched(bit [39:0] address, int agent, bit [5:0] opcode, output bit [63:0] request);
      wait_quiet();
      request = watch_request(address, agent, opcode);
      send_queue.push_back(request);
      wait_quiet();
    endtask

    // Compares the messages of the followed request with one outcome, field
    // by field. A snoop type of 0 stands for no snoop.
    function automatic void expect_watched(string what, bit [63:0] request, bit [2:0] status, bit [2:0] kind,
                                           bit [55:0] mask, bit broadcast);
      response_t r;
      snoop_t    s;
      watch_on = 1'b0;
      if (watch_responses != 1) begin
        fail($sformatf("%0s: %0d responses to ID %03h, expected 1", what, watch_responses, request[63:52]));
        return;
      end
      r = unpack_response(watch_response);
      $display("enables: %0s, response %0s", what, response_text(watch_response));
      if (r.status != status)
        fail($sformatf("%0s: status %0s, expected %0s (%0s)", what, status_name(r.status), status_name(status),
                       response_text(watch_response)));
      if (r.snoop_sent != (kind != 0) || r.broadcast != broadcast || r.victim_valid)
        fail($sformatf("%0s: response with snoop_sent %0b, broadcast %0b and victim_valid %0b, expected %0b, %0b and 0",
                       what, r.snoop_sent, r.broadcast, r.victim_valid, kind != 0, broadcast));
      if (watch_snoops != int'(kind != 0))
        fail($sformatf("%0s: %0d snoops, expected %0d", what, watch_snoops, kind != 0));
      else if (kind != 0) begin
        s = unpack_snoop(watch_snoop);
        if (s.kind != kind || s.mask != mask || s.broadcast != broadcast || s.coarse || s.address != request[39:0])
          fail($sformatf("%0s: snoop %0s, expected type %03b to mask %014h with broadcast %0b", what,
                         snoop_text(watch_snoop), kind, mask, broadcast));
      end
    endfunction

    // Writes CTRL and sends one request so that it is accepted at the write's
    // handshake edge (offset 0) or at the edge after it (offset 1). The write
    // acts at the edge after its handshake. The request of offset 0 issues
    // from the empty bank queue at that edge and sees the old enable, the
    // one of offset 1 issues an edge later and sees the new one. The model
    // takes the new value between the two.
    task automatic write_meets_request(bit [3:0] value, int offset, bit [39:0] address, int agent,
                                       bit [5:0] opcode, string what, output bit [63:0] request);
      bit [1:0] response;
      bit       completed;
      longint   handshake;
      int       waited;
      wait_quiet();
      request   = watch_request(address, agent, opcode);
      handshake = -1;
      fork
        axi_write(REG_CONTROL, {28'b0, value}, 4'h1, response, completed);
        begin
          // The readys change only at csr_clk edges, so readys seen high
          // after one edge complete the write at the next, two core edges on.
          // A request queued now is driven at the next falling edge.
          waited = 0;
          do begin
            @(posedge csr_clk);
            @(negedge core_clk);
            #(period_ns / 10.0);
            waited++;
          end while (!(pin_s_axi_awvalid && pin_s_axi_wvalid && s_axi_awready && s_axi_wready) && waited < 100);
          if (waited < 100) begin
            handshake = cycle + 2;
            if (offset == 1) begin
              @(negedge core_clk);
              #(period_ns / 10.0);
            end
            send_queue.push_back(request);
            if (offset == 1)
              model.write_control(value);
          end
        end
      join
      if (!completed || response !== RESP_OKAY)
        fail($sformatf("%0s: CTRL write completed %0b, answered %02b", what, completed, response));
      wait_quiet();
      if (offset == 0 || handshake < 0)
        model.write_control(value);

      // The placement is checked, since the outcome means nothing without it
      if (handshake < 0)
        fail($sformatf("%0s: CTRL write readys not seen", what));
      else if (write_accept_cycle != handshake)
        fail($sformatf("%0s: CTRL write accepted at cycle %0d, expected %0d", what, write_accept_cycle, handshake));
      else if (watch_accepted < 0)
        fail($sformatf("%0s: request not accepted", what));
      else if (watch_accepted != handshake + offset)
        fail($sformatf("%0s: request accepted %0d edges after the CTRL write handshake, expected %0d", what,
                       watch_accepted - handshake, offset));
      else
        $display("enables: %0s, CTRL write handshake at cycle %0d, request accepted at %0d", what, handshake,
                 watch_accepted);
    endtask

    // Bank 0 disabled and enabled with a ReadShared accepted at the CTRL
    // write's handshake edge and with one accepted at the edge after it
    task automatic control_write_edges();
      bit [63:0] request;
      bit [39:0] x;
      string     what;

      // Disable, request after the handshake: untracked at once
      enable_banks(4'h1);
      what = "disable, request accepted after the handshake";
      x = line(0, empty_set(0), 600);
      write_meets_request(4'h0, 1, x, 5, OP_READ_SHARED, what, request);
      expect_watched(what, request, STATUS_UNTRACKED, SNOOP_SHARED, ALL_AGENTS & ~(56'b1 << 5), 1'b1);

      // Disable, request at the handshake: still looked up
      enable_banks(4'h1);
      what = "disable, request accepted at the handshake";
      x = line(0, empty_set(0), 601);
      write_meets_request(4'h0, 0, x, 6, OP_READ_SHARED, what, request);
      expect_watched(what, request, STATUS_MISS_ALLOC, 3'b000, '0, 1'b0);

      // Enable, request after the handshake: waits for the sweep, then allocates
      what = "enable, request accepted after the handshake";
      x = line(0, 40, 602);
      write_meets_request(4'h1, 1, x, 7, OP_READ_SHARED, what, request);
      expect_watched(what, request, STATUS_MISS_ALLOC, 3'b000, '0, 1'b0);
      if (watch_answered >= 0 && watch_answered - write_accept_cycle < SWEEP_CYCLES)
        fail($sformatf("%0s: answered %0d cycles after the CTRL write, before the sweep could end", what,
                       watch_answered - write_accept_cycle));
      watched(x, 8, OP_READ_UNIQUE, request);
      what = "ReadUnique of the line allocated after the enable";
      expect_watched(what, request, STATUS_HIT, SNOOP_INVALIDATE, 56'b1 << 7, 1'b0);

      // Enable, request at the handshake: untracked. The request is still
      // outstanding when the write acts, which the home agent must avoid,
      // but the outcome at the ports is defined all the same.
      csr_write(REG_CONTROL, 32'h0);
      what = "enable, request accepted at the handshake";
      x = line(0, 41, 603);
      write_meets_request(4'h1, 0, x, 9, OP_READ_SHARED, what, request);
      expect_watched(what, request, STATUS_UNTRACKED, SNOOP_SHARED, ALL_AGENTS & ~(56'b1 << 9), 1'b1);
      enable_banks(4'hf);
    endtask

    // ========================================================================
    // resets: each domain alone, together, at minimum length, mid-transfer
    // ========================================================================

    task automatic random_state(int count);
      rsp_ready_percent = 70;
      snp_ready_percent = 70;
      background_traffic(4'hf, count);
    endtask

    task automatic settle_after_reset();
      rsp_ready_percent = 100;
      snp_ready_percent = 100;
      wait_quiet();
    endtask

    task automatic check_first_access(string what);
      longint release_edge;
      release_edge = first_accept_after_reset - core_release_cycle + 3;
      if (first_accept_after_reset < 0)
        fail($sformatf("%0s: no request accepted after the reset", what));
      else if (release_edge > 4)
        fail($sformatf("%0s: first request accepted at edge %0d after the release, expected at most 4", what, release_edge));
      else
        $display("resets: %0s, first request accepted at edge %0d after the release", what, release_edge);
    endtask

    task automatic test_resets();
      bit [31:0] value;
      bit [31:0] count;
      bit [1:0]  response;
      bit        completed;
      bit [39:0] x;

      // Core reset alone in mid-traffic; valid stays high across the release
      axi_ready_percent = 60;
      enable_banks(4'hf);
      x = line(2, 14, 6);
      isolated(x, 3, OP_READ_UNIQUE);
      random_state(400);
      wait_cycles(37);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_cycles(6);
      check_first_access("core reset alone");
      settle_after_reset();
      check_registers("after core reset");
      isolated(x, 7, OP_READ_UNIQUE);

      // csr reset alone in mid-traffic, with a read in flight
      enable_banks(4'hf);
      random_state(300);
      fork
        axi_read(REG_STATUS, value, response, completed);
        begin
          wait_cycles(3);
          csr_reset_pulse(CSR_RESET_CYCLES);
        end
      join
      csr_expect(REG_CONTROL, 32'hf, "CTRL kept across a csr reset");
      settle_after_reset();
      check_registers("after csr reset");

      // Both together at minimum length, three times from a random state
      for (int round = 0; round < 3; round++) begin
        random_state(200);
        wait_cycles(random_range(60, 5));
        @(negedge core_clk);
        core_rst_n = 1'b0;
        csr_rst_n  = 1'b0;
        wait_cycles(CORE_RESET_CYCLES);
        core_rst_n = 1'b1;
        wait_cycles(2 * CSR_RESET_CYCLES - CORE_RESET_CYCLES);
        csr_rst_n = 1'b1;
        wait_cycles(6);
        check_first_access("both resets");
        settle_after_reset();
        check_registers("after both resets");
        enable_banks(4'hf);
      end

      // An access in the first cycle after a csr reset ends
      fork
        csr_reset_pulse(CSR_RESET_CYCLES);
        begin
          wait (!csr_rst_n);
          wait (csr_rst_n);
          axi_read(REG_CONTROL, value, response, completed);
          if (!completed || value != 32'hf)
            fail($sformatf("read right after a csr reset: %0b %08h", completed, value));
        end
      join

      // Core reset in each core cycle of a register write
      for (int offset = 0; offset < 10; offset++) begin
        fork
          begin
            axi_write(REG_CONTROL, 32'h5, 4'h1, response, completed);
            if (!completed)
              fail($sformatf("write with a core reset at offset %0d not answered", offset));
            else if (response != RESP_OKAY && response != RESP_SLVERR)
              fail($sformatf("write with a core reset at offset %0d answered %02b", offset, response));
          end
          begin
            wait (s_axi_awvalid);
            wait_cycles(offset);
            core_reset_pulse(CORE_RESET_CYCLES);
          end
        join
        wait_cycles(8);
        model.control = '0;
        csr_read(REG_CONTROL, value);
        if (value != 0 && value != 32'h5)
          fail($sformatf("CTRL %08h after a core reset at write offset %0d", value, offset));
        if (completed && response == RESP_SLVERR && value != 0)
          fail($sformatf("write answered SLVERR at core reset offset %0d but acted", offset));
        if (value == 32'h5) begin
          model.control = 4'h5;
          model.bank_mode[0] = MODE_IN_SERVICE;
          model.bank_mode[2] = MODE_IN_SERVICE;
          model.sweep(0);
          model.sweep(2);
        end
        csr_write(REG_CONTROL, 32'h0);
        csr_expect(REG_CONTROL, 32'h0, "CTRL writable after a core reset");
      end

      // Core reset against every state of a write and of a read
      for (int kind = 0; kind < 2; kind++)
        for (int held = 0; held < 2; held++)
          core_reset_across_transfer(kind == 1, held == 1);

      // csr reset in each csr cycle of a register write
      for (int offset = 0; offset < 6; offset++) begin
        csr_write(REG_CONTROL, 32'h0);
        fork
          begin
            axi_write(REG_CONTROL, 32'h3, 4'h1, response, completed);
          end
          begin
            wait (s_axi_awvalid);
            wait_cycles(2 * offset);
            csr_reset_pulse(CSR_RESET_CYCLES);
          end
        join
        wait_cycles(10);
        csr_read(REG_CONTROL, value);
        if (value != 0 && value != 32'h3)
          fail($sformatf("CTRL %08h after a csr reset at write offset %0d", value, offset));
        if (completed && value != 32'h3)
          fail($sformatf("write answered at csr reset offset %0d but not acted", offset));
        if (value == 32'h3)
          model.write_control(4'h3);
        wait_cycles(20);
        csr_expect(REG_CONTROL, value, "no repeated write after a csr reset");
      end
      csr_write(REG_CONTROL, 32'h0);
      wait_quiet();

      // Odd number of writes, then a core reset alone: the last write is not repeated
      csr_write(REG_BROADCAST_COUNT, 32'h0);
      csr_write(REG_CONTROL, 32'hf);
      if (writes_since_csr_reset % 2 == 0)
        csr_write(REG_CONTROL, 32'hf);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_cycles(2 * SWEEP_CYCLES);
      csr_expect(REG_STATUS, 32'h0, "no bank enabled by a core reset");
      csr_expect(REG_CONTROL, 32'h0, "CTRL after a core reset");
      isolated(x, 9, OP_READ_SHARED);

      // Odd number of writes, then a csr reset alone: the clear is not repeated
      for (int i = 0; i < 5; i++)
        send(line(1, i, 1), 2, OP_READ_SHARED);
      wait_quiet();
      if (writes_since_csr_reset % 2 == 0)
        csr_write(REG_COARSE_COUNT, 32'h0);
      csr_write(REG_BROADCAST_COUNT, 32'h0);
      for (int i = 0; i < 7; i++)
        send(line(1, i, 1), 2, OP_READ_SHARED);
      wait_quiet();
      csr_reset_pulse(CSR_RESET_CYCLES);
      wait_cycles(12);
      csr_read(REG_BROADCAST_COUNT, count);
      if (count != 7)
        fail($sformatf("broadcast count %0d after a csr reset, expected 7", count));

      // Even number of writes, then each reset alone
      if (writes_since_csr_reset % 2 == 1)
        csr_write(REG_COARSE_COUNT, 32'h0);
      csr_write(REG_BROADCAST_COUNT, 32'h0);
      csr_write(REG_BROADCAST_COUNT, 32'h0);
      for (int i = 0; i < 3; i++)
        send(line(1, i, 1), 2, OP_READ_SHARED);
      wait_quiet();
      csr_reset_pulse(CSR_RESET_CYCLES);
      wait_cycles(12);
      check_registers("even writes, csr reset");
      csr_write(REG_CONTROL, 32'h0);
      csr_write(REG_CONTROL, 32'h0);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_cycles(2 * SWEEP_CYCLES);
      check_registers("even writes, core reset");

      // A write response held through a core reset keeps its value
      axi_ready_percent = 0;
      fork
        csr_write(REG_COARSE_COUNT, 32'h0);
        begin
          wait (s_axi_bvalid);
          wait_cycles(3);
          core_reset_pulse(CORE_RESET_CYCLES);
          wait_cycles(6);
          axi_ready_percent = 60;
        end
      join

      // Held line after a core reset is broadcast
      enable_banks(4'hf);
      x = line(0, 99, 3);
      isolated(x, 3, OP_READ_UNIQUE);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_cycles(6);
      isolated(x, 7, OP_READ_UNIQUE);
      check_registers("after resets");
    endtask

    // A core reset of minimum length starts in each core cycle around one
    // register transfer, from before valid to a response held by the master.
    // The transfer's csr_clk phase is fixed, so the start steps through both
    // phases of csr_clk against core_clk.
    task automatic core_reset_across_transfer(bit read, bit held);
      bit [31:0] data;
      bit [31:0] earlier_count;
      bit [1:0]  response;
      bit        completed;
      longint    accepted;
      longint    reset_start;

      for (int start = 0; start < 26; start++) begin
        for (int i = 0; i <= start % 3; i++)
          send(line(i, 30 + start, 1), 6, OP_READ_SHARED);
        wait_quiet();
        earlier_count = model.broadcast_count;
        axi_ready_percent = held ? 0 : 100;

        csr_drive_point();
        fork
          begin
            wait_cycles(8);
            if (read)
              axi_read(REG_BROADCAST_COUNT, data, response, completed);
            else
              axi_write(REG_BROADCAST_COUNT, 32'h0, 4'hf, response, completed);
          end
          begin
            wait_cycles(start);
            core_reset_pulse(CORE_RESET_CYCLES);
          end
          begin
            wait_cycles(start + CORE_RESET_CYCLES + 12);
            axi_ready_percent = 100;
          end
        join
        wait_cycles(4);

        reset_start = core_reset_start;
        accepted    = read ? read_accept_cycle : write_accept_cycle;
        if (!completed) begin
          fail($sformatf("%0s with a core reset at step %0d not answered", read ? "read" : "write", start));
        end else if (read) begin
          if (response !== RESP_OKAY)
            fail($sformatf("read with a core reset at step %0d answered %02b", start, response));
          else if (accepted < reset_start + 4 && data !== earlier_count)
            fail($sformatf("read accepted %0d cycles after the core reset started returned %0d, expected %0d",
                           accepted - reset_start, data, earlier_count));
          else if (accepted >= reset_start + 4 && data !== 0)
            fail($sformatf("read accepted after the core reset returned %0d, expected 0", data));
        end else begin
          if (response !== (write_action_in_reset ? RESP_SLVERR : RESP_OKAY))
            fail($sformatf("write accepted %0d cycles after the core reset started answered %02b",
                           accepted - reset_start, response));
          if (!write_action_in_reset)
            model.broadcast_count = '0;
        end
      end
      axi_ready_percent = 60;
    endtask

    // ========================================================================
    // review: one case for each serious row of the design review
    // ========================================================================

    task automatic test_review();
      bit [39:0] x;
      bit [39:0] y;
      bit [39:0] z;
      enable_banks(4'hf);

      // R3: the response names the victim, and the victim line misses afterwards
      fill_set(0, 3, 1, 8, 5);
      y = line(0, 3, 1);
      x = line(0, 3, 30);
      isolated(x, 6, OP_READ_SHARED);
      isolated(y, 12, OP_READ_UNIQUE);

      // R4: victim held by the requester, uncorrectable vector and bad parity
      fill_set(1, 4, 1, 8, 4);
      inject_word(1, 4, WORD_VECTOR, 0, 8, 9);
      inject_word(1, 4, WORD_COARSE, 0, 2);
      isolated(line(1, 4, 40), 4, OP_READ_SHARED);
      clear_registers();

      // R5: see the errors run; here the log keeps an error met by a clear
      inject_word(1, 4, WORD_VECTOR, 1, 9);
      fork
        csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
        begin
          wait_cycles(14);
          send(line(1, 4, 2), 9, OP_READ_SHARED);
        end
      join
      wait_quiet();
      expect_log(1, 0, ERROR_VECTOR_CORRECTED, 1, 4, 1, "error after a clear is kept");
      clear_registers();

      // R6: double-bit tag error on a shared line
      x = line(2, 6, 1);
      isolated(x, 3, OP_READ_SHARED);
      isolated(x, 7, OP_READ_SHARED);
      inject_word(2, 6, WORD_TAG, 0, 10, 20);
      isolated(x, 9, OP_READ_SHARED);
      isolated(x, 10, OP_READ_UNIQUE);
      isolated(line(2, 6, 2), 9, OP_READ_SHARED);
      clear_registers();

      // R7: a core reset alone, then ReadUnique of a held line
      x = line(3, 7, 1);
      isolated(x, 3, OP_READ_UNIQUE);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_cycles(6);
      isolated(x, 7, OP_READ_UNIQUE);
      enable_banks(4'hf);

      // R8: valid held high through each reset
      for (int i = 0; i < 20; i++)
        send(line(i % 4, 8, i), 1, OP_READ_SHARED);
      valid_percent = 100;
      wait_cycles(3);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_quiet();
      enable_banks(4'hf);
      axi_hold_through_csr_reset();

      // R9: single error in an unselected way
      fill_set(2, 9, 1, 6, 8);
      inject_word(2, 9, WORD_VECTOR, 5, 30);
      isolated(line(2, 9, 3), 9, OP_READ_SHARED);
      expect_log(0, 0, 0, 0, 0, 0, "unselected way not logged");
      isolated(line(2, 9, 6), 9, OP_READ_SHARED);
      expect_log(1, 0, ERROR_VECTOR_CORRECTED, 5, 9, 2, "selected way logged");
      clear_registers();
      check_registers("after review");
    endtask

    // A read whose valid stays high across a csr reset is accepted only after
    // the reset, and answered once.
    task automatic axi_hold_through_csr_reset();
      bit [31:0] data;
      int        waited;
      csr_drive_point();
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = REG_CONTROL;
      s_axi_rready  = 1'b0;
      csr_rst_n     = 1'b0;
      wait_cycles(2 * CSR_RESET_CYCLES);
      csr_rst_n = 1'b1;
      waited = 0;
      do begin
        @(posedge csr_clk);
        waited++;
      end while (!(s_axi_arready && csr_release_edges == 0 && csr_low_edges == 0) && waited < 100);
      @(negedge core_clk);
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b1;
      waited = 0;
      do begin
        @(posedge csr_clk);
        waited++;
      end while (!s_axi_rvalid && waited < 100);
      data = s_axi_rdata;
      @(negedge core_clk);
      s_axi_rready = 1'b0;
      if (waited >= 100 || data != {28'b0, model.control})
        fail($sformatf("read held across a csr reset: %0d cycles, data %08h", waited, data));
    endtask

    // ========================================================================
    // races: requests that meet in the bank pipeline
    // ========================================================================

    task automatic test_races();
      bit [39:0] x;
      bit [39:0] y;
      bit [31:0] count;
      enable_banks(4'hf);

      // Second review, case 1: a line handed out during the sweep is tracked
      csr_write(REG_CONTROL, 32'he);
      wait_quiet();
      csr_write(REG_CONTROL, 32'hf);
      x = line(0, 11, 1);
      send(x, 4, OP_READ_SHARED);
      send(x, 5, OP_READ_SHARED);
      enable_banks(4'hf);
      wait_quiet();
      isolated(x, 6, OP_READ_UNIQUE);

      // Case 2: a fill in flight, then its line evicted behind it; the
      // response of the fill leaves before the one naming the victim
      fill_set(1, 12, 1, 7, 2);
      x = line(1, 12, 20);
      send(x, 6, OP_READ_SHARED);
      for (int i = 21; i <= 28; i++)
        send(line(1, 12, i), 7, OP_READ_SHARED);
      wait_quiet();

      // Case 3: an eviction and requests to the victim line already sent
      fill_set(2, 13, 1, 8, 5);
      send(line(2, 13, 30), 6, OP_READ_SHARED);
      send(line(2, 13, 1), 12, OP_READ_UNIQUE);
      send(line(2, 13, 2), 12, OP_READ_UNIQUE);
      send(line(2, 13, 1), 13, OP_READ_SHARED);
      wait_quiet();

      // Case 4: an odd number of writes, then each reset alone, acts no write
      csr_write(REG_BROADCAST_COUNT, 32'h0);
      if (writes_since_csr_reset % 2 == 0)
        csr_write(REG_BROADCAST_COUNT, 32'h0);
      csr_write(REG_CONTROL, 32'h7);
      wait_quiet();
      for (int i = 0; i < 5; i++)
        send(line(3, i, 1), 2, OP_READ_SHARED);
      wait_quiet();
      csr_reset_pulse(CSR_RESET_CYCLES);
      wait_cycles(12);
      csr_read(REG_BROADCAST_COUNT, count);
      if (count != model.broadcast_count)
        fail($sformatf("broadcast count %0d after a csr reset alone, expected %0d", count, model.broadcast_count));
      csr_write(REG_CONTROL, 32'hf);
      if (writes_since_csr_reset % 2 == 0)
        csr_write(REG_CONTROL, 32'hf);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_cycles(SWEEP_CYCLES + 20);
      csr_expect(REG_STATUS, 32'h0, "no bank enabled again by a core reset");
      enable_banks(4'hf);

      // Case 5: a double failure stores every region
      x = line(0, 14, 1);
      isolated(x, 8, OP_READ_SHARED);
      isolated(x, 20, OP_READ_SHARED);
      inject_word(0, 14, WORD_VECTOR, 0, 5, 6);
      inject_word(0, 14, WORD_COARSE, 0, 2);
      send(x, 9, OP_READ_SHARED);
      send(x, 30, OP_READ_SHARED);
      send(x, 40, OP_CLEAN_EVICT);
      send(x, 50, OP_READ_SHARED);
      send(x, 51, OP_CLEAN_UNIQUE);
      send(x, 52, OP_READ_SHARED);
      wait_quiet();
      clear_registers();

      // Two misses to one full set back to back take different victims
      fill_set(0, 15, 1, 8, 5);
      send(line(0, 15, 40), 6, OP_READ_SHARED);
      send(line(0, 15, 41), 7, OP_READ_SHARED);
      send(line(0, 15, 42), 8, OP_READ_SHARED);
      wait_quiet();

      // R3 race: ReadUnique of the victim line in flight behind the eviction
      fill_set(1, 16, 1, 8, 5);
      send(line(1, 16, 31), 6, OP_READ_SHARED);
      send(line(1, 16, 1), 12, OP_READ_UNIQUE);
      wait_quiet();

      // R4 race: the requester's own line evicted by its next request
      fill_set(2, 17, 1, 8, 4);
      inject_word(2, 17, WORD_VECTOR, 0, 1, 2);
      inject_word(2, 17, WORD_COARSE, 0, 5);
      send(line(2, 17, 40), 4, OP_READ_SHARED);
      send(line(2, 17, 41), 4, OP_READ_SHARED);
      wait_quiet();
      clear_registers();

      // R6 race: requests to a poisoned set back to back
      fill_set(3, 18, 1, 3, 4);
      inject_word(3, 18, WORD_TAG, 1, 3, 4);
      send(line(3, 18, 2), 9, OP_READ_SHARED);
      send(line(3, 18, 1), 9, OP_READ_SHARED);
      send(line(3, 18, 3), 9, OP_READ_UNIQUE);
      send(line(3, 18, 9), 9, OP_READ_SHARED);
      wait_quiet();
      clear_registers();

      // R7 race: core reset while the held line's request is in flight
      y = line(0, 19, 1);
      isolated(y, 3, OP_READ_UNIQUE);
      send(y, 7, OP_READ_UNIQUE);
      wait_cycles(2);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_cycles(6);
      isolated(y, 8, OP_READ_UNIQUE);
      check_registers("after races");
    endtask

    // A write and a read presented together: the write is served first and
    // the read, accepted after the write response, returns the new value.
    task automatic write_and_read_together(bit [3:0] value);
      bit     write_done;
      bit     read_done;
      bit     address_taken;
      bit     read_taken;
      bit [31:0] data;
      int     waited;
      csr_drive_point();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = REG_CONTROL;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = {28'b0, value};
      s_axi_wstrb   = 4'h1;
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = REG_CONTROL;
      s_axi_bready  = 1'b1;
      s_axi_rready  = 1'b1;
      write_done    = 1'b0;
      read_done     = 1'b0;
      address_taken = 1'b0;
      read_taken    = 1'b0;
      waited        = 0;
      while (!read_done && waited < 200) begin
        @(posedge csr_clk);
        waited++;
        if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
          address_taken = 1'b1;
        if (s_axi_arvalid && s_axi_arready) begin
          read_taken = 1'b1;
          if (!write_done)
            fail("read accepted before the write response of a write presented with it");
        end
        if (s_axi_rvalid && s_axi_rready) begin
          read_done = 1'b1;
          data      = s_axi_rdata;
        end
        if (s_axi_bvalid && s_axi_bready) begin
          write_done = 1'b1;
          model.write_control(value);
        end
        @(negedge core_clk);
        if (address_taken) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid  = 1'b0;
        end
        if (read_taken)
          s_axi_arvalid = 1'b0;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_rready  = 1'b0;
      if (!read_done || !write_done)
        fail("write and read presented together not both answered");
      else if (data != {28'b0, value})
        fail($sformatf("read presented with a write returned %08h, expected %08h", data, value));
    endtask

  endclass

  // ==========================================================================
  // Main
  // ==========================================================================

  int         timeout_cycles = 200000;
  bench_steps steps;

  initial begin
    model = new();
    steps = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_seed = seed;
    case (test_name)
      "workload": timeout_cycles = 60000;
      "random":   timeout_cycles = 80000;
      default:    timeout_cycles = 60000;
    endcase

    steps.reset_both(10);
    steps.check_registers("after power-up reset");
    steps.csr_expect(12'h018, 32'h0, "unmapped register");

    case (test_name)
      "workload": steps.test_workload();
      "random":   steps.test_random();
      "latency":  steps.test_latency();
      "opcodes":  steps.test_opcodes();
      "hazards":  steps.test_hazards();
      "errors":   steps.test_errors();
      "enables":  steps.test_enables();
      "resets":   steps.test_resets();
      "review":   steps.test_review();
      "races":    steps.test_races();
      default:    fail($sformatf("unknown test %0s", test_name));
    endcase

    steps.wait_quiet();
    finish_run();
  end

  initial begin
    #1;
    while (cycle <= timeout_cycles)
      @(negedge core_clk);
    fail($sformatf("watchdog: test still running after %0d cycles", timeout_cycles));
    finish_run();
  end

  function automatic void finish_run();
    check_open_reads();
    foreach (rmw_messages[i])
      fail(rmw_messages[i]);
    if (rmw_violations > rmw_messages.size())
      fail($sformatf("%0d read-to-write-back violations in all", rmw_violations));
    foreach (macro_name_messages[i])
      fail(macro_name_messages[i]);
    for (int bank = 0; bank < 4; bank++)
      for (int role = 0; role < ROLE_COUNT; role++)
        if (macro_count[bank][role] != 1)
          fail($sformatf("%0d SRAM models found for bank %0d role %0d", macro_count[bank][role], bank, role));
    if (row_writes_left() != 0)
      fail($sformatf("%0d row write-backs without a lookup in the model", row_writes_left()));
    $display("FIGURE rmw_cycles %0d", rmw_max_cycles);
    $display("%0s: %0d cycles, %0d requests, %0d responses, %0d snoops and %0d written sets checked, %0d core resets, %0d errors",
             test_name, cycle, accepted_total, model.responses_checked, model.snoops_checked, model.rows_checked,
             core_resets_seen, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
