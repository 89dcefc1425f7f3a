// ============================================================================
// sf_reference_model.sv
// Transaction-level reference model and scoreboard of snoop_filter
// ============================================================================

`timescale 1ns/1ps

package sf_reference_model;

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam bit [5:0] OP_READ_SHARED  = 6'h01;
  localparam bit [5:0] OP_READ_UNIQUE  = 6'h02;
  localparam bit [5:0] OP_CLEAN_UNIQUE = 6'h03;
  localparam bit [5:0] OP_CLEAN_EVICT  = 6'h04;

  localparam bit [2:0] STATUS_HIT          = 3'd0;
  localparam bit [2:0] STATUS_MISS_ALLOC   = 3'd1;
  localparam bit [2:0] STATUS_MISS_NOALLOC = 3'd2;
  localparam bit [2:0] STATUS_UNTRACKED    = 3'd3;
  localparam bit [2:0] STATUS_ERROR        = 3'd4;

  localparam bit [2:0] SNOOP_SHARED          = 3'b001;
  localparam bit [2:0] SNOOP_INVALIDATE      = 3'b010;
  localparam bit [2:0] SNOOP_BACK_INVALIDATE = 3'b100;

  localparam bit [2:0] ERROR_TAG_CORRECTED        = 3'd1;
  localparam bit [2:0] ERROR_TAG_UNCORRECTABLE    = 3'd2;
  localparam bit [2:0] ERROR_VECTOR_CORRECTED     = 3'd3;
  localparam bit [2:0] ERROR_VECTOR_UNCORRECTABLE = 3'd4;
  localparam bit [2:0] ERROR_COARSE_PARITY        = 3'd5;

  localparam bit [55:0] ALL_AGENTS = {56{1'b1}};

  localparam int MODE_DISABLED      = 0;
  localparam int MODE_IN_SERVICE    = 1;
  localparam int MODE_SWITCHING_OFF = 2;

  localparam int ROLE_TAG_A    = 0;
  localparam int ROLE_TAG_B    = 1;
  localparam int ROLE_VECTOR_0 = 2;
  localparam int ROLE_VECTOR_1 = 3;
  localparam int ROLE_COARSE   = 4;

  // --------------------------------------------------------------------------
  // Address fields
  // --------------------------------------------------------------------------

  function automatic bit [1:0] bank_of(bit [39:0] address);
    bit [1:0] bank;
    bank = '0;
    for (int group = 0; group < 20; group++)
      bank = bank ^ address[2*group +: 2];
    return bank;
  endfunction

  function automatic bit [39:0] line_address(bit [29:0] tag, bit [7:0] set, bit [1:0] bank);
    bit [39:0] address;
    bit [1:0]  upper;
    address = {tag, set, 2'b00};
    upper   = '0;
    for (int group = 1; group < 20; group++)
      upper = upper ^ address[2*group +: 2];
    address[1:0] = bank ^ upper;
    return address;
  endfunction

  function automatic bit [63:0] make_request(bit [39:0] address, int agent, bit [5:0] opcode, bit [11:0] id);
    bit [5:0] agent_field;
    agent_field = agent[5:0];
    return {id, opcode, agent_field, address};
  endfunction

  // --------------------------------------------------------------------------
  // Messages
  // --------------------------------------------------------------------------

  typedef struct {
    bit [11:0] id;
    bit [5:0]  agent;
    bit [5:0]  opcode;
    bit [2:0]  status;
    bit        snoop_sent;
    bit        coarse;
    bit        broadcast;
    bit        victim_valid;
    bit [39:0] victim_address;
    bit        tag_corrected;
    bit        vector_corrected;
    bit        vector_uncorrectable;
    bit        coarse_parity_error;
    bit        tag_uncorrectable;
    bit [1:0]  bank;
    bit [7:0]  set;
    bit [2:0]  way;
    bit        requester_listed;
  } response_t;

  typedef struct {
    bit [55:0] mask;
    bit [39:0] address;
    bit [2:0]  kind;
    bit        coarse;
    bit        broadcast;
    bit [11:0] id;
    bit [1:0]  bank;
  } snoop_t;

  function automatic bit [89:0] pack_response(response_t r);
    return {r.requester_listed, r.way, r.set, r.bank, r.tag_uncorrectable, r.coarse_parity_error,
            r.vector_uncorrectable, r.vector_corrected, r.tag_corrected, r.victim_address,
            r.victim_valid, r.broadcast, r.coarse, r.snoop_sent, r.status, r.opcode, r.agent, r.id};
  endfunction

  function automatic response_t unpack_response(bit [89:0] data);
    response_t r;
    r.id                   = data[11:0];
    r.agent                = data[17:12];
    r.opcode               = data[23:18];
    r.status               = data[26:24];
    r.snoop_sent           = data[27];
    r.coarse               = data[28];
    r.broadcast            = data[29];
    r.victim_valid         = data[30];
    r.victim_address       = data[70:31];
    r.tag_corrected        = data[71];
    r.vector_corrected     = data[72];
    r.vector_uncorrectable = data[73];
    r.coarse_parity_error  = data[74];
    r.tag_uncorrectable    = data[75];
    r.bank                 = data[77:76];
    r.set                  = data[85:78];
    r.way                  = data[88:86];
    r.requester_listed     = data[89];
    return r;
  endfunction

  function automatic bit [114:0] pack_snoop(snoop_t s);
    return {s.bank, s.id, s.broadcast, s.coarse, s.kind, s.address, s.mask};
  endfunction

  function automatic snoop_t unpack_snoop(bit [114:0] data);
    snoop_t s;
    s.mask      = data[55:0];
    s.address   = data[95:56];
    s.kind      = data[98:96];
    s.coarse    = data[99];
    s.broadcast = data[100];
    s.id        = data[112:101];
    s.bank      = data[114:113];
    return s;
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      STATUS_HIT:          return "HIT";
      STATUS_MISS_ALLOC:   return "MISS_ALLOC";
      STATUS_MISS_NOALLOC: return "MISS_NOALLOC";
      STATUS_UNTRACKED:    return "UNTRACKED";
      STATUS_ERROR:        return "ERROR";
      default:             return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string response_text(bit [89:0] data);
    response_t r;
    r = unpack_response(data);
    return $sformatf("id=%03h agent=%0d op=%0d %s bank=%0d set=%0d way=%0d snp=%0b crs=%0b bc=%0b vic=%0b:%010h tc=%0b vc=%0b vu=%0b cp=%0b tu=%0b listed=%0b",
                     r.id, r.agent, r.opcode, status_name(r.status), r.bank, r.set, r.way, r.snoop_sent,
                     r.coarse, r.broadcast, r.victim_valid, r.victim_address, r.tag_corrected,
                     r.vector_corrected, r.vector_uncorrectable, r.coarse_parity_error,
                     r.tag_uncorrectable, r.requester_listed);
  endfunction

  function automatic string snoop_text(bit [114:0] data);
    snoop_t s;
    s = unpack_snoop(data);
    return $sformatf("id=%03h bank=%0d type=%03b addr=%010h mask=%014h crs=%0b bc=%0b",
                     s.id, s.bank, s.kind, s.address, s.mask, s.coarse, s.broadcast);
  endfunction

  function automatic string response_diff(bit [89:0] expected, bit [89:0] seen);
    response_t e;
    response_t s;
    string     text;
    e    = unpack_response(expected);
    s    = unpack_response(seen);
    text = "";
    if (e.id != s.id)                     text = {text, $sformatf(" id %03h/%03h", e.id, s.id)};
    if (e.agent != s.agent)               text = {text, $sformatf(" agent %0d/%0d", e.agent, s.agent)};
    if (e.opcode != s.opcode)             text = {text, $sformatf(" opcode %0d/%0d", e.opcode, s.opcode)};
    if (e.status != s.status)             text = {text, $sformatf(" status %s/%s", status_name(e.status), status_name(s.status))};
    if (e.snoop_sent != s.snoop_sent)     text = {text, $sformatf(" snoop_sent %0b/%0b", e.snoop_sent, s.snoop_sent)};
    if (e.coarse != s.coarse)             text = {text, $sformatf(" coarse %0b/%0b", e.coarse, s.coarse)};
    if (e.broadcast != s.broadcast)       text = {text, $sformatf(" broadcast %0b/%0b", e.broadcast, s.broadcast)};
    if (e.victim_valid != s.victim_valid) text = {text, $sformatf(" victim_valid %0b/%0b", e.victim_valid, s.victim_valid)};
    if (e.victim_address != s.victim_address)
      text = {text, $sformatf(" victim_address %010h/%010h", e.victim_address, s.victim_address)};
    if (e.tag_corrected != s.tag_corrected)
      text = {text, $sformatf(" tag_corrected %0b/%0b", e.tag_corrected, s.tag_corrected)};
    if (e.vector_corrected != s.vector_corrected)
      text = {text, $sformatf(" vector_corrected %0b/%0b", e.vector_corrected, s.vector_corrected)};
    if (e.vector_uncorrectable != s.vector_uncorrectable)
      text = {text, $sformatf(" vector_uncorrectable %0b/%0b", e.vector_uncorrectable, s.vector_uncorrectable)};
    if (e.coarse_parity_error != s.coarse_parity_error)
      text = {text, $sformatf(" coarse_parity_error %0b/%0b", e.coarse_parity_error, s.coarse_parity_error)};
    if (e.tag_uncorrectable != s.tag_uncorrectable)
      text = {text, $sformatf(" tag_uncorrectable %0b/%0b", e.tag_uncorrectable, s.tag_uncorrectable)};
    if (e.bank != s.bank)                 text = {text, $sformatf(" bank %0d/%0d", e.bank, s.bank)};
    if (e.set != s.set)                   text = {text, $sformatf(" set %0d/%0d", e.set, s.set)};
    if (e.way != s.way)                   text = {text, $sformatf(" way %0d/%0d", e.way, s.way)};
    if (e.requester_listed != s.requester_listed)
      text = {text, $sformatf(" requester_listed %0b/%0b", e.requester_listed, s.requester_listed)};
    return text;
  endfunction

  function automatic string snoop_diff(bit [114:0] expected, bit [114:0] seen);
    snoop_t e;
    snoop_t s;
    string  text;
    e    = unpack_snoop(expected);
    s    = unpack_snoop(seen);
    text = "";
    if (e.id != s.id)               text = {text, $sformatf(" id %03h/%03h", e.id, s.id)};
    if (e.bank != s.bank)           text = {text, $sformatf(" bank %0d/%0d", e.bank, s.bank)};
    if (e.kind != s.kind)           text = {text, $sformatf(" type %03b/%03b", e.kind, s.kind)};
    if (e.address != s.address)     text = {text, $sformatf(" address %010h/%010h", e.address, s.address)};
    if (e.mask != s.mask)           text = {text, $sformatf(" mask %014h/%014h", e.mask, s.mask)};
    if (e.coarse != s.coarse)       text = {text, $sformatf(" coarse %0b/%0b", e.coarse, s.coarse)};
    if (e.broadcast != s.broadcast) text = {text, $sformatf(" broadcast %0b/%0b", e.broadcast, s.broadcast)};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Error-correcting codes
  // --------------------------------------------------------------------------

  // Layouts of the specification: a Hsiao (39,32) code whose data columns
  // are the weight-3 values in increasing order less 07, 0b and 70, and an
  // extended Hamming (64,57) code with data bit j at the (j+1)-th position
  // that is not a power of two, check bits in 62:57 and overall parity in
  // bit 63. Responses depend only on the correction power; the row check
  // below depends on the exact layouts.

  bit [31:0] tag_check_mask [7];
  bit [6:0]  tag_column [32];
  bit [56:0] vector_check_mask [6];
  bit [5:0]  vector_column [57];
  bit        codes_ready = 1'b0;

  function automatic void prepare_codes();
    int count;
    count = 0;
    for (int value = 0; value < 128 && count < 32; value++)
      if ($countones(value) == 3 && value != 'h07 && value != 'h0b && value != 'h70) begin
        tag_column[count] = value[6:0];
        count++;
      end
    for (int check = 0; check < 7; check++)
      for (int data = 0; data < 32; data++)
        tag_check_mask[check][data] = tag_column[data][check];

    count = 0;
    for (int position = 3; position < 64; position++)
      if ((position & (position - 1)) != 0) begin
        vector_column[count] = position[5:0];
        count++;
      end
    for (int check = 0; check < 6; check++)
      for (int data = 0; data < 57; data++)
        vector_check_mask[check][data] = vector_column[data][check];
    codes_ready = 1'b1;
  endfunction

  function automatic bit [38:0] tag_encode(bit [31:0] data);
    bit [6:0] check;
    for (int i = 0; i < 7; i++)
      check[i] = ^(data & tag_check_mask[i]);
    return {check, data};
  endfunction

  // status: 0 clean, 1 corrected, 2 uncorrectable
  function automatic bit [31:0] tag_decode(bit [38:0] word, output int status);
    bit [31:0] data;
    bit [38:0] clean;
    bit [6:0]  syndrome;
    data     = word[31:0];
    clean    = tag_encode(data);
    syndrome = clean[38:32] ^ word[38:32];
    status   = 0;
    if (syndrome == 0)
      return data;
    if ($countones(syndrome) == 1) begin
      status = 1;
      return data;
    end
    if ($countones(syndrome) == 3)
      for (int i = 0; i < 32; i++)
        if (tag_column[i] == syndrome) begin
          data[i] = ~data[i];
          status  = 1;
          return data;
        end
    status = 2;
    return data;
  endfunction

  function automatic bit [63:0] vector_encode(bit [56:0] data);
    bit [63:0] word;
    word[56:0] = data;
    for (int i = 0; i < 6; i++)
      word[57 + i] = ^(data & vector_check_mask[i]);
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic bit [56:0] vector_decode(bit [63:0] word, output int status);
    bit [56:0] data;
    bit [63:0] clean;
    bit [5:0]  syndrome;
    bit        parity;
    data     = word[56:0];
    clean    = vector_encode(data);
    syndrome = clean[62:57] ^ word[62:57];
    parity   = ^word;
    status   = 0;
    if (syndrome == 0 && !parity)
      return data;
    if (!parity) begin
      status = 2;
      return data;
    end
    status = 1;
    if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0)
      for (int i = 0; i < 57; i++)
        if (vector_column[i] == syndrome)
          data[i] = ~data[i];
    return data;
  endfunction

  function automatic bit [6:0] regions_of(bit [55:0] vector);
    bit [6:0] regions;
    for (int region = 0; region < 7; region++)
      regions[region] = |vector[8*region +: 8];
    return regions;
  endfunction

  function automatic bit [55:0] expand_regions(bit [6:0] regions);
    bit [55:0] vector;
    for (int region = 0; region < 7; region++)
      vector[8*region +: 8] = {8{regions[region]}};
    return vector;
  endfunction

  function automatic bit [7:0] coarse_byte(bit [55:0] vector);
    bit [6:0] regions;
    regions = regions_of(vector);
    return {^regions, regions};
  endfunction

  // --------------------------------------------------------------------------
  // Row layout
  // --------------------------------------------------------------------------

  function automatic void tag_bit_place(int way, int index, output int role, output int position);
    int offset;
    if (way < 6) begin
      role     = ROLE_TAG_A;
      position = 39 * way + index;
    end else if (way == 6 && index < 22) begin
      role     = ROLE_TAG_A;
      position = 234 + index;
    end else if (way == 6) begin
      role     = ROLE_TAG_B;
      position = index - 22;
    end else begin
      role     = ROLE_TAG_B;
      position = 17 + index;
    end
  endfunction

  function automatic void vector_bit_place(int way, int index, output int role, output int position);
    role     = (way < 4) ? ROLE_VECTOR_0 : ROLE_VECTOR_1;
    position = 64 * (way % 4) + index;
  endfunction

  function automatic void coarse_bit_place(int way, int index, output int role, output int position);
    role     = ROLE_COARSE;
    position = 8 * way + index;
  endfunction

  // --------------------------------------------------------------------------
  // Predictions and scoreboard entries
  // --------------------------------------------------------------------------

  typedef struct {
    bit [89:0]  response;
    bit         snoop_valid;
    bit [114:0] snoop;
    bit         looked_up;
    int         error_count;
    bit [2:0]   error_code;
    bit [2:0]   error_way;
    bit         coarse_event;
    bit         broadcast_event;
  } prediction_t;

  typedef struct {
    bit [63:0] request;
    longint    order;
    longint    accept_cycle;
  } accepted_t;

  typedef struct {
    bit [89:0] response;
    longint    accept_cycle;
  } expected_response_t;

  typedef struct {
    bit [114:0] snoop;
    longint     accept_cycle;
  } expected_snoop_t;

  function automatic int error_rank(bit [2:0] code);
    case (code)
      ERROR_TAG_UNCORRECTABLE:    return 0;
      ERROR_VECTOR_UNCORRECTABLE: return 1;
      ERROR_COARSE_PARITY:        return 2;
      ERROR_TAG_CORRECTED:        return 3;
      default:                    return 4;
    endcase
  endfunction

  function automatic void add_error(inout prediction_t prediction, input bit [2:0] code, input int way);
    if (prediction.error_count == 0 || error_rank(code) < error_rank(prediction.error_code) ||
        (error_rank(code) == error_rank(prediction.error_code) && way < prediction.error_way)) begin
      prediction.error_code = code;
      prediction.error_way  = way[2:0];
    end
    prediction.error_count++;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class sf_model;

    // Shadow rows of every bank, as the macros hold them
    bit [255:0] tag_a_rows    [4][256];
    bit [63:0]  tag_b_rows    [4][256];
    bit [255:0] vector_0_rows [4][256];
    bit [255:0] vector_1_rows [4][256];
    bit [63:0]  coarse_rows   [4][256];

    bit [2:0]   victim_pointer [4];
    int         bank_mode [4];
    longint     disable_certain_sequence [4];

    // Registers
    bit [3:0]   control;
    bit [31:0]  coarse_count;
    bit [31:0]  broadcast_count;
    bit         log_valid;
    bit         log_overflow;
    bit [2:0]   log_code;
    bit [2:0]   log_way;
    bit [7:0]   log_set;
    bit [1:0]   log_bank;

    // Scoreboard
    accepted_t          unevaluated       [4][$];
    expected_response_t awaiting_response [4][$];
    expected_snoop_t    awaiting_snoop    [4][$];
    longint             next_sequence;

    // Rows written back, compared with the shadow after each lookup
    bit     row_check = 1'b1;
    int     rows_checked;
    string  row_messages[$];

    // Statistics
    int     responses_checked;
    int     snoops_checked;
    int     status_seen [8];
    int     snoop_kinds_seen [8];
    int     last_snoop_latency;
    int     lookups;
    int     evictions;
    int     fallbacks;
    int     double_failures;

    function new();
      if (!codes_ready)
        prepare_codes();
      next_sequence = 0;
      for (int bank = 0; bank < 4; bank++)
        sweep(bank);
      core_reset();
      responses_checked = 0;
      snoops_checked    = 0;
      rows_checked      = 0;
      lookups           = 0;
      evictions         = 0;
      fallbacks         = 0;
      double_failures   = 0;
      foreach (status_seen[i])
        status_seen[i] = 0;
      foreach (snoop_kinds_seen[i])
        snoop_kinds_seen[i] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Bank state
    // ------------------------------------------------------------------------

    function void sweep(int bank);
      for (int set = 0; set < 256; set++) begin
        tag_a_rows[bank][set]    = '0;
        tag_b_rows[bank][set]    = '0;
        vector_0_rows[bank][set] = '0;
        vector_1_rows[bank][set] = '0;
        coarse_rows[bank][set]   = '0;
      end
    endfunction

    // Outstanding requests are dropped and the SRAM contents kept.
    function void core_reset();
      for (int bank = 0; bank < 4; bank++) begin
        victim_pointer[bank] = '0;
        bank_mode[bank]      = MODE_DISABLED;
        disable_certain_sequence[bank] = 0;
        unevaluated[bank].delete();
        awaiting_response[bank].delete();
        awaiting_snoop[bank].delete();
      end
      control         = '0;
      coarse_count    = '0;
      broadcast_count = '0;
      clear_log();
    endfunction

    function void clear_log();
      log_valid    = 1'b0;
      log_overflow = 1'b0;
      log_code     = '0;
      log_way      = '0;
      log_set      = '0;
      log_bank     = '0;
    endfunction

    // Called once the CTRL write has completed (its sweep has started then).
    function void write_control(bit [3:0] value);
      for (int bank = 0; bank < 4; bank++) begin
        if (value[bank] && !control[bank]) begin
          sweep(bank);
          bank_mode[bank] = MODE_IN_SERVICE;
        end
        if (!value[bank] && control[bank] && bank_mode[bank] != MODE_DISABLED) begin
          bank_mode[bank] = MODE_SWITCHING_OFF;
          disable_certain_sequence[bank] = next_sequence;
        end
      end
      control = value;
    endfunction

    // Called when the disabling write is issued: requests from here on may
    // already meet the disabled bank.
    function void disable_starting(bit [3:0] value);
      for (int bank = 0; bank < 4; bank++)
        if (!value[bank] && control[bank] && bank_mode[bank] == MODE_IN_SERVICE) begin
          bank_mode[bank] = MODE_SWITCHING_OFF;
          disable_certain_sequence[bank] = 64'h7fff_ffff_ffff_ffff;
        end
    endfunction

    function bit [31:0] error_log_value();
      return {14'b0, log_bank, log_set, log_way, log_code, log_overflow, log_valid};
    endfunction

    // ------------------------------------------------------------------------
    // Shadow access
    // ------------------------------------------------------------------------

    function bit [38:0] tag_word(int bank, int set, int way);
      if (way < 6)
        return tag_a_rows[bank][set][39*way +: 39];
      if (way == 6)
        return {tag_b_rows[bank][set][16:0], tag_a_rows[bank][set][255:234]};
      return tag_b_rows[bank][set][55:17];
    endfunction

    function void set_tag_word(int bank, int set, int way, bit [38:0] word);
      if (way < 6)
        tag_a_rows[bank][set][39*way +: 39] = word;
      else if (way == 6) begin
        tag_a_rows[bank][set][255:234] = word[21:0];
        tag_b_rows[bank][set][16:0]    = word[38:22];
      end else
        tag_b_rows[bank][set][55:17] = word;
    endfunction

    function bit [63:0] vector_word(int bank, int set, int way);
      if (way < 4)
        return vector_0_rows[bank][set][64*way +: 64];
      return vector_1_rows[bank][set][64*(way-4) +: 64];
    endfunction

    function void set_vector_word(int bank, int set, int way, bit [63:0] word);
      if (way < 4)
        vector_0_rows[bank][set][64*way +: 64] = word;
      else
        vector_1_rows[bank][set][64*(way-4) +: 64] = word;
    endfunction

    function bit [7:0] coarse_of(int bank, int set, int way);
      return coarse_rows[bank][set][8*way +: 8];
    endfunction

    function void set_coarse(int bank, int set, int way, bit [7:0] value);
      coarse_rows[bank][set][8*way +: 8] = value;
    endfunction

    function void flip(int bank, int role, int set, bit [255:0] mask);
      case (role)
        ROLE_TAG_A:    tag_a_rows[bank][set]    ^= mask;
        ROLE_TAG_B:    tag_b_rows[bank][set]    ^= mask[63:0];
        ROLE_VECTOR_0: vector_0_rows[bank][set] ^= mask;
        ROLE_VECTOR_1: vector_1_rows[bank][set] ^= mask;
        default:       coarse_rows[bank][set]   ^= mask[63:0];
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Queries for building tests
    // ------------------------------------------------------------------------

    function bit [31:0] tag_data(int bank, int set, int way, output int status);
      return tag_decode(tag_word(bank, set, way), status);
    endfunction

    function int way_of(bit [39:0] address);
      int        bank;
      int        set;
      int        status;
      bit [31:0] data;
      bank = bank_of(address);
      set  = address[9:2];
      for (int way = 0; way < 8; way++) begin
        data = tag_data(bank, set, way, status);
        if (status != 2 && data[30] && data[29:0] == address[39:10])
          return way;
      end
      return -1;
    endfunction

    function bit way_valid(int bank, int set, int way);
      int        status;
      bit [31:0] data;
      data = tag_data(bank, set, way, status);
      return status != 2 && data[30];
    endfunction

    function int valid_ways(int bank, int set);
      int count;
      count = 0;
      for (int way = 0; way < 8; way++)
        count += way_valid(bank, set, way);
      return count;
    endfunction

    function bit [55:0] sharers(int bank, int set, int way);
      int        status;
      bit [56:0] data;
      data = vector_decode(vector_word(bank, set, way), status);
      return data[55:0];
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int bank = 0; bank < 4; bank++)
        count += unevaluated[bank].size() + awaiting_response[bank].size() + awaiting_snoop[bank].size();
      return count;
    endfunction

    function int outstanding_in_bank(int bank);
      return unevaluated[bank].size() + awaiting_response[bank].size() + awaiting_snoop[bank].size();
    endfunction

    function string describe_outstanding();
      string text;
      text = "";
      for (int bank = 0; bank < 4; bank++) begin
        if (unevaluated[bank].size() != 0)
          text = {text, $sformatf(" bank %0d: %0d without response (first id %03h)", bank,
                                  unevaluated[bank].size(), unevaluated[bank][0].request[63:52])};
        if (awaiting_response[bank].size() != 0)
          text = {text, $sformatf(" bank %0d: response %s missing", bank,
                                  response_text(awaiting_response[bank][0].response))};
        if (awaiting_snoop[bank].size() != 0)
          text = {text, $sformatf(" bank %0d: snoop %s missing", bank,
                                  snoop_text(awaiting_snoop[bank][0].snoop))};
      end
      return text;
    endfunction

    // ------------------------------------------------------------------------
    // Predictions
    // ------------------------------------------------------------------------

    function response_t base_response(bit [63:0] request);
      response_t r;
      r           = '{default: '0};
      r.id        = request[63:52];
      r.agent     = request[45:40];
      r.opcode    = request[51:46];
      r.bank      = bank_of(request[39:0]);
      r.set       = request[9:2];
      return r;
    endfunction

    function bit request_illegal(bit [63:0] request);
      return request[51:46] < OP_READ_SHARED || request[51:46] > OP_CLEAN_EVICT || request[45:40] >= 56;
    endfunction

    function bit [2:0] snoop_kind_of(bit [5:0] opcode);
      return (opcode == OP_READ_SHARED) ? SNOOP_SHARED : SNOOP_INVALIDATE;
    endfunction

    function prediction_t error_path(bit [63:0] request);
      prediction_t p;
      response_t   r;
      p          = '{default: '0};
      r          = base_response(request);
      r.status   = STATUS_ERROR;
      p.response = pack_response(r);
      return p;
    endfunction

    // A broadcast of the opcode's type, as for a disabled bank or a set with
    // an uncorrectable tag; the requester is left out.
    function void untracked_snoop(bit [63:0] request, inout prediction_t p, inout response_t r);
      snoop_t s;
      r.status = STATUS_UNTRACKED;
      if (request[51:46] == OP_CLEAN_EVICT)
        return;
      s           = '{default: '0};
      s.mask      = ALL_AGENTS & ~(56'b1 << request[45:40]);
      s.address   = request[39:0];
      s.kind      = snoop_kind_of(request[51:46]);
      s.broadcast = 1'b1;
      s.id        = request[63:52];
      s.bank      = bank_of(request[39:0]);
      p.snoop_valid     = 1'b1;
      p.snoop           = pack_snoop(s);
      p.broadcast_event = 1'b1;
      r.snoop_sent      = 1'b1;
      r.broadcast       = 1'b1;
    endfunction

    function prediction_t disabled_path(bit [63:0] request);
      prediction_t p;
      response_t   r;
      p = '{default: '0};
      r = base_response(request);
      untracked_snoop(request, p, r);
      p.response = pack_response(r);
      return p;
    endfunction

    // One lookup of an in-service bank; commit writes the rows back.
    function prediction_t lookup(bit [63:0] request, bit commit);
      prediction_t p;
      response_t   r;
      snoop_t      s;
      bit [39:0]   address;
      bit [5:0]    agent;
      bit [5:0]    opcode;
      int          bank;
      int          set;
      bit [29:0]   tag;
      bit [55:0]   requester;
      bit [38:0]   tag_words    [8];
      bit [31:0]   tags         [8];
      int          tag_status   [8];
      bit [63:0]   vector_words [8];
      bit [7:0]    coarse_bytes [8];
      bit          poisoned;
      int          hit_way;
      int          selected;
      int          vector_status;
      bit [56:0]   decoded;
      bit [55:0]   old_vector;
      bit [55:0]   new_vector;
      bit          parity_bad;
      bit          fallback;
      bit          double_failure;
      bit          entry_coarse;
      bit          new_coarse;
      bit          new_valid;
      bit          evict;
      bit [55:0]   mask;

      p         = '{default: '0};
      s         = '{default: '0};
      r         = base_response(request);
      address   = request[39:0];
      agent     = request[45:40];
      opcode    = request[51:46];
      bank      = bank_of(address);
      set       = address[9:2];
      tag       = address[39:10];
      requester = 56'b1 << agent;
      p.looked_up = 1'b1;

      // Tag check
      poisoned = 1'b0;
      hit_way  = -1;
      for (int way = 0; way < 8; way++) begin
        tag_words[way]    = tag_word(bank, set, way);
        tags[way]         = tag_decode(tag_words[way], tag_status[way]);
        vector_words[way] = vector_word(bank, set, way);
        coarse_bytes[way] = coarse_of(bank, set, way);
        if (tag_status[way] == 1) begin
          r.tag_corrected = 1'b1;
          add_error(p, ERROR_TAG_CORRECTED, way);
        end
        if (tag_status[way] == 2) begin
          poisoned            = 1'b1;
          r.tag_uncorrectable = 1'b1;
          add_error(p, ERROR_TAG_UNCORRECTABLE, way);
        end
        if (tag_status[way] != 2 && tags[way][30] && tags[way][29:0] == tag && hit_way < 0)
          hit_way = way;
      end

      // Victim choice
      selected = -1;
      evict    = 1'b0;
      if (hit_way >= 0)
        selected = hit_way;
      else if (!poisoned && opcode != OP_CLEAN_EVICT) begin
        for (int way = 7; way >= 0; way--)
          if (!tags[way][30])
            selected = way;
        if (selected < 0) begin
          selected = victim_pointer[bank];
          evict    = 1'b1;
        end
      end

      // Selected vector and coarse byte
      old_vector     = '0;
      fallback       = 1'b0;
      double_failure = 1'b0;
      entry_coarse   = 1'b0;
      if (hit_way >= 0 || evict) begin
        decoded    = vector_decode(vector_words[selected], vector_status);
        old_vector = decoded[55:0];
        parity_bad = ^coarse_bytes[selected];
        fallback   = vector_status == 2;
        double_failure = fallback && parity_bad;
        if (vector_status == 1) begin
          r.vector_corrected = 1'b1;
          add_error(p, ERROR_VECTOR_CORRECTED, selected);
        end
        if (fallback) begin
          r.vector_uncorrectable = 1'b1;
          p.coarse_event         = 1'b1;
          add_error(p, ERROR_VECTOR_UNCORRECTABLE, selected);
          old_vector = double_failure ? ALL_AGENTS : expand_regions(coarse_bytes[selected][6:0]);
        end
        if (parity_bad) begin
          r.coarse_parity_error = 1'b1;
          add_error(p, ERROR_COARSE_PARITY, selected);
        end
        entry_coarse = tags[selected][31] || fallback;
      end

      // Update
      new_vector = '0;
      new_coarse = 1'b0;
      new_valid  = 1'b1;
      mask       = '0;
      if (hit_way >= 0) begin
        r.status           = STATUS_HIT;
        r.way              = hit_way[2:0];
        r.requester_listed = old_vector[agent];
        case (opcode)
          OP_READ_SHARED: begin
            mask       = double_failure ? (ALL_AGENTS & ~requester) : (old_vector & ~requester);
            s.kind     = SNOOP_SHARED;
            new_vector = entry_coarse ? (old_vector | expand_regions(7'b1 << (agent / 8))) : (old_vector | requester);
            new_coarse = entry_coarse;
          end
          OP_READ_UNIQUE, OP_CLEAN_UNIQUE: begin
            mask       = double_failure ? (ALL_AGENTS & ~requester) : (old_vector & ~requester);
            s.kind     = SNOOP_INVALIDATE;
            new_vector = requester;
            new_coarse = 1'b0;
          end
          default: begin
            if (entry_coarse) begin
              new_vector = old_vector;
              new_coarse = 1'b1;
            end else begin
              new_vector = old_vector & ~requester;
              new_valid  = new_vector != 0;
            end
          end
        endcase
        s.address   = address;
        s.coarse    = entry_coarse;
        s.broadcast = double_failure;
      end else if (poisoned) begin
        untracked_snoop(request, p, r);
        s = unpack_snoop(p.snoop);
        mask = s.mask;
      end else if (opcode == OP_CLEAN_EVICT) begin
        r.status = STATUS_MISS_NOALLOC;
      end else begin
        r.status = STATUS_MISS_ALLOC;
        r.way    = selected[2:0];
        if (evict) begin
          mask             = old_vector;
          s.kind           = SNOOP_BACK_INVALIDATE;
          s.address        = line_address(tags[selected][29:0], set[7:0], bank[1:0]);
          s.coarse         = entry_coarse;
          s.broadcast      = double_failure;
          r.victim_valid   = 1'b1;
          r.victim_address = s.address;
        end
        new_vector = requester;
        new_coarse = 1'b0;
      end

      // Snoop
      if (!poisoned || hit_way >= 0) begin
        if (mask != 0) begin
          s.mask            = mask;
          s.id              = request[63:52];
          s.bank            = bank[1:0];
          p.snoop_valid     = 1'b1;
          p.snoop           = pack_snoop(s);
          p.broadcast_event = s.broadcast;
          r.snoop_sent      = 1'b1;
          r.broadcast       = s.broadcast;
        end
        r.coarse = ((hit_way >= 0 || r.status == STATUS_MISS_ALLOC) && new_valid && new_coarse) ||
                   (r.snoop_sent && s.coarse);
      end
      p.response = pack_response(r);

      // Write-back
      if (commit) begin
        lookups++;
        if (fallback)
          fallbacks++;
        if (double_failure)
          double_failures++;
        for (int way = 0; way < 8; way++)
          if (tag_status[way] != 2)
            set_tag_word(bank, set, way, tag_encode(tags[way]));
        if (hit_way >= 0 || r.status == STATUS_MISS_ALLOC) begin
          if (!new_valid) begin
            new_vector = '0;
            new_coarse = 1'b0;
          end
          set_tag_word(bank, set, selected, tag_encode({new_coarse, new_valid, tag}));
          set_vector_word(bank, set, selected, vector_encode({1'b0, new_vector}));
          set_coarse(bank, set, selected, coarse_byte(new_vector));
        end
        if (evict) begin
          victim_pointer[bank] = victim_pointer[bank] + 1;
          evictions++;
        end
        if (row_check)
          check_rows(bank, set);
      end
      return p;
    endfunction

    // Compares the rows that the design wrote back for this lookup with the
    // shadow. A way left invalid may hold any clean word with valid at 0,
    // since only its valid bit is specified; the shadow then takes it.
    function void check_rows(int bank, int set);
      bit [255:0] written [5];
      bit         found   [5];
      bit [38:0]  expected;
      bit [38:0]  seen;
      bit [31:0]  expected_data;
      bit [31:0]  seen_data;
      int         expected_status;
      int         seen_status;
      string      where;
      where = $sformatf("bank %0d set %0d", bank, set);
      for (int role = 0; role < 5; role++) begin
        found[role] = sf_tb_pkg::take_row_write(bank, role, set, written[role]);
        if (!found[role]) begin
          row_messages.push_back($sformatf("no write-back of macro role %0d seen for the lookup of %0s", role, where));
          return;
        end
      end
      rows_checked++;

      for (int way = 0; way < 8; way++) begin
        expected = tag_word(bank, set, way);
        if (way < 6)
          seen = written[ROLE_TAG_A][39*way +: 39];
        else if (way == 6)
          seen = {written[ROLE_TAG_B][16:0], written[ROLE_TAG_A][255:234]};
        else
          seen = written[ROLE_TAG_B][55:17];
        if (seen == expected)
          continue;
        expected_data = tag_decode(expected, expected_status);
        seen_data     = tag_decode(seen, seen_status);
        if (expected_status == 0 && !expected_data[30] && seen_status == 0 && !seen_data[30])
          set_tag_word(bank, set, way, seen);
        else
          row_messages.push_back($sformatf("%0s way %0d tag word written %010h, expected %010h", where, way, seen, expected));
      end
      if (written[ROLE_TAG_B][63:56] != 0)
        row_messages.push_back($sformatf("%0s tag B bits 63:56 written %02h", where, written[ROLE_TAG_B][63:56]));

      for (int way = 0; way < 8; way++)
        if (written[way < 4 ? ROLE_VECTOR_0 : ROLE_VECTOR_1][64*(way%4) +: 64] != vector_word(bank, set, way))
          row_messages.push_back($sformatf("%0s way %0d vector written %016h, expected %016h", where, way,
                                           written[way < 4 ? ROLE_VECTOR_0 : ROLE_VECTOR_1][64*(way%4) +: 64],
                                           vector_word(bank, set, way)));
      if (written[ROLE_COARSE][63:0] != coarse_rows[bank][set])
        row_messages.push_back($sformatf("%0s coarse row written %016h, expected %016h", where,
                                         written[ROLE_COARSE][63:0], coarse_rows[bank][set]));
    endfunction

    function void commit_events(prediction_t p, int bank, int set);
      if (p.coarse_event && coarse_count != 32'hffff_ffff)
        coarse_count++;
      if (p.broadcast_event && broadcast_count != 32'hffff_ffff)
        broadcast_count++;
      if (p.error_count != 0) begin
        if (log_valid)
          log_overflow = 1'b1;
        else begin
          log_valid    = 1'b1;
          log_overflow = p.error_count > 1;
          log_code     = p.error_code;
          log_way      = p.error_way;
          log_set      = set[7:0];
          log_bank     = bank[1:0];
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    function void accept(bit [63:0] request, longint cycle);
      accepted_t a;
      a.request      = request;
      a.order     = next_sequence;
      a.accept_cycle = cycle;
      next_sequence++;
      unevaluated[bank_of(request[39:0])].push_back(a);
    endfunction

    // Evaluates a bank's oldest unanswered request. While a disable is in
    // flight the request may meet either state; the message that triggered
    // the evaluation decides, and the bank stays disabled from then on.
    function void evaluate_next(int bank, bit by_snoop, bit [89:0] seen_response, bit [114:0] seen_snoop);
      accepted_t          a;
      prediction_t        on_path;
      prediction_t        off_path;
      prediction_t        chosen;
      bit                 pick_off;
      expected_response_t response_entry;
      expected_snoop_t    snoop_entry;

      a = unevaluated[bank].pop_front();
      if (request_illegal(a.request))
        chosen = error_path(a.request);
      else if (bank_mode[bank] == MODE_DISABLED)
        chosen = disabled_path(a.request);
      else if (bank_mode[bank] == MODE_IN_SERVICE)
        chosen = lookup(a.request, 1'b1);
      else if (a.order >= disable_certain_sequence[bank]) begin
        bank_mode[bank] = MODE_DISABLED;
        chosen = disabled_path(a.request);
      end else begin
        on_path  = lookup(a.request, 1'b0);
        off_path = disabled_path(a.request);
        if (!by_snoop)
          pick_off = off_path.response == seen_response && on_path.response != seen_response;
        else if (seen_snoop[112:101] == a.request[63:52])
          pick_off = off_path.snoop_valid && off_path.snoop == seen_snoop &&
                     !(on_path.snoop_valid && on_path.snoop == seen_snoop);
        else
          pick_off = !off_path.snoop_valid && on_path.snoop_valid;
        if (pick_off) begin
          bank_mode[bank] = MODE_DISABLED;
          chosen = off_path;
        end else
          chosen = lookup(a.request, 1'b1);
      end

      commit_events(chosen, bank, a.request[9:2]);
      response_entry.response     = chosen.response;
      response_entry.accept_cycle = a.accept_cycle;
      awaiting_response[bank].push_back(response_entry);
      if (chosen.snoop_valid) begin
        snoop_entry.snoop        = chosen.snoop;
        snoop_entry.accept_cycle = a.accept_cycle;
        awaiting_snoop[bank].push_back(snoop_entry);
      end
    endfunction

    // Returns an empty string when the response is the expected one.
    function string check_response(bit [89:0] seen);
      int                 bank;
      expected_response_t expected;
      string              difference;
      bank = seen[77:76];
      if (awaiting_response[bank].size() == 0 && unevaluated[bank].size() == 0)
        return $sformatf("unexpected response %s", response_text(seen));
      if (awaiting_response[bank].size() == 0)
        evaluate_next(bank, 1'b0, seen, '0);
      expected = awaiting_response[bank].pop_front();
      responses_checked++;
      status_seen[seen[26:24]]++;
      if (expected.response == seen)
        return "";
      difference = response_diff(expected.response, seen);
      return $sformatf("response mismatch (expected/seen)%s; expected %s", difference,
                       response_text(expected.response));
    endfunction

    // Compares a response still waiting for rsp_ready with the one due next
    // in its bank, without taking it off the scoreboard.
    function string peek_response(bit [89:0] seen);
      int bank;
      bank = seen[77:76];
      if (awaiting_response[bank].size() == 0 && unevaluated[bank].size() == 0)
        return $sformatf("rsp_valid high with no response due: %s", response_text(seen));
      if (awaiting_response[bank].size() == 0)
        evaluate_next(bank, 1'b0, seen, '0);
      if (awaiting_response[bank][0].response == seen)
        return "";
      return $sformatf("waiting response mismatch (expected/seen)%s; expected %s",
                       response_diff(awaiting_response[bank][0].response, seen),
                       response_text(awaiting_response[bank][0].response));
    endfunction

    function string peek_snoop(bit [114:0] seen);
      int bank;
      bank = seen[114:113];
      while (awaiting_snoop[bank].size() == 0 && unevaluated[bank].size() != 0)
        evaluate_next(bank, 1'b1, '0, seen);
      if (awaiting_snoop[bank].size() == 0)
        return $sformatf("snp_valid high with no snoop due: %s", snoop_text(seen));
      if (awaiting_snoop[bank][0].snoop == seen)
        return "";
      return $sformatf("waiting snoop mismatch (expected/seen)%s; expected %s",
                       snoop_diff(awaiting_snoop[bank][0].snoop, seen),
                       snoop_text(awaiting_snoop[bank][0].snoop));
    endfunction

    function string check_snoop(bit [114:0] seen, longint cycle);
      int              bank;
      expected_snoop_t expected;
      string           difference;
      bank = seen[114:113];
      while (awaiting_snoop[bank].size() == 0 && unevaluated[bank].size() != 0)
        evaluate_next(bank, 1'b1, '0, seen);
      if (awaiting_snoop[bank].size() == 0)
        return $sformatf("unexpected snoop %s", snoop_text(seen));
      expected = awaiting_snoop[bank].pop_front();
      snoops_checked++;
      snoop_kinds_seen[seen[98:96]]++;
      last_snoop_latency = int'(cycle - expected.accept_cycle);
      if (expected.snoop == seen)
        return "";
      difference = snoop_diff(expected.snoop, seen);
      return $sformatf("snoop mismatch (expected/seen)%s; expected %s", difference,
                       snoop_text(expected.snoop));
    endfunction

  endclass

endpackage
