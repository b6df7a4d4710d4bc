`timescale 1ns/1ps

module dpd_tb;
  import dpd_model_pkg::*;

  typedef struct {
    bit          valid;
    logic [15:0] i;
    logic [15:0] q;
  } slot_t;

  typedef struct {
    longint      cycle;
    logic [15:0] i;
    logic [15:0] q;
    int          rail;
    bit          flag;
  } tx_record_t;

  typedef struct {
    longint      cycle;
    logic [15:0] i;
    logic [15:0] q;
  } fb_record_t;

  typedef enum int {
    CORE_RUN,
    CORE_ENTER,
    CORE_HELD
  } core_state_t;

  // tap regions in the address map, mapped or not
  localparam int TAP_REGIONS = 5;

  // clocks, with aligned rising edges
  real  period_ns = 0.888889;
  logic clk = 0;
  logic axi_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ports
  logic         rst_n = 0;
  logic         axi_rst_n = 0;
  logic         cfr_valid = 0;
  logic [15:0]  cfr_i = 0;
  logic [15:0]  cfr_q = 0;
  logic [255:0] thru_in = 0;
  wire  [255:0] thru_out;
  wire          dac_valid;
  wire  [15:0]  dac_i;
  wire  [15:0]  dac_q;
  wire  [1:0]   rail_cmd;
  logic         fb_valid = 0;
  logic [15:0]  fb_i = 0;
  logic [15:0]  fb_q = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;

  wire  [17:0]  s_axi_awaddr;
  wire          s_axi_awvalid;
  wire          s_axi_awready;
  wire  [31:0]  s_axi_wdata;
  wire  [3:0]   s_axi_wstrb;
  wire          s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  wire          s_axi_bready;
  wire  [17:0]  s_axi_araddr;
  wire          s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire          s_axi_rready;

  longint cycle = 0;
  logic   tick = 0;

  dpd dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .cfr_valid(cfr_valid),
    .cfr_i(cfr_i),
    .cfr_q(cfr_q),
    .thru_in(thru_in),
    .thru_out(thru_out),
    .dac_valid(dac_valid),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .rail_cmd(rail_cmd),
    .fb_valid(fb_valid),
    .fb_i(fb_i),
    .fb_q(fb_q),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dpd_tb_axi axi (
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .tick(tick),
    .cycle(cycle),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // run settings
  string     test = "workload";
  int        seed = 1;
  int        lead_setting = 8;
  longint    watchdog = 400000;
  dpd_model  model;
  dpd_random rng;
  dpd_random table_rng;
  dpd_random port_rng;
  int        errors = 0;

  // stimulus
  slot_t     stimulus[$];
  int        fb_percent = 80;
  bit        chain_pattern = 0;

  // core reset tracking
  core_state_t core_state = CORE_ENTER;
  bit          powerup = 1;
  bit          rst_request = 0;
  longint      release_cycle = 0;
  longint      reset_deadline = 12;

  // checks
  logic [255:0] thru_history[4];
  bit           valid_history[64];
  bit           frames_matter = 0;

  // capture streams
  bit           recording = 0;
  tx_record_t   tx_stream[$];
  fb_record_t   fb_stream[$];
  bit           capture_busy = 0;
  bit           capture_done = 0;

  // workload figures
  bit           measuring = 0;
  longint       measure_from = 0;
  longint       first_input = -1;
  longint       first_output = -1;
  longint       last_output = -1;
  longint       outputs = 0;
  longint       swap_output = -1;
  real          output_ns[longint];

  // register writes in traffic, with a candidate model for each cycle that a write may take effect in
  typedef enum int {
    WRITE_IDLE,
    WRITE_OFFERED,
    WRITE_ACCEPTED
  } write_state_t;

  bit           tracking = 0;
  dpd_model     candidates[$];
  write_state_t write_state = WRITE_IDLE;
  logic [17:0]  write_addr;
  logic [31:0]  write_data;
  logic [3:0]   write_strb;
  int           write_count = 0;
  longint       write_accept = 0;
  longint       write_frame_starts = 0;
  int           write_spans[int];
  int           narrowed = 0;
  int           most_candidates = 1;
  int           frame_len_crossings = 0;
  int           swap_crossings = 0;
  int           arms_in_wait = 0;

  // what each write in traffic changes, and the writes whose cycle the outputs pinned down
  typedef enum int {
    CHANGE_UP,
    CHANGE_DOWN,
    CHANGE_LEAD,
    CHANGE_DWELL,
    CHANGE_FRAME,
    CHANGE_SWAP
  } change_t;

  change_t      write_change[int];
  bit           write_pinned[int];

  // statistics
  longint       checked_samples = 0;
  longint unsigned output_sum = 0;
  longint       saturated_high = 0;
  longint       saturated_low = 0;
  longint       rail_changes = 0;
  int           previous_rail_cmd = 3;

  // palette of envelope bins, by band of the default thresholds
  int band_bins[4][$];
  logic [31:0] pool[256][$];

  function void fail(string text);
    errors++;
    $display("ERROR cycle %0d slot %0d: %s", cycle, cycle - release_cycle, text);
    if (errors + axi.errors >= 25) begin
      $display("BENCH FAIL too many errors");
      $error("bench failed");
      $finish;
    end
  endfunction

  function void stimulus_error(string text);
    fail({"stimulus: ", text});
  endfunction

  function longint slot_now();
    return cycle - release_cycle;
  endfunction

  // a port trace for debugging, from +trace_from and +trace_to
  longint trace_from = -1;
  longint trace_to = -1;

  // one clk cycle: compare what the last edge launched, then drive the next slot
  always @(negedge clk) begin
    cycle++;
    if (cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d axi_clk %b rst_n %b axi_rst_n %b cfr %b | dac %b %h %h rail %0d | aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %h",
               cycle, axi_clk, rst_n, axi_rst_n, cfr_valid, dac_valid, dac_i, dac_q, rail_cmd,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp,
               s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
    check_ports();
    if (tracking)
      track_write();
    drive_ports();
    tick = !tick;
    if (cycle > watchdog) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL watchdog");
      $error("watchdog");
      $finish;
    end
  end

  function void check_ports();
    bit          expected_valid;
    logic [15:0] expected_i;
    logic [15:0] expected_q;
    int          expected_rail;
    longint      t;
    longint      s;

    // scan_out is tied low in the RTL but driven by the chains in the layout,
    // so only a value that is unknown after reset is an error
    if (!powerup && $isunknown(scan_out))
      fail($sformatf("scan_out %h", scan_out));
    if (cycle > 3 && thru_out !== thru_history[(cycle - 2) % 4])
      fail("thru_out differs from thru_in two cycles earlier");

    if (core_state == CORE_ENTER && cycle >= reset_deadline)
      core_state = CORE_HELD;

    if (core_state == CORE_HELD) begin
      if (dac_valid !== 1'b0 || dac_i !== 16'h0 || dac_q !== 16'h0)
        fail($sformatf("dac %b %h %h during core reset", dac_valid, dac_i, dac_q));
      if (rail_cmd !== 2'd3)
        fail($sformatf("rail_cmd %0d during core reset", rail_cmd));
      return;
    end
    if (powerup)
      return;

    t = cycle - release_cycle;
    s = t - PORT_LATENCY;
    if (tracking)
      narrow_candidates(t, s);
    if (!expect_dac(s, expected_valid, expected_i, expected_q))
      return;
    expected_rail = model.rail_command(t);

    latency_same: assert (dac_valid === (s >= 0 && valid_history[(cycle - PORT_LATENCY) % 64]))
      else fail($sformatf("dac_valid %b, but cfr_valid was %b 45 cycles earlier", dac_valid,
                          s >= 0 && valid_history[(cycle - PORT_LATENCY) % 64]));

    if (dac_valid !== expected_valid || dac_i !== expected_i || dac_q !== expected_q)
      fail($sformatf("dac slot %0d: got %b %h %h, expected %b %h %h (rail %0d bank %0d in use %0d window %0d)",
                     s, dac_valid, dac_i, dac_q, expected_valid, expected_i, expected_q,
                     model.rail_of(s), model.bank_of(s), model.use_of(s), model.window_of(s)));
    if (rail_cmd !== 2'(expected_rail))
      fail($sformatf("rail_cmd %0d, expected %0d (rail of slot %0d, lead %0d)", rail_cmd, expected_rail,
                     t - PORT_LATENCY + model.lead_seen(t), model.lead_seen(t)));
    if (expected_rail != previous_rail_cmd)
      rail_changes++;
    previous_rail_cmd = expected_rail;

    if (expected_valid) begin
      checked_samples++;
      output_sum = output_sum * 31 + {expected_q, expected_i};
      if (expected_i == 16'h7fff || expected_q == 16'h7fff)
        saturated_high++;
      if (expected_i == 16'h8000 || expected_q == 16'h8000)
        saturated_low++;
      if (recording)
        tx_stream.push_back('{cycle, expected_i, expected_q, model.rail_of(s), model.switch_of(s)});
    end

    if (measuring && s >= measure_from && dac_valid === 1'b1) begin
      if (first_output < 0)
        first_output = cycle;
      last_output = cycle;
      output_ns[cycle] = $realtime;
      if (s == model.last_swap_slot)
        swap_output = cycle;
      outputs++;
    end
  endfunction

  // A write is performed on a clk edge after the axi_clk edge that accepts it and before the edge that raises
  // bvalid, so it takes effect in a cycle from accept + 1 to the first bvalid cycle - 2. Each of those cycles
  // gets a candidate model, and the outputs prune them.
  function automatic void track_write();
    dpd_model twin;
    dpd_model kept[$];
    int span;
    longint starts;

    if (write_state == WRITE_ACCEPTED) begin
      if (s_axi_bvalid === 1'b1) begin
        starts = 0;
        foreach (candidates[k]) begin
          if (candidates[k].frame_starts > starts)
            starts = candidates[k].frame_starts;
          if (candidates[k].writes_applied == write_count && candidates[k].write_cycle <= slot_now() - 2)
            kept.push_back(candidates[k]);
        end
        span = int'(cycle - write_accept - 2);
        if (write_spans.exists(span))
          write_spans[span]++;
        else
          write_spans[span] = 1;
        if (starts != write_frame_starts && write_addr == REG_FRAME_LEN)
          frame_len_crossings++;
        if (starts != write_frame_starts && write_addr == REG_SWAP)
          swap_crossings++;
        if (kept.size() == 0) begin
          fail($sformatf("write %0d to register %h: no cycle between its accept at %0d and bvalid", write_count,
                         write_addr, write_accept));
          foreach (candidates[k])
            candidates[k].apply_write(write_count, write_addr, write_data, write_strb);
        end else begin
          candidates = kept;
        end
        write_state = WRITE_IDLE;
      end else begin
        foreach (candidates[k])
          if (candidates[k].writes_applied < write_count) begin
            twin = new candidates[k];
            twin.apply_write(write_count, write_addr, write_data, write_strb);
            kept.push_back(twin);
            if (write_addr == REG_SWAP && !candidates[k].armed && candidates[k].swap_armed() &&
                cycle == write_accept + 1)
              arms_in_wait++;
            if (write_addr == REG_SWAP && write_strb[0] && write_data[0] && candidates[k].swap_wait_ends()) begin
              twin = new twin;
              twin.armed = 1;
              kept.push_back(twin);
            end
          end
        foreach (kept[k])
          candidates.push_back(kept[k]);
      end
    end else if (write_state == WRITE_OFFERED && axi_clk === 1'b0 && s_axi_awvalid === 1'b1 &&
                 s_axi_wvalid === 1'b1 && s_axi_awready === 1'b1) begin
      write_state = WRITE_ACCEPTED;
      write_accept = cycle;
      write_frame_starts = model.frame_starts;
    end

    // candidates that can no longer differ
    if (candidates.size() > 1 && cycle % 4 == 0)
      for (int k = candidates.size() - 1; k > 0; k--)
        for (int other = 0; other < k; other++)
          if (candidates[k].same_course(candidates[other])) begin
            candidates.delete(k);
            break;
          end
    if (candidates.size() > most_candidates)
      most_candidates = candidates.size();
    model = candidates[0];
  endfunction

  // keep the candidates that give the outputs seen, or all of them for the check below to report
  function automatic void narrow_candidates(longint t, longint s);
    dpd_model kept[$];
    bit valid;
    logic [15:0] out_i;
    logic [15:0] out_q;

    foreach (candidates[k]) begin
      void'(candidates[k].expect_slot(s, 0, valid, out_i, out_q));
      if (dac_valid === valid && dac_i === out_i && dac_q === out_q && rail_cmd === 2'(candidates[k].rail_command(t)))
        kept.push_back(candidates[k]);
    end
    if (kept.size() == 0 && candidates.size() > 1) begin
      $display("no candidate gives the outputs of cycle %0d: dac %b %h %h rail_cmd %0d", cycle, dac_valid, dac_i,
               dac_q, rail_cmd);
      foreach (candidates[k]) begin
        void'(candidates[k].expect_slot(s, 0, valid, out_i, out_q));
        $display("  write %0d performed at slot %0d: dac %b %h %h rail_cmd %0d", candidates[k].writes_applied,
                 candidates[k].write_cycle, valid, out_i, out_q, candidates[k].rail_command(t));
      end
    end
    if (kept.size() > 0 && kept.size() < candidates.size()) begin
      narrowed++;
      foreach (candidates[k]) begin
        bit dropped;
        dropped = 1;
        foreach (kept[n])
          if (kept[n] == candidates[k])
            dropped = 0;
        if (dropped)
          foreach (kept[n])
            if (kept[n].differing_write(candidates[k]) != 0)
              write_pinned[kept[n].differing_write(candidates[k])] = 1;
      end
      candidates = kept;
    end
    model = candidates[0];
  endfunction

  // expected DAC slot, settling a pending table word on the first sample that tells the two apart
  function bit expect_dac(longint s, output bit valid, output logic [15:0] out_i, output logic [15:0] out_q);
    bit          valid_other;
    logic [15:0] other_i;
    logic [15:0] other_q;
    bit          known;

    if (model.alt_active && model.alt_pick < 0) begin
      known = model.expect_slot(s, 0, valid, out_i, out_q);
      void'(model.expect_slot(s, 1, valid_other, other_i, other_q));
      if (known && (other_i !== out_i || other_q !== out_q)) begin
        if (dac_i === other_i && dac_q === other_q) begin
          model.alt_pick = 1;
          out_i = other_i;
          out_q = other_q;
        end else if (dac_i === out_i && dac_q === out_q) begin
          model.alt_pick = 0;
        end
      end
    end else begin
      known = model.expect_slot(s, model.alt_active ? model.alt_pick : 0, valid, out_i, out_q);
    end
    if (!known)
      stimulus_error($sformatf("slot %0d uses a table word that was never loaded", s));
    return known;
  endfunction

  function void drive_ports();
    slot_t slot;

    if (rst_n !== rst_request) begin
      if (rst_request) begin
        release_cycle = cycle;
        model.core_reset();
        core_state = CORE_RUN;
        powerup = 0;
        capture_busy = 0;
        capture_done = 0;
      end else if (core_state == CORE_RUN) begin
        // the core's registers take their reset values at the fourth clk edge after the first axi_clk edge
        // that samples rst_n low, and samples up to then leave as usual
        reset_deadline = cycle + (axi_clk ? 6 : 5);
        core_state = CORE_ENTER;
      end
      rst_n = rst_request;
    end

    slot.valid = 0;
    if (stimulus.size() > 0)
      slot = stimulus.pop_front();
    cfr_valid = slot.valid;
    cfr_i = slot.valid ? slot.i : 16'(port_rng.word());
    cfr_q = slot.valid ? slot.q : 16'(port_rng.word());
    valid_history[cycle % 64] = slot.valid;
    if (core_state == CORE_RUN) begin
      if (tracking)
        foreach (candidates[k])
          candidates[k].push(slot.valid, slot.i, slot.q);
      else
        model.push(slot.valid, slot.i, slot.q);
      if (measuring && slot.valid && first_input < 0 && cycle - release_cycle >= measure_from)
        first_input = cycle;
    end

    for (int k = 0; k < 8; k++)
      thru_in[32*k +: 32] = port_rng.word();
    thru_history[cycle % 4] = thru_in;

    fb_valid = port_rng.chance(fb_percent);
    fb_i = 16'(port_rng.word());
    fb_q = 16'(port_rng.word());
    if (recording && fb_valid)
      fb_stream.push_back('{cycle, fb_i, fb_q});

    scan_in = 16'(port_rng.word());
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(tick);
  endtask

  task automatic step_to_axi_phase(bit level);
    do step(); while (axi_clk !== level);
  endtask

  // stimulus

  function automatic longint isqrt(longint value);
    longint root;
    if (value <= 0)
      return 0;
    root = longint'($floor($sqrt(real'(value))));
    while (root * root > value)
      root--;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  int corners[8] = '{-32768, -32767, 32767, 0, 23170, -23170, 23171, -23171};

  function automatic void fill_pool(int bin);
    longint low;
    longint high;
    longint a;
    longint q_low;
    longint q_high;
    longint b;
    logic [15:0] i;
    logic [15:0] q;
    int exponent;

    if (bin < 16) begin
      for (int x = -4; x <= 4; x++)
        for (int y = -4; y <= 4; y++)
          if (x * x + y * y == bin)
            pool[bin].push_back({16'(y), 16'(x)});
      return;
    end
    // full-scale corners, which random magnitudes hardly ever hit
    foreach (corners[x])
      foreach (corners[y])
        if (envelope_bin(16'(corners[x]), 16'(corners[y])) == bin)
          pool[bin].push_back({16'(corners[y]), 16'(corners[x])});
    exponent = bin / 8 + 2;
    low = (longint'(1) << exponent) + longint'(bin % 8) * (longint'(1) << (exponent - 3));
    high = low + (longint'(1) << (exponent - 3)) - 1;
    for (int attempt = 0; attempt < 400 && pool[bin].size() < 24; attempt++) begin
      a = rng.range(0, int'(isqrt(high) > 32768 ? 32768 : isqrt(high)));
      if (a * a > high)
        continue;
      q_low = isqrt(low - a * a - 1) + 1;
      if (low - a * a <= 0)
        q_low = 0;
      q_high = isqrt(high - a * a);
      if (q_high > 32768)
        q_high = 32768;
      if (q_low > q_high)
        continue;
      b = rng.range(int'(q_low), int'(q_high));
      i = (a == 32768 || rng.chance(50)) ? 16'(-a) : 16'(a);
      q = (b == 32768 || rng.chance(50)) ? 16'(-b) : 16'(b);
      if (envelope_bin(i, q) == bin)
        pool[bin].push_back({q, i});
    end
    if (pool[bin].size() == 0)
      $fatal(1, "no sample found for bin %0d", bin);
  endfunction

  function void build_palette();
    band_bins[0] = '{10, 48, 70};
    band_bins[1] = '{100, 120};
    band_bins[2] = '{152, 170};
    band_bins[3] = '{200, 216, 223, 224, 231, 232};
    pool[0].push_back(32'h0);
    foreach (band_bins[band, k])
      fill_pool(band_bins[band][k]);
  endfunction

  function slot_t sample_of_bin(int bin);
    slot_t slot;
    logic [31:0] word;
    word = pool[bin][rng.range(0, pool[bin].size() - 1)];
    slot.valid = 1;
    slot.i = word[15:0];
    slot.q = word[31:16];
    return slot;
  endfunction

  function slot_t sample_in_band(int band);
    return sample_of_bin(band_bins[band][rng.range(0, band_bins[band].size() - 1)]);
  endfunction

  function slot_t empty_slot();
    slot_t slot;
    slot.valid = 0;
    slot.i = 0;
    slot.q = 0;
    return slot;
  endfunction

  // the chain's rate: 8192 samples in every 9375 slots, spread evenly
  longint chain_position = 0;

  function bit chain_valid();
    bit valid;
    valid = ((chain_position + 1) * 8192 / 9375) != (chain_position * 8192 / 9375);
    chain_position++;
    return valid;
  endfunction

  function void queue_sample(slot_t slot);
    if (chain_pattern)
      while (!chain_valid())
        stimulus.push_back(empty_slot());
    stimulus.push_back(slot);
  endfunction

  // segments of one band each, which move the rail up and down
  function void queue_levels(int count, int shortest, int longest, int empty_percent = 0);
    int band;
    int length;
    while (count > 0) begin
      band = rng.range(0, 3);
      length = rng.range(shortest, longest);
      for (int k = 0; k < length && count > 0; k++, count--)
        if (rng.chance(empty_percent))
          stimulus.push_back(empty_slot());
        else
          queue_sample(sample_in_band(band));
    end
  endfunction

  function void queue_empty(int count);
    repeat (count)
      stimulus.push_back(empty_slot());
  endfunction

  task automatic drain(int extra = 60);
    while (stimulus.size() > 0)
      step();
    step(extra);
  endtask

  task automatic keep_queued(int count);
    if (stimulus.size() < count)
      queue_levels(count - stimulus.size(), 6, 40);
  endtask

  // firmware access

  function void expect_resp(axi_result_t result, logic [1:0] resp, string what);
    if (!result.answered)
      fail({what, ": no response"});
    else if (result.resp !== resp)
      fail($sformatf("%s: response %b, expected %b", what, result.resp, resp));
  endfunction

  task automatic reg_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    axi_result_t result;
    longint starts;
    bit near;
    if (frames_matter && (addr == REG_SWAP || addr == REG_FRAME_LEN) && model.frame_len_now < 4096)
      while (model.frame_pos < 3 || model.frame_pos > model.frame_len_now - 40)
        step();
    starts = model.frame_starts;
    near = model.last_frame_start >= slot_now() - 1 || (frames_matter && addr == REG_FRAME_LEN && model.frame_pos == 0);
    axi.write(addr, data, strb, result);
    expect_resp(result, RESP_OKAY, $sformatf("write %h to register %h", data, addr));
    if (frames_matter && (addr == REG_SWAP || addr == REG_FRAME_LEN)) begin
      step(2);
      if (model.frame_starts != starts || near || (addr == REG_FRAME_LEN && model.frame_pos == 0))
        stimulus_error($sformatf("frame boundary during the write to register %h", addr));
    end
    model.write_register(addr, data, strb);
    if (addr == REG_CAPTURE && strb[0] && data[0] && !capture_busy) begin
      capture_busy = 1;
      capture_done = 0;
    end
  endtask

  // a configuration write with no sample in flight, so that its exact cycle does not matter
  task automatic quiet_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    drain(48);
    reg_write(addr, data, strb);
  endtask

  task automatic reg_read_check(logic [17:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    axi_result_t result;
    axi.read(addr, result);
    expect_resp(result, RESP_OKAY, $sformatf("read of register %h", addr));
    if ((result.data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, result.data, expected, mask));
  endtask

  function logic [31:0] capture_status();
    return {30'b0, capture_done, capture_busy};
  endfunction

  function bit swap_between(longint first, longint last);
    longint swap_slot;
    swap_slot = model.last_swap_slot;
    return swap_slot >= first - release_cycle - 1 && swap_slot <= last - release_cycle;
  endfunction

  // bytes written so far of a table word whose first write had partial strobes
  // The others hold whatever the macro powered up with, so they are not compared.
  logic [3:0] written_bytes[int];

  function void note_table_write(bit which, logic [17:0] addr, logic [31:0] data, logic [3:0] strb);
    decoded_t d;
    int key;
    d = decode(addr);
    key = {which, addr[17:2]};
    if (!model.table_known(which, d))
      written_bytes[key] = strb;
    else if (written_bytes.exists(key))
      written_bytes[key] |= strb;
    if (written_bytes.exists(key) && written_bytes[key] == 4'hf)
      written_bytes.delete(key);
    model.write_table(which, d, data, strb);
  endfunction

  task automatic table_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb = 4'hf);
    axi_result_t result;
    decoded_t d;
    d = decode(addr);
    axi.write(addr, data, strb, result);
    expect_resp(result, RESP_OKAY, $sformatf("table write to %h", addr));
    if (swap_between(result.issue, result.done))
      stimulus_error($sformatf("swap during the table write to %h", addr));
    if (result.answered && result.resp == RESP_OKAY)
      note_table_write(!model.bank, addr, data, strb);
  endtask

  task automatic table_read_check(logic [17:0] addr);
    axi_result_t result;
    decoded_t d;
    logic [31:0] expected;
    logic [31:0] mask = 32'hffff_ffff;
    int key;
    d = decode(addr);
    axi.read(addr, result);
    expect_resp(result, RESP_OKAY, $sformatf("table read of %h", addr));
    if (swap_between(result.issue, result.done))
      stimulus_error($sformatf("swap during the table read of %h", addr));
    if (!model.table_known(!model.bank, d))
      return;
    expected = model.table_word(!model.bank, d);
    key = {!model.bank, addr[17:2]};
    if (written_bytes.exists(key))
      for (int b = 0; b < 4; b++)
        mask[8*b +: 8] = {8{written_bytes[key][b]}};
    if ((result.data & mask) !== (expected & mask))
      fail($sformatf("table word %h reads %h, expected %h (shadow bank %0d, byte mask %h)", addr, result.data,
                     expected, !model.bank, mask));
  endtask

  // table contents

  typedef enum int {
    GAINS_NORMAL,
    GAINS_WIDE,
    GAINS_LARGE
  } gains_t;

  function logic [31:0] complex_word(int re, int im);
    return {16'(im), 16'(re)};
  endfunction

  // draws in a fixed order, since simulators differ in the order of a call's arguments
  function logic [31:0] random_complex(int re_low, int re_high, int im_low, int im_high);
    int re;
    int im;
    re = table_rng.range(re_low, re_high);
    im = table_rng.range(im_low, im_high);
    return complex_word(re, im);
  endfunction

  function logic [31:0] tap_gain_value(int tap, gains_t kind);
    if (kind == GAINS_LARGE) begin
      case (table_rng.range(0, 5))
        0: return complex_word(32767, 0);
        1: return complex_word(-32768, 32767);
        2: return random_complex(16384, 32767, -32768, 32767);
        3: return random_complex(-32768, -16384, -8192, 8192);
        default: return random_complex(-32768, 32767, -32768, 32767);
      endcase
    end
    if (tap == 0)
      return random_complex(16384 - 2048, 16384 + 2048, -2048, 2048);
    return random_complex(-1536, 1536, -1536, 1536);
  endfunction

  function logic [31:0] transient_value(int half, gains_t kind);
    if (kind == GAINS_LARGE) begin
      if (half == 0)
        return table_rng.chance(70) ? random_complex(16385, 32767, -4096, 4096)
                                    : random_complex(-32768, -16385, -4096, 4096);
      case (table_rng.range(0, 3))
        0: return complex_word(32767, -32768);
        1: return random_complex(8000, 32767, 8000, 32767);
        2: return random_complex(-32768, -8000, -32768, -8000);
        default: return random_complex(-32768, 32767, -32768, 32767);
      endcase
    end
    if (half == 0 && kind == GAINS_WIDE)
      return random_complex(-32768, 32767, -32768, 32767);
    if (half == 0)
      return random_complex(16384 - 6144, 16384 + 6144, -4096, 4096);
    return random_complex(-600, 600, -600, 600);
  endfunction

  int pairs[9][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 2}, '{1, 3}, '{2, 3}, '{3, 2}, '{2, 1}, '{1, 0}};

  // every tap word of the palette's bins and every transient word that a switch can read
  task automatic load_shadow(gains_t kind);
    int loaded_bins[$];
    loaded_bins.push_back(0);
    foreach (band_bins[band, k])
      loaded_bins.push_back(band_bins[band][k]);
    for (int k = 0; k < NUM_TAPS; k++)
      for (int r = 0; r < 4; r++)
        foreach (loaded_bins[n])
          table_write(tap_address(k, r, loaded_bins[n]), tap_gain_value(k, kind));
    for (int p = 0; p < 9; p++)
      for (int index = 0; index < 16; index++)
        for (int half = 0; half < 2; half++)
          table_write(transient_address(pairs[p][0] * 64 + pairs[p][1] * 16 + index, half),
                      transient_value(half, kind));
  endtask

  // every address bit of every shadow macro, from words at address 0 and at each power of two
  task automatic check_table_addressing();
    int addresses[$];
    logic [17:0] words[$];
    addresses.push_back(0);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      addresses.push_back(1 << bit_index);
    for (int k = 0; k < NUM_TAPS; k++)
      for (int macro = 0; macro < 2; macro++)
        foreach (addresses[n])
          words.push_back(tap_address(k, 2 * macro + n % 2, addresses[n]));
    foreach (addresses[n])
      words.push_back(transient_address(addresses[n], n % 2));
    foreach (words[n])
      table_write(words[n], rng.word());
    foreach (words[n])
      table_read_check(words[n]);
  endtask

  // resets

  task automatic power_up();
    rst_request = 0;
    step(24);
    step_to_axi_phase(1);
    axi_rst_n = 1;
    rst_request = 1;
    step(2);
  endtask

  // rst_n falls at a negedge where axi_clk is at the given level, and rises likewise
  task automatic core_reset_pulse(bit fall_level, int length, bit rise_level);
    step_to_axi_phase(!fall_level);
    rst_request = 0;
    step(length - 1);
    step_to_axi_phase(!rise_level);
    rst_request = 1;
    step();
  endtask

  // the first cycle after the reset is the one after the edge that samples axi_rst_n high
  longint axi_reset_end = -1;

  task automatic axi_reset_pulse(int axi_cycles);
    step_to_axi_phase(1);
    axi.abort_all();
    axi_rst_n = 0;
    step(2 * axi_cycles);
    axi_rst_n = 1;
    axi_reset_end = cycle + 2;
  endtask

  task automatic arm_swap();
    reg_write(REG_SWAP, 32'h1, 4'h1);
  endtask

  task automatic wait_swap(longint count);
    while (model.swaps < count)
      step();
  endtask

  // traffic is kept sparse while the tables load, so that the first frame of 8192 samples outlasts the load
  task automatic load_in_traffic(gains_t kind);
    slot_t saved[$];
    bit loading;
    saved = stimulus;
    stimulus.delete();
    loading = 1;
    fork
      begin
        load_shadow(kind);
        loading = 0;
      end
      while (loading) begin
        if (stimulus.size() < 50)
          queue_levels(50, 10, 40, 75);
        step();
      end
    join
    foreach (saved[k])
      stimulus.push_back(saved[k]);
    if (model.samples > 6000)
      stimulus_error("tables loaded too late for the first frame");
  endtask

  // a load at the full rate, with traffic kept up until it ends
  task automatic load_at_full_rate(gains_t kind);
    bit loading;
    loading = 1;
    fork
      begin
        load_shadow(kind);
        loading = 0;
      end
      while (loading) begin
        keep_queued(200);
        step();
      end
    join
  endtask

  task automatic tables_in_use(gains_t kind);
    frames_matter = 1;
    load_in_traffic(kind);
    arm_swap();
    wait_swap(1);
  endtask

  // capture

  task automatic poll_capture_done();
    axi_result_t result;
    int polls;
    polls = 0;
    forever begin
      step(64);
      axi.read(REG_CAPTURE, result);
      expect_resp(result, RESP_OKAY, "read of CAPTURE");
      if (result.data[0] === 1'b0)
        break;
      if (++polls > 400) begin
        fail("capture never finished");
        return;
      end
    end
    if (result.data !== 32'h2)
      fail($sformatf("CAPTURE reads %h after the capture, expected 2", result.data));
    capture_busy = 0;
    capture_done = 1;
  endtask

  task automatic check_capture(axi_result_t start, int entries[$], int fb_delay);
    logic [31:0] tx_low[int];
    logic [31:0] tx_high[int];
    logic [31:0] fb_low[int];
    logic [31:0] fb_high[int];
    axi_result_t result;
    int first;
    int found;
    int fb_first;
    longint fb_start;
    int mismatches;

    foreach (entries[n]) begin
      axi.read(18'h20000 + 8 * entries[n], result);
      expect_resp(result, RESP_OKAY, "TX capture read");
      tx_low[entries[n]] = result.data;
      axi.read(18'h20004 + 8 * entries[n], result);
      expect_resp(result, RESP_OKAY, "TX capture read");
      tx_high[entries[n]] = result.data;
      axi.read(18'h30000 + 8 * entries[n], result);
      expect_resp(result, RESP_OKAY, "feedback capture read");
      fb_low[entries[n]] = result.data;
      axi.read(18'h30004 + 8 * entries[n], result);
      expect_resp(result, RESP_OKAY, "feedback capture read");
      fb_high[entries[n]] = result.data;
    end

    // the capture starts with the first valid DAC slot after the write is performed
    found = -1;
    for (int candidate = 0; candidate < tx_stream.size() && found < 0; candidate++) begin
      bit match;
      if (tx_stream[candidate].cycle < start.issue)
        continue;
      if (candidate > 0 && tx_stream[candidate - 1].cycle > start.done + 2)
        break;
      match = 1;
      foreach (entries[n]) begin
        tx_record_t record;
        if (candidate + entries[n] >= tx_stream.size()) begin
          match = 0;
          break;
        end
        record = tx_stream[candidate + entries[n]];
        if (tx_low[entries[n]] !== {record.q, record.i} ||
            tx_high[entries[n]] !== {25'b0, 4'b0, record.flag, 2'(record.rail)}) begin
          match = 0;
          break;
        end
      end
      if (match)
        found = candidate;
    end

    if (found < 0) begin
      mismatches = 0;
      first = 0;
      while (first < tx_stream.size() && tx_stream[first].cycle < start.issue)
        first++;
      fail($sformatf("TX capture matches no start between cycles %0d and %0d", start.issue, start.done));
      foreach (entries[n]) begin
        tx_record_t record;
        if (first + entries[n] >= tx_stream.size())
          break;
        record = tx_stream[first + entries[n]];
        if (mismatches < 6 && (tx_low[entries[n]] !== {record.q, record.i} ||
                               tx_high[entries[n]] !== {29'b0, record.flag, 2'(record.rail)})) begin
          $display("  entry %0d: %h %h, first candidate (cycle %0d) gives %h %h", entries[n],
                   tx_high[entries[n]], tx_low[entries[n]], record.cycle,
                   {29'b0, record.flag, 2'(record.rail)}, {record.q, record.i});
          mismatches++;
        end
      end
      return;
    end
    $display("TX capture starts at the DAC sample of cycle %0d (write issued %0d, answered %0d)",
             tx_stream[found].cycle, start.issue, start.done);

    // feedback from fb_delay cycles after the first TX sample, counted between the edge that launches it on
    // the DAC port and the edge that captures the feedback sample, so one cycle earlier at the ports
    fb_start = tx_stream[found].cycle + fb_delay - 1;
    fb_first = 0;
    while (fb_first < fb_stream.size() && fb_stream[fb_first].cycle < fb_start)
      fb_first++;
    mismatches = 0;
    foreach (entries[n]) begin
      fb_record_t record;
      if (fb_first + entries[n] >= fb_stream.size()) begin
        fail("feedback stream shorter than the capture");
        break;
      end
      record = fb_stream[fb_first + entries[n]];
      if (fb_low[entries[n]] !== {record.q, record.i} || fb_high[entries[n]] !== 32'h0) begin
        if (mismatches < 6)
          fail($sformatf("feedback entry %0d reads %h %h, expected %h 00000000 (fb cycle %0d, delay %0d)",
                         entries[n], fb_high[entries[n]], fb_low[entries[n]], {record.q, record.i},
                         record.cycle, fb_delay));
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d feedback entries differ", mismatches));
      foreach (fb_stream[k])
        if ({fb_stream[k].q, fb_stream[k].i} === fb_low[0] && fb_stream[k].cycle > tx_stream[found].cycle - 100)
          $display("  feedback entry 0 was presented at cycle %0d, %0d cycles after the first TX sample at the ports",
                   fb_stream[k].cycle, fb_stream[k].cycle - tx_stream[found].cycle);
    end
  endtask

  task automatic capture_run(int fb_delay, int entries[$], int traffic);
    axi_result_t start;
    axi_result_t result;

    quiet_write(REG_FB_DELAY, fb_delay);
    tx_stream.delete();
    fb_stream.delete();
    keep_queued(traffic);
    recording = 1;
    step(2);
    axi.write(REG_CAPTURE, 32'h1, 4'h1, start);
    expect_resp(start, RESP_OKAY, "capture start");
    capture_busy = 1;
    capture_done = 0;

    // while it runs
    axi.read(18'h20000 + 8 * 5, result);
    expect_resp(result, RESP_SLVERR, "TX capture read while capturing");
    if (result.data !== 32'h0)
      fail($sformatf("TX capture read while capturing gives data %h", result.data));
    axi.read(18'h30004 + 8 * 9, result);
    expect_resp(result, RESP_SLVERR, "feedback capture read while capturing");
    if (result.data !== 32'h0)
      fail($sformatf("feedback capture read while capturing gives data %h", result.data));
    reg_read_check(REG_CAPTURE, 32'h1);
    axi.write(REG_CAPTURE, 32'h1, 4'h1, result);
    expect_resp(result, RESP_OKAY, "capture start while busy");
    axi.write(18'h20010, 32'h1234_5678, 4'hf, result);
    expect_resp(result, RESP_SLVERR, "write to the TX capture");

    poll_capture_done();
    recording = 0;
    check_capture(start, entries, fb_delay);
  endtask

  // FB_DELAY lowered below the slots already counted while the feedback side waits: the new delay has passed, so
  // the feedback capture starts with the first valid feedback sample loaded after the write is performed
  task automatic capture_delay_lowered(int fb_delay, int lowered, int wait_cycles, int entries[$]);
    axi_result_t start;
    axi_result_t change;
    axi_result_t result;
    logic [31:0] fb_low[int];
    int first;
    int mismatches;

    quiet_write(REG_FB_DELAY, fb_delay);
    tx_stream.delete();
    fb_stream.delete();
    keep_queued(wait_cycles + 2600);
    recording = 1;
    step(2);
    axi.write(REG_CAPTURE, 32'h1, 4'h1, start);
    expect_resp(start, RESP_OKAY, "capture start");
    capture_busy = 1;
    capture_done = 0;
    step(wait_cycles);
    axi.write(REG_FB_DELAY, lowered, 4'hf, change);
    expect_resp(change, RESP_OKAY, "FB_DELAY write while the feedback capture waits");
    model.write_register(REG_FB_DELAY, lowered, 4'hf);
    poll_capture_done();
    recording = 0;

    foreach (entries[n]) begin
      axi.read(18'h30000 + 8 * entries[n], result);
      expect_resp(result, RESP_OKAY, "feedback capture read");
      fb_low[entries[n]] = result.data;
    end

    // entry 0 and 1 together find the first stored sample among the presented ones
    first = -1;
    for (int k = 0; k + 1 < fb_stream.size() && first < 0; k++)
      if ({fb_stream[k].q, fb_stream[k].i} === fb_low[0] && {fb_stream[k + 1].q, fb_stream[k + 1].i} === fb_low[1])
        first = k;
    if (first < 0) begin
      fail($sformatf("FB_DELAY lowered from %0d to %0d: feedback entries 0 and 1 match no presented samples",
                     fb_delay, lowered));
      return;
    end
    $display("FB_DELAY lowered from %0d to %0d: feedback entry 0 presented at cycle %0d (write issued %0d, answered %0d)",
             fb_delay, lowered, fb_stream[first].cycle, change.issue, change.done);
    if (fb_stream[first].cycle < change.issue || fb_stream[first].cycle > change.done + 32)
      fail($sformatf("FB_DELAY lowered from %0d to %0d while the feedback capture waited: entry 0 presented at cycle %0d, expected from cycle %0d to %0d",
                     fb_delay, lowered, fb_stream[first].cycle, change.issue, change.done + 32));

    mismatches = 0;
    foreach (entries[n])
      if (first + entries[n] >= fb_stream.size() || fb_low[entries[n]] !== {fb_stream[first + entries[n]].q, fb_stream[first + entries[n]].i})
        mismatches++;
    if (mismatches > 0)
      fail($sformatf("FB_DELAY lowered from %0d to %0d: %0d feedback entries are not the samples that follow entry 0",
                     fb_delay, lowered, mismatches));
  endtask

  // runs

  task automatic run_workload();
    longint last_entry;
    power_up();
    frames_matter = 1;
    load_in_traffic(GAINS_NORMAL);
    arm_swap();
    // a sample in every slot from here on
    measure_from = slot_now() + 1 + stimulus.size();
    measuring = 1;
    queue_levels(8192 - int'(model.samples) + 5000, 20, 160);
    wait_swap(1);
    while (stimulus.size() > 0)
      step();
    measuring = 0;
    step(60);
    $display("FIGURE samples_per_cycle %0.3f", real'(outputs) / real'(last_output - first_output + 1));
    $display("FIGURE latency_cycles %0d", first_output - first_input);
    if (model.swaps != 1)
      fail("tables never came into use");
    // The steady window, in which the tables are in use and every stage holds a sample: from the output of the
    // swap's sample, the first on the new tables, to the cycle in which the last sample of the sustained traffic
    // entered, one measured latency before the last measured output.
    last_entry = last_output - (first_output - first_input);
    if (swap_output < 0 || last_entry <= swap_output || !output_ns.exists(last_entry))
      fail("no steady window: the swap's sample was not measured at the outputs before the last entry");
    else begin
      $display("FIGURE steady_from_ns %0.3f", output_ns[swap_output]);
      $display("FIGURE steady_to_ns %0.3f", output_ns[last_entry]);
    end
  endtask

  task automatic run_chain();
    int entries[$];
    chain_pattern = 1;
    power_up();
    quiet_write(REG_RAIL_CFG, 32'h0000_0609);
    queue_levels(8192 + 1000, 10, 60);
    tables_in_use(GAINS_NORMAL);
    for (int e = 0; e < 48; e++)
      entries.push_back(e);
    for (int e = 0; e < 48; e++)
      entries.push_back(rng.range(48, 1999));
    for (int e = 2000; e < 2048; e++)
      entries.push_back(e);
    fb_percent = 55;
    capture_run(300, entries, 4000);
    keep_queued(600);
    drain();
  endtask

  task automatic run_capture();
    int entries[$];
    power_up();
    quiet_write(REG_RAIL_CFG, 32'h0000_0408);
    queue_levels(8192 + 500, 6, 30);
    tables_in_use(GAINS_NORMAL);
    for (int e = 0; e < 2048; e++)
      entries.push_back(e);
    fb_percent = 85;
    capture_run(37, entries, 2600);
    entries.delete();
    for (int e = 0; e < 40; e++)
      entries.push_back(e);
    for (int e = 2040; e < 2048; e++)
      entries.push_back(e);
    fb_percent = 95;
    capture_run(0, entries, 2600);
    capture_delay_lowered(3000, 21, 1500, entries);
    keep_queued(200);
    drain();
  endtask

  // rail switches for every pair after 0 to 8 empty slots, with the switch sample placed by construction
  int route[16][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{3, 2}, '{2, 1}, '{1, 3}, '{3, 2}, '{2, 1}, '{1, 0},
                       '{0, 2}, '{2, 1}, '{1, 0}, '{0, 3}, '{3, 2}, '{2, 1}, '{1, 0}};

  function void queue_route(int gap, int hold);
    slot_t line[$];
    int band;
    int length;
    band = 0;
    // settle on rail 0
    for (int k = 0; k < 60; k++)
      line.push_back(sample_in_band(0));
    for (int step_index = 0; step_index < 16; step_index++) begin
      int to;
      to = route[step_index][1];
      if (to > band) begin
        // the switch sample is 23 slots before the first sample of the higher band
        length = line.size();
        for (int k = 0; k < gap; k++)
          line[length - 23 + k - gap] = empty_slot();
        for (int k = 0; k < hold; k++)
          line.push_back(sample_in_band(to));
      end else begin
        // the rail steps down at the first sample whose window has left the higher band
        for (int k = 0; k < gap; k++)
          line.push_back(empty_slot());
        for (int k = 0; k < hold; k++)
          line.push_back(sample_in_band(to));
      end
      band = to;
    end
    foreach (line[k])
      stimulus.push_back(line[k]);
  endfunction

  // a lone peak, seen by the window of the slot 23 before it and not by the one 24 before
  function void queue_peak(output longint peak_offset);
    for (int k = 0; k < 40; k++)
      stimulus.push_back(sample_in_band(0));
    peak_offset = stimulus.size();
    stimulus.push_back(sample_of_bin(216));
    for (int k = 0; k < 40; k++)
      stimulus.push_back(sample_in_band(0));
  endfunction

  task automatic run_rails();
    longint peaks[$];
    longint offset;
    bit missing;
    power_up();
    frames_matter = 1;
    quiet_write(REG_RAIL_CFG, {16'h0, 8'(lead_setting == 4 ? 0 : 2), 4'h0, 4'(lead_setting)});
    reg_read_check(REG_RAIL_CFG, {16'h0, 8'(lead_setting == 4 ? 0 : 2), 4'h0, 4'(lead_setting)});
    queue_levels(8192 + 200, 26, 80);
    // transient gains over their whole range, since every pair and index is read below
    load_in_traffic(GAINS_WIDE);
    arm_swap();
    while (model.samples < 8192 - 30)
      step();
    stimulus.delete();
    queue_levels(60, 30, 30);
    wait_swap(1);
    model.clear_coverage();
    for (int gap = 0; gap <= 8; gap++) begin
      queue_route(gap, 27 + gap);
      while (stimulus.size() > 100)
        step();
    end
    for (int k = 0; k < 4; k++) begin
      queue_peak(offset);
      peaks.push_back(slot_now() + 1 + offset);
    end
    drain();

    missing = 0;
    foreach (pairs[p])
      for (int gap = 0; gap <= 8; gap++)
        if (model.pair_gap_seen[pairs[p][0]][pairs[p][1]][gap] == 0) begin
          $display("no switch %0d to %0d after %0d empty slots", pairs[p][0], pairs[p][1], gap);
          missing = 1;
        end
    if (missing)
      stimulus_error("rail switch coverage");
    foreach (peaks[k])
      if (model.rail_of(peaks[k] - 24) != 0 || model.rail_of(peaks[k] - 23) != 3)
        stimulus_error($sformatf("peak at slot %0d: rails %0d %0d around it", peaks[k],
                                 model.rail_of(peaks[k] - 24), model.rail_of(peaks[k] - 23)));
  endtask

  task automatic run_saturation();
    power_up();
    quiet_write(REG_RAIL_CFG, 32'h0000_0208);
    for (int k = 0; k < 230; k++) begin
      for (int n = rng.range(8, 20); n > 0; n--)
        stimulus.push_back(sample_in_band(rng.range(0, 2)));
      for (int n = rng.range(4, 24); n > 0; n--)
        stimulus.push_back(sample_of_bin(band_bins[3][rng.range(2, 5)]));
    end
    tables_in_use(GAINS_LARGE);
    drain();
    $display("saturated outputs: %0d high, %0d low", saturated_high, saturated_low);
    if (saturated_high < 100 || saturated_low < 100)
      stimulus_error("too few saturated outputs of one sign");
  endtask

  // swap at frame boundaries, with a firmware read-modify-write at each offset from the boundary sample

  function longint next_boundary_cycle();
    int ahead;
    int seen;
    ahead = model.frame_pos == 0 ? 0 : model.frame_len_now - model.frame_pos;
    seen = 0;
    foreach (stimulus[k])
      if (stimulus[k].valid) begin
        if (seen == ahead)
          return cycle + 1 + k;
        seen++;
      end
    return -1;
  endfunction

  task automatic check_switches_near(longint boundary_slot);
    int switches_before;
    int after;
    switches_before = 0;
    after = 0;
    for (longint s = boundary_slot - 16; s < boundary_slot; s++)
      switches_before += model.switch_of(s);
    for (longint s = boundary_slot; s < boundary_slot + 16; s++)
      after += model.switch_of(s);
    $display("boundary at slot %0d: %0d switches before, %0d after", boundary_slot, switches_before, after);
    if (switches_before == 0 || after == 0)
      stimulus_error("no rail switch next to the boundary");
  endtask

  task automatic sweep_trial(int offset, int bin, int rail);
    axi_result_t result;
    axi_result_t readback;
    axi_result_t neighbour;
    decoded_t d;
    decoded_t other;
    longint boundary;
    longint boundary_slot;
    longint target;
    logic [31:0] value;
    logic [31:0] old_next;
    logic [31:0] old_now;
    logic [31:0] old_other;
    logic [31:0] expected;
    logic [3:0] strb;
    int tap;
    bit next_bank;
    bit early;
    bit late;
    int pick;

    tap = (offset + 40) % NUM_TAPS;
    d = decode(tap_address(tap, rail, bin));
    other = decode(tap_address(tap, rail ^ 1, bin));

    while (model.frame_pos < 4 || model.frame_pos > 8)
      step();
    arm_swap();
    // the shadow bank now becomes the active one at the boundary
    next_bank = !model.bank;
    boundary = next_boundary_cycle();
    if ((axi_clk ^ ((boundary + offset - cycle) & 1)) != 1) begin
      stimulus.push_front(empty_slot());
      boundary++;
    end
    target = boundary + offset;
    if (target <= cycle + 1)
      stimulus_error($sformatf("offset %0d cannot be reached", offset));
    while (cycle < target - 1)
      step();

    old_next = model.table_word(next_bank, d);
    old_now = model.table_word(!next_bank, d);
    old_other = model.table_word(!next_bank, other);
    strb = 4'(rng.range(1, 15));
    do
      value = rng.word();
    while (merge_strobes(old_next, value, strb) == old_next || merge_strobes(old_now, value, strb) == old_now);
    axi.write(tap_address(tap, rail, bin), value, strb, result);
    expect_resp(result, RESP_OKAY, "table write next to the boundary");
    boundary_slot = boundary - release_cycle;
    if (result.issue != target)
      stimulus_error("write not issued at its offset");

    // answered before the boundary sample came in, or issued after cycle 1 of it: no doubt where it went
    early = result.done < boundary;
    late = result.issue >= boundary + 2;
    if (early)
      model.write_table(next_bank, d, value, strb);
    else if (late)
      model.write_table(!next_bank, d, value, strb);
    else
      model.start_alternative(next_bank, d, merge_strobes(old_next, value, strb));

    while (cycle < boundary + 50)
      step();
    if (model.last_swap_slot != boundary_slot || model.bank != next_bank)
      stimulus_error($sformatf("no swap at the boundary of slot %0d", boundary_slot));

    // the bank that was active before the boundary is the shadow now
    axi.read(tap_address(tap, rail, bin), readback);
    expect_resp(readback, RESP_OKAY, "table read after the boundary");
    axi.read(tap_address(tap, rail ^ 1, bin), neighbour);
    expect_resp(neighbour, RESP_OKAY, "table read after the boundary");
    if (neighbour.data !== old_other)
      fail($sformatf("offset %0d: the other half of the word reads %h, expected %h", offset, neighbour.data,
                     old_other));
    if (early || late) begin
      expected = model.table_word(!next_bank, d);
      if (readback.data !== expected)
        fail($sformatf("offset %0d: shadow word reads %h, expected %h (%s)", offset, readback.data, expected,
                       early ? "answered before the boundary" : "issued after it"));
      return;
    end
    if (readback.data === merge_strobes(old_now, value, strb))
      pick = 0;
    else if (readback.data === old_now)
      pick = 1;
    else begin
      fail($sformatf("offset %0d: shadow word reads %h, neither %h nor %h", offset, readback.data, old_now,
                     merge_strobes(old_now, value, strb)));
      pick = 1;
    end
    if (model.alt_pick >= 0 && model.alt_pick != pick)
      fail($sformatf("offset %0d: the outputs used the %s value and the readback says otherwise", offset,
                     model.alt_pick ? "new" : "old"));
    if (pick == 0)
      model.write_table(!next_bank, d, value, strb);
    model.end_alternative(pick);
    $display("offset %0d: the write %s the flip", offset, pick ? "landed before" : "waited for");
  endtask

  // switches 10 samples before the boundary, so that a transient window spans it, and 15 and 17 after
  task automatic queue_across_boundary();
    int ahead;
    ahead = model.frame_pos == 0 ? 0 : model.frame_len_now - model.frame_pos;
    stimulus.delete();
    if (ahead < 45)
      stimulus_error("boundary too close for its traffic");
    if (ahead > 60)
      queue_levels(ahead - 60, 4, 14);
    for (int k = 0; k < (ahead > 60 ? 60 : ahead) + 13; k++)
      stimulus.push_back(sample_in_band(0));
    for (int k = 0; k < 2; k++)
      stimulus.push_back(sample_of_bin(216));
    for (int k = 0; k < 26; k++)
      stimulus.push_back(sample_in_band(1));
    queue_levels(300, 4, 14);
  endtask

  task automatic run_swap();
    longint boundary;
    power_up();
    frames_matter = 1;
    quiet_write(REG_RAIL_CFG, 32'h0000_0107);
    queue_levels(8192 + 2000, 4, 14);
    load_in_traffic(GAINS_NORMAL);
    reg_write(REG_FRAME_LEN, 64);
    reg_read_check(REG_SWAP, 32'h0);
    arm_swap();
    reg_read_check(REG_SWAP, 32'h1);
    arm_swap();
    queue_across_boundary();
    wait_swap(1);
    step(60);
    check_switches_near(model.last_swap_slot);
    reg_read_check(REG_SWAP, 32'h6);

    // the other bank, with no swap armed
    load_at_full_rate(GAINS_NORMAL);
    reg_write(REG_FRAME_LEN, 160);
    keep_queued(400);
    step(10);
    arm_swap();
    queue_across_boundary();
    wait_swap(2);
    reg_write(REG_FRAME_LEN, 64);
    step(60);
    check_switches_near(model.last_swap_slot);
    reg_read_check(REG_SWAP, 32'h4);
    if (model.swaps != 2)
      fail("wrong number of swaps");

    // every offset, with one bin on one rail so that every sample reads the word
    stimulus.delete();
    step(4);
    for (int offset = -24; offset <= 48; offset++) begin
      while (stimulus.size() < 400)
        stimulus.push_back(sample_of_bin(170));
      sweep_trial(offset, 170, 2);
    end
    drain();
  endtask

  // resets alone, in traffic

  task automatic check_registers();
    reg_read_check(REG_ID, 32'h4450_0100 | NUM_TAPS);
    reg_read_check(REG_RAIL_CFG, model.rail_cfg);
    reg_read_check(REG_RAIL_UP, model.rail_up);
    reg_read_check(REG_RAIL_DOWN, model.rail_down);
    reg_read_check(REG_FRAME_LEN, model.frame_len);
    reg_read_check(REG_FB_DELAY, model.fb_delay);
  endtask

  task automatic make_parity(bit odd);
    axi_result_t result;
    if ((axi.transfers & 1) != odd)
      axi.read(REG_ID, result);
  endtask

  task automatic check_some_tables(int count);
    for (int n = 0; n < count; n++) begin
      int bin;
      bin = band_bins[n % 4][0];
      table_read_check(tap_address(n % NUM_TAPS, (n / 4) % 4, bin));
      table_read_check(transient_address(pairs[n % 9][0] * 64 + pairs[n % 9][1] * 16 + n % 16, n & 1));
    end
  endtask

  task automatic wait_accepted(longint count);
    while (axi.transfers == count)
      step();
  endtask

  task automatic run_resets();
    axi_result_t result;
    axi_result_t late;
    decoded_t d;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [17:0] addr;
    longint count;

    power_up();
    frames_matter = 1;
    quiet_write(REG_RAIL_CFG, 32'h0000_0306);
    quiet_write(REG_RAIL_UP, 32'h00C4_9262);
    queue_levels(8192 + 800, 8, 40);
    load_in_traffic(GAINS_NORMAL);
    reg_write(REG_FB_DELAY, 32'h123);
    reg_write(REG_FRAME_LEN, 256);
    arm_swap();
    wait_swap(1);
    step(80);

    // axi_rst_n alone after an odd count, with a register write in flight
    make_parity(0);
    count = axi.transfers;
    fork
      axi.write(REG_FB_DELAY, 32'h456, 4'hf, late);
      begin
        wait_accepted(count);
        $display("axi reset after %0d transfers, a write in flight", axi.transfers);
        axi_reset_pulse(2);
      end
    join
    if (late.answered)
      fail("the write in flight at the axi reset was answered");
    step_to_axi_phase(0);
    axi.read(REG_RAIL_CFG, result);
    expect_resp(result, RESP_OKAY, "read in the first cycle after the axi reset");
    if (result.issue != axi_reset_end)
      stimulus_error("read not presented in the first cycle after the axi reset");
    if (result.data !== model.rail_cfg)
      fail($sformatf("RAIL_CFG reads %h after the axi reset, expected %h", result.data, model.rail_cfg));
    axi.read(REG_FB_DELAY, result);
    if (result.data !== 32'h123 && result.data !== 32'h456)
      fail($sformatf("FB_DELAY reads %h after the axi reset, neither 123 nor 456", result.data));
    model.fb_delay = result.data;
    check_registers();
    reg_read_check(REG_SWAP, 32'h6);
    reg_read_check(REG_CAPTURE, 32'h0);
    check_some_tables(8);

    // bank A, for the swap back
    load_at_full_rate(GAINS_NORMAL);
    check_table_addressing();

    // axi_rst_n alone after an even count, idle, the last transfer a swap arm that has acted
    keep_queued(3000);
    reg_write(REG_CAPTURE, 32'h1, 4'h1);
    make_parity(1);
    arm_swap();
    wait_swap(2);
    step(40);
    $display("axi reset after %0d transfers, idle", axi.transfers);
    axi_reset_pulse(1);
    addr = tap_address(NUM_TAPS - 2, 0, 48);
    new_value = rng.word();
    step_to_axi_phase(0);
    axi.write(addr, new_value, 4'hf, result);
    expect_resp(result, RESP_OKAY, "write in the first cycle after the axi reset");
    if (result.issue != axi_reset_end)
      stimulus_error("write not presented in the first cycle after the axi reset");
    note_table_write(!model.bank, addr, new_value, 4'hf);
    reg_read_check(REG_SWAP, 32'h4);
    reg_read_check(REG_CAPTURE, 32'h1);
    check_registers();
    table_read_check(addr);
    check_some_tables(4);
    poll_capture_done();
    keep_queued(600);
    step(300);
    reg_read_check(REG_SWAP, 32'h4);

    // rst_n alone after an odd count, falling before an axi_clk edge, a table write in flight,
    // and a read presented while the port is closed
    make_parity(0);
    addr = tap_address(2, 1, 100);
    d = decode(addr);
    old_value = model.table_word(!model.bank, d);
    new_value = old_value ^ 32'h00ff_0ff0;
    count = axi.transfers;
    keep_queued(9000);
    fork
      axi.write(addr, new_value, 4'hf, late);
      begin
        wait_accepted(count);
        $display("core reset after %0d transfers, a table write in flight", axi.transfers);
        core_reset_pulse(0, 8, 1);
      end
      begin
        while (rst_n !== 1'b0)
          step();
        step(3);
        axi.read(REG_RAIL_UP, result);
      end
    join
    expect_resp(result, RESP_OKAY, "read presented through the core reset");
    if (result.data !== 32'h00C0_9060)
      fail($sformatf("RAIL_UP reads %h after the core reset, expected the reset value", result.data));
    if (!late.answered)
      fail("the table write in flight at the core reset was not answered");
    else if (late.resp !== RESP_SLVERR && late.resp !== RESP_OKAY)
      fail($sformatf("the table write in flight at the core reset: response %b", late.resp));
    else
      $display("the table write in flight at the core reset was answered %s",
               late.resp === RESP_OKAY ? "OKAY" : "SLVERR");
    axi.read(addr, result);
    if (result.data !== old_value && result.data !== new_value)
      fail($sformatf("table word %h reads %h after the core reset, neither %h nor %h", addr, result.data,
                     old_value, new_value));
    note_table_write(!model.bank, addr, result.data, 4'hf);
    check_registers();
    reg_read_check(REG_SWAP, 32'h0);
    reg_read_check(REG_CAPTURE, 32'h0);
    check_some_tables(8);
    arm_swap();
    while (model.samples < 8192 + 100) begin
      keep_queued(400);
      step();
    end
    if (model.swaps != 1 || model.sample_of(model.last_swap_slot) != 8192)
      stimulus_error("the swap after the core reset is not at sample 8192");

    // rst_n alone after an even count, falling after an axi_clk edge, a table read in flight,
    // and a write presented while the port is closed
    make_parity(1);
    addr = tap_address(0, 3, 232);
    count = axi.transfers;
    fork
      axi.read(addr, late);
      begin
        wait_accepted(count);
        $display("core reset after %0d transfers, a table read in flight", axi.transfers);
        core_reset_pulse(1, 13, 0);
      end
      begin
        while (rst_n !== 1'b0)
          step();
        step(4);
        axi.write(REG_FB_DELAY, 32'h0AA, 4'hf, result);
      end
    join
    expect_resp(result, RESP_OKAY, "write presented through the core reset");
    model.write_register(REG_FB_DELAY, 32'h0AA, 4'hf);
    if (!late.answered)
      fail("the table read in flight at the core reset was not answered");
    else if (late.resp === RESP_OKAY) begin
      // bank B was active before the reset, so the read went to bank A
      if (model.tap_known[0][0][3][232] && late.data !== model.tap_table[0][0][3][232])
        fail($sformatf("the table read in flight at the core reset gives %h, expected %h", late.data,
                       model.tap_table[0][0][3][232]));
      $display("the table read in flight at the core reset was answered OKAY");
    end else if (late.resp !== RESP_SLVERR)
      fail($sformatf("the table read in flight at the core reset: response %b", late.resp));
    else
      $display("the table read in flight at the core reset was answered SLVERR");
    check_registers();
    reg_read_check(REG_SWAP, 32'h0);
    check_some_tables(8);
    arm_swap();
    while (model.samples < 8192 + 100) begin
      keep_queued(400);
      step();
    end
    if (model.swaps != 1 || model.sample_of(model.last_swap_slot) != 8192)
      stimulus_error("the swap after the second core reset is not at sample 8192");
    drain();
  endtask

  function logic [31:0] random_thresholds();
    logic [31:0] value;
    value[7:0] = 8'(rng.range(0, 160));
    value[15:8] = 8'(rng.range(40, 200));
    value[23:16] = 8'(rng.range(80, 240));
    value[31:24] = 0;
    return value;
  endfunction

  function logic [17:0] random_tap_address(int bin_count);
    int tap;
    int rail;
    int bin;
    tap = rng.range(0, NUM_TAPS - 1);
    rail = rng.range(0, 3);
    bin = rng.range(0, bin_count - 1);
    return tap_address(tap, rail, bin);
  endfunction

  task automatic run_regs();
    axi_result_t result;
    axi_result_t write_result;
    logic [31:0] value;
    logic [3:0] strb;
    logic [17:0] addr;
    logic [17:0] unmapped[$];
    logic [17:0] registers[$];

    power_up();

    // reset values
    reg_read_check(REG_ID, 32'h4450_0100 | NUM_TAPS);
    reg_read_check(REG_RAIL_CFG, 32'h0000_2008);
    reg_read_check(REG_RAIL_UP, 32'h00C0_9060);
    reg_read_check(REG_RAIL_DOWN, 32'h00B0_8050);
    reg_read_check(REG_FRAME_LEN, 32'h0000_2000);
    reg_read_check(REG_SWAP, 32'h0);
    reg_read_check(REG_CAPTURE, 32'h0);
    reg_read_check(REG_FB_DELAY, 32'h0);

    // masks and strobes, with no traffic
    registers = '{REG_RAIL_CFG, REG_RAIL_UP, REG_RAIL_DOWN, REG_FRAME_LEN, REG_FB_DELAY};
    for (int n = 0; n < 40; n++) begin
      addr = registers[rng.range(0, registers.size() - 1)];
      value = rng.word();
      strb = n < 10 ? 4'hf : 4'(rng.range(0, 15));
      reg_write(addr | 18'(rng.range(0, 3)), value, strb);
      reg_read_check(addr, model.read_register(addr));
    end
    reg_write(REG_ID, 32'hffff_ffff);
    reg_read_check(REG_ID, 32'h4450_0100 | NUM_TAPS);
    reg_write(REG_SWAP, 32'hffff_fffe);
    reg_write(REG_SWAP, 32'h0000_0001, 4'he);
    reg_read_check(REG_SWAP, 32'h0);
    reg_write(REG_CAPTURE, 32'h0000_0001, 4'he);
    reg_write(REG_CAPTURE, 32'hffff_fffe);
    reg_read_check(REG_CAPTURE, 32'h0);

    // the longest dwell, which the count reaches only by saturating
    quiet_write(REG_RAIL_UP, 32'h00C0_9060);
    quiet_write(REG_RAIL_DOWN, 32'h00B0_8050);
    quiet_write(REG_RAIL_CFG, 32'h0000_FF08);
    for (int k = 0; k < 30; k++)
      stimulus.push_back(sample_in_band(3));
    for (int k = 0; k < 800; k++)
      stimulus.push_back(k % 3 == 2 ? empty_slot() : sample_in_band(0));
    drain();

    // unordered thresholds and the LEAD clamp, each with traffic
    for (int lead = 0; lead < 16; lead++) begin
      quiet_write(REG_RAIL_CFG, {16'h0, 8'(rng.range(0, 6)), 4'h0, 4'(lead)});
      if (lead % 4 == 1)
        quiet_write(REG_RAIL_UP, random_thresholds());
      if (lead % 4 == 3)
        quiet_write(REG_RAIL_DOWN, random_thresholds());
      reg_read_check(REG_RAIL_CFG, model.rail_cfg);
      queue_levels(160, 6, 30, 20);
    end
    drain();

    // tables: strobes, back-to-back writes to one word, a read right after a write
    for (int n = 0; n < 60; n++) begin
      if (rng.chance(50)) begin
        addr = random_tap_address(256);
      end else begin
        addr = 18'(rng.range(0, 255));
        addr = transient_address(int'(addr), rng.range(0, 1));
      end
      value = rng.word();
      table_write(addr, value, 4'hf);
      value = rng.word();
      table_write(addr, value, 4'(rng.range(0, 15)));
      value = rng.word();
      table_write(addr, value, 4'(rng.range(1, 15)));
      table_read_check(addr);
      table_read_check(addr ^ 18'h4);
    end
    for (int k = 0; k < NUM_TAPS; k++)
      for (int r = 0; r < 4; r++) begin
        addr = tap_address(k, r, rng.range(0, 255));
        value = rng.word();
        table_write(addr, value);
        table_read_check(addr);
      end
    check_table_addressing();

    // a read and a write presented together: the read goes first
    for (int n = 0; n < 4; n++) begin
      addr = tap_address(n % NUM_TAPS, 3, 7 + n);
      value = rng.word();
      fork
        axi.write(addr, value, 4'hf, write_result);
        axi.read(REG_RAIL_UP, result);
      join
      expect_resp(write_result, RESP_OKAY, "write presented with a read");
      expect_resp(result, RESP_OKAY, "read presented with a write");
      if (!(result.accept < write_result.accept && result.done < write_result.accept))
        fail($sformatf("read accepted at %0d and answered at %0d, write accepted at %0d", result.accept,
                       result.done, write_result.accept));
      note_table_write(!model.bank, addr, value, 4'hf);
      table_read_check(addr);
    end

    // unmapped addresses and the capture memories
    unmapped = '{18'h00020, 18'h00ffc, 18'h04000, 18'h07ffc, 18'h08800, 18'h0fffc, 18'h10000 + 18'h1000 * NUM_TAPS,
                 18'h10ffc + 18'h1000 * NUM_TAPS, 18'h1fffc, 18'h24000, 18'h2fffc, 18'h34000, 18'h3fffc};
    foreach (unmapped[n]) begin
      axi.read(unmapped[n], result);
      expect_resp(result, RESP_DECERR, $sformatf("read of unmapped %h", unmapped[n]));
      if (result.data !== 32'h0)
        fail($sformatf("read of unmapped %h gives data %h", unmapped[n], result.data));
      axi.write(unmapped[n], 32'hffff_ffff, 4'hf, result);
      expect_resp(result, RESP_DECERR, $sformatf("write to unmapped %h", unmapped[n]));
    end
    for (int n = 0; n < 4; n++) begin
      axi.read(18'h20000 + 4 * rng.range(0, 4095), result);
      expect_resp(result, RESP_OKAY, "TX capture read while idle");
      axi.read(18'h30000 + 4 * rng.range(0, 4095), result);
      expect_resp(result, RESP_OKAY, "feedback capture read while idle");
      axi.write(18'h30000 + 4 * rng.range(0, 4095), 32'h0, 4'hf, result);
      expect_resp(result, RESP_SLVERR, "write to the feedback capture");
    end

    // regions of absent taps, with known words in the first and last word of every tap
    for (int k = 0; k < NUM_TAPS; k++) begin
      table_write(tap_address(k, 0, 0), 32'h5a00_0000 | 32'(k));
      table_write(tap_address(k, 3, 255), 32'h5a00_ff00 | 32'(k));
    end
    for (int k = NUM_TAPS; k < TAP_REGIONS; k++)
      for (int n = 0; n < 2; n++) begin
        addr = tap_address(k, 3 * n, 255 * n);
        axi.write(addr, 32'ha5ff_0000 | 32'(16 * k + n), 4'hf, result);
        expect_resp(result, RESP_DECERR, $sformatf("write to absent tap %0d at %h", k, addr));
        axi.read(addr, result);
        expect_resp(result, RESP_DECERR, $sformatf("read of absent tap %0d at %h", k, addr));
        if (result.data !== 32'h0)
          fail($sformatf("read of absent tap %0d at %h gives data %h", k, addr, result.data));
      end
    for (int k = 0; k < NUM_TAPS; k++) begin
      table_read_check(tap_address(k, 0, 0));
      table_read_check(tap_address(k, 3, 255));
    end

    check_registers();
    for (int k = 0; k < NUM_TAPS; k++)
      table_read_check(tap_address(k, 3, 7 + k));

    // random traffic, at every alignment of the responses to clk
    axi.ready_delay_max = 3;
    for (int n = 0; n < 150; n++) begin
      step(rng.range(0, 3));
      case (rng.range(0, 3))
        0: reg_read_check(REG_RAIL_UP, model.rail_up);
        1: begin
          addr = random_tap_address(16);
          value = rng.word();
          table_write(addr, value, 4'(rng.range(0, 15)));
        end
        2: begin
          addr = 18'(rng.range(0, NUM_TAPS - 1));
          table_read_check(tap_address(int'(addr), 3, 7 + rng.range(0, 3)));
        end
        default: begin
          value = rng.word();
          reg_write(REG_FB_DELAY, value, 4'(rng.range(0, 15)));
        end
      endcase
    end
    check_registers();
  endtask

  // configuration writes with a sample in every slot

  task automatic traffic_write(logic [17:0] addr, logic [31:0] data, logic [3:0] strb, change_t change);
    axi_result_t result;
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_count++;
    write_change[write_count] = change;
    write_state = WRITE_OFFERED;
    axi.write(addr, data, strb, result);
    expect_resp(result, RESP_OKAY, $sformatf("write %h to register %h in traffic", data, addr));
    if (write_state != WRITE_IDLE) begin
      fail($sformatf("write to register %h in traffic: accept or bvalid not seen", addr));
      write_state = WRITE_IDLE;
    end
  endtask

  // thresholds at and next to the palette's bins, mostly ordered, so that the rails follow the bands
  function int palette_threshold();
    int band;
    int bin;
    band = rng.range(0, 3);
    bin = band_bins[band][rng.range(0, band_bins[band].size() - 1)];
    return bin + rng.range(-1, 1);
  endfunction

  function logic [31:0] traffic_thresholds();
    int value[3];
    int swap;
    foreach (value[r])
      value[r] = palette_threshold();
    if (rng.chance(80))
      for (int pass = 0; pass < 2; pass++)
        for (int r = 0; r < 2; r++)
          if (value[r] > value[r + 1]) begin
            swap = value[r];
            value[r] = value[r + 1];
            value[r + 1] = swap;
          end
    return {rng.chance(20) ? 8'(rng.word()) : 8'h0, 8'(value[2]), 8'(value[1]), 8'(value[0])};
  endfunction

  // aim a write at the last sample of a frame, or at the end of the wait after a swap, some slots ahead
  task automatic wait_frame_end(int ahead);
    while (model.frame_len_now - model.frame_pos != ahead) begin
      keep_queued(300);
      step();
    end
  endtask

  task automatic wait_swap_wait_end(int ahead);
    if (model.armed)
      while (model.armed) begin
        keep_queued(300);
        step();
      end
    while (slot_now() < model.last_swap_slot + SWAP_WAIT_END - ahead) begin
      keep_queued(300);
      step();
    end
  endtask

  // Thresholds on both sides of the window peak of the decisions that the write can reach, so that a decision
  // taken with part of the old set and part of the new one can give a rail that neither set gives.
  function logic [31:0] thresholds_near_peak();
    logic [31:0] value;
    int peak;
    int level;
    peak = model.window_peak(slot_now() - 26);
    value = 0;
    for (int r = 0; r < 3; r++) begin
      if (rng.chance(50))
        level = peak - 1 - rng.range(0, 20);
      else
        level = peak + rng.range(0, 20);
      value[8*r +: 8] = 8'(level < 0 ? 0 : level > 255 ? 255 : level);
    end
    return value;
  endfunction

  task automatic run_traffic();
    string names[6] = '{"RAIL_UP", "RAIL_DOWN", "LEAD", "MIN_DWELL", "FRAME_LEN", "SWAP"};
    int written[6];
    int pinned[6];
    int choice;
    logic [17:0] addr;
    logic [31:0] value;
    logic [3:0] strb;
    change_t change;
    int waited;
    longint changes_before;
    longint swaps_before;

    power_up();
    frames_matter = 1;
    quiet_write(REG_RAIL_CFG, 32'h0000_0308);

    // bank B in use, then bank A loaded, so that every later swap changes the gains
    load_in_traffic(GAINS_NORMAL);
    arm_swap();
    while (model.swaps < 1) begin
      keep_queued(200);
      step();
    end
    step(60);

    // short frames from sample 16384 on, since a new length waits for the end of the current frame
    reg_write(REG_FRAME_LEN, 40);
    load_at_full_rate(GAINS_NORMAL);
    while (model.frame_len_now != 40) begin
      keep_queued(200);
      step();
    end

    tracking = 1;
    candidates.delete();
    candidates.push_back(model);
    changes_before = rail_changes;
    swaps_before = model.swaps;
    for (int n = 0; n < 1200; n++) begin
      keep_queued(300);
      step(rng.range(0, 5));

      // Candidates that differ only in frame position stay apart until a swap shows the boundary, so arm one
      // when they do not thin out.
      waited = 0;
      while (candidates.size() > 4) begin
        keep_queued(300);
        step();
        if (++waited % 300 == 0)
          traffic_write(REG_SWAP, 32'h1, 4'h1, CHANGE_SWAP);
      end

      choice = rng.range(0, 99);
      strb = rng.chance(80) ? 4'hf : 4'(rng.range(1, 15));
      if (choice < 25) begin
        addr = REG_RAIL_UP;
        value = rng.chance(50) ? traffic_thresholds() : thresholds_near_peak();
        change = CHANGE_UP;
      end else if (choice < 50) begin
        addr = REG_RAIL_DOWN;
        value = rng.chance(50) ? traffic_thresholds() : thresholds_near_peak();
        change = CHANGE_DOWN;
      end else if (choice < 75) begin
        addr = REG_RAIL_CFG;
        value = rng.chance(20) ? rng.word() : 32'h0;
        value[15:8] = rng.chance(10) ? 8'(rng.range(13, 40)) : 8'(rng.range(0, 12));
        value[3:0] = rng.chance(50) ? model.rail_cfg[3:0] : 4'(rng.range(0, 15));
        change = model.lead_of(merge_strobes(model.rail_cfg, value, strb)) != model.lead() ? CHANGE_LEAD : CHANGE_DWELL;
      end else if (choice < 87) begin
        addr = REG_FRAME_LEN;
        value = rng.chance(20) ? rng.word() : 32'h0;
        value[23:0] = 24'(rng.range(9, 80));
        change = CHANGE_FRAME;
        if (rng.chance(50))
          wait_frame_end(rng.range(1, 8));
      end else begin
        addr = REG_SWAP;
        value = 32'h1;
        strb = 4'h1;
        change = CHANGE_SWAP;
        choice = rng.range(0, 9);
        if (choice < 4)
          wait_frame_end(rng.range(1, 8));
        else if (choice < 7)
          wait_swap_wait_end(rng.range(1, 8));
      end
      traffic_write(addr, value, strb, change);
      if (n % 16 == 15 && addr != REG_SWAP)
        reg_read_check(addr, model.read_register(addr));
    end
    keep_queued(100);
    drain();

    foreach (written[k]) begin
      written[k] = 0;
      pinned[k] = 0;
    end
    foreach (write_change[id]) begin
      written[write_change[id]]++;
      if (write_pinned.exists(id))
        pinned[write_change[id]]++;
    end
    foreach (names[k])
      $display("%s: %0d writes in traffic, %0d pinned to one cycle by the outputs", names[k], written[k], pinned[k]);
    foreach (write_spans[span])
      $display("%0d writes with %0d cycles between accept and bvalid in which they may take effect",
               write_spans[span], span);
    $display("%0d rail_cmd changes and %0d swaps during the writes, at most %0d candidates", rail_changes - changes_before,
             model.swaps - swaps_before, most_candidates);
    $display("%0d FRAME_LEN and %0d SWAP writes with a frame start between accept and bvalid, %0d SWAP writes in the wait after a swap",
             frame_len_crossings, swap_crossings, arms_in_wait);
    foreach (names[k])
      if (pinned[k] < 5)
        stimulus_error($sformatf("too few %s writes pinned by the outputs", names[k]));
    if (frame_len_crossings < 10 || swap_crossings < 10 || arms_in_wait < 10 || rail_changes - changes_before < 500)
      stimulus_error("too few frame starts, SWAP writes in a wait or rail changes during the writes");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lead=%d", lead_setting));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    model = new();
    rng = new(seed);
    table_rng = new(seed + 1000);
    port_rng = new(seed + 2000);
    axi.seed(seed + 3000);
    build_palette();
    $display("run %s, seed %0d", test, seed);

    case (test)
      "workload":   run_workload();
      "chain":      run_chain();
      "capture":    run_capture();
      "rails":      run_rails();
      "saturation": run_saturation();
      "swap":       run_swap();
      "resets":     run_resets();
      "regs":       run_regs();
      "traffic":    run_traffic();
      default:      fail({"unknown test ", test});
    endcase

    step(60);
    $display("%0d samples checked at the DAC port (sum %h), %0d rail_cmd changes, %0d AXI transfers, %0d cycles",
             checked_samples, output_sum, rail_changes, axi.transfers, cycle);
    if (errors + axi.errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors + axi.errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule
