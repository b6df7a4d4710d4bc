Early marks checked in every capture, the mark cases of the capture run and the ID of dpd_metal, made with diff -u against the dpd_eco testbench.
--- a/design.json
+++ b/design.json
@@ -34,6 +34,7 @@
       "model/dpd_model.sv",
       "tb/dpd_tb_axi.sv",
       "tb/dpd_tb_early.sv",
+      "tb/dpd_tb_mark.sv",
       "tb/dpd_tb.sv"
     ],
     "inc": [],
--- /dev/null
+++ b/tb/dpd_tb_mark.sv
@@ -0,0 +1,430 @@
+`timescale 1ns/1ps
+
+module dpd_tb_mark;
+  import dpd_model_pkg::*;
+
+  // bits 38:32 of the entries read by check_marks
+  logic [31:0] high_word[int];
+
+  // cycles from the issue of a capture write to the DAC cycle of its first entry, in unbroken traffic
+  longint      start_latency = -1;
+
+  // switches met in the captures, by empty slots before them, from rail and to rail
+  int          gap_seen[10][4][4];
+
+  function automatic longint next_sample();
+    longint count;
+    count = dpd_tb.model.samples;
+    foreach (dpd_tb.stimulus[k])
+      count += dpd_tb.stimulus[k].valid;
+    return count;
+  endfunction
+
+  function automatic void queue_band(int band, int count);
+    repeat (count)
+      dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(band));
+  endfunction
+
+  // record of entry e of the last checked capture
+  function automatic int record_of(int entry);
+    return dpd_tb.capture_found + entry;
+  endfunction
+
+  // captures
+
+  task automatic start_capture(output axi_result_t start);
+    dpd_tb.tx_stream.delete();
+    dpd_tb.fb_stream.delete();
+    dpd_tb.recording = 1;
+    dpd_tb.axi.write(REG_CAPTURE, 32'h1, 4'h1, start);
+    dpd_tb.expect_resp(start, RESP_OKAY, "capture start");
+    dpd_tb.capture_busy = 1;
+    dpd_tb.capture_done = 0;
+  endtask
+
+  // entries next to every flag and mark from first to last, where a wrong reach, valid or slot shows, and
+  // the ends
+  function automatic void entries_near_switches(int first, int last, ref int entries[$]);
+    bit chosen[int];
+    int record;
+    for (int e = 0; e < 4; e++) begin
+      chosen[e] = 1;
+      chosen[2047 - e] = 1;
+    end
+    for (int e = first; e <= last; e++) begin
+      record = record_of(e);
+      if (record >= dpd_tb.tx_stream.size())
+        break;
+      if (dpd_tb.tx_stream[record].flag || dpd_tb.tx_stream[record].mark)
+        for (int d = -2; d <= 1; d++)
+          if (e + d >= 0 && e + d < 2048)
+            chosen[e + d] = 1;
+    end
+    entries.delete();
+    foreach (chosen[e])
+      entries.push_back(e);
+  endfunction
+
+  task automatic check_marks(string what, int entries[$]);
+    axi_result_t result;
+    logic [31:0] expected;
+    int record;
+    int wrong;
+    int marked;
+
+    high_word.delete();
+    wrong = 0;
+    marked = 0;
+    foreach (entries[n]) begin
+      record = record_of(entries[n]);
+      if (record >= dpd_tb.tx_stream.size()) begin
+        dpd_tb.fail($sformatf("%s: entry %0d lies beyond the recorded samples", what, entries[n]));
+        break;
+      end
+      expected = {28'b0, dpd_tb.tx_stream[record].mark, dpd_tb.tx_stream[record].flag,
+                  2'(dpd_tb.tx_stream[record].rail)};
+      dpd_tb.axi.read(18'h20004 + 18'(8 * entries[n]), result);
+      dpd_tb.expect_resp(result, RESP_OKAY, "TX capture read");
+      high_word[entries[n]] = result.data;
+      if (result.data !== expected) begin
+        if (wrong < 6)
+          dpd_tb.fail($sformatf("%s: TX entry %0d (slot %0d) reads %h in bits 38:32, expected %h", what, entries[n],
+                                dpd_tb.tx_stream[record].slot, result.data, expected));
+        wrong++;
+      end
+      marked += expected[3];
+    end
+    $display("%s: %0d entries read for the early mark, %0d of them marked", what, entries.size(), marked);
+    if (wrong > 0)
+      dpd_tb.fail($sformatf("%s: %0d TX entries differ in bits 38:32", what, wrong));
+  endtask
+
+  // The capture is checked at both ends with both halves and the feedback, and next to every switch from
+  // entry first to entry last for the mark. Returns 0 when no start matched.
+  task automatic finish_capture(string what, axi_result_t start, output bit found, input int first = 0,
+                                input int last = 2047);
+    int ends[$];
+    int entries[$];
+    dpd_tb.poll_capture_done();
+    dpd_tb.recording = 0;
+    ends = '{0, 1, 2, 3, 2044, 2045, 2046, 2047};
+    dpd_tb.check_capture(start, ends, int'(dpd_tb.model.fb_delay));
+    found = dpd_tb.capture_found >= 0;
+    if (!found)
+      return;
+    entries_near_switches(first, last, entries);
+    check_marks(what, entries);
+    count_gaps();
+  endtask
+
+  function automatic void count_gaps();
+    int record;
+    int gap;
+    for (int e = 1; e < 2048; e++) begin
+      record = record_of(e);
+      if (!dpd_tb.tx_stream[record].flag)
+        continue;
+      gap = int'(dpd_tb.tx_stream[record].slot - dpd_tb.tx_stream[record - 1].slot - 1);
+      gap_seen[gap > 9 ? 9 : gap][dpd_tb.tx_stream[record - 1].rail][dpd_tb.tx_stream[record].rail]++;
+    end
+  endfunction
+
+  function automatic void clear_gaps();
+    foreach (gap_seen[g, f, t])
+      gap_seen[g][f][t] = 0;
+  endfunction
+
+  // the model's view of one sample, for the cases that need it
+  function automatic bit sample_is(longint slot, bit flag, bit mark, string what);
+    if (slot < 0 || !dpd_tb.model.valid_of(slot) || dpd_tb.model.switch_of(slot) != flag ||
+        dpd_tb.model.mark_of(slot) != mark) begin
+      dpd_tb.stimulus_error($sformatf("%s: slot %0d has flag %0d and mark %0d, not %0d and %0d", what, slot,
+                                      dpd_tb.model.switch_of(slot), dpd_tb.model.mark_of(slot), flag, mark));
+      return 0;
+    end
+    return 1;
+  endfunction
+
+  function automatic longint slot_of_sample(longint sample);
+    for (longint s = dpd_tb.model.slots - 1; s >= 0 && s >= dpd_tb.model.slots - HISTORY + 1; s--)
+      if (dpd_tb.model.valid_of(s) && dpd_tb.model.sample_of(s) == sample)
+        return s;
+    return -1;
+  endfunction
+
+  // stimulus
+
+  // a step up of from to to, or a step down of one rail, after gap empty slots, with leading samples of from first
+  function automatic void queue_step(int from, int to, int gap, int leading);
+    void'(dpd_tb.eco.queue_switch(from, to, gap, leading, 0));
+  endfunction
+
+  // steps 2 to 1, 1 to 3 and 3 to 2, the last two after gap empty slots
+  function automatic void queue_gap_steps(int gap, int leading);
+    queue_step(2, 1, 0, leading);
+    queue_step(1, 3, gap, leading);
+    queue_step(3, 2, gap, leading);
+  endfunction
+
+  // cases
+
+  // A capture cut by a core reset, and one armed in the first access after the reset. The first switch is
+  // at sample 500 after two empty slots, then steps after 0 to 8 empty slots follow, all before the first
+  // swap.
+  task automatic reset_and_gaps();
+    axi_result_t start;
+    longint switch_slot;
+    bit found;
+
+    dpd_tb.keep_queued(3000);
+    start_capture(start);
+    dpd_tb.step(1500);
+    fork
+      dpd_tb.core_reset_pulse(0, 8, 1);
+      begin
+        while (dpd_tb.rst_n !== 1'b0)
+          dpd_tb.step();
+        dpd_tb.stimulus.delete();
+        dpd_tb.queue_empty(30);
+        queue_band(3, 500);
+        dpd_tb.queue_empty(2);
+        queue_band(2, 24);
+        for (int gap = 0; gap <= 8; gap++)
+          queue_gap_steps(gap, 6);
+        queue_band(2, 1500);
+        dpd_tb.step(3);
+        dpd_tb.tx_stream.delete();
+        dpd_tb.fb_stream.delete();
+        dpd_tb.axi.write(REG_CAPTURE, 32'h1, 4'h1, start);
+      end
+    join
+    dpd_tb.expect_resp(start, RESP_OKAY, "capture start in the first access after the core reset");
+    dpd_tb.capture_busy = 1;
+    dpd_tb.capture_done = 0;
+    dpd_tb.reg_write(REG_RAIL_CFG, 32'h0000_0008);
+    dpd_tb.reg_read_check(REG_ID, 32'h4450_0200 | NUM_TAPS);
+    dpd_tb.reg_read_check(REG_CAPTURE, 32'h1);
+    dpd_tb.reg_read_check(REG_SWAP, 32'h0);
+
+    while (dpd_tb.model.samples < 600)
+      dpd_tb.step();
+    switch_slot = slot_of_sample(500);
+    void'(sample_is(switch_slot, 1, 0, "first switch"));
+    void'(sample_is(slot_of_sample(499), 0, 1, "early sample of the first switch"));
+
+    clear_gaps();
+    finish_capture("core reset, first switch at sample 500, gaps 0 to 8 before the first swap", start, found);
+    if (found && dpd_tb.tx_stream[record_of(500)].slot != switch_slot)
+      dpd_tb.stimulus_error("the capture after the core reset does not start at sample 0");
+    for (int gap = 0; gap <= 8; gap++)
+      if (gap_seen[gap][1][3] == 0 || gap_seen[gap][3][2] == 0)
+        dpd_tb.stimulus_error($sformatf("no step 1 to 3 or 3 to 2 after %0d empty slots in the capture", gap));
+  endtask
+
+  // The first swap inside a running capture: the first sample of the new frame is a switch after three
+  // empty slots, and its early sample is the last of the old frame. Then, with the tables in use, switches on
+  // consecutive samples (1 to 2 to 3), an early sample at index 9 of a window, and steps after six and seven
+  // empty slots.
+  task automatic swap_in_capture();
+    axi_result_t start;
+    longint switch_slot;
+    longint at;
+    bit found;
+
+    dpd_tb.stimulus.delete();
+    dpd_tb.queue_levels(int'(8192 - 60 - next_sample()), 6, 30);
+    while (next_sample() < 8192)
+      dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(2));
+    dpd_tb.queue_empty(3);
+    queue_band(1, 60);
+
+    // 1 to 2 at the sample 23 before the single band 2 sample, 2 to 3 at the next
+    queue_band(1, 10);
+    queue_band(2, 1);
+    queue_band(3, 30);
+
+    // 3 to 2 at the first band 2 sample, and 2 to 3 ten samples later
+    queue_band(2, 33);
+    queue_band(3, 30);
+
+    queue_step(3, 2, 6, 6);
+    queue_step(2, 1, 0, 6);
+    queue_step(1, 3, 6, 6);
+    queue_step(3, 2, 7, 6);
+    queue_step(2, 1, 0, 6);
+    queue_step(1, 3, 7, 6);
+    queue_band(3, 30);
+    dpd_tb.queue_levels(2000, 6, 30);
+
+    while (dpd_tb.model.samples < 6000)
+      dpd_tb.step();
+    dpd_tb.arm_swap();
+    while (dpd_tb.model.samples < 7445)
+      dpd_tb.step();
+    clear_gaps();
+    start_capture(start);
+    while (dpd_tb.model.samples < 8700)
+      dpd_tb.step();
+
+    switch_slot = slot_of_sample(8192);
+    if (dpd_tb.model.last_swap_slot != switch_slot || !dpd_tb.model.use_of(switch_slot) ||
+        dpd_tb.model.use_of(slot_of_sample(8191)))
+      dpd_tb.stimulus_error("the first swap is not at sample 8192");
+    void'(sample_is(switch_slot, 1, 0, "switch sample at the swap"));
+    void'(sample_is(slot_of_sample(8191), 0, 1, "early sample before the swap"));
+
+    // samples 8192 to 8251 are on rail 1, and the single band 2 sample is 8262
+    at = slot_of_sample(8262 - 23);
+    void'(sample_is(at - 1, 0, 1, "early sample of switches on consecutive samples"));
+    void'(sample_is(at, 1, 1, "first of switches on consecutive samples"));
+    void'(sample_is(at + 1, 1, 0, "second of switches on consecutive samples"));
+    at = slot_of_sample(8293);
+    void'(sample_is(at, 1, 0, "switch before the early sample at index 9"));
+    void'(sample_is(at + 9, 0, 1, "early sample at index 9"));
+    void'(sample_is(at + 10, 1, 0, "switch after the early sample at index 9"));
+    if (!dpd_tb.model.use_of(at))
+      dpd_tb.stimulus_error("the tables are not in use for the switches after the swap");
+
+    finish_capture("first swap in a capture, then switches with the tables in use", start, found);
+    dpd_tb.reg_read_check(REG_SWAP, 32'h6);
+    if (gap_seen[6][1][3] == 0 || gap_seen[6][3][2] == 0 || gap_seen[7][1][3] == 0 || gap_seen[7][3][2] == 0)
+      dpd_tb.stimulus_error("steps after six and seven empty slots missing from the capture in use");
+  endtask
+
+  // The capture write in unbroken traffic, issued so that the early sample of a switch after five empty
+  // slots reaches the DAC offset cycles after the first entry would, for offsets -3 to 3. The first entry is
+  // then the switch sample, the early sample or one of the three before it.
+  task automatic starts_around_early();
+    axi_result_t start;
+    longint early_cycle;
+    longint target;
+    bit found;
+    int first;
+    int on_early;
+    int on_switch;
+
+    dpd_tb.stimulus.delete();
+    dpd_tb.queue_levels(2600, 6, 30);
+    dpd_tb.step(100);
+    start_capture(start);
+    finish_capture("capture in unbroken traffic", start, found, 0, 15);
+    if (!found)
+      return;
+    start_latency = dpd_tb.tx_stream[dpd_tb.capture_found].cycle - start.issue;
+
+    on_early = 0;
+    on_switch = 0;
+    for (int offset = -3; offset <= 3; offset++) begin
+      dpd_tb.stimulus.delete();
+      queue_band(3, 60);
+      dpd_tb.queue_empty(5);
+      queue_band(2, 30);
+      dpd_tb.queue_levels(2100, 6, 30);
+      early_cycle = dpd_tb.cycle + 60 + PORT_LATENCY;
+      target = early_cycle - start_latency - offset;
+      if ((dpd_tb.axi_clk ^ ((target - dpd_tb.cycle) & 1)) != 1) begin
+        dpd_tb.stimulus.push_front(dpd_tb.sample_in_band(3));
+        early_cycle++;
+        target++;
+      end
+      while (dpd_tb.cycle < target - 1)
+        dpd_tb.step();
+      start_capture(start);
+      if (start.issue != target)
+        dpd_tb.stimulus_error("capture write not issued at its cycle");
+      finish_capture($sformatf("capture started %0d cycles from the early sample", offset), start, found, 0, 15);
+      if (!found)
+        continue;
+      first = dpd_tb.capture_found;
+      $display("offset %0d: the first entry reached the DAC %0d cycles after the early sample", offset,
+               dpd_tb.tx_stream[first].cycle - early_cycle);
+      if (dpd_tb.tx_stream[first].cycle == early_cycle) begin
+        on_early++;
+        if (dpd_tb.tx_stream[first].flag || !dpd_tb.tx_stream[first].mark)
+          dpd_tb.stimulus_error("the first entry is not an early sample");
+      end
+      if (dpd_tb.tx_stream[first].cycle == early_cycle + 6) begin
+        on_switch++;
+        if (!dpd_tb.tx_stream[first].flag || dpd_tb.tx_stream[first].mark)
+          dpd_tb.stimulus_error("the first entry is not a switch sample");
+      end
+    end
+    if (on_early == 0 || on_switch == 0)
+      dpd_tb.stimulus_error("no capture started on the early sample or on the switch sample");
+  endtask
+
+  // captures whose last entry is an early sample, with its switch in the first slot after it, after six
+  // empty slots and after seven
+  task automatic ends_on_early();
+    axi_result_t start;
+    int gaps[3] = '{0, 6, 7};
+    int from[3] = '{2, 1, 3};
+    int to[3] = '{1, 3, 2};
+    bit found;
+    int last;
+
+    foreach (gaps[n]) begin
+      dpd_tb.stimulus.delete();
+      dpd_tb.drain(48);
+      dpd_tb.queue_levels(2000, 6, 30);
+      queue_band(from[n], 48);
+      void'(dpd_tb.eco.queue_switch(from[n], to[n], gaps[n], 0, 60));
+      start_capture(start);
+      finish_capture($sformatf("capture ending on an early sample, %0d empty slots before its switch", gaps[n]),
+                     start, found, 2032, 2047);
+      if (!found)
+        continue;
+      // the record after the last entry is the switch sample, seen at the DAC after the capture
+      last = record_of(2047);
+      if (dpd_tb.capture_found != 0 || last + 1 >= dpd_tb.tx_stream.size() || dpd_tb.tx_stream[last].flag ||
+          dpd_tb.tx_stream[last].mark != (gaps[n] <= 6) || !dpd_tb.tx_stream[last + 1].flag ||
+          dpd_tb.tx_stream[last + 1].rail != to[n] ||
+          dpd_tb.tx_stream[last + 1].slot != dpd_tb.tx_stream[last].slot + gaps[n] + 1)
+        dpd_tb.stimulus_error("the last entry is not the sample before the switch");
+    end
+  endtask
+
+  // A core reset, an ID read in the first access after it, a capture armed in the second, and sample 0 a
+  // switch from rail 3 to 2 with MIN_DWELL 0
+  task automatic switch_at_sample_zero();
+    axi_result_t start;
+    longint first_slot;
+    bit found;
+
+    fork
+      dpd_tb.core_reset_pulse(1, 13, 0);
+      begin
+        while (dpd_tb.rst_n !== 1'b0)
+          dpd_tb.step();
+        dpd_tb.stimulus.delete();
+        dpd_tb.queue_empty(40);
+        queue_band(2, 60);
+        dpd_tb.queue_levels(2100, 6, 30);
+        dpd_tb.step(4);
+        dpd_tb.reg_read_check(REG_ID, 32'h4450_0200 | NUM_TAPS);
+      end
+    join
+    start_capture(start);
+    dpd_tb.reg_write(REG_RAIL_CFG, 32'h0000_0008);
+    while (dpd_tb.model.samples < 100)
+      dpd_tb.step();
+    first_slot = slot_of_sample(0);
+    void'(sample_is(first_slot, 1, 0, "sample 0"));
+    if (dpd_tb.model.rail_of(first_slot) != 2 || dpd_tb.model.rail_of(first_slot + 1) != 2)
+      dpd_tb.stimulus_error("sample 0 is not a single switch from rail 3 to 2");
+    finish_capture("switch at sample 0", start, found, 0, 15);
+    if (found && dpd_tb.tx_stream[dpd_tb.capture_found].slot != first_slot)
+      dpd_tb.stimulus_error("the capture does not start at sample 0");
+  endtask
+
+  task automatic run_marks();
+    dpd_tb.fb_percent = 95;
+    reset_and_gaps();
+    swap_in_capture();
+    starts_around_early();
+    ends_on_early();
+    switch_at_sample_zero();
+    dpd_tb.drain();
+  endtask
+
+endmodule
--- a/tb/dpd_tb_early.sv
+++ b/tb/dpd_tb_early.sv
@@ -28,6 +28,9 @@
   // traffic kept up while a task writes tables
   bit          traffic = 0;
 
+  // samples within reach of the next switch, by slot, found from the rails at the DAC port
+  bit          early_slot[longint];
+
   // a model on the rule of dpd, compared from frozen_from on
   dpd_model    frozen;
   longint      frozen_from = -1;
@@ -42,6 +45,7 @@
       s = dpd_tb.cycle - dpd_tb.release_cycle - longint'(PORT_LATENCY);
       if (s == 0) begin
         seen.delete();
+        early_slot.delete();
         last_slot = -1;
         last_rail = 3;
         index = 16;
@@ -143,6 +147,8 @@
       return;
     rail = dpd_tb.model.rail_of(s);
     if (rail != last_rail) begin
+      if (last_slot >= 0 && s - last_slot <= 7)
+        early_slot[last_slot] = 1;
       if (last_slot >= 0)
         check_early(last_slot, s, last_rail, rail, last_index);
       window_from = last_rail;
@@ -295,9 +301,33 @@
       dpd_tb.stimulus_error({what, ": too few early samples on switch samples or inside windows"});
   endfunction
 
+  // The marks of a capture against the samples that this module found within reach of a switch, which
+  // are those that took an early word while the tables were in use
+  task automatic check_capture_marks(axi_result_t start);
+    bit found;
+    int marked;
+    longint s;
+    dpd_tb.metal.finish_capture("capture with marked words", start, found);
+    if (!found)
+      return;
+    marked = 0;
+    foreach (dpd_tb.metal.high_word[entry]) begin
+      s = dpd_tb.tx_stream[dpd_tb.metal.record_of(entry)].slot;
+      if (dpd_tb.metal.high_word[entry][3] !== early_slot.exists(s))
+        dpd_tb.fail($sformatf("TX entry %0d (slot %0d): early mark %b, but the sample %s an early sample", entry, s,
+                              dpd_tb.metal.high_word[entry][3], early_slot.exists(s) ? "is" : "is not"));
+      marked += early_slot.exists(s);
+    end
+    $display("capture with marked words: %0d entries read, %0d of them early samples", dpd_tb.metal.high_word.size(),
+             marked);
+    if (marked < 20)
+      dpd_tb.stimulus_error("too few early samples in the capture with marked words");
+  endtask
+
   // runs
 
   task automatic run_early();
+    axi_result_t capture;
     logic [31:0] sample;
     longint s0;
 
@@ -319,6 +349,9 @@
     clear_counts();
     checking = 1;
     for (int gap = 0; gap <= 8; gap++) begin
+      // a capture over the reach of six empty slots
+      if (gap == 4)
+        dpd_tb.metal.start_capture(capture);
       queue_route(gap, 1, 17);
       while (dpd_tb.stimulus.size() > 100)
         dpd_tb.step();
@@ -326,6 +359,7 @@
     dpd_tb.queue_levels(3000, 1, 8, 15);
     dpd_tb.drain();
     checking = 0;
+    check_capture_marks(capture);
     if (!all_pairs(0, 8, "marked words"))
       dpd_tb.stimulus_error("switch coverage with marked words");
     show_counts("marked words");
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -15,6 +15,8 @@
     logic [15:0] q;
     int          rail;
     bit          flag;
+    bit          mark;
+    longint      slot;
   } tx_record_t;
 
   typedef struct {
@@ -153,6 +155,7 @@
   );
 
   dpd_tb_early eco ();
+  dpd_tb_mark metal ();
 
   // run settings
   string     test = "workload";
@@ -189,6 +192,9 @@
   bit           capture_busy = 0;
   bit           capture_done = 0;
 
+  // the last checked capture: its first record in tx_stream, or -1
+  int           capture_found = -1;
+
   // workload figures
   bit           measuring = 0;
   longint       measure_from = 0;
@@ -349,7 +355,7 @@
       if (expected_i == 16'h8000 || expected_q == 16'h8000)
         saturated_low++;
       if (recording)
-        tx_stream.push_back('{cycle, expected_i, expected_q, model.rail_of(s), model.switch_of(s)});
+        tx_stream.push_back('{cycle, expected_i, expected_q, model.rail_of(s), model.switch_of(s), model.mark_of(s), s});
     end
 
     if (measuring && s >= measure_from && dac_valid === 1'b1) begin
@@ -1053,6 +1059,7 @@
 
     // the capture starts with the first valid DAC slot after the write is performed
     found = -1;
+    capture_found = -1;
     for (int candidate = 0; candidate < tx_stream.size() && found < 0; candidate++) begin
       bit match;
       if (tx_stream[candidate].cycle < start.issue)
@@ -1068,7 +1075,7 @@
         end
         record = tx_stream[candidate + entries[n]];
         if (tx_low[entries[n]] !== {record.q, record.i} ||
-            tx_high[entries[n]] !== {25'b0, 4'b0, record.flag, 2'(record.rail)}) begin
+            (tx_high[entries[n]] & ~32'h8) !== {29'b0, record.flag, 2'(record.rail)}) begin
           match = 0;
           break;
         end
@@ -1089,10 +1096,10 @@
           break;
         record = tx_stream[first + entries[n]];
         if (mismatches < 6 && (tx_low[entries[n]] !== {record.q, record.i} ||
-                               tx_high[entries[n]] !== {29'b0, record.flag, 2'(record.rail)})) begin
+                               tx_high[entries[n]] !== {28'b0, record.mark, record.flag, 2'(record.rail)})) begin
           $display("  entry %0d: %h %h, first candidate (cycle %0d) gives %h %h", entries[n],
                    tx_high[entries[n]], tx_low[entries[n]], record.cycle,
-                   {29'b0, record.flag, 2'(record.rail)}, {record.q, record.i});
+                   {28'b0, record.mark, record.flag, 2'(record.rail)}, {record.q, record.i});
           mismatches++;
         end
       end
@@ -1100,6 +1107,19 @@
     end
     $display("TX capture starts at the DAC sample of cycle %0d (write issued %0d, answered %0d)",
              tx_stream[found].cycle, start.issue, start.done);
+    capture_found = found;
+
+    // early marks, which the match above leaves out
+    mismatches = 0;
+    foreach (entries[n])
+      if (tx_high[entries[n]][3] !== tx_stream[found + entries[n]].mark) begin
+        if (mismatches < 6)
+          fail($sformatf("TX entry %0d (slot %0d): early mark %b, expected %b", entries[n],
+                         tx_stream[found + entries[n]].slot, tx_high[entries[n]][3], tx_stream[found + entries[n]].mark));
+        mismatches++;
+      end
+    if (mismatches > 0)
+      fail($sformatf("%0d TX entries with a wrong early mark", mismatches));
 
     // feedback from fb_delay cycles after the first TX sample, counted between the edge that launches it on
     // the DAC port and the edge that captures the feedback sample, so one cycle earlier at the ports
@@ -1542,7 +1562,7 @@
   // resets alone, in traffic
 
   task automatic check_registers();
-    reg_read_check(REG_ID, 32'h4450_0100 | NUM_TAPS);
+    reg_read_check(REG_ID, 32'h4450_0200 | NUM_TAPS);
     reg_read_check(REG_RAIL_CFG, model.rail_cfg);
     reg_read_check(REG_RAIL_UP, model.rail_up);
     reg_read_check(REG_RAIL_DOWN, model.rail_down);
@@ -1778,7 +1798,7 @@
     power_up();
 
     // reset values
-    reg_read_check(REG_ID, 32'h4450_0100 | NUM_TAPS);
+    reg_read_check(REG_ID, 32'h4450_0200 | NUM_TAPS);
     reg_read_check(REG_RAIL_CFG, 32'h0000_2008);
     reg_read_check(REG_RAIL_UP, 32'h00C0_9060);
     reg_read_check(REG_RAIL_DOWN, 32'h00B0_8050);
@@ -1797,7 +1817,7 @@
       reg_read_check(addr, model.read_register(addr));
     end
     reg_write(REG_ID, 32'hffff_ffff);
-    reg_read_check(REG_ID, 32'h4450_0100 | NUM_TAPS);
+    reg_read_check(REG_ID, 32'h4450_0200 | NUM_TAPS);
     reg_write(REG_SWAP, 32'hffff_fffe);
     reg_write(REG_SWAP, 32'h0000_0001, 4'he);
     reg_read_check(REG_SWAP, 32'h0);
@@ -2155,7 +2175,10 @@
     case (test)
       "workload":   run_workload();
       "chain":      run_chain();
-      "capture":    run_capture();
+      "capture":    begin
+        run_capture();
+        metal.run_marks();
+      end
       "rails":      run_rails();
       "saturation": run_saturation();
       "swap":       run_swap();
