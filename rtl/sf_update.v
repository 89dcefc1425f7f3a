// ============================================================================
// sf_update.v
// Entry update, messages and write-back rows
// ============================================================================

module sf_update #(
  parameter BANK = 0
) (
  // Stage U inputs, from the stage V registers
  input          lookup,
  input          request_error,
  input  [39:0]  address,
  input  [5:0]   agent,
  input  [5:0]   opcode,
  input  [11:0]  id,
  input          hit,
  input          allocate,
  input          victim_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [7:0]   change_way,
  /* verilator lint_on UNUSEDSIGNAL */
  input          tag_fatal,
  input  [7:0]   tag_corrected_ways,
  input  [7:0]   tag_fatal_ways,
  input  [55:0]  sharers,
  input          vector_corrected,
  input          vector_uncorrectable,
  input  [6:0]   coarse_regions,
  input          parity_error,
  input          entry_coarse,
  input  [29:0]  victim_tag,

  // Stage U outputs, into the stage U registers
  output         snoop,
  output [89:0]  rsp_payload,
  output [114:0] snp_payload,
  output [31:0]  new_word,
  output [55:0]  new_sharers,
  output [7:0]   new_coarse_byte,
  output         err_valid,
  output [2:0]   err_code,
  output [2:0]   err_way,
  output         err_multiple,
  output         coarse_event,
  output         broadcast_event,

  // Stage W inputs, from the stage U registers
  input          write_clear,
  input  [7:0]   write_change,
  input  [31:0]  write_word,
  input  [55:0]  write_sharers,
  input  [7:0]   write_coarse_byte,
  input  [311:0] row_tags,
  input  [511:0] row_vectors,
  input  [63:0]  row_coarse,

  // Stage W outputs, to the SRAM write data
  output [255:0] tag_a_data,
  output [63:0]  tag_b_data,
  output [255:0] vector_0_data,
  output [255:0] vector_1_data,
  output [63:0]  coarse_data
);

  localparam [1:0]  BANK_ID    = BANK;
  localparam [55:0] ALL_AGENTS = {56{1'b1}};

  localparam [2:0] STATUS_HIT          = 3'd0;
  localparam [2:0] STATUS_MISS_ALLOC   = 3'd1;
  localparam [2:0] STATUS_MISS_NOALLOC = 3'd2;
  localparam [2:0] STATUS_UNTRACKED    = 3'd3;
  localparam [2:0] STATUS_ERROR        = 3'd4;

  localparam [2:0] SNOOP_SHARED          = 3'b001;
  localparam [2:0] SNOOP_INVALIDATE      = 3'b010;
  localparam [2:0] SNOOP_BACK_INVALIDATE = 3'b100;

  localparam [2:0] ERROR_TAG_CORRECTED     = 3'd1;
  localparam [2:0] ERROR_TAG_UNCORRECTABLE = 3'd2;
  localparam [2:0] ERROR_VECTOR_CORRECTED  = 3'd3;
  localparam [2:0] ERROR_VECTOR_UNCORRECT  = 3'd4;
  localparam [2:0] ERROR_COARSE_PARITY     = 3'd5;

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  wire read_shared = (opcode == 6'h01);
  wire read_unique = (opcode == 6'h02) | (opcode == 6'h03);
  wire clean_evict = (opcode == 6'h04);

  wire [55:0] agent_mask  = {55'd0, 1'b1} << agent;
  wire [55:0] region_mask = {48'd0, 8'hff} << {agent[5:3], 3'd0};

  // --------------------------------------------------------------------------
  // Coarse fallback
  // --------------------------------------------------------------------------
  wire [55:0] region_sharers;

  genvar r;
  generate
    for (r = 0; r < 7; r = r + 1) begin : gen_region_expand
      assign region_sharers[8*r +: 8] = {8{coarse_regions[r]}};
    end
  endgenerate

  wire        double_failure = vector_uncorrectable & parity_error;
  wire [55:0] old_sharers    = double_failure ? ALL_AGENTS : (vector_uncorrectable ? region_sharers : sharers);
  wire        old_coarse     = entry_coarse | vector_uncorrectable;

  // --------------------------------------------------------------------------
  // New entry
  // --------------------------------------------------------------------------
  wire [55:0] shared_sharers = old_sharers | (old_coarse ? region_mask : agent_mask);
  wire [55:0] evict_sharers  = old_coarse ? old_sharers : (old_sharers & ~agent_mask);
  wire        evict_empty    = ~(|evict_sharers);

  wire [55:0] hit_sharers = read_shared ? shared_sharers : (read_unique ? agent_mask : evict_sharers);
  wire        hit_coarse  = old_coarse & ~read_unique;
  wire        hit_valid   = ~(clean_evict & evict_empty);

  wire new_valid  = allocate | hit_valid;
  wire new_coarse = ~allocate & hit_coarse;

  assign new_sharers = allocate ? agent_mask : hit_sharers;
  assign new_word    = new_valid ? {new_coarse, 1'b1, address[39:10]} : 32'd0;

  wire [6:0] new_regions;

  generate
    for (r = 0; r < 7; r = r + 1) begin : gen_region_fold
      assign new_regions[r] = |new_sharers[8*r +: 8];
    end
  endgenerate

  assign new_coarse_byte = {^new_regions, new_regions};

  // --------------------------------------------------------------------------
  // Victim address
  // --------------------------------------------------------------------------
  wire [37:0] victim_upper = {victim_tag, address[9:2]};
  reg  [1:0]  victim_fold;
  integer     g;

  always @(*) begin
    victim_fold = BANK_ID;
    for (g = 0; g < 19; g = g + 1) begin
      victim_fold = victim_fold ^ victim_upper[2*g +: 2];
    end
  end

  wire [39:0] victim_address = {victim_upper, victim_fold};

  // --------------------------------------------------------------------------
  // Snoop
  // --------------------------------------------------------------------------
  wire untracked       = (~lookup & ~request_error) | (lookup & ~hit & tag_fatal);
  wire back_invalidate = allocate & victim_valid;
  wire request_snoops  = (untracked | hit) & (read_shared | read_unique);

  wire [55:0] others        = old_sharers & ~agent_mask;
  wire [55:0] everyone_else = ALL_AGENTS & ~agent_mask;

  wire [55:0] snoop_mask      = back_invalidate ? old_sharers : (untracked ? everyone_else : others);
  wire [2:0]  snoop_type      = back_invalidate ? SNOOP_BACK_INVALIDATE : (read_shared ? SNOOP_SHARED : SNOOP_INVALIDATE);
  wire [39:0] snoop_address   = back_invalidate ? victim_address : address;
  wire        snoop_coarse    = ~untracked & old_coarse;
  wire        snoop_broadcast = untracked | double_failure;

  assign snoop = (back_invalidate | request_snoops) & (|snoop_mask);

  assign snp_payload = {BANK_ID, id, snoop_broadcast, snoop_coarse, snoop_type, snoop_address, snoop_mask};

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  reg [2:0] status;

  always @(*) begin
    if (request_error)
      status = STATUS_ERROR;
    else if (untracked)
      status = STATUS_UNTRACKED;
    else if (hit)
      status = STATUS_HIT;
    else if (allocate)
      status = STATUS_MISS_ALLOC;
    else
      status = STATUS_MISS_NOALLOC;
  end

  wire [2:0] way;

  assign way[2] = |change_way[7:4];
  assign way[1] = |{change_way[7:6], change_way[3:2]};
  assign way[0] = |{change_way[7], change_way[5], change_way[3], change_way[1]};

  wire response_coarse  = (hit & new_valid & new_coarse) | (snoop & snoop_coarse);
  wire requester_listed = hit & (|(old_sharers & agent_mask));

  assign rsp_payload = {
    requester_listed,
    way,
    address[9:2],
    BANK_ID,
    tag_fatal,
    parity_error,
    vector_uncorrectable,
    vector_corrected,
    |tag_corrected_ways,
    victim_address & {40{back_invalidate}},
    back_invalidate,
    snoop & snoop_broadcast,
    response_coarse,
    snoop,
    status,
    opcode,
    agent,
    id
  };

  // --------------------------------------------------------------------------
  // Error log and counters
  // --------------------------------------------------------------------------
  reg [2:0] fatal_way;
  reg [2:0] corrected_way;
  integer   k;
  integer   n;

  always @(*) begin
    fatal_way     = 3'd0;
    corrected_way = 3'd0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (tag_fatal_ways[k])
        fatal_way = k[2:0];
      if (tag_corrected_ways[k])
        corrected_way = k[2:0];
    end
  end

  reg [2:0] code;
  reg [2:0] code_way;

  always @(*) begin
    code     = 3'd0;
    code_way = 3'd0;
    if (tag_fatal) begin
      code     = ERROR_TAG_UNCORRECTABLE;
      code_way = fatal_way;
    end
    else if (vector_uncorrectable) begin
      code     = ERROR_VECTOR_UNCORRECT;
      code_way = way;
    end
    else if (parity_error) begin
      code     = ERROR_COARSE_PARITY;
      code_way = way;
    end
    else if (|tag_corrected_ways) begin
      code     = ERROR_TAG_CORRECTED;
      code_way = corrected_way;
    end
    else if (vector_corrected) begin
      code     = ERROR_VECTOR_CORRECTED;
      code_way = way;
    end
  end

  // More than one event in this lookup
  reg fatal_seen;
  reg fatal_twice;
  reg corrected_seen;
  reg corrected_twice;

  always @(*) begin
    fatal_seen      = 1'b0;
    fatal_twice     = 1'b0;
    corrected_seen  = 1'b0;
    corrected_twice = 1'b0;
    for (n = 0; n < 8; n = n + 1) begin
      fatal_twice     = fatal_twice | (fatal_seen & tag_fatal_ways[n]);
      fatal_seen      = fatal_seen | tag_fatal_ways[n];
      corrected_twice = corrected_twice | (corrected_seen & tag_corrected_ways[n]);
      corrected_seen  = corrected_seen | tag_corrected_ways[n];
    end
  end

  wire vector_event = vector_corrected | vector_uncorrectable;
  wire tag_event    = fatal_seen | corrected_seen;
  wire select_event = vector_event | parity_error;

  assign err_valid    = (code != 3'd0);
  assign err_code     = code;
  assign err_way      = code_way;
  assign err_multiple = fatal_twice | corrected_twice | (fatal_seen & corrected_seen) | (tag_event & select_event) | (vector_event & parity_error);

  assign coarse_event    = vector_uncorrectable;
  assign broadcast_event = snoop & snoop_broadcast;

  // --------------------------------------------------------------------------
  // Stage W encode and row merge
  // --------------------------------------------------------------------------
  // A clear forces every way to the encoded zero entry, which is the
  // all-zero row used by the initialization sweep.
  wire [7:0]  merge_way    = write_change | {8{write_clear}};
  wire [31:0] merge_word   = write_word & {32{~write_clear}};
  wire [56:0] merge_vector = {1'b0, write_sharers & {56{~write_clear}}};
  wire [7:0]  merge_coarse = write_coarse_byte & {8{~write_clear}};

  wire [38:0] encoded_word;
  wire [63:0] encoded_vector;

  sf_secded_39_32_enc u_tag_encode (
    .data     (merge_word),
    .codeword (encoded_word)
  );

  sf_hamming_64_57_enc u_vector_encode (
    .data     (merge_vector),
    .codeword (encoded_vector)
  );

  wire [311:0] tag_row;
  wire [511:0] vector_row;
  wire [63:0]  coarse_row;

  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : gen_merge
      assign tag_row[39*w +: 39]    = merge_way[w] ? encoded_word : row_tags[39*w +: 39];
      assign vector_row[64*w +: 64] = merge_way[w] ? encoded_vector : row_vectors[64*w +: 64];
      assign coarse_row[8*w +: 8]   = merge_way[w] ? merge_coarse : row_coarse[8*w +: 8];
    end
  endgenerate

  assign tag_a_data    = tag_row[255:0];
  assign tag_b_data    = {8'd0, tag_row[311:256]};
  assign vector_0_data = vector_row[255:0];
  assign vector_1_data = vector_row[511:256];
  assign coarse_data   = coarse_row;

endmodule
