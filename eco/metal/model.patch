Early mark of every sample and the ID of dpd_metal in the reference model, made with diff -u against the dpd_eco model.
--- a/model/dpd_model.sv
+++ b/model/dpd_model.sv
@@ -229,6 +229,7 @@
     bit          h_switch[HISTORY];
     bit          h_window[HISTORY];
     int          h_address[HISTORY];
+    bit          h_mark[HISTORY];
 
     // configuration in effect in the cycle that each slot enters
     logic [31:0] h_rail_cfg[HISTORY];
@@ -347,7 +348,7 @@
       logic [17:0] offset;
       offset = {addr[17:2], 2'b00};
       case (offset)
-        REG_ID:        return 32'h4450_0100 | NUM_TAPS;
+        REG_ID:        return 32'h4450_0200 | NUM_TAPS;
         REG_RAIL_CFG:  return rail_cfg;
         REG_RAIL_UP:   return rail_up;
         REG_RAIL_DOWN: return rail_down;
@@ -646,6 +647,7 @@
       h_rail[slot] = rail;
 
       h_switch[slot] = 0;
+      h_mark[slot] = 0;
       if (h_valid[slot]) begin
         if (rail != prev_rail) begin
           h_switch[slot] = 1;
@@ -656,11 +658,15 @@
           pair_seen[prev_rail][rail]++;
           pair_gap_seen[prev_rail][rail][h_gap[slot] > 15 ? 15 : h_gap[slot]]++;
 
-          // early sample, within six empty slots and never before sample 0
-          if (early_rule && h_sample[slot] > 0 && h_gap[slot] <= 6) begin
+          // early sample, within six empty slots and never before sample 0, and
+          // marked in the capture whatever the rule of the corrections
+          if (h_sample[slot] > 0 && h_gap[slot] <= 6) begin
             early = int'((m - h_gap[slot] - 1) % HISTORY);
-            h_window[early] = 1;
-            h_address[early] = prev_rail * 80 + rail;
+            h_mark[early] = 1;
+            if (early_rule) begin
+              h_window[early] = 1;
+              h_address[early] = prev_rail * 80 + rail;
+            end
           end
         end else if (window_open) begin
           window_index++;
@@ -694,6 +700,10 @@
       return h_sample[int'(s % HISTORY)];
     endfunction
 
+    function bit mark_of(longint s);
+      return h_mark[int'(s % HISTORY)];
+    endfunction
+
     function bit bank_of(longint s);
       return h_bank[int'(s % HISTORY)];
     endfunction
