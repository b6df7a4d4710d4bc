module dpd_lookahead (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [7:0]  env_bin,
  // bank and tables-in-use bits of the slot in the cfr input register
  input  logic        slot_bank,
  input  logic        slot_tables_on,

  input  logic [3:0]  cfg_lead,
  input  logic [7:0]  cfg_min_dwell,
  input  logic [23:0] cfg_up,
  input  logic [23:0] cfg_down,

  output logic        la_valid,
  output logic [15:0] la_i,
  output logic [15:0] la_q,
  output logic [7:0]  la_bin,
  output logic        la_bank,
  output logic        la_tables_on,

  output logic [1:0]  la_rail,
  output logic        la_rail_valid,

  output logic [1:0]  rail_cmd
);

  localparam int SAMPLE_CYCLE = 28;
  localparam int COMPARE_CYCLE = 29;
  localparam int WINDOW_SLOTS = 24;
  localparam int BIN_CYCLE = 4;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = WINDOW_SLOTS / GROUP_SIZE;
  localparam int MAX_LEAD = 12;
  localparam int MIN_LEAD = 4;
  localparam int RING_WORDS = SAMPLE_CYCLE - 1;

  logic        valid_line [1:COMPARE_CYCLE];
  logic        live_line [1:COMPARE_CYCLE];
  logic [RING_WORDS-1:0] ring_select;
  logic [RING_WORDS-1:0] ring_clk;
  wire  [32*RING_WORDS-1:0] ring_words;
  logic [31:0] ring_oldest;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        bank_line [1:SAMPLE_CYCLE];
  logic        tables_line [1:SAMPLE_CYCLE];
  logic [7:0]  bin_line [BIN_CYCLE+1:SAMPLE_CYCLE];

  logic [7:0]  window [WINDOW_SLOTS];
  logic [7:0]  group_max_next [GROUPS];
  logic [7:0]  group_max [GROUPS];
  logic [2:0]  above_up;

  logic [7:0]  up_threshold [3];
  logic [7:0]  down_threshold [1:3];
  logic [1:0]  target_next;
  logic [1:0]  target;
  logic [3:0]  below_down_next;
  logic [3:0]  below_down;

  logic [1:0]  rail;
  logic [1:0]  rail_next;
  logic [7:0]  dwell;
  logic [7:0]  dwell_next;
  logic        step_down;

  logic [3:0]  lead;
  logic [3:0]  history_tap;
  logic [1:0]  rail_history [1:MAX_LEAD-MIN_LEAD+1];
  logic [1:0]  rail_lead;

  // slot delay line
  // slots ahead of sample 0 are marked not live, which holds the rail loop
  // in its reset state (rail 3, dwell 0) until sample 0 reaches it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int cycle = 1; cycle <= COMPARE_CYCLE; cycle++) begin
        valid_line[cycle] <= 1'b0;
        live_line[cycle] <= 1'b0;
      end
    end else begin
      valid_line[1] <= in_valid;
      live_line[1] <= 1'b1;
      for (int cycle = 2; cycle <= COMPARE_CYCLE; cycle++) begin
        valid_line[cycle] <= valid_line[cycle-1];
        live_line[cycle] <= live_line[cycle-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int cycle = 1; cycle <= SAMPLE_CYCLE; cycle++) begin
        bank_line[cycle] <= 1'b0;
        tables_line[cycle] <= 1'b0;
      end
    end else begin
      bank_line[1] <= slot_bank;
      tables_line[1] <= slot_tables_on;
      for (int cycle = 2; cycle <= SAMPLE_CYCLE; cycle++) begin
        bank_line[cycle] <= bank_line[cycle-1];
        tables_line[cycle] <= tables_line[cycle-1];
      end
    end
  end

  // sample delay ring
  // The sample reaches the taps 28 edges after the cfr input register. Each
  // word of the ring has its own clock gate and loads once in 27 edges, and
  // the output register reads the oldest word before it is overwritten. The
  // word select is one-hot, so that only two of its bits change at an edge.
  // Each word is a register of its own rather than an array entry, so that
  // no tool reads the ring as a memory.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_select <= RING_WORDS'(1);
    end else begin
      ring_select <= {ring_select[RING_WORDS-2:0], ring_select[RING_WORDS-1]};
    end
  end

  for (genvar word = 0; word < RING_WORDS; word++) begin : g_ring
    dpd_clock_gate u_gate (
      .clk       (clk),
      .enable    (ring_select[word]),
      .scan_en   (scan_en),
      .gated_clk (ring_clk[word])
    );

    logic [31:0] value;

    always_ff @(posedge ring_clk[word]) begin
      value <= {in_q, in_i};
    end

    assign ring_words[32*word +: 32] = value;
  end

  always_comb begin
    ring_oldest = '0;
    for (int word = 0; word < RING_WORDS; word++) begin
      ring_oldest = ring_oldest | (ring_words[32*word +: 32] & {32{ring_select[word]}});
    end
  end

  always_ff @(posedge clk) begin
    {sample_q, sample_i} <= ring_oldest;
  end

  always_ff @(posedge clk) begin
    bin_line[BIN_CYCLE+1] <= env_bin;
    for (int cycle = BIN_CYCLE + 2; cycle <= SAMPLE_CYCLE; cycle++) begin
      bin_line[cycle] <= bin_line[cycle-1];
    end
  end

  assign la_valid = valid_line[SAMPLE_CYCLE];
  assign la_i = sample_i;
  assign la_q = sample_q;
  assign la_bin = bin_line[SAMPLE_CYCLE];
  assign la_bank = bank_line[SAMPLE_CYCLE];
  assign la_tables_on = tables_line[SAMPLE_CYCLE];

  // window of slots n to n+23 at cycle 27 of slot n
  always_comb begin
    window[WINDOW_SLOTS-1] = env_bin;
    for (int slot = 0; slot < WINDOW_SLOTS - 1; slot++) begin
      window[slot] = bin_line[SAMPLE_CYCLE-1-slot];
    end
  end

  // group maxima
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_max_next[group] = window[group*GROUP_SIZE];
      for (int slot = 1; slot < GROUP_SIZE; slot++) begin
        if (window[group*GROUP_SIZE+slot] > group_max_next[group])
          group_max_next[group] = window[group*GROUP_SIZE+slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    group_max <= group_max_next;
  end

  // threshold compares
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      up_threshold[r] = cfg_up[8*r +: 8];
      down_threshold[r+1] = cfg_down[8*r +: 8];
    end
  end

  // each threshold is compared with the six group maxima rather than the
  // window maximum, which puts the rail one cycle earlier and lets the
  // transient unit see the rails of seven following slots
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      above_up[r] = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        if (group_max[group] > up_threshold[r])
          above_up[r] = 1'b1;
      end
    end
    if (!above_up[0])
      target_next = 2'd0;
    else if (!above_up[1])
      target_next = 2'd1;
    else if (!above_up[2])
      target_next = 2'd2;
    else
      target_next = 2'd3;
    below_down_next[0] = 1'b0;
    for (int r = 1; r <= 3; r++) begin
      below_down_next[r] = 1'b1;
      for (int group = 0; group < GROUPS; group++) begin
        if (group_max[group] >= down_threshold[r])
          below_down_next[r] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    target <= target_next;
    below_down <= below_down_next;
  end

  // rail loop
  always_comb begin
    step_down = below_down[rail] & (dwell >= cfg_min_dwell);
    rail_next = rail;
    if (valid_line[COMPARE_CYCLE]) begin
      if (target > rail)
        rail_next = target;
      else if (step_down)
        rail_next = rail - 2'd1;
    end
    if (rail_next != rail)
      dwell_next = 8'd0;
    else if (dwell == 8'hff)
      dwell_next = dwell;
    else
      dwell_next = dwell + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (core_reset | ~live_line[COMPARE_CYCLE]) begin
      rail <= 2'd3;
      dwell <= 8'd0;
    end else begin
      rail <= rail_next;
      dwell <= dwell_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      la_rail_valid <= 1'b0;
    else
      la_rail_valid <= valid_line[COMPARE_CYCLE];
  end

  assign la_rail = rail;

  // rail command lead
  always_comb begin
    if (cfg_lead < 4'(MIN_LEAD))
      lead = 4'(MIN_LEAD);
    else if (cfg_lead > 4'(MAX_LEAD))
      lead = 4'(MAX_LEAD);
    else
      lead = cfg_lead;
    history_tap = 4'(MAX_LEAD) - lead;
    rail_lead = rail_history[1];
    for (int tap = 1; tap <= MAX_LEAD - MIN_LEAD; tap++) begin
      if (history_tap == 4'(tap))
        rail_lead = rail_history[tap+1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int tap = 1; tap <= MAX_LEAD - MIN_LEAD + 1; tap++) begin
        rail_history[tap] <= 2'd3;
      end
      rail_cmd <= 2'd3;
    end else begin
      rail_history[1] <= rail;
      for (int tap = 2; tap <= MAX_LEAD - MIN_LEAD + 1; tap++) begin
        rail_history[tap] <= rail_history[tap-1];
      end
      rail_cmd <= rail_lead;
    end
  end

endmodule
