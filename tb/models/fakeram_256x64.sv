// ============================================================================
// fakeram_256x64.sv
// Bench model of the 256x64 SRAM macro
// ============================================================================

`timescale 1ns/1ps

module fakeram_256x64 (
  output reg [63:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0]  wd_in,
  input              clk,
  input              ce_in
);

  import sf_tb_pkg::*;

  reg [63:0]  mem [0:255];

  string path;
  int    bank;
  int    role;

  // Own generator, so the bench's stimulus does not depend on how often the
  // models draw
  int    noise_seed;

  function automatic [63:0] random_row();
    return {$random(noise_seed), $random(noise_seed)};
  endfunction

  // Identity and power-up contents
  initial begin
    path = $sformatf("%m");
    bank = bank_of_path(path);
    role = role_of_path(path);
    noise_seed = 1 + 5 * bank + role + (64 << 8);
    register_macro(path, bank, role, (role < 0) ? 64 : role_width(role), 64);
    for (int row = 0; row < 256; row++)
      mem[row] = random_row();
    rd_out = random_row();
  end

  // Injected flips land before this edge's access, so the read sees them.
  always @(posedge clk) begin
    int         row;
    bit [255:0] flip_mask;
    if (bank >= 0 && role >= 0)
      while (flips_waiting(bank, role, row)) begin
        flip_mask = take_flips(bank, role, row);
        mem[row]  = mem[row] ^ flip_mask[63:0];
      end

    if (ce_in && we_in) begin
      mem[addr_in] = wd_in;
      rd_out <= random_row();
      if (bank >= 0 && role >= 0)
        note_write(bank, role, addr_in, {192'b0, wd_in}, path);
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (bank >= 0 && role >= 0)
        note_read(bank, role, addr_in, path);
    end else begin
      rd_out <= random_row();
    end
  end

endmodule
