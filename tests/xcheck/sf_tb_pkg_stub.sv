// ============================================================================
// sf_tb_pkg_stub.sv
// SRAM model hooks without bench bookkeeping
// ============================================================================

`timescale 1ns/1ps

// Icarus cannot compile the bench package (unpacked structs and queues of
// them), so the SRAM models are compiled against these empty hooks. A
// negative bank and role turn off error injection and the write-back watch.
package sf_tb_pkg;

  function automatic int bank_of_path(string path);
    return -1;
  endfunction

  function automatic int role_of_path(string path);
    return -1;
  endfunction

  function automatic int role_width(int role);
    return 0;
  endfunction

  function automatic void register_macro(string path, int bank, int role, int expected_bits, int bits);
  endfunction

  // Icarus takes no output argument of a function. The hook is never
  // called with a negative bank, so the row argument is only read here.
  function automatic bit flips_waiting(int bank, int role, int set);
    return 1'b0;
  endfunction

  function automatic bit [255:0] take_flips(int bank, int role, int set);
    return '0;
  endfunction

  function automatic void note_read(int bank, int role, int row, string path);
  endfunction

  function automatic void note_write(int bank, int role, int row, bit [255:0] data, string path);
  endfunction

endpackage
