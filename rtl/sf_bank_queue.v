// ============================================================================
// sf_bank_queue.v
// Eight-entry in-order bank request queue
// ============================================================================

module sf_bank_queue (
  input         clk,
  input         rst,
  input         scan_en,
  input         in_valid,
  input  [63:0] in_data,
  input         pop,
  output        head_valid,
  output [63:0] head_data
);

  reg [7:0] write_slot;
  reg [7:0] read_slot;
  reg [3:0] count;
  reg       empty;

  // An arriving request passes straight to the head of an empty queue, and
  // is stored only when it is not taken in the same cycle.
  wire store = in_valid & ~(empty & pop);
  wire take  = pop & ~empty;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // An entry is loaded whenever a request arrives at its slot, stored or not,
  // to keep the issue decision out of the clock gate enable.
  wire [511:0] entries;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_entry
      wire       entry_clk;
      reg [63:0] entry;

      sf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (in_valid & write_slot[k]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= in_data;
      end

      assign entries[64*k +: 64] = entry;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  reg [63:0] stored_head;
  integer    s;

  always @(*) begin
    stored_head = 64'd0;
    for (s = 0; s < 8; s = s + 1) begin
      stored_head = stored_head | (entries[64*s +: 64] & {64{read_slot[s]}});
    end
  end

  assign head_valid = ~empty | in_valid;
  assign head_data  = empty ? in_data : stored_head;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  wire [3:0] count_next = count + {3'd0, store} - {3'd0, take};

  always @(posedge clk) begin
    if (rst) begin
      write_slot <= 8'd1;
      read_slot  <= 8'd1;
      count      <= 4'd0;
      empty      <= 1'b1;
    end
    else begin
      if (store)
        write_slot <= {write_slot[6:0], write_slot[7]};
      if (take)
        read_slot <= {read_slot[6:0], read_slot[7]};
      count <= count_next;
      empty <= (count_next == 4'd0);
    end
  end

  // Overflow check
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(store && count == 4'd8 && !take)) else $fatal(1, "sf_bank_queue: request stored into a full queue");
    end
  end

endmodule
