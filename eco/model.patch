Early words of the dpd_eco transient correction in the reference model, made with diff -u against the frozen model.
--- a/model/dpd_model.sv
+++ b/model/dpd_model.sv
@@ -202,6 +202,9 @@
     int window_from;
     int window_to;
 
+    // early words of dpd_eco; cleared, the model gives the result of dpd
+    bit early_rule = 1;
+
     // tap delay line, newest first
     logic [15:0] line_i[NUM_TAPS];
     logic [15:0] line_q[NUM_TAPS];
@@ -611,6 +614,7 @@
     // rail of slot m, with the thresholds of its compare stage and MIN_DWELL of its loop cycle
     function void decide(longint m);
       int slot;
+      int early;
       int peak;
       int target;
       int rail;
@@ -651,6 +655,13 @@
           window_to = rail;
           pair_seen[prev_rail][rail]++;
           pair_gap_seen[prev_rail][rail][h_gap[slot] > 15 ? 15 : h_gap[slot]]++;
+
+          // early sample, within six empty slots and never before sample 0
+          if (early_rule && h_sample[slot] > 0 && h_gap[slot] <= 6) begin
+            early = int'((m - h_gap[slot] - 1) % HISTORY);
+            h_window[early] = 1;
+            h_address[early] = prev_rail * 80 + rail;
+          end
         end else if (window_open) begin
           window_index++;
           if (window_index == 16)
