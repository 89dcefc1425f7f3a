// ============================================================================
// sf_bank.v
// Lookup bank with five SRAMs and update pipeline
// ============================================================================

module sf_bank #(
  parameter BANK = 0
) (
  input          clk,
  input          rst,
  input          scan_en,
  input          enable,
  output         in_service,
  output         sweeping,
  input          in_valid,
  input  [63:0]  in_request,
  output         queue_pop,
  output         snoop_credit_free,
  output         rsp_valid,
  output [89:0]  rsp_payload,
  output         snp_valid,
  output [114:0] snp_payload,
  output         err_valid,
  output [2:0]   err_code,
  output [2:0]   err_way,
  output [7:0]   err_set,
  output         err_multiple,
  output         coarse_event,
  output         broadcast_event
);

  localparam [1:0] STATE_DISABLED   = 2'd0;
  localparam [1:0] STATE_SWEEPING   = 2'd1;
  localparam [1:0] STATE_IN_SERVICE = 2'd2;

  localparam [5:0] OPCODE_CLEAN_EVICT = 6'h04;

  // Stage valid and lookup flags
  reg r_valid;
  reg r_lookup;
  reg t_valid;
  reg t_lookup;
  reg v_valid;
  reg v_lookup;
  reg u_valid;
  reg u_lookup;

  reg [63:0] r_request;
  reg        r_error;
  reg [63:0] t_request;
  reg        t_error;
  reg [63:0] v_request;
  reg        v_error;

  // --------------------------------------------------------------------------
  // Bank state and initialization sweep
  // --------------------------------------------------------------------------
  reg [1:0] state;
  reg [7:0] sweep_set;

  wire lookups_in_flight = r_lookup | t_lookup | v_lookup | u_lookup;
  wire state_sweeping    = (state == STATE_SWEEPING);
  wire state_in_service  = (state == STATE_IN_SERVICE);

  // The sweep starts only after the last lookup has written its row
  wire sweep_write = state_sweeping & ~lookups_in_flight;

  always @(posedge clk) begin
    if (rst) begin
      state     <= STATE_DISABLED;
      sweep_set <= 8'd0;
    end
    else if (!enable) begin
      state     <= STATE_DISABLED;
      sweep_set <= 8'd0;
    end
    else if (state == STATE_DISABLED) begin
      state     <= STATE_SWEEPING;
      sweep_set <= 8'd0;
    end
    else if (sweep_write) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255)
        state <= STATE_IN_SERVICE;
    end
  end

  assign in_service = state_in_service;
  assign sweeping   = state_sweeping;

  // --------------------------------------------------------------------------
  // Bank queue and issue
  // --------------------------------------------------------------------------
  wire        head_valid;
  wire [63:0] head_data;
  wire        issue;

  sf_bank_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_request),
    .pop        (issue),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  wire [7:0] head_set    = head_data[9:2];
  wire [5:0] head_opcode = head_data[51:46];
  wire [2:0] head_region = head_data[45:43];

  wire head_opcode_legal = (head_opcode >= 6'h01) & (head_opcode <= 6'h04);
  wire head_error        = ~head_opcode_legal | (head_region == 3'b111);

  // Issue follows the enable at the edge at which a CTRL write acts, not
  // the state, which follows it one edge later. An enabled bank that is not
  // yet in service holds its queue until the sweep is done.
  wire bank_serving      = enable & state_in_service;
  wire bank_waiting      = enable & ~state_in_service;
  wire head_lookup       = bank_serving & ~head_error;

  // Same-set hold covers the three lookups after the one that writes in
  // this cycle, and that one blocks the port anyway.
  wire port_busy = u_lookup;
  wire r_same_set = r_lookup & (r_request[9:2] == head_set);
  wire t_same_set = t_lookup & (t_request[9:2] == head_set);
  wire v_same_set = v_lookup & (v_request[9:2] == head_set);
  wire set_busy   = r_same_set | t_same_set | v_same_set;

  assign issue = head_valid & ~bank_waiting & ~(head_lookup & (port_busy | set_busy));

  wire read_issue = issue & head_lookup;

  assign queue_pop = issue;

  // --------------------------------------------------------------------------
  // Stage R
  // --------------------------------------------------------------------------
  wire r_clk;

  sf_clock_gate u_r_clock_gate (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always @(posedge r_clk) begin
    r_request <= head_data;
    r_error   <= head_error;
  end

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------
  wire [7:0]   u_set;
  wire         sram_write  = u_lookup | sweep_write;
  wire         sram_enable = sram_write | read_issue;
  wire [7:0]   sram_addr   = u_lookup ? u_set : (state_sweeping ? sweep_set : head_set);

  wire [255:0] tag_a_rdata;
  // Tag B row bits 63:56 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0]  tag_b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [255:0] vector_0_rdata;
  wire [255:0] vector_1_rdata;
  wire [63:0]  coarse_rdata;

  wire [255:0] tag_a_wdata;
  wire [63:0]  tag_b_wdata;
  wire [255:0] vector_0_wdata;
  wire [255:0] vector_1_wdata;
  wire [63:0]  coarse_wdata;

  sf_sram_256x256 u_tag_a (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (tag_a_wdata),
    .rdata (tag_a_rdata)
  );

  sf_sram_256x64 u_tag_b (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (tag_b_wdata),
    .rdata (tag_b_rdata)
  );

  sf_sram_256x256 u_vector_0 (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (vector_0_wdata),
    .rdata (vector_0_rdata)
  );

  sf_sram_256x256 u_vector_1 (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (vector_1_wdata),
    .rdata (vector_1_rdata)
  );

  sf_sram_256x64 u_coarse (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (coarse_wdata),
    .rdata (coarse_rdata)
  );

  // --------------------------------------------------------------------------
  // Stage T tag check
  // --------------------------------------------------------------------------
  wire [311:0] checked_tags;
  wire [7:0]   tag_corrected;
  wire [7:0]   tag_uncorrectable;
  wire         tag_hit;
  wire [7:0]   tag_hit_way;
  wire         tag_free_any;
  wire [7:0]   tag_free_way;

  sf_tag_check u_tag_check (
    .words           ({tag_b_rdata[55:0], tag_a_rdata}),
    .tag             (r_request[39:10]),
    .corrected_words (checked_tags),
    .corrected       (tag_corrected),
    .uncorrectable   (tag_uncorrectable),
    .hit             (tag_hit),
    .hit_way         (tag_hit_way),
    .free_any        (tag_free_any),
    .free_way        (tag_free_way)
  );

  reg [311:0] t_tag_row;
  reg [511:0] t_vector_row;
  reg [63:0]  t_coarse_row;
  reg [7:0]   t_tag_corrected;
  reg [7:0]   t_tag_fatal;
  reg         t_hit;
  reg [7:0]   t_hit_way;
  reg         t_free_any;
  reg [7:0]   t_free_way;

  wire t_row_clk;
  wire t_meta_clk;

  sf_clock_gate u_t_row_clock_gate (
    .clk         (clk),
    .enable      (r_lookup),
    .test_enable (scan_en),
    .gated_clk   (t_row_clk)
  );

  sf_clock_gate u_t_meta_clock_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (t_meta_clk)
  );

  always @(posedge t_row_clk) begin
    t_tag_row       <= checked_tags;
    t_vector_row    <= {vector_1_rdata, vector_0_rdata};
    t_coarse_row    <= coarse_rdata;
    t_tag_corrected <= tag_corrected;
    t_tag_fatal     <= tag_uncorrectable;
    t_hit           <= tag_hit;
    t_hit_way       <= tag_hit_way;
    t_free_any      <= tag_free_any;
    t_free_way      <= tag_free_way;
  end

  always @(posedge t_meta_clk) begin
    t_request <= r_request;
    t_error   <= r_error;
  end

  // --------------------------------------------------------------------------
  // Stage V victim choice and vector check
  // --------------------------------------------------------------------------
  reg [7:0] victim_pointer;

  wire       t_fatal       = |t_tag_fatal;
  wire       v_next_hit    = t_lookup & t_hit;
  wire       v_next_alloc  = t_lookup & ~t_hit & ~t_fatal & (t_request[51:46] != OPCODE_CLEAN_EVICT);
  wire       v_next_evicts = v_next_alloc & ~t_free_any;
  wire [7:0] victim_way    = t_free_any ? t_free_way : victim_pointer;
  wire [7:0] change_way    = v_next_hit ? t_hit_way : (v_next_alloc ? victim_way : 8'd0);
  wire [7:0] decode_way    = v_next_hit ? t_hit_way : (v_next_evicts ? victim_pointer : 8'd0);

  // Advances after every eviction of a valid way
  always @(posedge clk) begin
    if (rst)
      victim_pointer <= 8'd1;
    else if (v_next_evicts)
      victim_pointer <= {victim_pointer[6:0], victim_pointer[7]};
  end

  wire [55:0] checked_sharers;
  wire        vector_corrected;
  wire        vector_uncorrectable;
  wire [6:0]  checked_regions;
  wire        coarse_parity_error;

  sf_vector_check u_vector_check (
    .vectors        (t_vector_row),
    .coarse_row     (t_coarse_row),
    .select         (decode_way),
    .sharers        (checked_sharers),
    .corrected      (vector_corrected),
    .uncorrectable  (vector_uncorrectable),
    .coarse_regions (checked_regions),
    .parity_error   (coarse_parity_error)
  );

  reg        selected_coarse;
  reg [29:0] selected_tag;
  integer    w;

  always @(*) begin
    selected_coarse = 1'b0;
    selected_tag    = 30'd0;
    for (w = 0; w < 8; w = w + 1) begin
      selected_coarse = selected_coarse | (t_tag_row[39*w + 31] & decode_way[w]);
      selected_tag    = selected_tag | (t_tag_row[39*w +: 30] & {30{decode_way[w]}});
    end
  end

  reg [311:0] v_tag_row;
  reg [511:0] v_vector_row;
  reg [63:0]  v_coarse_row;
  reg         v_hit;
  reg         v_allocate;
  reg         v_victim_valid;
  reg [7:0]   v_change_way;
  reg [7:0]   v_tag_corrected;
  reg [7:0]   v_tag_fatal;
  reg [55:0]  v_sharers;
  reg         v_vector_corrected;
  reg         v_vector_uncorrectable;
  reg [6:0]   v_coarse_regions;
  reg         v_parity_error;
  reg         v_entry_coarse;
  reg [29:0]  v_victim_tag;

  wire v_row_clk;
  wire v_meta_clk;

  sf_clock_gate u_v_row_clock_gate (
    .clk         (clk),
    .enable      (t_lookup),
    .test_enable (scan_en),
    .gated_clk   (v_row_clk)
  );

  sf_clock_gate u_v_meta_clock_gate (
    .clk         (clk),
    .enable      (t_valid),
    .test_enable (scan_en),
    .gated_clk   (v_meta_clk)
  );

  always @(posedge v_row_clk) begin
    v_tag_row              <= t_tag_row;
    v_vector_row           <= t_vector_row;
    v_coarse_row           <= t_coarse_row;
    v_hit                  <= v_next_hit;
    v_allocate             <= v_next_alloc;
    v_victim_valid         <= v_next_evicts;
    v_change_way           <= change_way;
    v_tag_corrected        <= t_tag_corrected;
    v_tag_fatal            <= t_tag_fatal;
    v_sharers              <= checked_sharers;
    v_vector_corrected     <= vector_corrected;
    v_vector_uncorrectable <= vector_uncorrectable;
    v_coarse_regions       <= checked_regions;
    v_parity_error         <= coarse_parity_error;
    v_entry_coarse         <= selected_coarse;
    v_victim_tag           <= selected_tag;
  end

  always @(posedge v_meta_clk) begin
    v_request <= t_request;
    v_error   <= t_error;
  end

  // --------------------------------------------------------------------------
  // Stage U update and stage W write-back
  // --------------------------------------------------------------------------
  // Lookup results are held in gated registers, so they are qualified with
  // the stage lookup flag before use.
  wire [7:0]   v_lookup_ways = {8{v_lookup}};

  wire         update_snoop;
  wire [89:0]  update_rsp_payload;
  wire [114:0] update_snp_payload;
  wire [31:0]  update_word;
  wire [55:0]  update_sharers;
  wire [7:0]   update_coarse_byte;
  wire         update_err_valid;
  wire [2:0]   update_err_code;
  wire [2:0]   update_err_way;
  wire         update_err_multiple;
  wire         update_coarse_event;
  wire         update_broadcast_event;

  reg [311:0]  u_tag_row;
  reg [511:0]  u_vector_row;
  reg [63:0]   u_coarse_row;
  reg [7:0]    u_change_way;
  reg [31:0]   u_word;
  reg [55:0]   u_sharers;
  reg [7:0]    u_coarse_byte;

  sf_update #(
    .BANK (BANK)
  ) u_update (
    .lookup               (v_lookup),
    .request_error        (v_error),
    .address              (v_request[39:0]),
    .agent                (v_request[45:40]),
    .opcode               (v_request[51:46]),
    .id                   (v_request[63:52]),
    .hit                  (v_lookup & v_hit),
    .allocate             (v_lookup & v_allocate),
    .victim_valid         (v_lookup & v_victim_valid),
    .change_way           (v_lookup_ways & v_change_way),
    .tag_fatal            (v_lookup & (|v_tag_fatal)),
    .tag_corrected_ways   (v_lookup_ways & v_tag_corrected),
    .tag_fatal_ways       (v_lookup_ways & v_tag_fatal),
    .sharers              (v_sharers),
    .vector_corrected     (v_lookup & v_vector_corrected),
    .vector_uncorrectable (v_lookup & v_vector_uncorrectable),
    .coarse_regions       (v_coarse_regions),
    .parity_error         (v_lookup & v_parity_error),
    .entry_coarse         (v_lookup & v_entry_coarse),
    .victim_tag           (v_victim_tag),
    .snoop                (update_snoop),
    .rsp_payload          (update_rsp_payload),
    .snp_payload          (update_snp_payload),
    .new_word             (update_word),
    .new_sharers          (update_sharers),
    .new_coarse_byte      (update_coarse_byte),
    .err_valid            (update_err_valid),
    .err_code             (update_err_code),
    .err_way              (update_err_way),
    .err_multiple         (update_err_multiple),
    .coarse_event         (update_coarse_event),
    .broadcast_event      (update_broadcast_event),
    .write_clear          (~u_lookup),
    .write_change         (u_change_way),
    .write_word           (u_word),
    .write_sharers        (u_sharers),
    .write_coarse_byte    (u_coarse_byte),
    .row_tags             (u_tag_row),
    .row_vectors          (u_vector_row),
    .row_coarse           (u_coarse_row),
    .tag_a_data           (tag_a_wdata),
    .tag_b_data           (tag_b_wdata),
    .vector_0_data        (vector_0_wdata),
    .vector_1_data        (vector_1_wdata),
    .coarse_data          (coarse_wdata)
  );

  reg [89:0]  u_rsp_payload;
  reg [114:0] u_snp_payload;
  reg         u_snoop;
  reg         u_err_valid;
  reg [2:0]   u_err_code;
  reg [2:0]   u_err_way;
  reg         u_err_multiple;
  reg         u_coarse_event;
  reg         u_broadcast_event;

  wire u_row_clk;
  wire u_meta_clk;

  sf_clock_gate u_u_row_clock_gate (
    .clk         (clk),
    .enable      (v_lookup),
    .test_enable (scan_en),
    .gated_clk   (u_row_clk)
  );

  sf_clock_gate u_u_meta_clock_gate (
    .clk         (clk),
    .enable      (v_valid),
    .test_enable (scan_en),
    .gated_clk   (u_meta_clk)
  );

  always @(posedge u_row_clk) begin
    u_tag_row     <= v_tag_row;
    u_vector_row  <= v_vector_row;
    u_coarse_row  <= v_coarse_row;
    u_change_way  <= v_lookup_ways & v_change_way;
    u_word        <= update_word;
    u_sharers     <= update_sharers;
    u_coarse_byte <= update_coarse_byte;
  end

  always @(posedge u_meta_clk) begin
    u_rsp_payload  <= update_rsp_payload;
    u_snp_payload  <= update_snp_payload;
    u_err_code     <= update_err_code;
    u_err_way      <= update_err_way;
    u_err_multiple <= update_err_multiple;
  end

  assign u_set = u_rsp_payload[85:78];

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst) begin
      r_valid           <= 1'b0;
      r_lookup          <= 1'b0;
      t_valid           <= 1'b0;
      t_lookup          <= 1'b0;
      v_valid           <= 1'b0;
      v_lookup          <= 1'b0;
      u_valid           <= 1'b0;
      u_lookup          <= 1'b0;
      u_snoop           <= 1'b0;
      u_err_valid       <= 1'b0;
      u_coarse_event    <= 1'b0;
      u_broadcast_event <= 1'b0;
    end
    else begin
      r_valid           <= issue;
      r_lookup          <= read_issue;
      t_valid           <= r_valid;
      t_lookup          <= r_lookup;
      v_valid           <= t_valid;
      v_lookup          <= t_lookup;
      u_valid           <= v_valid;
      u_lookup          <= v_lookup;
      u_snoop           <= v_valid & update_snoop;
      u_err_valid       <= v_valid & update_err_valid;
      u_coarse_event    <= v_lookup & update_coarse_event;
      u_broadcast_event <= v_valid & update_broadcast_event;
    end
  end

  // --------------------------------------------------------------------------
  // Egress and log outputs
  // --------------------------------------------------------------------------
  assign rsp_valid         = u_valid;
  assign rsp_payload       = u_rsp_payload;
  assign snp_valid         = u_snoop;
  assign snp_payload       = u_snp_payload;
  assign snoop_credit_free = u_valid & ~u_snoop;

  assign err_valid       = u_err_valid;
  assign err_code        = u_err_code;
  assign err_way         = u_err_way;
  assign err_set         = u_set;
  assign err_multiple    = u_err_multiple;
  assign coarse_event    = u_coarse_event;
  assign broadcast_event = u_broadcast_event;

  // --------------------------------------------------------------------------
  // Read-to-write-back check
  // --------------------------------------------------------------------------
  // Tracks every lookup read for six cycles at the macro pins. The row must
  // be written within that bound, and no read of the same set may come first.
  reg  [5:0]  pending_valid;
  reg  [47:0] pending_set;
  wire [5:0]  pending_match;
  wire        sram_read = sram_enable & ~sram_write;

  genvar p;
  generate
    for (p = 0; p < 6; p = p + 1) begin : gen_pending
      assign pending_match[p] = pending_valid[p] & (pending_set[8*p +: 8] == sram_addr);
    end
  endgenerate

  wire [5:0] pending_written = pending_match & {6{sram_write}};

  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 6'd0;
      pending_set   <= 48'd0;
    end
    else begin
      pending_valid <= {pending_valid[4:0] & ~pending_written[4:0], sram_read};
      pending_set   <= {pending_set[39:0], sram_addr};
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(pending_valid[5] && !pending_written[5])) else $fatal(1, "sf_bank %0d: set %0d not written back within 6 cycles of its read", BANK, pending_set[47:40]);
      assert (!(sram_read && (|pending_match))) else $fatal(1, "sf_bank %0d: set %0d read again before its write-back", BANK, sram_addr);
    end
  end

endmodule
