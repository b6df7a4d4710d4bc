module dpd_regs #(
  parameter int unsigned NUM_TAPS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  output logic                    core_reset,

  // from dpd_axi
  input  logic                    port_reset_late,
  input  logic                    axi_reset_active,
  input  logic                    req_toggle,
  input  logic                    req_write,
  input  logic                    req_register,
  input  logic                    req_transient,
  input  logic [NUM_TAPS-1:0]     req_tap,
  input  logic                    req_capture,
  input  logic [2:0]              req_index,
  input  logic [10:0]             req_entry,
  input  logic                    req_half,
  input  logic                    req_msb,
  input  logic                    req_feedback,
  input  logic [31:0]             req_wdata,
  input  logic [3:0]              req_wstrb,
  output logic                    req_seen,
  output logic                    rsp_toggle,
  output logic [31:0]             rsp_rdata,
  output logic [1:0]              rsp_resp,

  // bank and tables-in-use bits of the slot in the cfr input register (cycle 0),
  // combinational from in_valid and state registers
  input  logic                    in_valid,
  output logic                    slot_bank,
  output logic                    slot_tables_on,

  output logic [3:0]              cfg_lead,
  output logic [7:0]              cfg_min_dwell,
  output logic [23:0]             cfg_up,
  output logic [23:0]             cfg_down,

  // table port, shadow banks only
  output logic                    tbl_ce,
  output logic                    tbl_we,
  output logic [7:0]              tbl_addr,
  output logic [63:0]             tbl_wdata,
  output logic [NUM_TAPS-1:0]     tbl_tap_sel,
  output logic                    tbl_transient_sel,
  output logic                    tbl_msb,
  output logic                    tbl_bank,
  input  logic [NUM_TAPS*64-1:0]  tap_fw_rdata,
  input  logic [63:0]             transient_fw_rdata,

  // capture port
  output logic                    cap_start,
  output logic [11:0]             cap_fb_delay,
  output logic                    cap_rd_ce,
  output logic                    cap_rd_fb,
  output logic [10:0]             cap_rd_addr,
  input  logic                    cap_busy,
  input  logic                    cap_done,
  input  logic [38:0]             cap_rdata
);

  logic [11:0] cfg_fb_delay;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h4450_0100 + 32'(NUM_TAPS);

  // The window closes at the edge after this count, so that a held table access
  // starts at cycle 39 of the first sample of the new frame, after the transient
  // tables have flipped at 38.
  localparam logic [5:0] WINDOW_LAST = 6'd36;

  logic        active_bank;
  logic        tables_on;
  logic        swap_armed;
  logic        swap_window;
  logic [5:0]  window_count;
  logic        swap_now;

  logic [23:0] frame_length;
  logic [23:0] frame_remaining;
  logic        frame_boundary;
  logic        frame_start;

  logic        request_new;
  logic        take;
  logic        request_valid;
  logic        request_write;
  logic        request_register;
  logic        request_transient;
  logic [NUM_TAPS-1:0] request_tap;
  logic        request_capture;
  logic [2:0]  request_index;
  logic [10:0] request_entry;
  logic        request_half;
  logic        request_msb;
  logic        request_feedback;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        perform;
  logic        is_table;

  logic        register_write;
  logic        command_bit;
  logic        swap_request;
  logic        capture_request;
  logic        write_rail_cfg;
  logic        write_rail_up;
  logic        write_rail_down;
  logic        write_frame_len;
  logic        write_fb_delay;
  logic        rail_cfg_clk;
  logic        rail_up_clk;
  logic        rail_down_clk;
  logic        frame_len_clk;
  logic        fb_delay_clk;

  logic        access_wait;
  logic        access_busy;
  logic [1:0]  access_step;
  logic        access_capture;
  logic        access_write;
  logic        access_half;
  logic        rsp_cancel;
  logic        take_table;
  logic        start_table;
  logic        start_capture;
  logic        start;
  logic        finish;
  logic        finish_raise;
  logic        write_issue;
  logic        immediate;
  logic        table_clk;

  logic [31:0] register_rdata;
  logic [31:0] immediate_rdata;
  logic [1:0]  immediate_resp;
  logic [63:0] table_read;
  logic [63:0] table_word;
  logic        word_clk;
  logic [63:0] merged_word;
  logic [31:0] table_half;
  logic [31:0] capture_half;

  // core reset
  always_ff @(posedge clk) begin
    core_reset <= ~rst_n & (core_reset | port_reset_late);
  end

  // request handshake
  assign request_new = req_toggle != req_seen;
  assign take = request_new & ~core_reset & ~axi_reset_active & ~request_valid & ~access_wait & ~access_busy;

  // While either side is in reset a request is absorbed, not taken. With both
  // in reset the pair clears, so that power-up leaves no X.
  always_ff @(posedge clk) begin
    if (core_reset & axi_reset_active) begin
      req_seen <= 1'b0;
    end else if (core_reset | axi_reset_active | take) begin
      req_seen <= req_toggle;
    end
  end

  // request registers
  // The payload from dpd_axi is copied at the edge that takes the request and
  // acted on one cycle later, so no path from axi_clk reaches the table port or
  // the configuration. A reset in that cycle drops the request unanswered.
  always_ff @(posedge clk) begin
    if (core_reset | axi_reset_active) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_write <= req_write;
      request_register <= req_register;
      request_transient <= req_transient;
      request_tap <= req_tap;
      request_capture <= req_capture;
      request_index <= req_index;
      request_entry <= req_entry;
      request_half <= req_half;
      request_msb <= req_msb;
      request_feedback <= req_feedback;
      request_wdata <= req_wdata;
      request_wstrb <= req_wstrb;
    end
  end

  assign perform = request_valid & ~core_reset & ~axi_reset_active;
  assign is_table = request_transient | (|request_tap);

  // register writes
  assign register_write = perform & request_write & request_register;
  assign command_bit = request_wstrb[0] & request_wdata[0];
  assign write_rail_cfg = register_write & (request_index == 3'd1);
  assign write_rail_up = register_write & (request_index == 3'd2);
  assign write_rail_down = register_write & (request_index == 3'd3);
  assign write_frame_len = register_write & (request_index == 3'd4);
  assign swap_request = register_write & (request_index == 3'd5) & command_bit;
  assign capture_request = register_write & (request_index == 3'd6) & command_bit;
  assign write_fb_delay = register_write & (request_index == 3'd7);

  // configuration registers
  dpd_clock_gate u_gate_rail_cfg (
    .clk       (clk),
    .enable    (core_reset | write_rail_cfg),
    .scan_en   (scan_en),
    .gated_clk (rail_cfg_clk)
  );

  always_ff @(posedge rail_cfg_clk) begin
    if (core_reset) begin
      cfg_lead <= 4'd8;
      cfg_min_dwell <= 8'h20;
    end else begin
      if (request_wstrb[0]) begin
        cfg_lead <= request_wdata[3:0];
      end
      if (request_wstrb[1]) begin
        cfg_min_dwell <= request_wdata[15:8];
      end
    end
  end

  dpd_clock_gate u_gate_rail_up (
    .clk       (clk),
    .enable    (core_reset | write_rail_up),
    .scan_en   (scan_en),
    .gated_clk (rail_up_clk)
  );

  always_ff @(posedge rail_up_clk) begin
    if (core_reset) begin
      cfg_up <= 24'hC0_9060;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (request_wstrb[b]) begin
          cfg_up[8*b +: 8] <= request_wdata[8*b +: 8];
        end
      end
    end
  end

  dpd_clock_gate u_gate_rail_down (
    .clk       (clk),
    .enable    (core_reset | write_rail_down),
    .scan_en   (scan_en),
    .gated_clk (rail_down_clk)
  );

  always_ff @(posedge rail_down_clk) begin
    if (core_reset) begin
      cfg_down <= 24'hB0_8050;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (request_wstrb[b]) begin
          cfg_down[8*b +: 8] <= request_wdata[8*b +: 8];
        end
      end
    end
  end

  dpd_clock_gate u_gate_frame_len (
    .clk       (clk),
    .enable    (core_reset | write_frame_len),
    .scan_en   (scan_en),
    .gated_clk (frame_len_clk)
  );

  always_ff @(posedge frame_len_clk) begin
    if (core_reset) begin
      frame_length <= 24'h00_2000;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (request_wstrb[b]) begin
          frame_length[8*b +: 8] <= request_wdata[8*b +: 8];
        end
      end
    end
  end

  dpd_clock_gate u_gate_fb_delay (
    .clk       (clk),
    .enable    (core_reset | write_fb_delay),
    .scan_en   (scan_en),
    .gated_clk (fb_delay_clk)
  );

  always_ff @(posedge fb_delay_clk) begin
    if (core_reset) begin
      cfg_fb_delay <= 12'd0;
    end else begin
      if (request_wstrb[0]) begin
        cfg_fb_delay[7:0] <= request_wdata[7:0];
      end
      if (request_wstrb[1]) begin
        cfg_fb_delay[11:8] <= request_wdata[11:8];
      end
    end
  end

  assign cap_fb_delay = cfg_fb_delay;

  // frame counter
  // frame_boundary is set when the next valid slot starts a frame. The frame
  // length is taken at that slot, so a new FRAME_LEN acts from the next frame.
  // A length of 0 wraps to 2^24 - 1 remaining samples, which makes it 2^24.
  assign frame_start = in_valid & frame_boundary;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      frame_remaining <= 24'd0;
      frame_boundary <= 1'b1;
    end else if (in_valid) begin
      if (frame_boundary) begin
        frame_remaining <= frame_length - 24'd1;
        frame_boundary <= frame_length == 24'd1;
      end else begin
        frame_remaining <= frame_remaining - 24'd1;
        frame_boundary <= frame_remaining == 24'd1;
      end
    end
  end

  // bank swap
  assign swap_now = swap_armed & frame_start;
  assign slot_bank = active_bank ^ swap_now;
  assign slot_tables_on = tables_on | swap_now;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_bank <= 1'b0;
      tables_on <= 1'b0;
      swap_armed <= 1'b0;
      swap_window <= 1'b0;
      window_count <= 6'd0;
    end else begin
      if (swap_now) begin
        active_bank <= ~active_bank;
        tables_on <= 1'b1;
        swap_armed <= 1'b0;
        swap_window <= 1'b1;
      end else if (swap_request & ~swap_window) begin
        swap_armed <= 1'b1;
      end

      if (swap_now) begin
        window_count <= 6'd0;
      end else if (swap_window) begin
        window_count <= window_count + 6'd1;
        if (window_count == WINDOW_LAST) begin
          swap_window <= 1'b0;
        end
      end
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cap_start <= 1'b0;
    end else begin
      cap_start <= capture_request;
    end
  end

  // table and capture access
  // A table access that arrives during the swap window waits for its end in
  // the request registers, which take no new request until it has finished.
  assign take_table = perform & is_table;
  assign start_table = (take_table & ~swap_window) | (access_wait & ~swap_window & ~axi_reset_active);
  assign start_capture = perform & request_capture & ~request_write & ~cap_busy;
  assign start = start_table | start_capture;
  assign finish = access_busy & (access_step == 2'd3);
  assign finish_raise = finish & ~rsp_cancel & ~axi_reset_active & ~core_reset;
  assign write_issue = finish & access_write & ~access_capture;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_wait <= 1'b0;
      access_busy <= 1'b0;
      access_step <= 2'd0;
      rsp_cancel <= 1'b0;
    end else begin
      if (take_table & swap_window) begin
        access_wait <= 1'b1;
      end else if (start | axi_reset_active) begin
        access_wait <= 1'b0;
      end

      if (start) begin
        access_busy <= 1'b1;
      end else if (finish) begin
        access_busy <= 1'b0;
      end

      if (start) begin
        access_step <= 2'd0;
      end else if (access_busy) begin
        access_step <= access_step + 2'd1;
      end

      // an access started before an axi_rst_n reset completes without a response
      if (start) begin
        rsp_cancel <= 1'b0;
      end else if (access_busy & axi_reset_active) begin
        rsp_cancel <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tbl_ce <= 1'b0;
      tbl_we <= 1'b0;
      cap_rd_ce <= 1'b0;
    end else begin
      tbl_ce <= start_table | write_issue;
      tbl_we <= write_issue;
      cap_rd_ce <= start_capture;
    end
  end

  // access address and write data
  dpd_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (core_reset | start | write_issue),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (core_reset) begin
      tbl_addr <= 8'd0;
      tbl_tap_sel <= '0;
      tbl_transient_sel <= 1'b0;
      tbl_msb <= 1'b0;
      tbl_bank <= 1'b0;
      cap_rd_fb <= 1'b0;
      cap_rd_addr <= 11'd0;
      access_capture <= 1'b0;
      access_write <= 1'b0;
      access_half <= 1'b0;
    end else if (start_table) begin
      tbl_addr <= request_entry[7:0];
      tbl_tap_sel <= request_tap;
      tbl_transient_sel <= request_transient;
      tbl_msb <= request_msb;
      tbl_bank <= ~active_bank;
      access_capture <= 1'b0;
      access_write <= request_write;
      access_half <= request_half;
    end else if (start_capture) begin
      cap_rd_fb <= request_feedback;
      cap_rd_addr <= request_entry;
      access_capture <= 1'b1;
      access_write <= 1'b0;
      access_half <= request_half;
    end
  end

  always_ff @(posedge table_clk) begin
    if (core_reset) begin
      tbl_wdata <= 64'd0;
    end else if (write_issue) begin
      tbl_wdata <= merged_word;
    end
  end

  // read-modify-write data
  // The word read from the tables is registered here before it is merged or
  // returned, because it comes from the macro output registers across the die.
  always_comb begin
    table_read = tbl_transient_sel ? transient_fw_rdata : 64'd0;
    for (int k = 0; k < NUM_TAPS; k++) begin
      if (tbl_tap_sel[k]) begin
        table_read = table_read | tap_fw_rdata[64*k +: 64];
      end
    end
  end

  // the word is used only at the finish of an access, so it loads once
  dpd_clock_gate u_gate_word (
    .clk       (clk),
    .enable    (access_busy & (access_step == 2'd2)),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    table_word <= table_read;
  end

  // each half takes its strobed bytes by constant selects; a select whose
  // base follows access_half is written by synthesis in a form that some
  // simulators misread
  always_comb begin
    merged_word = table_word;
    for (int b = 0; b < 4; b++) begin
      if (request_wstrb[b] & ~access_half) begin
        merged_word[8*b +: 8] = request_wdata[8*b +: 8];
      end
      if (request_wstrb[b] & access_half) begin
        merged_word[32 + 8*b +: 8] = request_wdata[8*b +: 8];
      end
    end
  end

  assign table_half = access_half ? table_word[63:32] : table_word[31:0];
  assign capture_half = access_half ? {25'd0, cap_rdata[38:32]} : cap_rdata[31:0];

  // register read
  always_comb begin
    case (request_index)
      3'd0:    register_rdata = ID_VALUE;
      3'd1:    register_rdata = {16'd0, cfg_min_dwell, 4'd0, cfg_lead};
      3'd2:    register_rdata = {8'd0, cfg_up};
      3'd3:    register_rdata = {8'd0, cfg_down};
      3'd4:    register_rdata = {8'd0, frame_length};
      3'd5:    register_rdata = {29'd0, tables_on, active_bank, swap_armed | swap_window};
      3'd6:    register_rdata = {30'd0, cap_done, cap_busy};
      default: register_rdata = {20'd0, cfg_fb_delay};
    endcase
  end

  // responses
  // Registers, errors and busy captures answer at the edge that acts on the
  // request. Table and capture reads answer four edges after they start.
  assign immediate = perform & ~is_table & ~start_capture;

  always_comb begin
    if (request_register) begin
      immediate_resp = RESP_OKAY;
      immediate_rdata = register_rdata;
    end else if (request_capture) begin
      immediate_resp = RESP_SLVERR;
      immediate_rdata = 32'd0;
    end else begin
      immediate_resp = RESP_DECERR;
      immediate_rdata = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset & axi_reset_active) begin
      rsp_toggle <= 1'b0;
    end else if (immediate | finish_raise) begin
      rsp_toggle <= ~rsp_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (immediate) begin
      rsp_resp <= immediate_resp;
      rsp_rdata <= immediate_rdata;
    end else if (finish_raise) begin
      rsp_resp <= RESP_OKAY;
      rsp_rdata <= access_capture ? capture_half : table_half;
    end
  end

endmodule
