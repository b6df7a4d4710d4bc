module dpd_transient (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,

  // rail loop output, slot at cycle 30
  input  logic [1:0]         la_rail,
  input  logic               la_rail_valid,

  // tap sum, slot at cycle 37
  input  logic               ps_valid,
  input  logic signed [35:0] ps_i,
  input  logic signed [35:0] ps_q,
  input  logic               ps_bank,
  input  logic               ps_tables_on,

  // firmware table port
  input  logic               tbl_ce,
  input  logic               tbl_we,
  input  logic [7:0]         tbl_addr,
  input  logic [63:0]        tbl_wdata,
  input  logic               tbl_transient_sel,
  input  logic               tbl_bank,

  // word read two edges after tbl_ce, taken from the macro output registers
  output logic [63:0]        transient_fw_rdata,

  // DAC port at cycle 44
  output logic               dac_valid,
  output logic [15:0]        dac_i,
  output logic [15:0]        dac_q,

  // to the capture at cycle 44
  output logic               out_valid,
  output logic [15:0]        out_i,
  output logic [15:0]        out_q,
  output logic [1:0]         out_rail,
  output logic               out_flag
);

  typedef struct packed {
    logic       valid;
    logic       flag;
    logic [1:0] rail;
  } slot_t;

  // the four real products of the complex multiply, by sum and gain part
  localparam int II = 0;
  localparam int QQ = 1;
  localparam int IQ = 2;
  localparam int QI = 3;

  // {valid, rail} of the slot at each cycle
  logic [2:0]         rail_line [31:37];

  logic               sample_valid;
  logic [1:0]         sample_rail;
  logic               rail_switch;
  logic               window_hit;
  logic [1:0]         window_from;
  logic [3:0]         window_index;
  logic [1:0]         last_rail;
  logic [1:0]         pair_from;
  logic [3:0]         next_index;
  logic               window_open;

  slot_t              slot [38:43];
  logic [7:0]         address;
  logic               bank_38;
  logic               bank_39;
  logic               correct_38;
  logic               correct_39;
  logic signed [35:0] sum_i_38;
  logic signed [35:0] sum_q_38;
  logic signed [35:0] sum_i_39;
  logic signed [35:0] sum_q_39;

  logic               fw_access;
  logic               ping_ce;
  logic               pong_ce;
  logic               ping_we;
  logic               pong_we;
  logic [7:0]         ping_addr;
  logic [7:0]         pong_addr;
  logic [63:0]        ping_rdata;
  logic [63:0]        pong_rdata;
  logic [31:0]        ping_offset;
  logic [31:0]        pong_offset;
  logic               ping_read;
  logic               pong_read;
  logic               ping_clk;
  logic               pong_clk;
  logic               fw_bank;

  // operands at cycle 40, one copy for each product
  logic signed [35:0] sum_40 [4];
  logic [15:0]        ping_gain [4];
  logic [15:0]        pong_gain [4];
  logic               use_ping [4];
  logic               use_pong [4];
  logic               offset_ping;
  logic               offset_pong;

  logic signed [15:0] gain [4];
  logic [31:0]        table_offset;
  logic signed [15:0] offset_i;
  logic signed [15:0] offset_q;
  logic signed [15:0] offset_i_41;
  logic signed [15:0] offset_q_41;

  // products at cycle 41 and totals at cycle 42 in carry-save form
  logic [52:0]        multiplier_sum [4];
  logic [52:0]        multiplier_carry [4];
  logic [52:0]        product_sum [4];
  logic [52:0]        product_carry [4];
  logic [52:0]        offset_term_i;
  logic [52:0]        offset_term_q;
  logic [105:0]       first_i;
  logic [105:0]       first_q;
  logic [105:0]       second_i;
  logic [105:0]       second_q;
  logic [105:0]       third_i;
  logic [105:0]       third_q;
  logic [52:0]        total_sum_i;
  logic [52:0]        total_carry_i;
  logic [52:0]        total_sum_q;
  logic [52:0]        total_carry_q;
  logic signed [52:0] total_i;
  logic signed [52:0] total_q;
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;
  logic [15:0]        result_i;
  logic [15:0]        result_q;

  // carry-save adder of three terms, carry in the upper half
  function automatic logic [105:0] compress(logic [52:0] a, logic [52:0] b, logic [52:0] c, logic carry_in);
    logic [51:0] majority;
    majority = (a[51:0] & b[51:0]) | (a[51:0] & c[51:0]) | (b[51:0] & c[51:0]);
    return {majority, carry_in, a ^ b ^ c};
  endfunction

  // rail history
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int c = 31; c <= 37; c++) begin
        rail_line[c] <= '0;
      end
    end else begin
      rail_line[31] <= {la_rail_valid, la_rail};
      for (int c = 32; c <= 37; c++) begin
        rail_line[c] <= rail_line[c-1];
      end
    end
  end

  // switch detection and window index
  assign sample_valid = rail_line[37][2];
  assign sample_rail = rail_line[37][1:0];
  assign rail_switch = sample_valid & (sample_rail != last_rail);
  assign window_hit = rail_switch | (sample_valid & window_open);
  assign window_from = rail_switch ? last_rail : pair_from;
  assign window_index = rail_switch ? 4'd0 : next_index;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_rail <= 2'd3;
      pair_from <= 2'd3;
      next_index <= 4'd0;
      window_open <= 1'b0;
    end else if (sample_valid) begin
      last_rail <= sample_rail;
      if (rail_switch) begin
        pair_from <= last_rail;
        next_index <= 4'd1;
        window_open <= 1'b1;
      end else if (window_open) begin
        next_index <= next_index + 4'd1;
        window_open <= (next_index != 4'd15);
      end
    end
  end

  // table address and slot bits
  always_ff @(posedge clk) begin
    address <= {window_from, sample_rail, window_index};
    sum_i_38 <= ps_i;
    sum_q_38 <= ps_q;
    sum_i_39 <= sum_i_38;
    sum_q_39 <= sum_q_38;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_38 <= 1'b0;
      bank_39 <= 1'b0;
      correct_38 <= 1'b0;
      correct_39 <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        use_ping[p] <= 1'b0;
        use_pong[p] <= 1'b0;
      end
      offset_ping <= 1'b0;
      offset_pong <= 1'b0;
      for (int c = 38; c <= 43; c++) begin
        slot[c] <= '0;
      end
    end else begin
      bank_38 <= ps_bank;
      bank_39 <= bank_38;
      correct_38 <= ps_tables_on & window_hit;
      correct_39 <= correct_38;
      for (int p = 0; p < 4; p++) begin
        use_ping[p] <= correct_39 & ~bank_39;
        use_pong[p] <= correct_39 & bank_39;
      end
      offset_ping <= correct_39 & ~bank_39;
      offset_pong <= correct_39 & bank_39;
      slot[38].valid <= ps_valid;
      slot[38].flag <= rail_switch;
      slot[38].rail <= sample_rail;
      for (int c = 39; c <= 43; c++) begin
        slot[c] <= slot[c-1];
      end
    end
  end

  // macro ports
  // The active table is read only for a sample that takes a correction. The
  // bank of the slot at 38 owns its table outright, and a firmware write to
  // that table is dropped.
  assign fw_access = tbl_ce & tbl_transient_sel;
  assign ping_ce = (correct_38 & ~bank_38) | (fw_access & ~tbl_bank);
  assign pong_ce = (correct_38 & bank_38) | (fw_access & tbl_bank);
  assign ping_we = bank_38 & tbl_we;
  assign pong_we = ~bank_38 & tbl_we;
  assign ping_addr = bank_38 ? tbl_addr : address;
  assign pong_addr = bank_38 ? address : tbl_addr;

  dpd_sram_256x64 u_ram_ping (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ping_ce),
    .we      (ping_we),
    .addr    (ping_addr),
    .wdata   (tbl_wdata),
    .rdata   (ping_rdata)
  );

  dpd_sram_256x64 u_ram_pong (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pong_ce),
    .we      (pong_we),
    .addr    (pong_addr),
    .wdata   (tbl_wdata),
    .rdata   (pong_rdata)
  );

  // macro output registers
  // Each of the four multipliers gets its own copy of its gain half, of the
  // tap sum and of the word select, so that the select and the multiplier fit
  // in one cycle. Synthesis must keep the copies.
  // A table's registers load only at the edge after its macro was clocked.
  // The macro holds its output otherwise, so they hold what they would load.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ping_read <= 1'b0;
      pong_read <= 1'b0;
    end else begin
      ping_read <= ping_ce;
      pong_read <= pong_ce;
    end
  end

  dpd_clock_gate u_gate_ping (
    .clk       (clk),
    .enable    (ping_read),
    .scan_en   (scan_en),
    .gated_clk (ping_clk)
  );

  dpd_clock_gate u_gate_pong (
    .clk       (clk),
    .enable    (pong_read),
    .scan_en   (scan_en),
    .gated_clk (pong_clk)
  );

  always_ff @(posedge ping_clk) begin
    ping_gain[II] <= ping_rdata[15:0];
    ping_gain[QI] <= ping_rdata[15:0];
    ping_gain[QQ] <= ping_rdata[31:16];
    ping_gain[IQ] <= ping_rdata[31:16];
    ping_offset <= ping_rdata[63:32];
  end

  always_ff @(posedge pong_clk) begin
    pong_gain[II] <= pong_rdata[15:0];
    pong_gain[QI] <= pong_rdata[15:0];
    pong_gain[QQ] <= pong_rdata[31:16];
    pong_gain[IQ] <= pong_rdata[31:16];
    pong_offset <= pong_rdata[63:32];
  end

  always_ff @(posedge clk) begin
    sum_40[II] <= sum_i_39;
    sum_40[IQ] <= sum_i_39;
    sum_40[QQ] <= sum_q_39;
    sum_40[QI] <= sum_q_39;
  end

  // firmware read select
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fw_bank <= 1'b0;
    end else if (fw_access) begin
      fw_bank <= tbl_bank;
    end
  end

  assign transient_fw_rdata = fw_bank ? {pong_offset, pong_gain[QQ], pong_gain[II]} : {ping_offset, ping_gain[QQ], ping_gain[II]};

  // gain and offset of the slot
  // Outside a window neither table is selected, and the I gain is one (0x4000)
  // and the Q gain zero.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      gain[p] = (ping_gain[p] & {16{use_ping[p]}}) | (pong_gain[p] & {16{use_pong[p]}});
    end
    gain[II][14] = gain[II][14] | ~(use_ping[II] | use_pong[II]);
    gain[QI][14] = gain[QI][14] | ~(use_ping[QI] | use_pong[QI]);
    table_offset = (ping_offset & {32{offset_ping}}) | (pong_offset & {32{offset_pong}});
    offset_i = table_offset[15:0];
    offset_q = table_offset[31:16];
  end

  // products
  // The multipliers stop at a sum and a carry. The only carry chain of the
  // multiply-add is the one at cycle 43.
  for (genvar p = 0; p < 4; p++) begin : g_product
    dpd_multiplier #(
      .A_WIDTH (36),
      .B_WIDTH (16),
      .WIDTH   (53)
    ) u_multiplier (
      .a     (sum_40[p]),
      .b     (gain[p]),
      .sum   (multiplier_sum[p]),
      .carry (multiplier_carry[p])
    );
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product_sum[p] <= multiplier_sum[p];
      product_carry[p] <= multiplier_carry[p];
    end
    offset_i_41 <= offset_i;
    offset_q_41 <= offset_q;
  end

  // complex combine, offset and rounding constant
  // The offset lands on bit 28 and up, so the rounding half (bit 27) is simply
  // appended below it and costs no adder input. qq is subtracted as its
  // inverted sum and carry plus two, with the two ones in the free low bits of
  // the carries.
  assign offset_term_i = 53'($signed({offset_i_41, 1'b1, 27'd0}));
  assign offset_term_q = 53'($signed({offset_q_41, 1'b1, 27'd0}));

  always_comb begin
    first_i = compress(product_sum[II], product_carry[II], ~product_sum[QQ], 1'b1);
    second_i = compress(first_i[52:0], first_i[105:53], ~product_carry[QQ], 1'b1);
    third_i = compress(second_i[52:0], second_i[105:53], offset_term_i, 1'b0);
    first_q = compress(product_sum[IQ], product_carry[IQ], product_sum[QI], 1'b0);
    second_q = compress(first_q[52:0], first_q[105:53], product_carry[QI], 1'b0);
    third_q = compress(second_q[52:0], second_q[105:53], offset_term_q, 1'b0);
  end

  always_ff @(posedge clk) begin
    total_sum_i <= third_i[52:0];
    total_carry_i <= third_i[105:53];
    total_sum_q <= third_q[52:0];
    total_carry_q <= third_q[105:53];
  end

  // rounding
  assign total_i = total_sum_i + total_carry_i;
  assign total_q = total_sum_q + total_carry_q;

  always_ff @(posedge clk) begin
    rounded_i <= 25'(total_i >>> 28);
    rounded_q <= 25'(total_q >>> 28);
  end

  // saturation
  always_comb begin
    if (rounded_i[24:15] != {10{rounded_i[24]}}) begin
      result_i = rounded_i[24] ? 16'h8000 : 16'h7FFF;
    end else begin
      result_i = rounded_i[15:0];
    end
    if (rounded_q[24:15] != {10{rounded_q[24]}}) begin
      result_q = rounded_q[24] ? 16'h8000 : 16'h7FFF;
    end else begin
      result_q = rounded_q[15:0];
    end
  end

  // DAC port registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dac_valid <= 1'b0;
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_valid <= slot[43].valid;
      dac_i <= slot[43].valid ? result_i : '0;
      dac_q <= slot[43].valid ? result_q : '0;
    end
  end

  // capture copy
  // Kept apart from the DAC port registers, so those drive the east pins only.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_flag <= 1'b0;
    end else begin
      out_valid <= slot[43].valid;
      out_flag <= slot[43].flag;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= slot[43].valid ? result_i : '0;
    out_q <= slot[43].valid ? result_q : '0;
    out_rail <= slot[43].rail;
  end

endmodule
