diff -ruN a/tb/sf_reference_model.sv b/tb/sf_reference_model.sv
--- a/tb/sf_reference_model.sv	2026-12-24 17:10:37.737936871 +0000
+++ b/tb/sf_reference_model.sv	2026-12-24 17:11:04.997111390 +0000
@@ -1036,21 +1036,23 @@
                                          written[ROLE_COARSE][63:0], coarse_rows[bank][set]));
     endfunction
 
+    // Lookups of one cycle are judged in bank order, the order in which the
+    // egress queues store their messages, so the lower bank keeps a tie of
+    // ranks. A snoop can bring a higher bank's lookup forward, so tests of a
+    // tie use requests that send none.
     function void commit_events(prediction_t p, int bank, int set);
       if (p.coarse_event && coarse_count != 32'hffff_ffff)
         coarse_count++;
       if (p.broadcast_event && broadcast_count != 32'hffff_ffff)
         broadcast_count++;
       if (p.error_count != 0) begin
-        if (log_valid)
-          log_overflow = 1'b1;
-        else begin
-          log_valid    = 1'b1;
-          log_overflow = p.error_count > 1;
-          log_code     = p.error_code;
-          log_way      = p.error_way;
-          log_set      = set[7:0];
-          log_bank     = bank[1:0];
+        log_overflow = log_valid || p.error_count > 1;
+        if (!log_valid || error_rank(p.error_code) < error_rank(log_code)) begin
+          log_valid = 1'b1;
+          log_code  = p.error_code;
+          log_way   = p.error_way;
+          log_set   = set[7:0];
+          log_bank  = bank[1:0];
         end
       end
     endfunction
diff -ruN a/tb/snoop_filter_tb.sv b/tb/snoop_filter_tb.sv
--- a/tb/snoop_filter_tb.sv	2026-12-24 17:10:37.738227015 +0000
+++ b/tb/snoop_filter_tb.sv	2026-12-24 17:18:24.193222236 +0000
@@ -1399,6 +1399,7 @@
       coarse_in_every_bank();
       test_clear_race();
       duplicate_tags_in_every_bank();
+      error_ranking();
       check_registers("after errors");
     endtask
 
@@ -1666,6 +1667,278 @@
       end
     endtask
 
+    localparam int ERROR_AGENT = 3;
+
+    // Flips the bits of an error of the given code into one word of a way
+    task automatic plant_error(int bank, int set, int way, bit [2:0] code);
+      case (code)
+        ERROR_TAG_CORRECTED:        inject_word(bank, set, WORD_TAG, way, 5);
+        ERROR_TAG_UNCORRECTABLE:    inject_word(bank, set, WORD_TAG, way, 3, 36);
+        ERROR_VECTOR_CORRECTED:     inject_word(bank, set, WORD_VECTOR, way, 17);
+        ERROR_VECTOR_UNCORRECTABLE: inject_word(bank, set, WORD_VECTOR, way, 2, 40);
+        default:                    inject_word(bank, set, WORD_COARSE, way, 7);
+      endcase
+    endtask
+
+    // Lines of ERROR_AGENT alone in the ways of an empty set up to the given
+    // one, with an error of the given code in that way
+    task automatic stage_error(int bank, int set, int way, bit [2:0] code);
+      fill_set(bank, set, 1, way + 1, ERROR_AGENT);
+      plant_error(bank, set, way, code);
+    endtask
+
+    // A CleanEvict by the only sharer meets the error and sends no snoop.
+    task automatic trigger_error(int bank, int set, int way);
+      send(line(bank, set, 1 + way), ERROR_AGENT, OP_CLEAN_EVICT);
+    endtask
+
+    task automatic meet_error(int bank, int set, int way);
+      trigger_error(bank, set, way);
+      wait_quiet();
+    endtask
+
+    // Requests queued just before are accepted in consecutive cycles, and
+    // so meet their errors in consecutive cycles too.
+    task automatic expect_back_to_back(longint accepted_before, int count, string what);
+      longint first;
+      int     waited;
+      first  = -1;
+      waited = 0;
+      while (accepted_total < accepted_before + count && waited < 200) begin
+        @(negedge core_clk);
+        waited++;
+        if (first < 0 && accepted_total > accepted_before)
+          first = last_accept;
+      end
+      if (accepted_total < accepted_before + count)
+        fail($sformatf("%0s: %0d of %0d requests accepted", what, accepted_total - accepted_before, count));
+      else if (last_accept - first != count - 1)
+        fail($sformatf("%0s: %0d requests accepted over %0d cycles", what, count, last_accept - first + 1));
+    endtask
+
+    // Writes a clean word into a way by flipping the bits that differ from
+    // the stored one
+    task automatic write_word(int bank, int set, int kind, int way, bit [63:0] value);
+      bit [255:0] masks [5];
+      bit [63:0]  difference;
+      int         width;
+      int         role;
+      int         position;
+      foreach (masks[i])
+        masks[i] = '0;
+      case (kind)
+        WORD_TAG: begin
+          difference = value ^ 64'(model.tag_word(bank, set, way));
+          width      = 39;
+        end
+        WORD_VECTOR: begin
+          difference = value ^ model.vector_word(bank, set, way);
+          width      = 64;
+        end
+        default: begin
+          difference = value ^ 64'(model.coarse_of(bank, set, way));
+          width      = 8;
+        end
+      endcase
+      for (int index = 0; index < width; index++)
+        if (difference[index]) begin
+          case (kind)
+            WORD_TAG:    tag_bit_place(way, index, role, position);
+            WORD_VECTOR: vector_bit_place(way, index, role, position);
+            default:     coarse_bit_place(way, index, role, position);
+          endcase
+          masks[role][position] = ~masks[role][position];
+        end
+      foreach (masks[i])
+        if (masks[i] != 0) begin
+          sf_tb_pkg::inject(bank, i, set, masks[i]);
+          model.flip(bank, i, set, masks[i]);
+        end
+    endtask
+
+    // A clean line held by one agent alone
+    task automatic write_line(int bank, int set, int way, int tag, int agent);
+      bit [55:0] sharers;
+      sharers = 56'b1 << agent;
+      write_word(bank, set, WORD_TAG, way, 64'(tag_encode({1'b0, 1'b1, tag[29:0]})));
+      write_word(bank, set, WORD_VECTOR, way, vector_encode({1'b0, sharers}));
+      write_word(bank, set, WORD_COARSE, way, 64'(coarse_byte(sharers)));
+    endtask
+
+    // Place of each bank's error in one cycle
+    function automatic int one_cycle_set(int bank);
+      return 2 + 3 * bank;
+    endfunction
+
+    function automatic int one_cycle_way(int bank);
+      return 7 - bank;
+    endfunction
+
+    // Requests queued behind one sweep of every bank issue together when it
+    // ends, so their errors reach the log in one cycle. The sweep clears the
+    // rows, so each line and its error are flipped in once the sweep has
+    // passed their set. A code of 0 leaves the bank without a request.
+    task automatic errors_in_one_cycle(bit [2:0] codes [4]);
+      csr_write(REG_CONTROL, 32'h0);
+      wait_quiet();
+      csr_write(REG_CONTROL, 32'hf);
+      for (int bank = 0; bank < 4; bank++)
+        if (codes[bank] != 0)
+          send(line(bank, one_cycle_set(bank), 40 + bank), ERROR_AGENT, OP_CLEAN_EVICT);
+      wait_cycles(64);
+      for (int bank = 0; bank < 4; bank++)
+        if (codes[bank] != 0) begin
+          write_line(bank, one_cycle_set(bank), one_cycle_way(bank), 40 + bank, ERROR_AGENT);
+          plant_error(bank, one_cycle_set(bank), one_cycle_way(bank), codes[bank]);
+        end
+      wait_quiet();
+    endtask
+
+    task automatic expect_one_cycle(int bank, bit [2:0] code, string what);
+      expect_log(1, 1, code, one_cycle_way(bank), one_cycle_set(bank), bank, what);
+    endtask
+
+    // The log keeps the error of highest rank since the clear. Of equal
+    // ranks it keeps the first, and within one cycle the lowest bank.
+    task automatic error_ranking();
+      bit [2:0] rising [5];
+      longint   accepted_before;
+      string    what;
+      rising = '{ERROR_VECTOR_CORRECTED, ERROR_TAG_CORRECTED, ERROR_COARSE_PARITY,
+                 ERROR_VECTOR_UNCORRECTABLE, ERROR_TAG_UNCORRECTABLE};
+      clear_registers();
+
+      // A corrected error held, then an uncorrectable one in a later cycle
+      stage_error(0, 210, 1, ERROR_VECTOR_CORRECTED);
+      stage_error(2, 211, 2, ERROR_VECTOR_UNCORRECTABLE);
+      meet_error(0, 210, 1);
+      expect_log(1, 0, ERROR_VECTOR_CORRECTED, 1, 210, 0, "corrected vector held");
+      meet_error(2, 211, 2);
+      expect_log(1, 1, ERROR_VECTOR_UNCORRECTABLE, 2, 211, 2, "uncorrectable vector replaces a corrected one");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      stage_error(3, 212, 0, ERROR_TAG_CORRECTED);
+      stage_error(1, 213, 3, ERROR_TAG_UNCORRECTABLE);
+      meet_error(3, 212, 0);
+      expect_log(1, 0, ERROR_TAG_CORRECTED, 0, 212, 3, "corrected tag held");
+      meet_error(1, 213, 3);
+      expect_log(1, 1, ERROR_TAG_UNCORRECTABLE, 3, 213, 1, "fatal tag error replaces a corrected one");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // Each rank in turn replaces the one below it
+      for (int i = 0; i < 5; i++)
+        stage_error(i % 4, 214 + i, i, rising[i]);
+      for (int i = 0; i < 5; i++) begin
+        meet_error(i % 4, 214 + i, i);
+        if (i == 0)
+          what = $sformatf("code %0d into an empty log", rising[i]);
+        else
+          what = $sformatf("code %0d replaces code %0d", rising[i], rising[i - 1]);
+        expect_log(1, i > 0, rising[i], i, 214 + i, i % 4, what);
+      end
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // Equal and lower ranks in later cycles leave the held error
+      stage_error(1, 220, 2, ERROR_COARSE_PARITY);
+      stage_error(3, 221, 0, ERROR_COARSE_PARITY);
+      stage_error(0, 222, 1, ERROR_COARSE_PARITY);
+      stage_error(2, 223, 0, ERROR_TAG_CORRECTED);
+      stage_error(1, 224, 1, ERROR_VECTOR_CORRECTED);
+      stage_error(0, 225, 3, ERROR_VECTOR_UNCORRECTABLE);
+      meet_error(1, 220, 2);
+      expect_log(1, 0, ERROR_COARSE_PARITY, 2, 220, 1, "coarse parity held");
+      meet_error(3, 221, 0);
+      expect_log(1, 1, ERROR_COARSE_PARITY, 2, 220, 1, "equal rank from a higher bank");
+      meet_error(0, 222, 1);
+      expect_log(1, 1, ERROR_COARSE_PARITY, 2, 220, 1, "equal rank from a lower bank");
+      meet_error(2, 223, 0);
+      expect_log(1, 1, ERROR_COARSE_PARITY, 2, 220, 1, "lower rank, corrected tag");
+      meet_error(1, 224, 1);
+      expect_log(1, 1, ERROR_COARSE_PARITY, 2, 220, 1, "lowest rank, corrected vector");
+      meet_error(0, 225, 3);
+      expect_log(1, 1, ERROR_VECTOR_UNCORRECTABLE, 3, 225, 0, "higher rank after overflow");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // Falling ranks: the first error stays
+      for (int i = 0; i < 5; i++)
+        stage_error((i + 1) % 4, 226 + i, 4 - i, rising[4 - i]);
+      for (int i = 0; i < 5; i++) begin
+        meet_error((i + 1) % 4, 226 + i, 4 - i);
+        expect_log(1, i > 0, ERROR_TAG_UNCORRECTABLE, 4, 226, 1,
+                   $sformatf("fatal tag error kept against code %0d", rising[4 - i]));
+      end
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // Rising ranks in consecutive cycles of one bank
+      for (int i = 0; i < 4; i++)
+        stage_error(0, 231 + i, i, rising[i]);
+      accepted_before = accepted_total;
+      for (int i = 0; i < 4; i++)
+        trigger_error(0, 231 + i, i);
+      expect_back_to_back(accepted_before, 4, "rising ranks in one bank");
+      wait_quiet();
+      expect_log(1, 1, ERROR_VECTOR_UNCORRECTABLE, 3, 234, 0, "rising ranks in consecutive cycles of one bank");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // Rising ranks in consecutive cycles of the four banks
+      for (int bank = 0; bank < 4; bank++)
+        stage_error(bank, 235 + bank, bank, rising[bank + 1]);
+      accepted_before = accepted_total;
+      for (int bank = 0; bank < 4; bank++)
+        trigger_error(bank, 235 + bank, bank);
+      expect_back_to_back(accepted_before, 4, "rising ranks across the banks");
+      wait_quiet();
+      expect_log(1, 1, ERROR_TAG_UNCORRECTABLE, 3, 238, 3, "rising ranks in consecutive cycles of the banks");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // Falling ranks in consecutive cycles of the four banks
+      for (int bank = 0; bank < 4; bank++)
+        stage_error(bank, 239 + bank, 3 - bank, rising[4 - bank]);
+      accepted_before = accepted_total;
+      for (int bank = 0; bank < 4; bank++)
+        trigger_error(bank, 239 + bank, 3 - bank);
+      expect_back_to_back(accepted_before, 4, "falling ranks across the banks");
+      wait_quiet();
+      expect_log(1, 1, ERROR_TAG_UNCORRECTABLE, 3, 239, 0, "falling ranks in consecutive cycles of the banks");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // Two banks in one cycle, the higher bank with the higher rank
+      errors_in_one_cycle('{0, ERROR_TAG_CORRECTED, 0, ERROR_COARSE_PARITY});
+      expect_one_cycle(3, ERROR_COARSE_PARITY, "banks 1 and 3 in one cycle");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+      errors_in_one_cycle('{ERROR_VECTOR_CORRECTED, 0, ERROR_TAG_UNCORRECTABLE, 0});
+      expect_one_cycle(2, ERROR_TAG_UNCORRECTABLE, "banks 0 and 2 in one cycle");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // Four banks in one cycle, the rank rising with the bank
+      errors_in_one_cycle('{ERROR_VECTOR_CORRECTED, ERROR_TAG_CORRECTED, ERROR_COARSE_PARITY,
+                            ERROR_VECTOR_UNCORRECTABLE});
+      expect_one_cycle(3, ERROR_VECTOR_UNCORRECTABLE, "four banks in one cycle, codes 3 1 5 4");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+      errors_in_one_cycle('{ERROR_TAG_CORRECTED, ERROR_COARSE_PARITY, ERROR_VECTOR_UNCORRECTABLE,
+                            ERROR_TAG_UNCORRECTABLE});
+      expect_one_cycle(3, ERROR_TAG_UNCORRECTABLE, "four banks in one cycle, codes 1 5 4 2");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // Equal top ranks in one cycle: the lower of those banks is kept
+      errors_in_one_cycle('{ERROR_VECTOR_CORRECTED, ERROR_VECTOR_UNCORRECTABLE, ERROR_TAG_CORRECTED,
+                            ERROR_VECTOR_UNCORRECTABLE});
+      expect_one_cycle(1, ERROR_VECTOR_UNCORRECTABLE, "four banks in one cycle, codes 3 4 1 4");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      // A held error against four banks in one cycle, kept and then replaced
+      stage_error(2, 243, 0, ERROR_COARSE_PARITY);
+      meet_error(2, 243, 0);
+      expect_log(1, 0, ERROR_COARSE_PARITY, 0, 243, 2, "coarse parity held before one cycle of four banks");
+      errors_in_one_cycle('{ERROR_VECTOR_CORRECTED, ERROR_TAG_CORRECTED, ERROR_COARSE_PARITY,
+                            ERROR_TAG_CORRECTED});
+      expect_log(1, 1, ERROR_COARSE_PARITY, 0, 243, 2, "held error kept against codes 3 1 5 1");
+      errors_in_one_cycle('{ERROR_TAG_CORRECTED, ERROR_TAG_UNCORRECTABLE, ERROR_VECTOR_UNCORRECTABLE,
+                            ERROR_TAG_UNCORRECTABLE});
+      expect_one_cycle(1, ERROR_TAG_UNCORRECTABLE, "held error replaced by codes 1 2 4 2");
+      clear_registers();
+    endtask
+
     // ========================================================================
     // enables: enable and disable under traffic, sweeps
     // ========================================================================
@@ -2271,6 +2544,150 @@
       wait_cycles(6);
       isolated(y, 8, OP_READ_UNIQUE);
       check_registers("after races");
+
+      // Error log against a clear and against each reset
+      enable_banks(4'hf);
+      clear_registers();
+      pair_clear_race(52, ERROR_VECTOR_CORRECTED, ERROR_COARSE_PARITY, 1'b1, "replacement meets a clear");
+      pair_clear_race(54, ERROR_COARSE_PARITY, ERROR_TAG_CORRECTED, 1'b0, "lower rank meets a clear");
+      held_error_resets();
+      check_registers("after error-log races");
+    endtask
+
+    // Two errors of bank 0 in consecutive cycles, the first in the given set
+    // and the second in the next, meet a clear of the log. Only a clear in
+    // the cycle of the second error leaves the second alone, with no
+    // overflow: before it the log holds both, after it none. The clear
+    // starts at a fixed csr_clk edge and the requests move by one core cycle
+    // per offset, so the errors meet the clear in both csr_clk phases.
+    task automatic pair_clear_race(int set, bit [2:0] first_code, bit [2:0] second_code, bit second_replaces,
+                                   string what);
+      bit [39:0] first_line;
+      bit [39:0] second_line;
+      bit [31:0] value;
+      bit [31:0] second_alone;
+      bit [31:0] both;
+      int        outcome [int];
+      int        alone_count;
+      int        last;
+      bit        ordered;
+      longint    accepted_before;
+      string     text;
+      first_line  = line(0, set, 1);
+      second_line = line(0, set + 1, 1);
+      isolated(first_line, ERROR_AGENT, OP_READ_SHARED);
+      isolated(second_line, ERROR_AGENT, OP_READ_SHARED);
+      second_alone = {14'b0, 2'd0, 8'(set + 1), 3'd0, second_code, 1'b0, 1'b1};
+      if (second_replaces)
+        both = {14'b0, 2'd0, 8'(set + 1), 3'd0, second_code, 1'b1, 1'b1};
+      else
+        both = {14'b0, 2'd0, 8'(set), 3'd0, first_code, 1'b1, 1'b1};
+
+      for (int offset = -10; offset <= 10; offset++) begin
+        csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+        plant_error(0, set, 0, first_code);
+        plant_error(0, set + 1, 0, second_code);
+        fork
+          begin
+            wait_cycles(10);
+            csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+          end
+          begin
+            wait_cycles(10 + offset);
+            accepted_before = accepted_total;
+            send(first_line, ERROR_AGENT, OP_READ_SHARED);
+            send(second_line, ERROR_AGENT, OP_READ_SHARED);
+            expect_back_to_back(accepted_before, 2, what);
+          end
+        join
+        wait_quiet();
+        csr_read(REG_ERROR_LOG, value);
+        if (value == 0)
+          outcome[offset] = 0;
+        else if (value == second_alone)
+          outcome[offset] = 1;
+        else if (value == both)
+          outcome[offset] = 2;
+        else begin
+          outcome[offset] = 3;
+          fail($sformatf("%0s, offset %0d: log reads %08h, expected 0, %08h or %08h", what, offset, value,
+                         second_alone, both));
+        end
+        model.log_valid    = value[0];
+        model.log_overflow = value[1];
+        model.log_code     = value[4:2];
+        model.log_way      = value[7:5];
+        model.log_set      = value[15:8];
+        model.log_bank     = value[17:16];
+      end
+
+      alone_count = 0;
+      ordered     = 1'b1;
+      last        = 0;
+      text        = "";
+      for (int offset = -10; offset <= 10; offset++) begin
+        if (outcome[offset] == 1)
+          alone_count++;
+        if (outcome[offset] < last)
+          ordered = 1'b0;
+        last = outcome[offset];
+        text = {text, $sformatf(" %0d:%0d", offset, outcome[offset])};
+      end
+      $display("races: %0s, outcomes by offset (0 erased, 1 second alone, 2 both):%0s", what, text);
+      if (outcome[-10] != 0 || outcome[10] != 2 || alone_count != 1 || !ordered)
+        fail($sformatf("%0s: outcomes by offset (0 erased, 1 second alone, 2 both):%0s", what, text));
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+    endtask
+
+    // Each reset alone with an error held. A core reset empties the log, so
+    // any rank is captured after it. A csr reset keeps the log, and errors
+    // that meet it are ranked against the held one.
+    task automatic held_error_resets();
+      stage_error(2, 70, 1, ERROR_TAG_UNCORRECTABLE);
+      meet_error(2, 70, 1);
+      expect_log(1, 0, ERROR_TAG_UNCORRECTABLE, 1, 70, 2, "fatal tag error held before a core reset");
+      core_reset_pulse(CORE_RESET_CYCLES);
+      wait_cycles(6);
+      expect_log(0, 0, 0, 0, 0, 0, "log after a core reset alone");
+      enable_banks(4'hf);
+      stage_error(1, 71, 0, ERROR_VECTOR_CORRECTED);
+      stage_error(3, 72, 2, ERROR_TAG_CORRECTED);
+      meet_error(1, 71, 0);
+      expect_log(1, 0, ERROR_VECTOR_CORRECTED, 0, 71, 1, "lowest rank captured after a core reset");
+      meet_error(3, 72, 2);
+      expect_log(1, 1, ERROR_TAG_CORRECTED, 2, 72, 3, "replacement after a core reset");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
+
+      stage_error(2, 73, 1, ERROR_VECTOR_UNCORRECTABLE);
+      stage_error(0, 74, 0, ERROR_COARSE_PARITY);
+      stage_error(3, 75, 3, ERROR_TAG_UNCORRECTABLE);
+      stage_error(1, 76, 2, ERROR_COARSE_PARITY);
+      meet_error(2, 73, 1);
+      expect_log(1, 0, ERROR_VECTOR_UNCORRECTABLE, 1, 73, 2, "uncorrectable vector held before a csr reset");
+      csr_reset_pulse(CSR_RESET_CYCLES);
+      wait_cycles(12);
+      expect_log(1, 0, ERROR_VECTOR_UNCORRECTABLE, 1, 73, 2, "log kept across a csr reset alone");
+      fork
+        csr_reset_pulse(CSR_RESET_CYCLES);
+        begin
+          wait (!csr_rst_n);
+          trigger_error(0, 74, 0);
+        end
+      join
+      wait_quiet();
+      expect_log(1, 1, ERROR_VECTOR_UNCORRECTABLE, 1, 73, 2, "lower rank during a csr reset");
+      fork
+        csr_reset_pulse(CSR_RESET_CYCLES);
+        begin
+          wait (!csr_rst_n);
+          trigger_error(3, 75, 3);
+        end
+      join
+      wait_quiet();
+      expect_log(1, 1, ERROR_TAG_UNCORRECTABLE, 3, 75, 3, "replacement during a csr reset");
+      meet_error(1, 76, 2);
+      expect_log(1, 1, ERROR_TAG_UNCORRECTABLE, 3, 75, 3, "lower rank after a csr reset");
+      csr_write(REG_ERROR_LOG, 32'h1, 4'h1);
     endtask
 
     // A write and a read presented together: the write is served first and
