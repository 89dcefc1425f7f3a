//============================================================================
// sf_egress.v
// Egress queue with four write ports
//============================================================================

module sf_egress #(
  parameter WIDTH = 90,
  parameter DEPTH = 12
) (
  input                    clk,
  input                    rst,
  input                    scan_en,

  input      [3:0]         in_valid,
  input      [4*WIDTH-1:0] in_data,

  output                   out_valid,
  input                    out_ready,
  output     [WIDTH-1:0]   out_data,
  output                   pop
);

  // The head register holds one message, so the slots need one entry fewer,
  // except at the smallest depth, where four writes can meet an empty head.
  localparam SLOTS = (DEPTH > 4) ? DEPTH - 1 : DEPTH;

  integer read_index;
  integer write_index;
  genvar  slot;
  genvar  port;

  //--------------------------------------------------------------------------
  // Write ranks
  //--------------------------------------------------------------------------

  // Same-cycle writes are stored in bank order from the write pointer on.
  wire [1:0] rank [0:3];
  wire [2:0] writes = {2'b00, in_valid[0]}
                    + {2'b00, in_valid[1]}
                    + {2'b00, in_valid[2]}
                    + {2'b00, in_valid[3]};

  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, in_valid[0]};
  assign rank[2] = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
  assign rank[3] = {1'b0, in_valid[0]} + {1'b0, in_valid[1]} + {1'b0, in_valid[2]};

  //--------------------------------------------------------------------------
  // Queue state
  //--------------------------------------------------------------------------

  reg  [SLOTS-1:0] write_pointer;
  reg  [SLOTS-1:0] read_pointer;
  reg  [3:0]       stored;
  reg              head_valid;

  wire any_write  = |in_valid;
  wire has_stored = (stored != 4'd0);
  wire head_load  = ~head_valid | out_ready;
  wire head_take  = head_load & (has_stored | any_write);

  //--------------------------------------------------------------------------
  // Slots
  //--------------------------------------------------------------------------

  wire [WIDTH-1:0] slot_data [0:SLOTS-1];

  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_slot
      wire [3:0]       select;
      wire             slot_clk;
      reg  [WIDTH-1:0] entry;
      reg  [WIDTH-1:0] next_entry;
      integer          port_index;

      for (port = 0; port < 4; port = port + 1) begin : gen_port
        assign select[port] = in_valid[port]
                            & ((rank[port] == 2'd0) & write_pointer[slot]
                             | (rank[port] == 2'd1) & write_pointer[(slot + SLOTS - 1) % SLOTS]
                             | (rank[port] == 2'd2) & write_pointer[(slot + SLOTS - 2) % SLOTS]
                             | (rank[port] == 2'd3) & write_pointer[(slot + SLOTS - 3) % SLOTS]);
      end

      always @(*) begin
        next_entry = {WIDTH{1'b0}};
        for (port_index = 0; port_index < 4; port_index = port_index + 1)
          next_entry = next_entry | ({WIDTH{select[port_index]}} & in_data[port_index*WIDTH +: WIDTH]);
      end

      sf_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (|select),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        entry <= next_entry;
      end

      assign slot_data[slot] = entry;
    end
  endgenerate

  //--------------------------------------------------------------------------
  // Head source
  //--------------------------------------------------------------------------

  reg [WIDTH-1:0] slot_read;
  reg [WIDTH-1:0] first_write;

  always @(*) begin
    slot_read = {WIDTH{1'b0}};
    for (read_index = 0; read_index < SLOTS; read_index = read_index + 1)
      slot_read = slot_read | ({WIDTH{read_pointer[read_index]}} & slot_data[read_index]);
  end

  always @(*) begin
    first_write = in_data[3*WIDTH +: WIDTH];
    for (write_index = 2; write_index >= 0; write_index = write_index - 1)
      if (in_valid[write_index])
        first_write = in_data[write_index*WIDTH +: WIDTH];
  end

  //--------------------------------------------------------------------------
  // Head register
  //--------------------------------------------------------------------------

  // An empty queue hands the first write straight to the head. It is still
  // stored in its slot, and the read pointer steps past it in the same edge.
  wire            head_clk;
  reg [WIDTH-1:0] head_data;

  sf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    if (has_stored)
      head_data <= slot_read;
    else
      head_data <= first_write;
  end

  //--------------------------------------------------------------------------
  // Pointers and count
  //--------------------------------------------------------------------------

  wire [SLOTS-1:0] rotated [0:4];
  reg  [SLOTS-1:0] next_write_pointer;
  reg  [SLOTS-1:0] next_read_pointer;
  genvar           step;

  generate
    for (step = 0; step < 5; step = step + 1) begin : gen_rotate
      for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_bit
        assign rotated[step][slot] = write_pointer[(slot + 2*SLOTS - step) % SLOTS];
      end
    end
  endgenerate

  always @(*) begin
    case (writes)
      3'd0:    next_write_pointer = rotated[0];
      3'd1:    next_write_pointer = rotated[1];
      3'd2:    next_write_pointer = rotated[2];
      3'd3:    next_write_pointer = rotated[3];
      default: next_write_pointer = rotated[4];
    endcase
  end

  always @(*) begin
    if (head_take)
      next_read_pointer = {read_pointer[SLOTS-2:0], read_pointer[SLOTS-1]};
    else
      next_read_pointer = read_pointer;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= {{(SLOTS-1){1'b0}}, 1'b1};
      read_pointer  <= {{(SLOTS-1){1'b0}}, 1'b1};
      stored        <= 4'd0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= next_write_pointer;
      read_pointer  <= next_read_pointer;
      stored        <= stored + {1'b0, writes} - {3'b000, head_take};
      head_valid    <= (head_valid & ~out_ready) | has_stored | any_write;
    end
  end

  //--------------------------------------------------------------------------
  // Port
  //--------------------------------------------------------------------------

  assign out_valid = head_valid & ~rst;
  assign out_data  = head_data;
  assign pop       = out_valid & out_ready;

endmodule
