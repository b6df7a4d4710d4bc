Testbench runs early and early_swap for dpd_eco, with early words in every table load, made with diff -u against the frozen files.
--- a/design.json
+++ b/design.json
@@ -33,6 +33,7 @@
       "sim/fakeram7_2048x39.v",
       "model/dpd_model.sv",
       "tb/dpd_tb_axi.sv",
+      "tb/dpd_tb_early.sv",
       "tb/dpd_tb.sv"
     ],
     "inc": [],
@@ -49,7 +50,9 @@
       "+test=resets +seed=7",
       "+test=regs +seed=8",
       "+test=saturation +seed=9",
-      "+test=traffic +seed=10"
+      "+test=traffic +seed=10",
+      "+test=early +seed=11",
+      "+test=early_swap +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
--- /dev/null
+++ b/tb/dpd_tb_early.sv
@@ -0,0 +1,564 @@
+`timescale 1ns/1ps
+
+module dpd_tb_early;
+  import dpd_model_pkg::*;
+
+  // DAC words by slot since the last core reset
+  logic [31:0] seen[longint];
+
+  // transient words that these runs wrote; a word with gain 0 leaves its offset on the DAC port
+  logic [31:0] offset_word[2][256];
+  bit          shows[2][256];
+
+  // the rail stream, followed at the DAC port
+  bit          checking = 0;
+  longint      last_slot = -1;
+  int          last_rail = 3;
+  int          last_index = 16;
+  int          window_from = 3;
+  int          index = 16;
+
+  // what the checks met
+  int          early_gap[4][4][10];
+  int          index_seen[16];
+  int          crossings[10];
+  int          early_checks;
+  int          direct_checks;
+
+  // traffic kept up while a task writes tables
+  bit          traffic = 0;
+
+  // a model on the rule of dpd, compared from frozen_from on
+  dpd_model    frozen;
+  longint      frozen_from = -1;
+  longint      frozen_checked = 0;
+
+  always @(dpd_tb.tick) begin
+    longint s;
+    if (dpd_tb.core_state == dpd_tb.CORE_RUN && !dpd_tb.powerup) begin
+      // the copy may have been taken after this slot went into the model
+      if (frozen != null && frozen.slots < dpd_tb.model.slots)
+        frozen.push(dpd_tb.cfr_valid, dpd_tb.cfr_i, dpd_tb.cfr_q);
+      s = dpd_tb.cycle - dpd_tb.release_cycle - longint'(PORT_LATENCY);
+      if (s == 0) begin
+        seen.delete();
+        last_slot = -1;
+        last_rail = 3;
+        index = 16;
+      end
+      if (s >= 0) begin
+        if (dpd_tb.dac_valid === 1'b1)
+          seen[s] = {dpd_tb.dac_q, dpd_tb.dac_i};
+        if (seen.exists(s - 4096))
+          seen.delete(s - 4096);
+        follow(s);
+        if (frozen != null && frozen_from >= 0 && s >= frozen_from)
+          compare_frozen(s);
+      end
+    end
+  end
+
+  always @(dpd_tb.tick)
+    if (traffic)
+      dpd_tb.keep_queued(200);
+
+  function automatic logic [31:0] marker(int tag, int address);
+    int value;
+    value = 'h2000 + 256 * tag + address;
+    return {16'(-value), 16'(value)};
+  endfunction
+
+  function void clear_counts();
+    foreach (early_gap[f, t, g])
+      early_gap[f][t][g] = 0;
+    foreach (index_seen[k])
+      index_seen[k] = 0;
+    foreach (crossings[g])
+      crossings[g] = 0;
+    early_checks = 0;
+    direct_checks = 0;
+  endfunction
+
+  // the next sample within seven slots is on another rail
+  function bit leads_switch(longint s);
+    for (longint n = s + 1; n <= s + 7; n++)
+      if (dpd_tb.model.valid_of(n))
+        return dpd_tb.model.rail_of(n) != dpd_tb.model.rail_of(s);
+    return 0;
+  endfunction
+
+  function void check_word(longint s, int address, string what);
+    bit which;
+    which = dpd_tb.model.bank_of(s);
+    if (!checking || !dpd_tb.model.use_of(s) || !shows[which][address])
+      return;
+    direct_checks++;
+    if (!seen.exists(s) || seen[s] !== offset_word[which][address])
+      dpd_tb.fail($sformatf("%s at slot %0d: DAC %h, expected %h from word %h of bank %0d", what, s,
+                            seen.exists(s) ? seen[s] : 32'hx, offset_word[which][address], address, which));
+  endfunction
+
+  // a sample that no window covers must not leave with the offset of a word
+  function void check_plain(longint s);
+    bit which;
+    int address;
+    which = dpd_tb.model.bank_of(s);
+    if (!checking || !dpd_tb.model.use_of(s) || !seen.exists(s))
+      return;
+    address = int'(seen[s][7:0]);
+    if (shows[which][address] && seen[s] === offset_word[which][address])
+      dpd_tb.fail($sformatf("slot %0d lies in no window and leaves with the offset of word %h", s, address));
+  endfunction
+
+  function void check_early(longint previous, longint s, int from, int to, int index_previous);
+    int gap;
+    int address;
+    bit which;
+    if (!checking || !dpd_tb.model.use_of(previous))
+      return;
+    gap = int'(s - previous - 1);
+    address = from * 80 + to;
+    which = dpd_tb.model.bank_of(previous);
+    early_gap[from][to][gap > 9 ? 9 : gap]++;
+    if (dpd_tb.model.bank_of(s) != which)
+      crossings[gap > 9 ? 9 : gap]++;
+    if (gap <= 6 && index_previous <= 15)
+      index_seen[index_previous]++;
+    if (!shows[which][address])
+      return;
+    early_checks++;
+    if (gap <= 6 && (!seen.exists(previous) || seen[previous] !== offset_word[which][address]))
+      dpd_tb.fail($sformatf("early sample at slot %0d, %0d empty slots before a switch %0d to %0d: DAC %h, word %h of %s",
+                            previous, gap, from, to, seen.exists(previous) ? seen[previous] : 32'hx, address,
+                            $sformatf("bank %0d gives %h", which, offset_word[which][address])));
+    if (gap > 6 && seen.exists(previous) && seen[previous] === offset_word[which][address])
+      dpd_tb.fail($sformatf("slot %0d, %0d empty slots before the switch %0d to %0d, took the early word", previous,
+                            gap, from, to));
+  endfunction
+
+  // switch samples, early samples and window samples, from the rails alone
+  function void follow(longint s);
+    int rail;
+    if (!dpd_tb.model.valid_of(s))
+      return;
+    rail = dpd_tb.model.rail_of(s);
+    if (rail != last_rail) begin
+      if (last_slot >= 0)
+        check_early(last_slot, s, last_rail, rail, last_index);
+      window_from = last_rail;
+      index = 0;
+    end else if (index < 16) begin
+      index++;
+    end
+    if (!leads_switch(s)) begin
+      if (index < 16)
+        check_word(s, window_from * 64 + rail * 16 + index, index == 0 ? "switch sample" : "window sample");
+      else
+        check_plain(s);
+    end
+    last_slot = s;
+    last_rail = rail;
+    last_index = index;
+  endfunction
+
+  function void compare_frozen(longint s);
+    bit valid;
+    logic [15:0] out_i;
+    logic [15:0] out_q;
+    if (!frozen.expect_slot(s, 0, valid, out_i, out_q))
+      dpd_tb.stimulus_error($sformatf("slot %0d uses a table word that was never loaded", s));
+    if (valid != seen.exists(s) || (valid && seen[s] !== {out_q, out_i}))
+      dpd_tb.fail($sformatf("slot %0d: DAC %h, the rule of dpd gives %b %h", s, seen.exists(s) ? seen[s] : 32'hx,
+                            valid, {out_q, out_i}));
+    if (valid)
+      frozen_checked++;
+  endfunction
+
+  // table words
+
+  task automatic write_word(int address, logic [31:0] gain, logic [31:0] offset);
+    bit which;
+    which = !dpd_tb.model.bank;
+    dpd_tb.table_write(transient_address(address, 0), gain);
+    dpd_tb.table_write(transient_address(address, 1), offset);
+    offset_word[which][address] = offset;
+    shows[which][address] = gain == 0;
+  endtask
+
+  task automatic write_markers(int tag);
+    for (int address = 0; address < 256; address++)
+      write_word(address, 32'h0, marker(tag, address));
+  endtask
+
+  function void forget_shadow();
+    foreach (shows[which, address])
+      if (which != int'(dpd_tb.model.bank))
+        shows[which][address] = 0;
+  endfunction
+
+  // words with from and to rail equal: early words and unread ones
+  task automatic write_equal_rails(bit neutral);
+    int address;
+    for (int rail = 0; rail < 4; rail++)
+      for (int word = 0; word < 16; word++) begin
+        address = rail * 80 + word;
+        if (neutral && word < 4 && word != rail)
+          write_word(address, 32'h0000_4000, 32'h0);
+        else
+          write_word(address, dpd_tb.table_rng.word(), dpd_tb.table_rng.word());
+      end
+  endtask
+
+  task automatic mark_early_words(int tag);
+    for (int from = 0; from < 4; from++)
+      for (int to = 0; to < 4; to++)
+        if (from != to)
+          write_word(from * 80 + to, 32'h0, marker(tag, from * 80 + to));
+  endtask
+
+  task automatic swap_in_traffic(longint count);
+    traffic = 1;
+    dpd_tb.arm_swap();
+    dpd_tb.wait_swap(count);
+    dpd_tb.step(60);
+    traffic = 0;
+  endtask
+
+  // stimulus
+
+  // samples of band from, the last of them the early sample, empty slots, and a switch to band to; returns
+  // the queue index of the switch sample
+  function automatic int queue_switch(int from, int to, int gap, int leading, int after);
+    int at;
+    for (int k = 0; k < leading; k++)
+      dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(from));
+    dpd_tb.queue_empty(gap);
+    at = dpd_tb.stimulus.size();
+    // a step up is taken by the first sample whose window reaches the higher band
+    if (to > from)
+      for (int k = 0; k < 23; k++)
+        dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(from));
+    for (int k = 0; k < after; k++)
+      dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(to));
+    return at;
+  endfunction
+
+  // the rails runs' route of 16 switches, with shortest to longest samples after a switch sample; a
+  // switch that follows a step down within 16 samples lands inside its window
+  function automatic void queue_route(int gap, int shortest, int longest);
+    int band;
+    int to;
+    for (int k = 0; k < 60; k++)
+      dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(0));
+    band = 0;
+    for (int step = 0; step < 16; step++) begin
+      to = dpd_tb.route[step][1];
+      void'(queue_switch(band, to, gap, step == 0 ? 1 : shortest + (step + gap) % (longest - shortest + 1), 0));
+      band = to;
+    end
+    for (int k = 0; k < 30; k++)
+      dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(band));
+  endfunction
+
+  function longint first_sample();
+    for (longint s = 0; s < 1000; s++)
+      if (dpd_tb.model.valid_of(s))
+        return s;
+    return -1;
+  endfunction
+
+  function bit all_pairs(int first_gap, int last_gap, string what);
+    bit complete;
+    complete = 1;
+    for (int p = 0; p < 9; p++)
+      for (int gap = first_gap; gap <= last_gap; gap++)
+        if (early_gap[dpd_tb.pairs[p][0]][dpd_tb.pairs[p][1]][gap] == 0) begin
+          $display("%s: no switch %0d to %0d after %0d empty slots", what, dpd_tb.pairs[p][0], dpd_tb.pairs[p][1],
+                   gap);
+          complete = 0;
+        end
+    return complete;
+  endfunction
+
+  function void show_counts(string what);
+    string line;
+    int indices;
+    line = "";
+    indices = 0;
+    for (int k = 1; k < 16; k++) begin
+      line = {line, $sformatf(" %0d", index_seen[k])};
+      indices += index_seen[k] > 0;
+    end
+    $display("%s: %0d early samples and %0d other samples checked by their words", what, early_checks, direct_checks);
+    $display("%s: early samples on a switch sample %0d, inside a window by index 1 to 15:%s", what, index_seen[0], line);
+    if (index_seen[0] < 4 || indices < 10)
+      dpd_tb.stimulus_error({what, ": too few early samples on switch samples or inside windows"});
+  endfunction
+
+  // runs
+
+  task automatic run_early();
+    logic [31:0] sample;
+    longint s0;
+
+    dpd_tb.power_up();
+    dpd_tb.quiet_write(REG_RAIL_CFG, 32'h0000_0008);
+    dpd_tb.frames_matter = 1;
+    dpd_tb.queue_levels(100, 4, 14);
+    dpd_tb.step(60);
+    dpd_tb.reg_write(REG_FRAME_LEN, 128);
+
+    // bank B: every transient word shows which sample read it
+    dpd_tb.load_shadow(dpd_tb.GAINS_WIDE);
+    write_markers(1);
+    dpd_tb.arm_swap();
+    dpd_tb.queue_levels(9400, 1, 12, 10);
+    dpd_tb.wait_swap(1);
+
+    // every pair after 0 to 8 empty slots, then short segments for switches inside windows and in a row
+    clear_counts();
+    checking = 1;
+    for (int gap = 0; gap <= 8; gap++) begin
+      queue_route(gap, 1, 17);
+      while (dpd_tb.stimulus.size() > 100)
+        dpd_tb.step();
+    end
+    dpd_tb.queue_levels(3000, 1, 8, 15);
+    dpd_tb.drain();
+    checking = 0;
+    if (!all_pairs(0, 8, "marked words"))
+      dpd_tb.stimulus_error("switch coverage with marked words");
+    show_counts("marked words");
+
+    // bank A: neutral early words, which give the result of dpd where no window runs
+    forget_shadow();
+    dpd_tb.load_at_full_rate(dpd_tb.GAINS_WIDE);
+    traffic = 1;
+    write_equal_rails(1);
+    swap_in_traffic(2);
+    dpd_tb.stimulus.delete();
+    for (int k = 0; k < 60; k++)
+      dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(0));
+    dpd_tb.drain();
+    frozen = new dpd_tb.model;
+    frozen.early_rule = 0;
+    frozen_from = dpd_tb.slot_now() + 1;
+    clear_counts();
+    checking = 1;
+    for (int gap = 0; gap <= 8; gap++) begin
+      queue_route(gap, 18, 30);
+      while (dpd_tb.stimulus.size() > 100)
+        dpd_tb.step();
+    end
+    dpd_tb.drain();
+    checking = 0;
+    frozen = null;
+    $display("neutral early words: %0d samples equal to the result of dpd", frozen_checked);
+    if (!all_pairs(0, 6, "neutral early words") || frozen_checked < 5000)
+      dpd_tb.stimulus_error("switch coverage with neutral early words");
+    for (int k = 0; k < 16; k++)
+      if (index_seen[k] > 0)
+        dpd_tb.stimulus_error("an early sample inside a window, where neutral early words differ from dpd");
+
+    // bank B again, and marked early words in bank A for the core resets
+    swap_in_traffic(3);
+    traffic = 1;
+    mark_early_words(2);
+    traffic = 0;
+    dpd_tb.drain();
+
+    // sample 0 as an early sample, with the tables not in use
+    dpd_tb.core_reset_pulse(0, 8, 1);
+    dpd_tb.queue_empty(40);
+    dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(3));
+    sample = {dpd_tb.stimulus[$].q, dpd_tb.stimulus[$].i};
+    dpd_tb.queue_empty(2);
+    for (int k = 0; k < 60; k++)
+      dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(0));
+    dpd_tb.drain();
+    s0 = first_sample();
+    if (s0 < 0 || dpd_tb.model.rail_of(s0) != 3 || dpd_tb.model.rail_of(s0 + 3) != 2 || dpd_tb.model.use_of(s0))
+      dpd_tb.stimulus_error("sample 0 is not the early sample of a switch from rail 3 to 2");
+    else if (!seen.exists(s0) || seen[s0] !== sample)
+      dpd_tb.fail($sformatf("sample 0, an early sample with the tables not in use, leaves as %h, not as it came, %h",
+                            seen.exists(s0) ? seen[s0] : 32'hx, sample));
+    else
+      $display("sample 0 at slot %0d, the early sample of a switch from rail 3 to 2, left unchanged", s0);
+
+    // sample 0 as a switch, in the first frame with the tables in use
+    dpd_tb.core_reset_pulse(1, 13, 0);
+    dpd_tb.arm_swap();
+    while (dpd_tb.slot_now() < 40)
+      dpd_tb.step();
+    for (int k = 0; k < 80; k++)
+      dpd_tb.stimulus.push_back(dpd_tb.sample_in_band(0));
+    clear_counts();
+    checking = 1;
+    dpd_tb.drain();
+    checking = 0;
+    s0 = first_sample();
+    if (s0 < 0 || dpd_tb.model.last_swap_slot != s0 || dpd_tb.model.rail_of(s0) != 2)
+      dpd_tb.stimulus_error("sample 0 is not a switch from rail 3 to 2 in the first frame in use");
+    else if (direct_checks < 16)
+      dpd_tb.stimulus_error("the window of sample 0 was not checked by its words");
+    else
+      $display("sample 0 at slot %0d, a switch from rail 3 to 2 with the tables in use: %0d %s and %0d early samples",
+               s0, direct_checks, "window samples checked by their words", early_checks);
+  endtask
+
+  // a swap whose first sample is a switch, with a firmware write to an early word near the flip
+  task automatic boundary_trial(int trial, int offset);
+    axi_result_t result;
+    axi_result_t readback;
+    decoded_t d;
+    longint boundary;
+    longint boundary_slot;
+    longint target;
+    logic [31:0] old_now;
+    logic [31:0] value;
+    int from;
+    int to;
+    int next;
+    int gap;
+    int ahead;
+    int address;
+    bit next_bank;
+    bit early;
+    bit late;
+    int pick;
+
+    from = dpd_tb.pairs[trial % 9][0];
+    to = dpd_tb.pairs[trial % 9][1];
+    next = to == 0 ? 1 : to - 1;
+    gap = (trial * 4) % 9;
+    address = to * 80 + next;
+
+    while (dpd_tb.model.frame_pos < 4 || dpd_tb.model.frame_pos > 8) begin
+      dpd_tb.keep_queued(300);
+      dpd_tb.step();
+    end
+    dpd_tb.arm_swap();
+    next_bank = !dpd_tb.model.bank;
+    ahead = dpd_tb.model.frame_len_now - dpd_tb.model.frame_pos;
+    if (ahead < 50)
+      dpd_tb.stimulus_error("boundary too close for its traffic");
+    dpd_tb.stimulus.delete();
+    void'(queue_switch(from, to, gap, ahead, 0));
+    void'(queue_switch(to, next, 0, 30, 30));
+    dpd_tb.queue_levels(300, 4, 14);
+    boundary = dpd_tb.next_boundary_cycle();
+    if ((dpd_tb.axi_clk ^ ((boundary + offset - dpd_tb.cycle) & 1)) != 1) begin
+      dpd_tb.stimulus.push_front(dpd_tb.empty_slot());
+      boundary++;
+    end
+    target = boundary + offset;
+    if (target <= dpd_tb.cycle + 1)
+      dpd_tb.stimulus_error($sformatf("offset %0d cannot be reached", offset));
+    while (dpd_tb.cycle < target - 1)
+      dpd_tb.step();
+
+    // the early word of the switch after the boundary, in the bank that becomes active
+    d = decode(transient_address(address, 1));
+    old_now = dpd_tb.model.table_word(!next_bank, d);
+    value = marker(16 + trial, address);
+    dpd_tb.axi.write(transient_address(address, 1), value, 4'hf, result);
+    dpd_tb.expect_resp(result, RESP_OKAY, "early word write next to the boundary");
+    if (result.issue != target)
+      dpd_tb.stimulus_error("write not issued at its offset");
+    boundary_slot = boundary - dpd_tb.release_cycle;
+    early = result.done < boundary;
+    late = result.issue >= boundary + 2;
+    if (early) begin
+      dpd_tb.model.write_table(next_bank, d, value, 4'hf);
+      offset_word[next_bank][address] = value;
+    end else if (late) begin
+      dpd_tb.model.write_table(!next_bank, d, value, 4'hf);
+      offset_word[!next_bank][address] = value;
+    end else begin
+      dpd_tb.model.start_alternative(next_bank, d, value);
+      shows[next_bank][address] = 0;
+    end
+
+    while (dpd_tb.cycle < boundary + 50)
+      dpd_tb.step();
+    if (dpd_tb.model.last_swap_slot != boundary_slot || dpd_tb.model.bank != next_bank)
+      dpd_tb.stimulus_error($sformatf("no swap at the boundary of slot %0d", boundary_slot));
+    if (dpd_tb.model.rail_of(boundary_slot) != to || dpd_tb.model.rail_of(boundary_slot - gap - 1) != from ||
+        !dpd_tb.model.valid_of(boundary_slot - gap - 1))
+      dpd_tb.stimulus_error($sformatf("no switch %0d to %0d at the boundary of slot %0d", from, to, boundary_slot));
+
+    // the bank that was active before the boundary is the shadow now
+    dpd_tb.axi.read(transient_address(address, 1), readback);
+    dpd_tb.expect_resp(readback, RESP_OKAY, "early word read after the boundary");
+    if (early || late) begin
+      if (readback.data !== dpd_tb.model.table_word(!next_bank, d))
+        dpd_tb.fail($sformatf("offset %0d: shadow early word reads %h, expected %h", offset, readback.data,
+                              dpd_tb.model.table_word(!next_bank, d)));
+      $display("offset %0d: the early word write was %s", offset,
+               early ? "answered before the boundary" : "issued after it");
+      return;
+    end
+    if (readback.data === value)
+      pick = 0;
+    else if (readback.data === old_now)
+      pick = 1;
+    else begin
+      dpd_tb.fail($sformatf("offset %0d: shadow early word reads %h, neither %h nor %h", offset, readback.data,
+                            old_now, value));
+      pick = 1;
+    end
+    if (dpd_tb.model.alt_pick >= 0 && dpd_tb.model.alt_pick != pick)
+      dpd_tb.fail($sformatf("offset %0d: the outputs used the %s early word and the readback says otherwise", offset,
+                            dpd_tb.model.alt_pick ? "new" : "old"));
+    if (pick == 0) begin
+      dpd_tb.model.write_table(!next_bank, d, value, 4'hf);
+      offset_word[!next_bank][address] = value;
+    end else begin
+      offset_word[next_bank][address] = value;
+    end
+    dpd_tb.model.end_alternative(pick);
+    shows[next_bank][address] = 1;
+    $display("offset %0d: the early word write %s the flip", offset, pick ? "landed before" : "waited for");
+  endtask
+
+  task automatic run_early_swap();
+    int offsets[18] = '{-40, -20, -12, -9, -7, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 8, 24, 48};
+    string line;
+
+    dpd_tb.power_up();
+    dpd_tb.quiet_write(REG_RAIL_CFG, 32'h0000_0008);
+    dpd_tb.frames_matter = 1;
+    dpd_tb.queue_levels(100, 4, 14);
+    dpd_tb.step(60);
+    dpd_tb.reg_write(REG_FRAME_LEN, 160);
+
+    // both banks marked, each with its own offsets
+    dpd_tb.load_shadow(dpd_tb.GAINS_NORMAL);
+    write_markers(1);
+    dpd_tb.arm_swap();
+    dpd_tb.queue_levels(8400, 4, 14);
+    dpd_tb.wait_swap(1);
+    dpd_tb.step(60);
+    forget_shadow();
+    dpd_tb.load_at_full_rate(dpd_tb.GAINS_NORMAL);
+    traffic = 1;
+    write_markers(2);
+    traffic = 0;
+
+    clear_counts();
+    checking = 1;
+    foreach (offsets[trial])
+      boundary_trial(trial, offsets[trial]);
+    dpd_tb.drain();
+    checking = 0;
+    line = "";
+    foreach (crossings[gap])
+      line = {line, $sformatf(" %0d", crossings[gap])};
+    $display("switches across a flip, by empty slots 0 to 8 and more:%s", line);
+    for (int gap = 0; gap <= 8; gap++)
+      if (crossings[gap] == 0)
+        dpd_tb.stimulus_error($sformatf("no switch across a flip after %0d empty slots", gap));
+    show_counts("across flips");
+  endtask
+
+endmodule
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -152,6 +152,8 @@
     .s_axi_rready(s_axi_rready)
   );
 
+  dpd_tb_early eco ();
+
   // run settings
   string     test = "workload";
   int        seed = 1;
@@ -884,6 +886,11 @@
         for (int half = 0; half < 2; half++)
           table_write(transient_address(pairs[p][0] * 64 + pairs[p][1] * 16 + index, half),
                       transient_value(half, kind));
+    for (int from = 0; from < 4; from++)
+      for (int to = 0; to < 4; to++)
+        if (from != to)
+          for (int half = 0; half < 2; half++)
+            table_write(transient_address(from * 80 + to, half), transient_value(half, kind));
   endtask
 
   // every address bit of every shadow macro, from words at address 0 and at each power of two
@@ -2154,6 +2161,8 @@
       "swap":       run_swap();
       "resets":     run_resets();
       "regs":       run_regs();
+      "early":      eco.run_early();
+      "early_swap": eco.run_early_swap();
       "traffic":    run_traffic();
       default:      fail({"unknown test ", test});
     endcase
