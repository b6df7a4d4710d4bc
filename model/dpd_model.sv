package dpd_model_pkg;

  localparam int NUM_TAPS = 5;
  localparam int PORT_LATENCY = 45;
  localparam int WINDOW = 24;
  localparam int COMPARE_CYCLE = 28;
  localparam int LOOP_CYCLE = 29;
  localparam int SWAP_WAIT_END = 39;
  localparam int HISTORY = 2048;

  // register offsets
  localparam logic [17:0] REG_ID        = 18'h00;
  localparam logic [17:0] REG_RAIL_CFG  = 18'h04;
  localparam logic [17:0] REG_RAIL_UP   = 18'h08;
  localparam logic [17:0] REG_RAIL_DOWN = 18'h0C;
  localparam logic [17:0] REG_FRAME_LEN = 18'h10;
  localparam logic [17:0] REG_SWAP      = 18'h14;
  localparam logic [17:0] REG_CAPTURE   = 18'h18;
  localparam logic [17:0] REG_FB_DELAY  = 18'h1C;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef struct {
    bit          answered;
    logic [1:0]  resp;
    logic [31:0] data;
    longint      issue;
    longint      accept;
    longint      done;
  } axi_result_t;

  typedef enum int {
    REGION_REG,
    REGION_TRANSIENT,
    REGION_TAP,
    REGION_TX,
    REGION_FB,
    REGION_NONE
  } region_t;

  typedef struct {
    region_t region;
    int      index;
    int      tap;
    int      rail;
    int      bin;
    int      half;
  } decoded_t;

  function automatic decoded_t decode(logic [17:0] addr);
    decoded_t d;
    int a;
    a = int'({addr[17:2], 2'b00});
    d.region = REGION_NONE;
    d.index = 0;
    d.tap = 0;
    d.rail = 0;
    d.bin = 0;
    d.half = 0;
    if (a < 'h20) begin
      d.region = REGION_REG;
      d.index = a;
    end else if (a >= 'h8000 && a < 'h8800) begin
      d.region = REGION_TRANSIENT;
      d.index = (a - 'h8000) >> 3;
      d.half = (a >> 2) & 1;
    end else if (a >= 'h10000 && a < 'h10000 + 'h1000 * NUM_TAPS) begin
      d.region = REGION_TAP;
      d.tap = (a - 'h10000) >> 12;
      d.rail = (a >> 10) & 3;
      d.bin = (a >> 2) & 255;
    end else if (a >= 'h20000 && a < 'h24000) begin
      d.region = REGION_TX;
      d.index = (a - 'h20000) >> 3;
      d.half = (a >> 2) & 1;
    end else if (a >= 'h30000 && a < 'h34000) begin
      d.region = REGION_FB;
      d.index = (a - 'h30000) >> 3;
      d.half = (a >> 2) & 1;
    end
    return d;
  endfunction

  function automatic logic [17:0] tap_address(int tap, int rail, int bin);
    return 18'(32'h10000 + 32'h1000 * tap + 32'h400 * rail + 4 * bin);
  endfunction

  function automatic logic [17:0] transient_address(int index, int half);
    return 18'(32'h8000 + 8 * index + 4 * half);
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strb[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  function automatic int envelope_bin(logic [15:0] i, logic [15:0] q);
    longint power;
    int lead;
    power = longint'($signed(i)) * longint'($signed(i)) + longint'($signed(q)) * longint'($signed(q));
    if (power < 16)
      return int'(power);
    lead = 31;
    while (((power >> lead) & 1) == 0)
      lead--;
    return 8 * (lead - 2) + int'((power >> (lead - 3)) & 7);
  endfunction

  function automatic logic [15:0] saturate(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // xorshift64*, so that runs repeat in every simulator
  class dpd_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'(next64() % span));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class dpd_model;

    // registers as the core holds them
    logic [31:0] rail_cfg;
    logic [31:0] rail_up;
    logic [31:0] rail_down;
    logic [31:0] frame_len;
    logic [31:0] fb_delay;

    // tables, two banks each
    logic [31:0] tap_table[2][NUM_TAPS][4][256];
    bit          tap_known[2][NUM_TAPS][4][256];
    logic [31:0] transient_table[2][256][2];
    bit          transient_known[2][256][2];

    // a table word that one of two accesses may have changed, pending a readback
    bit          alt_active;
    int          alt_pick;
    region_t     alt_region;
    int          alt_bank;
    int          alt_tap;
    int          alt_rail;
    int          alt_bin;
    int          alt_index;
    int          alt_half;
    logic [31:0] alt_value;

    // bank and frame state at the input register
    bit     bank;
    bit     in_use;
    bit     armed;
    int     frame_pos;
    int     frame_len_now;
    longint frame_starts;
    longint swaps;
    longint last_swap_slot;
    longint last_frame_start;

    // rail loop
    int rail_now;
    int dwell;

    // transient tracking
    int prev_rail;
    bit window_open;
    int window_index;
    int window_from;
    int window_to;

    // tap delay line, newest first
    logic [15:0] line_i[NUM_TAPS];
    logic [15:0] line_q[NUM_TAPS];
    int          line_bin[NUM_TAPS];

    // slot history, by slot number modulo HISTORY
    longint      slots;
    longint      samples;
    longint      decided;
    bit          h_valid[HISTORY];
    logic [15:0] h_i[HISTORY];
    logic [15:0] h_q[HISTORY];
    int          h_bin[HISTORY];
    bit          h_bank[HISTORY];
    bit          h_use[HISTORY];
    longint      h_sample[HISTORY];
    logic [15:0] h_tap_i[HISTORY][NUM_TAPS];
    logic [15:0] h_tap_q[HISTORY][NUM_TAPS];
    int          h_tap_bin[HISTORY][NUM_TAPS];
    int          h_rail[HISTORY];
    int          h_gap[HISTORY];
    bit          h_switch[HISTORY];
    bit          h_window[HISTORY];
    int          h_address[HISTORY];

    // configuration in effect in the cycle that each slot enters
    logic [31:0] h_rail_cfg[HISTORY];
    logic [31:0] h_rail_up[HISTORY];
    logic [31:0] h_rail_down[HISTORY];

    // register writes applied in traffic, the cycle of the last, and of the last few by write number
    int          writes_applied;
    longint      write_cycle;
    longint      write_cycles[32];

    // switch statistics for coverage of the stimulus
    int          pair_seen[4][4];
    int          pair_gap_seen[4][4][16];
    int          empty_run;
    int          gap_before;

    function new();
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < NUM_TAPS; k++)
          for (int r = 0; r < 4; r++)
            for (int n = 0; n < 256; n++) begin
              tap_table[b][k][r][n] = 'x;
              tap_known[b][k][r][n] = 0;
            end
        for (int a = 0; a < 256; a++)
          for (int h = 0; h < 2; h++) begin
            transient_table[b][a][h] = 'x;
            transient_known[b][a][h] = 0;
          end
      end
      alt_active = 0;
      writes_applied = 0;
      write_cycle = -1;
      foreach (write_cycles[k])
        write_cycles[k] = -1;
      core_reset();
    endfunction

    // core reset: memories keep their contents
    function void core_reset();
      rail_cfg = 32'h0000_2008;
      rail_up = 32'h00C0_9060;
      rail_down = 32'h00B0_8050;
      frame_len = 32'h0000_2000;
      fb_delay = 0;
      bank = 0;
      in_use = 0;
      armed = 0;
      frame_pos = 0;
      frame_len_now = 'h2000;
      frame_starts = 0;
      swaps = 0;
      last_swap_slot = -1000;
      last_frame_start = -1000;
      rail_now = 3;
      dwell = 0;
      prev_rail = 3;
      window_open = 0;
      window_index = 0;
      window_from = 3;
      window_to = 3;
      for (int k = 0; k < NUM_TAPS; k++) begin
        line_i[k] = 0;
        line_q[k] = 0;
        line_bin[k] = 0;
      end
      slots = 0;
      samples = 0;
      decided = 0;
      empty_run = 0;
      gap_before = 0;
    endfunction

    function void clear_coverage();
      for (int f = 0; f < 4; f++)
        for (int t = 0; t < 4; t++) begin
          pair_seen[f][t] = 0;
          for (int g = 0; g < 16; g++)
            pair_gap_seen[f][t][g] = 0;
        end
    endfunction

    // configuration fields
    function int lead_of(logic [31:0] cfg);
      int value;
      value = int'(cfg[3:0]);
      if (value < 4)
        return 4;
      if (value > 12)
        return 12;
      return value;
    endfunction

    function int lead();
      return lead_of(rail_cfg);
    endfunction

    function int frame_length(logic [31:0] value);
      return value[23:0] == 0 ? (1 << 24) : int'(value[23:0]);
    endfunction

    // register file
    function logic [31:0] register_mask(logic [17:0] offset);
      case (offset)
        REG_RAIL_CFG:  return 32'h0000_FF0F;
        REG_RAIL_UP:   return 32'h00FF_FFFF;
        REG_RAIL_DOWN: return 32'h00FF_FFFF;
        REG_FRAME_LEN: return 32'h00FF_FFFF;
        REG_FB_DELAY:  return 32'h0000_0FFF;
        default:       return 32'h0;
      endcase
    endfunction

    function logic [31:0] read_register(logic [17:0] addr);
      logic [17:0] offset;
      offset = {addr[17:2], 2'b00};
      case (offset)
        REG_ID:        return 32'h4450_0100 | NUM_TAPS;
        REG_RAIL_CFG:  return rail_cfg;
        REG_RAIL_UP:   return rail_up;
        REG_RAIL_DOWN: return rail_down;
        REG_FRAME_LEN: return frame_len;
        REG_FB_DELAY:  return fb_delay;
        default:       return 32'h0;
      endcase
    endfunction

    // a performed register write; command registers are handled by the caller
    function void write_register(logic [17:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [31:0] value;
      logic [17:0] offset;
      offset = {addr[17:2], 2'b00};
      value = merge_strobes(read_register(offset), data, strb) & register_mask(offset);
      case (offset)
        REG_RAIL_CFG:  rail_cfg = value;
        REG_RAIL_UP:   rail_up = value;
        REG_RAIL_DOWN: rail_down = value;
        REG_FRAME_LEN: frame_len = value;
        REG_FB_DELAY:  fb_delay = value;
        REG_SWAP:      if (strb[0] && data[0] && !swap_armed()) armed = 1;
        default:       ;
      endcase
    endfunction

    // true when both give the same outputs from here on, judged by the state, the configuration and the slots
    // still in the pipeline. The tables are not compared, because no table is written while candidates are kept.
    function bit same_course(dpd_model other);
      int slot;
      if (rail_cfg != other.rail_cfg || rail_up != other.rail_up || rail_down != other.rail_down ||
          frame_len != other.frame_len || fb_delay != other.fb_delay || writes_applied != other.writes_applied)
        return 0;
      if (bank != other.bank || in_use != other.in_use || armed != other.armed || frame_pos != other.frame_pos ||
          frame_len_now != other.frame_len_now || frame_starts != other.frame_starts || swaps != other.swaps ||
          last_swap_slot != other.last_swap_slot || last_frame_start != other.last_frame_start)
        return 0;
      if (rail_now != other.rail_now || dwell != other.dwell || prev_rail != other.prev_rail ||
          window_open != other.window_open || window_index != other.window_index ||
          window_from != other.window_from || window_to != other.window_to)
        return 0;
      if (slots != other.slots || alt_active || other.alt_active)
        return 0;

      // decided slots not yet seen at the ports
      for (longint s = slots - PORT_LATENCY - 2; s < slots - LOOP_CYCLE; s++) begin
        if (s < 0)
          continue;
        slot = int'(s % HISTORY);
        if (h_rail[slot] != other.h_rail[slot] || h_switch[slot] != other.h_switch[slot] ||
            h_window[slot] != other.h_window[slot] || h_address[slot] != other.h_address[slot])
          return 0;
      end
      for (longint s = slots - PORT_LATENCY - 2; s < slots; s++) begin
        if (s < 0)
          continue;
        slot = int'(s % HISTORY);
        if (h_bank[slot] != other.h_bank[slot] || h_use[slot] != other.h_use[slot])
          return 0;
      end

      // configuration that decisions and rail_cmd still read
      for (longint s = slots - 2; s < slots; s++) begin
        if (s < 0)
          continue;
        slot = int'(s % HISTORY);
        if (h_rail_cfg[slot] != other.h_rail_cfg[slot] || h_rail_up[slot] != other.h_rail_up[slot] ||
            h_rail_down[slot] != other.h_rail_down[slot])
          return 0;
      end
      return 1;
    endfunction

    // A swap stays armed until cycle 39 of the sample that starts its frame, and a SWAP write that the core
    // performs before then has no effect. A write takes effect in the cycle of slot number slots.
    function bit swap_armed();
      return armed || slots <= last_swap_slot + SWAP_WAIT_END;
    endfunction

    // a write performed on the edge that ends the wait, which may or may not arm another swap
    function bit swap_wait_ends();
      return !armed && slots == last_swap_slot + SWAP_WAIT_END;
    endfunction

    // a register write in traffic, taking effect in the cycle of slot number slots
    function void apply_write(int number, logic [17:0] addr, logic [31:0] data, logic [3:0] strb);
      write_register(addr, data, strb);
      writes_applied = number;
      write_cycle = slots;
      write_cycles[number % 32] = slots;
    endfunction

    // the one recent write that this and the other took effect at different cycles, or 0
    function int differing_write(dpd_model other);
      int found;
      found = 0;
      if (writes_applied != other.writes_applied)
        return 0;
      for (int number = writes_applied; number > 0 && number > writes_applied - 32; number--)
        if (write_cycles[number % 32] != other.write_cycles[number % 32]) begin
          if (found != 0)
            return 0;
          found = number;
        end
      return found;
    endfunction

    function logic [31:0] swap_status();
      return {29'b0, in_use, bank, swap_armed()};
    endfunction

    // table words
    function bit table_known(bit which, decoded_t d);
      if (d.region == REGION_TAP)
        return tap_known[which][d.tap][d.rail][d.bin];
      return transient_known[which][d.index][d.half];
    endfunction

    function logic [31:0] table_word(bit which, decoded_t d);
      if (d.region == REGION_TAP)
        return tap_table[which][d.tap][d.rail][d.bin];
      return transient_table[which][d.index][d.half];
    endfunction

    function void set_table_word(bit which, decoded_t d, logic [31:0] value);
      if (d.region == REGION_TAP) begin
        tap_table[which][d.tap][d.rail][d.bin] = value;
        tap_known[which][d.tap][d.rail][d.bin] = 1;
      end else begin
        transient_table[which][d.index][d.half] = value;
        transient_known[which][d.index][d.half] = 1;
      end
    endfunction

    function void forget_table_word(bit which, decoded_t d);
      if (d.region == REGION_TAP)
        tap_known[which][d.tap][d.rail][d.bin] = 0;
      else
        transient_known[which][d.index][d.half] = 0;
    endfunction

    function void write_table(bit which, decoded_t d, logic [31:0] data, logic [3:0] strb);
      set_table_word(which, d, merge_strobes(table_word(which, d), data, strb));
    endfunction

    // the word of the active bank in use by the datapath may have two values
    function void start_alternative(bit which, decoded_t d, logic [31:0] value);
      alt_active = 1;
      alt_pick = -1;
      alt_region = d.region;
      alt_bank = which;
      alt_tap = d.tap;
      alt_rail = d.rail;
      alt_bin = d.bin;
      alt_index = d.index;
      alt_half = d.half;
      alt_value = value;
    endfunction

    function void end_alternative(int pick);
      decoded_t d;
      if (pick == 1) begin
        d.region = alt_region;
        d.tap = alt_tap;
        d.rail = alt_rail;
        d.bin = alt_bin;
        d.index = alt_index;
        d.half = alt_half;
        set_table_word(alt_bank, d, alt_value);
      end
      alt_active = 0;
    endfunction

    function bit tap_gain(int which, int tap, int rail, int bin, int pick, output logic [31:0] gain);
      if (pick == 1 && alt_active && alt_region == REGION_TAP && alt_bank == which && alt_tap == tap &&
          alt_rail == rail && alt_bin == bin) begin
        gain = alt_value;
        return 1;
      end
      gain = tap_table[which][tap][rail][bin];
      return tap_known[which][tap][rail][bin];
    endfunction

    function bit transient_word(int which, int address, int half, int pick, output logic [31:0] word);
      if (pick == 1 && alt_active && alt_region == REGION_TRANSIENT && alt_bank == which &&
          alt_index == address && alt_half == half) begin
        word = alt_value;
        return 1;
      end
      word = transient_table[which][address][half];
      return transient_known[which][address][half];
    endfunction

    // one slot at the CFR input register
    function void push(bit valid, logic [15:0] i, logic [15:0] q);
      int slot;
      slot = int'(slots % HISTORY);

      if (valid) begin
        if (frame_pos == 0) begin
          frame_len_now = frame_length(frame_len);
          frame_starts++;
          last_frame_start = slots;
          if (armed) begin
            bank = !bank;
            in_use = 1;
            armed = 0;
            swaps++;
            last_swap_slot = slots;
          end
        end
        frame_pos++;
        if (frame_pos >= frame_len_now) begin
          frame_pos = 0;
        end
        for (int k = NUM_TAPS - 1; k > 0; k--) begin
          line_i[k] = line_i[k-1];
          line_q[k] = line_q[k-1];
          line_bin[k] = line_bin[k-1];
        end
        line_i[0] = i;
        line_q[0] = q;
        line_bin[0] = envelope_bin(i, q);
      end

      h_valid[slot] = valid;
      h_i[slot] = valid ? i : 16'h0;
      h_q[slot] = valid ? q : 16'h0;
      h_bin[slot] = valid ? envelope_bin(i, q) : 0;
      h_bank[slot] = bank;
      h_use[slot] = in_use;
      h_sample[slot] = valid ? samples : -1;
      h_gap[slot] = empty_run;
      h_rail_cfg[slot] = rail_cfg;
      h_rail_up[slot] = rail_up;
      h_rail_down[slot] = rail_down;
      for (int k = 0; k < NUM_TAPS; k++) begin
        h_tap_i[slot][k] = line_i[k];
        h_tap_q[slot][k] = line_q[k];
        h_tap_bin[slot][k] = line_bin[k];
      end
      if (valid) begin
        samples++;
        empty_run = 0;
      end else begin
        empty_run++;
      end
      slots++;

      if (slots > LOOP_CYCLE)
        decide(slots - LOOP_CYCLE - 1);
    endfunction

    // largest bin in the window of slot m, once slot m+23 is in
    function int window_peak(longint m);
      int peak;
      peak = 0;
      for (longint s = m; s < m + WINDOW; s++)
        if (h_bin[int'(s % HISTORY)] > peak)
          peak = h_bin[int'(s % HISTORY)];
      return peak;
    endfunction

    // rail of slot m, with the thresholds of its compare stage and MIN_DWELL of its loop cycle
    function void decide(longint m);
      int slot;
      int peak;
      int target;
      int rail;
      logic [31:0] up_now;
      logic [31:0] down_now;
      int dwell_min;
      slot = int'(m % HISTORY);
      up_now = h_rail_up[int'((m + COMPARE_CYCLE) % HISTORY)];
      down_now = h_rail_down[int'((m + COMPARE_CYCLE) % HISTORY)];
      dwell_min = int'(h_rail_cfg[int'((m + LOOP_CYCLE) % HISTORY)][15:8]);
      peak = window_peak(m);

      rail = rail_now;
      if (h_valid[slot]) begin
        target = 3;
        for (int r = 2; r >= 0; r--)
          if (peak <= int'(up_now[8*r +: 8]))
            target = r;
        if (target > rail_now)
          rail = target;
        else if (rail_now > 0 && peak < int'(down_now[8*(rail_now-1) +: 8]) && dwell >= dwell_min)
          rail = rail_now - 1;
      end
      if (rail != rail_now)
        dwell = 0;
      else if (dwell < 255)
        dwell++;
      rail_now = rail;
      h_rail[slot] = rail;

      h_switch[slot] = 0;
      if (h_valid[slot]) begin
        if (rail != prev_rail) begin
          h_switch[slot] = 1;
          window_open = 1;
          window_index = 0;
          window_from = prev_rail;
          window_to = rail;
          pair_seen[prev_rail][rail]++;
          pair_gap_seen[prev_rail][rail][h_gap[slot] > 15 ? 15 : h_gap[slot]]++;
        end else if (window_open) begin
          window_index++;
          if (window_index == 16)
            window_open = 0;
        end
        prev_rail = rail;
      end
      h_window[slot] = h_valid[slot] && window_open;
      h_address[slot] = window_from * 64 + window_to * 16 + window_index;
      decided = m + 1;
    endfunction

    function int rail_of(longint s);
      if (s < 0)
        return 3;
      return h_rail[int'(s % HISTORY)];
    endfunction

    function bit switch_of(longint s);
      return h_switch[int'(s % HISTORY)];
    endfunction

    function bit valid_of(longint s);
      if (s < 0)
        return 0;
      return h_valid[int'(s % HISTORY)];
    endfunction

    function longint sample_of(longint s);
      return h_sample[int'(s % HISTORY)];
    endfunction

    function bit bank_of(longint s);
      return h_bank[int'(s % HISTORY)];
    endfunction

    function bit use_of(longint s);
      return h_use[int'(s % HISTORY)];
    endfunction

    function bit window_of(longint s);
      return h_window[int'(s % HISTORY)];
    endfunction

    // LEAD for the rail_cmd seen when slot t is presented, which was loaded at the end of the cycle of slot t-2
    function int lead_seen(longint t);
      if (t < 2)
        return lead();
      return lead_of(h_rail_cfg[int'((t - 2) % HISTORY)]);
    endfunction

    // rail_cmd seen in the cycle when slot t is presented, counted from sample 0
    function int rail_command(longint t);
      return rail_of(t - PORT_LATENCY + lead_seen(t));
    endfunction

    // DAC port output of slot s; returns 0 when a table word it needs is unknown
    function bit expect_slot(longint s, int pick, output bit valid, output logic [15:0] out_i,
                             output logic [15:0] out_q);
      int slot;
      int rail;
      int which;
      bit known;
      logic [31:0] gain;
      logic [31:0] offset;
      longint sum_i;
      longint sum_q;
      longint acc_i;
      longint acc_q;
      longint x_i;
      longint x_q;
      longint g_i;
      longint g_q;

      valid = 0;
      out_i = 0;
      out_q = 0;
      if (s < 0)
        return 1;
      slot = int'(s % HISTORY);
      if (!h_valid[slot])
        return 1;
      valid = 1;
      known = 1;
      rail = h_rail[slot];
      which = h_bank[slot];

      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < NUM_TAPS; k++) begin
        x_i = longint'($signed(h_tap_i[slot][k]));
        x_q = longint'($signed(h_tap_q[slot][k]));
        if (h_use[slot]) begin
          known &= tap_gain(which, k, rail, h_tap_bin[slot][k], pick, gain);
        end else begin
          gain = (k == 0) ? 32'h0000_4000 : 32'h0;
        end
        g_i = longint'($signed(gain[15:0]));
        g_q = longint'($signed(gain[31:16]));
        sum_i += x_i * g_i - x_q * g_q;
        sum_q += x_i * g_q + x_q * g_i;
      end

      gain = 32'h0000_4000;
      offset = 0;
      if (h_use[slot] && h_window[slot]) begin
        known &= transient_word(which, h_address[slot], 0, pick, gain);
        known &= transient_word(which, h_address[slot], 1, pick, offset);
      end
      g_i = longint'($signed(gain[15:0]));
      g_q = longint'($signed(gain[31:16]));
      acc_i = sum_i * g_i - sum_q * g_q + (longint'($signed(offset[15:0])) <<< 28);
      acc_q = sum_i * g_q + sum_q * g_i + (longint'($signed(offset[31:16])) <<< 28);
      out_i = saturate((acc_i + (64'sd1 <<< 27)) >>> 28);
      out_q = saturate((acc_q + (64'sd1 <<< 27)) >>> 28);
      return known;
    endfunction

  endclass

endpackage
