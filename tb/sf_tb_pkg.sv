// ============================================================================
// sf_tb_pkg.sv
// Bench state shared with the SRAM models
// ============================================================================

`timescale 1ns/1ps

package sf_tb_pkg;

  // --------------------------------------------------------------------------
  // Macro roles
  // --------------------------------------------------------------------------

  localparam int ROLE_TAG_A    = 0;
  localparam int ROLE_TAG_B    = 1;
  localparam int ROLE_VECTOR_0 = 2;
  localparam int ROLE_VECTOR_1 = 3;
  localparam int ROLE_COARSE   = 4;
  localparam int ROLE_COUNT    = 5;

  // Largest read-to-write-back distance allowed by the specification
  localparam int RMW_LIMIT = 6;

  // --------------------------------------------------------------------------
  // Pending bit flips
  // --------------------------------------------------------------------------

  typedef struct {
    int         bank;
    int         role;
    int         set;
    bit [255:0] mask;
  } bit_flip_t;

  bit_flip_t pending_flips[$];

  function automatic void inject(int bank, int role, int set, bit [255:0] mask);
    bit_flip_t flip;
    flip.bank = bank;
    flip.role = role;
    flip.set  = set;
    flip.mask = mask;
    pending_flips.push_back(flip);
  endfunction

  // Called by a model at each of its clock edges, before its own access.
  function automatic bit [255:0] take_flips(int bank, int role, int set);
    bit [255:0] mask;
    int         index;
    mask  = '0;
    index = 0;
    while (index < pending_flips.size()) begin
      if (pending_flips[index].bank == bank && pending_flips[index].role == role &&
          pending_flips[index].set == set) begin
        mask = mask ^ pending_flips[index].mask;
        pending_flips.delete(index);
      end else begin
        index++;
      end
    end
    return mask;
  endfunction

  function automatic bit flips_waiting(int bank, int role, output int set);
    foreach (pending_flips[i]) begin
      if (pending_flips[i].bank == bank && pending_flips[i].role == role) begin
        set = pending_flips[i].set;
        return 1'b1;
      end
    end
    set = 0;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------

  // Advanced by the bench with a nonblocking write at every core_clk edge, so
  // every model reads the same value at that edge whatever clock it sees.
  longint core_cycle = 0;

  // Bumped at the edge where a core reset clears the banks; a read left
  // without write-back then, or at that edge, is dropped. Written with a
  // nonblocking assignment for the same reason as core_cycle.
  int reset_epoch = 0;

  // --------------------------------------------------------------------------
  // Read-to-write-back watch
  // --------------------------------------------------------------------------

  // Rows written back by lookups, kept for the reference model to compare
  typedef struct {
    int         bank;
    int         role;
    int         row;
    bit [255:0] data;
    int         epoch;
  } row_write_t;

  row_write_t row_writes[$];

  // Oldest write-back of a row since the last core reset; 0 when none is left
  function automatic bit take_row_write(int bank, int role, int row, output bit [255:0] data);
    int index;
    data  = '0;
    index = 0;
    while (index < row_writes.size()) begin
      if (row_writes[index].epoch != reset_epoch)
        row_writes.delete(index);
      else if (row_writes[index].bank == bank && row_writes[index].role == role &&
               row_writes[index].row == row) begin
        data = row_writes[index].data;
        row_writes.delete(index);
        return 1'b1;
      end else
        index++;
    end
    return 1'b0;
  endfunction

  function automatic int row_writes_left();
    int count;
    count = 0;
    foreach (row_writes[i])
      if (row_writes[i].epoch == reset_epoch)
        count++;
    return count;
  endfunction

  longint read_cycle [4][ROLE_COUNT][256];
  int     read_epoch [4][ROLE_COUNT][256];
  bit     read_open  [4][ROLE_COUNT][256];

  int     rmw_max_cycles = 0;
  int     rmw_writes     = 0;
  int     sweep_writes   = 0;
  int     rmw_violations = 0;
  string  rmw_messages[$];

  function automatic void rmw_violation(string message);
    rmw_violations++;
    if (rmw_messages.size() < 8)
      rmw_messages.push_back(message);
  endfunction

  function automatic void note_read(int bank, int role, int row, string path);
    if (read_open[bank][role][row] && read_epoch[bank][role][row] == reset_epoch)
      rmw_violation($sformatf("%s row %0d read at cycle %0d and again at %0d before its write-back",
                              path, row, read_cycle[bank][role][row], core_cycle));
    read_open[bank][role][row]  = 1'b1;
    read_cycle[bank][role][row] = core_cycle;
    read_epoch[bank][role][row] = reset_epoch;
  endfunction

  function automatic void note_write(int bank, int role, int row, bit [255:0] data, string path);
    longint     distance;
    row_write_t written;
    if (read_open[bank][role][row] && read_epoch[bank][role][row] == reset_epoch) begin
      distance = core_cycle - read_cycle[bank][role][row];
      rmw_writes++;
      written.bank  = bank;
      written.role  = role;
      written.row   = row;
      written.data  = data;
      written.epoch = reset_epoch;
      row_writes.push_back(written);
      if (distance > rmw_max_cycles)
        rmw_max_cycles = int'(distance);
      if (distance > RMW_LIMIT)
        rmw_violation($sformatf("%s row %0d written %0d cycles after its read",
                                path, row, distance));
    end else begin
      sweep_writes++;
    end
    read_open[bank][role][row] = 1'b0;
  endfunction

  // Reads still open past the limit at the end of a run
  function automatic void check_open_reads();
    for (int bank = 0; bank < 4; bank++)
      for (int role = 0; role < ROLE_COUNT; role++)
        for (int row = 0; row < 256; row++)
          if (read_open[bank][role][row] && read_epoch[bank][role][row] == reset_epoch &&
              core_cycle - read_cycle[bank][role][row] > RMW_LIMIT) begin
            rmw_violation($sformatf("bank %0d role %0d row %0d read at cycle %0d never written back",
                                    bank, role, row, read_cycle[bank][role][row]));
            read_open[bank][role][row] = 1'b0;
          end
  endfunction

  // --------------------------------------------------------------------------
  // Macro registry
  // --------------------------------------------------------------------------

  int    macro_count [4][ROLE_COUNT];
  int    macro_name_errors = 0;
  string macro_name_messages[$];

  function automatic int find_text(string text, string pattern, int start);
    for (int i = start; i + pattern.len() <= text.len(); i++)
      if (text.substr(i, i + pattern.len() - 1) == pattern)
        return i;
    return -1;
  endfunction

  function automatic bit is_digit(byte character);
    return character >= "0" && character <= "9";
  endfunction

  // Finds the digit next to the first "bank" that has one, skipping the
  // separators of plain, generate and escaped names (u_bank_2, gen_bank[2],
  // gen_bank__BRA__2__KET__).
  function automatic int bank_of_path(string path);
    int position;
    int cursor;
    position = find_text(path, "bank", 0);
    while (position >= 0) begin
      cursor = position + 4;
      while (cursor < path.len()) begin
        if (path.getc(cursor) == "_" || path.getc(cursor) == "[" || path.getc(cursor) == "\\")
          cursor++;
        else if (cursor + 4 < path.len() && path.substr(cursor, cursor + 4) == "BRA__")
          cursor += 5;
        else
          break;
      end
      if (cursor < path.len() && is_digit(path.getc(cursor)) &&
          !(cursor + 1 < path.len() && is_digit(path.getc(cursor + 1))))
        return path.getc(cursor) - "0";
      position = find_text(path, "bank", position + 4);
    end
    return -1;
  endfunction

  function automatic int role_of_path(string path);
    if (find_text(path, "tag_a", 0) >= 0)    return ROLE_TAG_A;
    if (find_text(path, "tag_b", 0) >= 0)    return ROLE_TAG_B;
    if (find_text(path, "vector_0", 0) >= 0) return ROLE_VECTOR_0;
    if (find_text(path, "vector_1", 0) >= 0) return ROLE_VECTOR_1;
    if (find_text(path, "coarse", 0) >= 0)   return ROLE_COARSE;
    return -1;
  endfunction

  function automatic void register_macro(string path, int bank, int role, int expected_bits, int bits);
    if (bank < 0 || bank > 3 || role < 0) begin
      macro_name_errors++;
      macro_name_messages.push_back($sformatf("no bank or role in macro name %s", path));
      return;
    end
    if (expected_bits != bits) begin
      macro_name_errors++;
      macro_name_messages.push_back($sformatf("macro %s has role %0d on a %0d-bit macro", path, role, bits));
      return;
    end
    macro_count[bank][role]++;
  endfunction

  function automatic int role_width(int role);
    return (role == ROLE_TAG_B || role == ROLE_COARSE) ? 64 : 256;
  endfunction

endpackage
