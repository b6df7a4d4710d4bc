`timescale 1ns/1ps

module tap_reads_tb;

  // tap 1, whose gain is 0 while the tables are not in use
  localparam int INDEX = 1;
  localparam logic [31:0] UNITY = 32'h0000_0000;
  localparam int HISTORY = 16;
  localparam int CASES = 7;
  localparam int REPORT_LIMIT = 8;

  // Firmware waits from cycle 1 to cycle 39 of the sample of a swap, but a
  // five-cycle access started at cycle 0 still reaches the tap at cycle 5.
  // The sample is at the tap inputs at its cycle 28.
  localparam int QUIET_BEFORE = 22;
  localparam int QUIET_AFTER = 11;

  // A swap is armed only after the wait of the last one ends, and its
  // sample enters after the arming write.
  localparam int SWAP_SPACING = 40;

  // random traffic
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_SLOTS = 1000;
  localparam int FRAME_SAMPLES = 24;
  localparam int PLAN_AHEAD = 40;
  localparam logic [7:0] BINS [5] = '{8'd0, 8'd3, 8'd4, 8'd117, 8'd232};

  localparam int SETUP = 0;
  localparam int CASE_A = 1;
  localparam int CASE_B = 2;
  localparam int CASE_C = 3;
  localparam int CASE_D = 4;
  localparam int CASE_E = 5;
  localparam int CASE_F = 6;

  typedef struct {
    bit               valid;
    bit [7:0]         bin;
    bit               bank;
    bit               tables;
    bit [1:0]         rail;
    bit signed [15:0] x_i;
    bit signed [15:0] x_q;
    bit               checked;
    int               case_index;
    logic [31:0]      gain;
  } slot_t;

  typedef struct {
    bit               on;
    bit               sel;
    bit               we;
    bit               bank;
    bit               msb;
    bit [7:0]         address;
    bit [63:0]        data;
  } access_t;

  typedef struct {
    int               due;
    logic [63:0]      word;
    int               case_index;
  } fw_check_t;

  typedef struct {
    bit               valid;
    bit [7:0]         bin;
    bit [1:0]         rail;
    bit               swap;
  } plan_t;

  logic               clk = 1'b0;
  logic               core_reset = 1'b1;
  logic               scan_en = 1'b0;
  logic               valid = 1'b0;
  logic [7:0]         bin = '0;
  logic signed [15:0] sample_i = '0;
  logic signed [15:0] sample_q = '0;
  logic               bank = 1'b0;
  logic               tables_on = 1'b0;
  logic               rail_msb = 1'b1;
  logic [1:0]         rail = 2'd3;
  logic               tbl_ce = 1'b0;
  logic               tbl_we = 1'b0;
  logic [7:0]         tbl_addr = '0;
  logic [63:0]        tbl_wdata = '0;
  logic               tbl_sel = 1'b0;
  logic               tbl_msb = 1'b0;
  logic               tbl_bank = 1'b0;
  logic [63:0]        fw_rdata;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  dpd_tap #(
    .INDEX (INDEX)
  ) dut (.*);

  always #0.4 clk = ~clk;

  // reference contents by bank, rail MSB and bin
  logic [63:0]        memory [2][2][256];

  slot_t              slots [HISTORY];
  fw_check_t          fw_checks [$];
  plan_t              plan [$];
  int                 swap_cycles [$];

  int                 cycle = 0;
  int                 case_now = SETUP;
  string              case_names [CASES] = '{"setup", "case a (reset between reads)", "case b (swap onto the last read)",
                                             "case c (swap back after a rewrite)", "case d (empty runs)",
                                             "case e (rail bit changes)", "case f (random traffic)"};
  int                 errors [CASES];
  int                 samples [CASES];
  int                 samples_on [CASES];
  int                 reads_seen [CASES];
  int                 fw_accesses [CASES];
  int                 products [CASES];
  int                 swaps [CASES];

  // slot stream
  bit                 bank_now = 1'b0;
  bit                 tables_now = 1'b0;
  bit [1:0]           rail_now = 2'd3;
  bit [7:0]           bin_now = '0;
  int                 last_access_cycle = -1000;
  int                 swap_cycle = -1000;

  // last datapath read by the skip rule
  bit                 model_valid = 1'b0;
  bit [7:0]           model_address;
  bit                 model_bank;
  bit                 model_msb;

  function automatic int at(input int c);
    return ((c % HISTORY) + HISTORY) % HISTORY;
  endfunction

  function automatic string bank_name(input bit b);
    return b ? "B" : "A";
  endfunction

  function automatic void fail(input int case_index, input string text);
    errors[case_index]++;
    if (errors[case_index] <= REPORT_LIMIT) begin
      $error("%s: FAIL at cycle %0d: %s", case_names[case_index], cycle, text);
    end
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [3:0] macro_bit(input bit b, input bit msb);
    return 4'b0001 << {b, msb};
  endfunction

  // checks at mid-cycle
  task automatic check_cycle(input access_t request);
    slot_t        slot;
    int           index;
    logic [63:0]  word;
    bit [3:0]     wanted;
    bit [3:0]     mask;
    logic [3:0]   seen;
    logic [3:0]   datapath;
    longint       x_i;
    longint       x_q;
    longint       g_i;
    longint       g_q;
    logic [32:0]  want_i;
    logic [32:0]  want_q;

    // read at edge 31 of the slot at 30
    index = at(cycle - 2);
    slot = slots[index];
    wanted = '0;
    if (slot.valid) begin
      samples[slot.case_index]++;
      if (slot.tables) begin
        samples_on[slot.case_index]++;
        word = memory[slot.bank][slot.rail[1]][slot.bin];
        slot.gain = slot.rail[0] ? word[63:32] : word[31:0];
        if (!(model_valid && model_address == slot.bin && model_bank == slot.bank && model_msb == slot.rail[1])) begin
          wanted = macro_bit(slot.bank, slot.rail[1]);
        end
        model_valid = 1'b1;
        model_address = slot.bin;
        model_bank = slot.bank;
        model_msb = slot.rail[1];
      end else begin
        slot.gain = UNITY;
      end
      slots[index] = slot;
    end

    mask = (request.on && request.sel) ? macro_bit(request.bank, request.msb) : 4'b0000;
    seen = {dut.u_ram_b1.ce, dut.u_ram_b0.ce, dut.u_ram_a1.ce, dut.u_ram_a0.ce};
    datapath = seen & ~mask;
    reads_seen[slot.case_index] += $countones(datapath);
    if (datapath !== wanted) begin
      fail(slot.case_index, $sformatf("slot of cycle %0d (%s bin %0d rail %0d bank %s): macros clocked for the datapath %b, the skip rule gives %b",
        cycle - 2, slot.valid ? "sample" : "empty", slot.bin, slot.rail, bank_name(slot.bank), datapath, wanted));
    end

    // products at 35
    slot = slots[at(cycle - 7)];
    if (slot.valid && slot.checked) begin
      products[slot.case_index]++;
      if ($isunknown(slot.gain)) begin
        fail(slot.case_index, $sformatf("bench read a word that was never written (bin %0d rail %0d bank %s)",
          slot.bin, slot.rail, bank_name(slot.bank)));
      end
      x_i = slot.x_i;
      x_q = slot.x_q;
      g_i = $signed(slot.gain[15:0]);
      g_q = $signed(slot.gain[31:16]);
      want_i = 33'(x_i * g_i - x_q * g_q);
      want_q = 33'(x_i * g_q + x_q * g_i);
      if (product_i !== want_i || product_q !== want_q) begin
        fail(slot.case_index, $sformatf("sample of cycle %0d (bin %0d rail %0d bank %s tables %0d): gain %h expected, product %h %h against %h %h",
          cycle - 7, slot.bin, slot.rail, bank_name(slot.bank), slot.tables, slot.gain, product_i, product_q, want_i, want_q));
      end
    end

    // firmware read data two edges after the access
    while (fw_checks.size() > 0 && fw_checks[0].due == cycle) begin
      if (fw_rdata !== fw_checks[0].word) begin
        fail(fw_checks[0].case_index, $sformatf("firmware read %h, expected %h", fw_rdata, fw_checks[0].word));
      end
      void'(fw_checks.pop_front());
    end
    if (request.on && request.sel && !request.we) begin
      fw_checks.push_back('{cycle + 2, memory[request.bank][request.msb][request.address], case_now});
    end
  endtask

  // one clock cycle with the slot at 28 and the firmware port
  task automatic tick(input bit sample_valid, input bit [7:0] sample_bin, input bit [1:0] sample_rail,
                      input access_t request, input bit swap);
    slot_t slot;

    if (!sample_valid && sample_rail != rail_now) begin
      $fatal(1, "bench: rail changed on an empty slot at cycle %0d", cycle);
    end
    if (swap) begin
      if (!sample_valid || core_reset || cycle - last_access_cycle <= QUIET_BEFORE || cycle - swap_cycle < SWAP_SPACING) begin
        $fatal(1, "bench: swap at cycle %0d breaks the firmware wait", cycle);
      end
      bank_now = ~bank_now;
      tables_now = 1'b1;
      swap_cycle = cycle;
      swaps[case_now]++;
    end
    if (request.on) begin
      if (core_reset || cycle - swap_cycle <= QUIET_AFTER || request.bank == bank_now) begin
        $fatal(1, "bench: firmware access at cycle %0d breaks the rules of the table port", cycle);
      end
      last_access_cycle = cycle;
      if (request.sel) begin
        fw_accesses[case_now]++;
      end
    end

    slot.valid = sample_valid;
    slot.bin = sample_bin;
    slot.bank = bank_now;
    slot.tables = tables_now;
    slot.rail = sample_rail;
    slot.x_i = 16'($urandom());
    slot.x_q = 16'($urandom());
    if (slot.x_i == 0 && slot.x_q == 0) begin
      slot.x_i = 16'sd1;
    end
    slot.checked = 1'b1;
    slot.case_index = case_now;
    slot.gain = 'x;
    slots[at(cycle)] = slot;
    rail_now = sample_rail;
    if (sample_valid) begin
      bin_now = sample_bin;
    end

    // slot at 28, rail MSB at 30, rail and sample at 31
    valid = slot.valid;
    bin = slot.bin;
    bank = slot.bank;
    tables_on = slot.tables;
    rail_msb = slots[at(cycle - 2)].rail[1];
    rail = slots[at(cycle - 3)].rail;
    sample_i = slots[at(cycle - 3)].x_i;
    sample_q = slots[at(cycle - 3)].x_q;
    tbl_ce = request.on;
    tbl_sel = request.sel;
    tbl_we = request.we;
    tbl_bank = request.bank;
    tbl_msb = request.msb;
    tbl_addr = request.address;
    tbl_wdata = request.data;

    @(negedge clk);
    if (cycle >= 3) begin
      check_cycle(request);
    end

    @(posedge clk);
    if (request.on && request.sel && request.we) begin
      memory[request.bank][request.msb][request.address] = request.data;
    end
    if (core_reset) begin
      model_valid = 1'b0;
    end
    #0.1;
    cycle++;
  endtask

  function automatic access_t no_access();
    access_t request;
    request = '{default: '0};
    return request;
  endfunction

  task automatic sample(input bit [7:0] sample_bin, input bit [1:0] sample_rail);
    tick(1'b1, sample_bin, sample_rail, no_access(), 1'b0);
  endtask

  task automatic empty(input int count);
    repeat (count) tick(1'b0, bin_now, rail_now, no_access(), 1'b0);
  endtask

  // empty slots that carry another bin, as tap 0 sees them
  task automatic empty_bin(input int count, input bit [7:0] other_bin);
    bit [7:0] held;
    held = bin_now;
    repeat (count) tick(1'b0, other_bin, rail_now, no_access(), 1'b0);
    bin_now = held;
  endtask

  task automatic fw_access(input bit we, input bit access_bank, input bit msb, input bit [7:0] address, input bit [63:0] data);
    access_t request;
    while (cycle - swap_cycle <= QUIET_AFTER) begin
      empty(1);
    end
    request = '{on: 1'b1, sel: 1'b1, we: we, bank: access_bank, msb: msb, address: address, data: data};
    tick(1'b0, bin_now, rail_now, request, 1'b0);
  endtask

  task automatic fw_write(input bit access_bank, input bit msb, input bit [7:0] address, input bit [63:0] data);
    fw_access(1'b1, access_bank, msb, address, data);
  endtask

  task automatic fw_read(input bit access_bank, input bit msb, input bit [7:0] address);
    fw_access(1'b0, access_bank, msb, address, '0);
  endtask

  // the sample that starts a frame after an armed swap
  task automatic swap_to(input bit [7:0] sample_bin, input bit [1:0] sample_rail);
    while (cycle - last_access_cycle <= QUIET_BEFORE || cycle - swap_cycle < SWAP_SPACING) begin
      empty(1);
    end
    tick(1'b1, sample_bin, sample_rail, no_access(), 1'b1);
  endtask

  // Slots in flight at the reset edge are lost upstream, and the loop's rail
  // register returns to 3. The slot at 30 still reads at that edge.
  task automatic reset_core(input int cycles);
    core_reset = 1'b1;
    slots[at(cycle - 1)].valid = 1'b0;
    slots[at(cycle - 1)].rail = 2'd3;
    slots[at(cycle - 2)].checked = 1'b0;
    bank_now = 1'b0;
    tables_now = 1'b0;
    rail_now = 2'd3;
    bin_now = '0;
    plan.delete();
    swap_cycles.delete();
    repeat (cycles) tick(1'b0, 8'd0, 2'd3, no_access(), 1'b0);
    core_reset = 1'b0;

    // the first sample after reset reaches 28 at its cycle 28
    empty(28);
  endtask

  task automatic start_case(input int case_index);
    case_now = case_index;
    $display("%s: start", case_names[case_index]);
  endtask

  // empty slots until every check of the case has run
  task automatic end_case();
    empty(8);
    if (errors[case_now] == 0) begin
      $display("%s: PASS, %0d samples, %0d products checked, %0d on the tables, %0d reads, %0d skipped, %0d swaps, %0d firmware accesses",
        case_names[case_now], samples[case_now], products[case_now], samples_on[case_now], reads_seen[case_now],
        samples_on[case_now] - reads_seen[case_now], swaps[case_now], fw_accesses[case_now]);
    end else begin
      $display("%s: FAIL, %0d mismatches in %0d samples", case_names[case_now], errors[case_now], samples[case_now]);
    end
  endtask

  // whole shadow bank, with samples passing
  task automatic fill(input bit fill_bank);
    access_t request;
    for (int address = 0; address < 256; address++) begin
      for (int msb = 0; msb < 2; msb++) begin
        while (cycle - swap_cycle <= QUIET_AFTER) begin
          empty(1);
        end
        request = '{on: 1'b1, sel: 1'b1, we: 1'b1, bank: fill_bank, msb: msb[0], address: address[7:0], data: random_word()};
        if ($urandom_range(1) == 1) begin
          tick(1'b1, BINS[$urandom_range(4)], 2'($urandom()), request, 1'b0);
        end else begin
          tick(1'b0, bin_now, rail_now, request, 1'b0);
        end
      end
    end
  endtask

  function automatic bit access_allowed(input int c);
    if (c - swap_cycle <= QUIET_AFTER) begin
      return 1'b0;
    end
    foreach (swap_cycles[k]) begin
      if (swap_cycles[k] >= c && swap_cycles[k] - c <= QUIET_BEFORE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic random_traffic(input int count);
    int       frame_count;
    int       last_swap;
    bit       armed;
    bit [1:0] plan_rail;
    bit [7:0] plan_bin;
    plan_t    next;
    access_t  request;

    frame_count = 0;
    last_swap = swap_cycle;
    armed = 1'b0;
    plan_rail = rail_now;
    plan_bin = bin_now;
    for (int n = 0; n < count; n++) begin
      while (plan.size() < PLAN_AHEAD) begin
        next.valid = $urandom_range(99) < 70;
        next.swap = 1'b0;
        if (next.valid) begin
          next.bin = BINS[$urandom_range(4)];
          plan_bin = next.bin;
          if ($urandom_range(99) < 25) begin
            plan_rail = 2'($urandom());
          end
          if (!armed && $urandom_range(199) == 0) begin
            armed = 1'b1;
          end
          if (armed && frame_count % FRAME_SAMPLES == 0 && cycle + plan.size() - last_swap >= SWAP_SPACING) begin
            next.swap = 1'b1;
            armed = 1'b0;
            last_swap = cycle + plan.size();
            swap_cycles.push_back(last_swap);
          end
          frame_count++;
        end else begin
          next.bin = ($urandom_range(1) == 1) ? plan_bin : 8'd0;
        end
        next.rail = plan_rail;
        plan.push_back(next);
      end

      next = plan.pop_front();
      request = no_access();
      if (access_allowed(cycle) && $urandom_range(99) < 15) begin
        request.on = 1'b1;
        request.sel = $urandom_range(9) != 0;
        request.we = $urandom_range(99) < 70;
        request.bank = ~bank_now;
        request.msb = $urandom_range(1);
        request.address = ($urandom_range(1) == 1) ? BINS[$urandom_range(4)] : 8'($urandom());
        request.data = random_word();
      end
      tick(next.valid, next.bin, next.rail, request, next.swap);
      if (next.swap) begin
        void'(swap_cycles.pop_front());
      end
    end
  endtask

  initial begin
    int failed;
    int total_on;
    int total_reads;

    foreach (slots[k]) begin
      slots[k] = '{valid: 1'b0, bin: '0, bank: 1'b0, tables: 1'b0, rail: 2'd3, x_i: '0, x_q: '0, checked: 1'b0,
                   case_index: SETUP, gain: 'x};
    end
    #0.1;

    // both banks filled, bank B in use
    start_case(SETUP);
    reset_core(8);
    fill(1'b1);
    swap_to(8'd5, 2'd1);
    fill(1'b0);
    end_case();

    // last read at bin 17 on rail 1 of bank B, then reset, a rewrite of that
    // word and a swap back to B with the same bin and rail
    start_case(CASE_A);
    sample(8'd17, 2'd1);
    sample(8'd17, 2'd1);
    sample(8'd17, 2'd1);
    reset_core(8);
    sample(8'd17, 2'd1);
    sample(8'd17, 2'd1);
    fw_write(1'b1, 1'b0, 8'd17, random_word());
    swap_to(8'd17, 2'd1);
    sample(8'd17, 2'd1);
    sample(8'd17, 2'd0);
    end_case();

    // new bank last clocked by firmware at another bin, once by a write
    // and once by a read
    start_case(CASE_B);
    sample(8'd40, 2'd2);
    sample(8'd40, 2'd3);
    fw_write(1'b0, 1'b1, 8'd41, random_word());
    swap_to(8'd40, 2'd2);
    sample(8'd40, 2'd3);
    fw_read(1'b1, 1'b1, 8'd42);
    swap_to(8'd40, 2'd3);
    sample(8'd40, 2'd2);
    end_case();

    // A, B and A again, with the last read of A rewritten while B is in use
    start_case(CASE_C);
    swap_to(8'd60, 2'd0);
    sample(8'd60, 2'd1);
    swap_to(8'd60, 2'd0);
    fw_write(1'b0, 1'b0, 8'd60, random_word());
    sample(8'd60, 2'd1);
    sample(8'd60, 2'd0);
    swap_to(8'd60, 2'd0);
    sample(8'd60, 2'd1);
    end_case();

    start_case(CASE_D);
    sample(8'd90, 2'd2);
    empty(1);
    sample(8'd90, 2'd2);
    empty_bin(5, 8'd0);
    sample(8'd90, 2'd3);
    for (int k = 0; k < 10; k++) begin
      empty_bin(3, 8'(k));
      fw_write(1'b1, k[0], (k < 4) ? 8'd90 : 8'(k * 19), random_word());
    end
    sample(8'd90, 2'd3);
    empty_bin(3, 8'd91);
    sample(8'd90, 2'd2);
    sample(8'd91, 2'd2);
    empty(7);
    sample(8'd90, 2'd2);
    empty(2);
    sample(8'd90, 2'd2);
    end_case();

    start_case(CASE_E);
    sample(8'd120, 2'd0);
    sample(8'd120, 2'd2);
    sample(8'd120, 2'd0);
    sample(8'd120, 2'd3);
    sample(8'd120, 2'd2);
    sample(8'd120, 2'd1);
    sample(8'd120, 2'd0);
    sample(8'd120, 2'd1);
    empty(4);
    sample(8'd120, 2'd0);
    empty(3);
    sample(8'd120, 2'd3);
    empty(2);
    sample(8'd120, 2'd1);
    sample(8'd120, 2'd0);
    end_case();

    start_case(CASE_F);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      random_traffic(SEGMENT_SLOTS);
      if (segment < SEGMENTS - 1) begin
        reset_core(8);
      end
    end
    end_case();

    failed = 0;
    total_on = 0;
    total_reads = 0;
    foreach (errors[k]) begin
      failed += errors[k];
      total_on += samples_on[k];
      total_reads += reads_seen[k];
    end
    if (total_reads >= total_on) begin
      $error("no tap read was skipped in %0d samples on the tables", total_on);
      failed++;
    end
    if (failed == 0) begin
      $display("TAP READS PASS: %0d samples on the tables, %0d reads, %0d skipped", total_on, total_reads, total_on - total_reads);
    end else begin
      $error("TAP READS FAIL: %0d mismatches", failed);
    end
    $finish;
  end

endmodule
