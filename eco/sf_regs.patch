--- a/rtl/sf_regs.v
+++ b/rtl/sf_regs.v
@@ -119,25 +119,41 @@
   reg [7:0] log_set;
   reg [1:0] log_bank;
 
-  reg [1:0] first_bank;
+  // Rank of each code, highest first: 2, 4, 5, 1, 3
+  function [2:0] rank;
+    input [2:0] code;
+    case (code)
+      3'd2:    rank = 3'd5;
+      3'd4:    rank = 3'd4;
+      3'd5:    rank = 3'd3;
+      3'd1:    rank = 3'd2;
+      3'd3:    rank = 3'd1;
+      default: rank = 3'd0;
+    endcase
+  endfunction
 
-  always @(*) begin
-    if (error_valid[0])
-      first_bank = 2'd0;
-    else if (error_valid[1])
-      first_bank = 2'd1;
-    else if (error_valid[2])
-      first_bank = 2'd2;
-    else
-      first_bank = 2'd3;
-  end
+  wire [2:0] bank_rank [0:3];
+
+  genvar bank;
+  generate
+    for (bank = 0; bank < 4; bank = bank + 1) begin : g_rank
+      assign bank_rank[bank] = error_valid[bank] ? rank(error_code[3*bank +: 3]) : 3'd0;
+    end
+  endgenerate
+
+  // Highest rank wins, and the lower bank among equal ranks
+  wire [1:0] low_pair  = (bank_rank[1] > bank_rank[0]) ? 2'd1 : 2'd0;
+  wire [1:0] high_pair = (bank_rank[3] > bank_rank[2]) ? 2'd3 : 2'd2;
+  wire [1:0] best_bank = (bank_rank[high_pair] > bank_rank[low_pair]) ? high_pair : low_pair;
 
   wire any_error     = |error_valid;
   wire several_banks = (error_valid & (error_valid - 4'd1)) != 4'd0;
   wire log_open      = ~log_valid | clear_log;
-  wire extra_error   = several_banks | error_multiple[first_bank];
+  wire log_outranked = bank_rank[best_bank] > rank(log_code);
+  wire extra_error   = several_banks | error_multiple[best_bank];
 
-  // A capture in the cycle of a clear wins, so no error is lost.
+  // A capture in the cycle of a clear wins, so no error is lost. A held
+  // error gives way only to one of strictly higher rank.
   always @(posedge clk) begin
     if (rst) begin
       log_valid    <= 1'b0;
@@ -146,13 +162,13 @@
       log_way      <= 3'd0;
       log_set      <= 8'd0;
       log_bank     <= 2'd0;
-    end else if (any_error & log_open) begin
+    end else if (any_error & (log_open | log_outranked)) begin
       log_valid    <= 1'b1;
-      log_overflow <= extra_error;
-      log_code     <= error_code[3*first_bank +: 3];
-      log_way      <= error_way[3*first_bank +: 3];
-      log_set      <= error_set[8*first_bank +: 8];
-      log_bank     <= first_bank;
+      log_overflow <= extra_error | ~log_open;
+      log_code     <= error_code[3*best_bank +: 3];
+      log_way      <= error_way[3*best_bank +: 3];
+      log_set      <= error_set[8*best_bank +: 8];
+      log_bank     <= best_bank;
     end else if (any_error) begin
       log_overflow <= 1'b1;
     end else if (clear_log) begin
