//============================================================================
// sf_regs.v
// Core-domain control, status, error log and counters
//============================================================================

module sf_regs (
  input             clk,
  input             rst,
  input             csr_rst,

  input             write_flag,
  input      [3:0]  write_select,
  input      [3:0]  write_data,
  input             write_strobe,
  output reg        write_ok,

  input      [3:0]  in_service,
  input      [3:0]  sweeping,
  input      [3:0]  err_valid,
  input      [11:0] err_code,
  input      [11:0] err_way,
  input      [31:0] err_set,
  input      [3:0]  err_multiple,
  input      [3:0]  coarse_event,
  input      [3:0]  broadcast_event,

  output reg [3:0]  bank_enable,
  output reg [7:0]  status,
  output     [17:0] error_log,
  output reg [31:0] coarse_count,
  output reg [31:0] broadcast_count
);

  //--------------------------------------------------------------------------
  // Register write
  //--------------------------------------------------------------------------

  // The copy follows the flag in every cycle, including reset of either
  // domain, so a flag that resets alone never looks like a new write.
  reg flag_copy;

  always @(posedge clk) begin
    flag_copy <= write_flag;
  end

  wire write_pending = write_flag ^ flag_copy;
  wire write_action  = write_pending & ~csr_rst;

  always @(posedge clk) begin
    if (rst)
      write_ok <= 1'b0;
    else if (write_pending)
      write_ok <= ~csr_rst;
  end

  wire write_ctrl      = write_action & write_select[0] & write_strobe;
  wire clear_log       = write_action & write_select[1] & write_strobe & write_data[0];
  wire clear_coarse    = write_action & write_select[2];
  wire clear_broadcast = write_action & write_select[3];

  //--------------------------------------------------------------------------
  // Control and status
  //--------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst)
      bank_enable <= 4'b0000;
    else if (write_ctrl)
      bank_enable <= write_data;
  end

  always @(posedge clk) begin
    if (rst)
      status <= 8'd0;
    else
      status <= {sweeping, in_service};
  end

  //--------------------------------------------------------------------------
  // Event registers
  //--------------------------------------------------------------------------

  // Bank reports are registered here first, since they cross the block.
  reg [3:0]  error_valid;
  reg [11:0] error_code;
  reg [11:0] error_way;
  reg [31:0] error_set;
  reg [3:0]  error_multiple;
  reg [3:0]  coarse_events;
  reg [3:0]  broadcast_events;

  always @(posedge clk) begin
    if (rst) begin
      error_valid      <= 4'b0000;
      coarse_events    <= 4'b0000;
      broadcast_events <= 4'b0000;
    end else begin
      error_valid      <= err_valid;
      coarse_events    <= coarse_event;
      broadcast_events <= broadcast_event;
    end
  end

  always @(posedge clk) begin
    error_code     <= err_code;
    error_way      <= err_way;
    error_set      <= err_set;
    error_multiple <= err_multiple;
  end

  //--------------------------------------------------------------------------
  // Error log
  //--------------------------------------------------------------------------

  reg       log_valid;
  reg       log_overflow;
  reg [2:0] log_code;
  reg [2:0] log_way;
  reg [7:0] log_set;
  reg [1:0] log_bank;

  reg [1:0] first_bank;

  always @(*) begin
    if (error_valid[0])
      first_bank = 2'd0;
    else if (error_valid[1])
      first_bank = 2'd1;
    else if (error_valid[2])
      first_bank = 2'd2;
    else
      first_bank = 2'd3;
  end

  wire any_error     = |error_valid;
  wire several_banks = (error_valid & (error_valid - 4'd1)) != 4'd0;
  wire log_open      = ~log_valid | clear_log;
  wire extra_error   = several_banks | error_multiple[first_bank];

  // A capture in the cycle of a clear wins, so no error is lost.
  always @(posedge clk) begin
    if (rst) begin
      log_valid    <= 1'b0;
      log_overflow <= 1'b0;
      log_code     <= 3'd0;
      log_way      <= 3'd0;
      log_set      <= 8'd0;
      log_bank     <= 2'd0;
    end else if (any_error & log_open) begin
      log_valid    <= 1'b1;
      log_overflow <= extra_error;
      log_code     <= error_code[3*first_bank +: 3];
      log_way      <= error_way[3*first_bank +: 3];
      log_set      <= error_set[8*first_bank +: 8];
      log_bank     <= first_bank;
    end else if (any_error) begin
      log_overflow <= 1'b1;
    end else if (clear_log) begin
      log_valid    <= 1'b0;
      log_overflow <= 1'b0;
      log_code     <= 3'd0;
      log_way      <= 3'd0;
      log_set      <= 8'd0;
      log_bank     <= 2'd0;
    end
  end

  assign error_log = {log_bank, log_set, log_way, log_code, log_overflow, log_valid};

  //--------------------------------------------------------------------------
  // Counters
  //--------------------------------------------------------------------------

  // Sums are formed from registers, and a clear only selects the events.
  wire [2:0] coarse_added = {2'b00, coarse_events[0]}
                          + {2'b00, coarse_events[1]}
                          + {2'b00, coarse_events[2]}
                          + {2'b00, coarse_events[3]};

  wire [2:0] broadcast_added = {2'b00, broadcast_events[0]}
                             + {2'b00, broadcast_events[1]}
                             + {2'b00, broadcast_events[2]}
                             + {2'b00, broadcast_events[3]};

  wire [32:0] coarse_sum    = {1'b0, coarse_count} + {30'd0, coarse_added};
  wire [32:0] broadcast_sum = {1'b0, broadcast_count} + {30'd0, broadcast_added};

  always @(posedge clk) begin
    if (rst)
      coarse_count <= 32'd0;
    else if (clear_coarse)
      coarse_count <= {29'd0, coarse_added};
    else if (coarse_sum[32])
      coarse_count <= 32'hFFFF_FFFF;
    else
      coarse_count <= coarse_sum[31:0];
  end

  always @(posedge clk) begin
    if (rst)
      broadcast_count <= 32'd0;
    else if (clear_broadcast)
      broadcast_count <= {29'd0, broadcast_added};
    else if (broadcast_sum[32])
      broadcast_count <= 32'hFFFF_FFFF;
    else
      broadcast_count <= broadcast_sum[31:0];
  end

endmodule
