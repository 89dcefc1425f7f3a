//============================================================================
// sf_csr.v
// AXI4-Lite register slave on csr_clk
//============================================================================

module sf_csr (
  input             clk,
  input             rst,
  input             core_rst,

  // Address bits 1:0, data bits 31:4 and strobes 3:1 are never read,
  // because a write changes at most the four low bits of a register.
  // verilator lint_off UNUSEDSIGNAL
  input             s_axi_awvalid,
  output            s_axi_awready,
  input      [11:0] s_axi_awaddr,
  input             s_axi_wvalid,
  output            s_axi_wready,
  input      [31:0] s_axi_wdata,
  input      [3:0]  s_axi_wstrb,
  output            s_axi_bvalid,
  input             s_axi_bready,
  output     [1:0]  s_axi_bresp,
  input             s_axi_arvalid,
  output            s_axi_arready,
  input      [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output            s_axi_rvalid,
  input             s_axi_rready,
  output     [31:0] s_axi_rdata,
  output     [1:0]  s_axi_rresp,

  output reg        write_flag,
  output reg [3:0]  write_select,
  output reg [3:0]  write_data,
  output reg        write_strobe,
  input             write_ok,

  input      [3:0]  bank_enable,
  input      [7:0]  status,
  input      [17:0] error_log,
  input      [31:0] coarse_count,
  input      [31:0] broadcast_count
);

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  //--------------------------------------------------------------------------
  // Transaction state
  //--------------------------------------------------------------------------

  // One-hot, so the readys and valids at the pins come straight from flops.
  reg write_accept;
  reg write_wait;
  reg write_response;
  reg read_accept;
  reg read_response;

  wire idle = ~(write_accept | write_wait | write_response | read_accept | read_response);

  wire write_request   = s_axi_awvalid & s_axi_wvalid;
  wire write_handshake = write_accept & write_request;
  wire read_handshake  = read_accept & s_axi_arvalid;

  // The core reset is sampled here at the csr_clk edge rather than gating the
  // readys directly, because a core_clk path to an AXI output has no budget.
  // It arrives two core cycles ahead of the core logic's own reset, so no
  // transfer is accepted once the core logic is in reset.
  always @(posedge clk) begin
    if (rst) begin
      write_accept   <= 1'b0;
      write_wait     <= 1'b0;
      write_response <= 1'b0;
      read_accept    <= 1'b0;
      read_response  <= 1'b0;
    end else begin
      write_accept   <= idle & ~core_rst & write_request;
      write_wait     <= write_handshake;
      write_response <= write_wait | (write_response & ~s_axi_bready);
      read_accept    <= idle & ~core_rst & ~write_request & s_axi_arvalid;
      read_response  <= read_handshake | (read_response & ~s_axi_rready);
    end
  end

  //--------------------------------------------------------------------------
  // Address decode
  //--------------------------------------------------------------------------

  wire write_page = (s_axi_awaddr[11:5] == 7'd0);
  wire read_page  = (s_axi_araddr[11:5] == 7'd0);

  wire write_mapped = write_page & (s_axi_awaddr[4:2] <= 3'd4);
  wire read_mapped  = read_page & (s_axi_araddr[4:2] <= 3'd4);

  //--------------------------------------------------------------------------
  // Write to the core domain
  //--------------------------------------------------------------------------

  reg write_unmapped;

  always @(posedge clk) begin
    if (rst)
      write_flag <= 1'b0;
    else if (write_handshake)
      write_flag <= ~write_flag;
  end

  always @(posedge clk) begin
    if (write_handshake) begin
      write_select[0] <= write_page & (s_axi_awaddr[4:2] == 3'd0);
      write_select[1] <= write_page & (s_axi_awaddr[4:2] == 3'd2);
      write_select[2] <= write_page & (s_axi_awaddr[4:2] == 3'd3);
      write_select[3] <= write_page & (s_axi_awaddr[4:2] == 3'd4);
      write_data      <= s_axi_wdata[3:0];
      write_strobe    <= s_axi_wstrb[0];
      write_unmapped  <= ~write_mapped;
    end
  end

  //--------------------------------------------------------------------------
  // Write response
  //--------------------------------------------------------------------------

  // The core acts in the core cycle after the flag toggles, so its result is
  // settled one csr_clk cycle after the handshake.
  reg [1:0] write_result;

  always @(posedge clk) begin
    if (rst)
      write_result <= OKAY;
    else if (write_wait) begin
      if (write_unmapped | ~write_ok)
        write_result <= SLVERR;
      else
        write_result <= OKAY;
    end
  end

  //--------------------------------------------------------------------------
  // Read
  //--------------------------------------------------------------------------

  reg [31:0] read_value;
  reg [31:0] read_data;
  reg [1:0]  read_result;

  always @(*) begin
    case (s_axi_araddr[4:2])
      3'd0:    read_value = {28'd0, bank_enable};
      3'd1:    read_value = {24'd0, status};
      3'd2:    read_value = {14'd0, error_log};
      3'd3:    read_value = coarse_count;
      3'd4:    read_value = broadcast_count;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      read_data   <= 32'd0;
      read_result <= OKAY;
    end else if (read_handshake) begin
      if (~read_mapped) begin
        read_data   <= 32'd0;
        read_result <= SLVERR;
      end else begin
        read_data   <= read_value;
        read_result <= OKAY;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Port
  //--------------------------------------------------------------------------

  assign s_axi_awready = write_accept & ~rst;
  assign s_axi_wready  = write_accept & ~rst;
  assign s_axi_arready = read_accept & ~rst;
  assign s_axi_bvalid  = write_response & ~rst;
  assign s_axi_bresp   = write_result;
  assign s_axi_rvalid  = read_response & ~rst;
  assign s_axi_rdata   = read_data;
  assign s_axi_rresp   = read_result;

endmodule
