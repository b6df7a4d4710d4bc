Early sample of the dpd_eco transient correction in the transient unit, made with diff -u against the frozen RTL.
--- a/rtl/dpd_transient.sv
+++ b/rtl/dpd_transient.sv
@@ -63,6 +63,9 @@
   logic [1:0]         pair_from;
   logic [3:0]         next_index;
   logic               window_open;
+  logic               next_valid;
+  logic [1:0]         next_rail;
+  logic               early;
 
   slot_t              slot [38:43];
   logic [7:0]         address;
@@ -157,6 +160,23 @@
   assign window_from = rail_switch ? last_rail : pair_from;
   assign window_index = rail_switch ? 4'd0 : next_index;
 
+  // early sample
+  // The nearest sample among the seven slots behind the one at 37 decides
+  // whether that one is the sample before a switch. A switch further away
+  // has no early sample.
+  always_comb begin
+    next_valid = la_rail_valid;
+    next_rail = la_rail;
+    for (int c = 31; c <= 36; c++) begin
+      if (rail_line[c][2]) begin
+        next_valid = 1'b1;
+        next_rail = rail_line[c][1:0];
+      end
+    end
+  end
+
+  assign early = sample_valid & next_valid & (next_rail != sample_rail);
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       last_rail <= 2'd3;
@@ -178,7 +198,7 @@
 
   // table address and slot bits
   always_ff @(posedge clk) begin
-    address <= {window_from, sample_rail, window_index};
+    address <= early ? {sample_rail, sample_rail, 2'b00, next_rail} : {window_from, sample_rail, window_index};
     sum_i_38 <= ps_i;
     sum_q_38 <= ps_q;
     sum_i_39 <= sum_i_38;
@@ -203,7 +223,7 @@
     end else begin
       bank_38 <= ps_bank;
       bank_39 <= bank_38;
-      correct_38 <= ps_tables_on & window_hit;
+      correct_38 <= ps_tables_on & (window_hit | early);
       correct_39 <= correct_38;
       for (int p = 0; p < 4; p++) begin
         use_ping[p] <= correct_39 & ~bank_39;
