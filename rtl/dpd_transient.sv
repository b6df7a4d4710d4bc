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
  logic [3:0]         use_ping;
  logic [3:0]         use_pong;
  logic [3:0]         use_unity;
  logic signed [35:0] sum_i_38;
  logic signed [35:0] sum_q_38;
  logic signed [35:0] sum_i_39;
  logic signed [35:0] sum_q_39;
  logic signed [35:0] sum_i_40;
  logic signed [35:0] sum_q_40;

  logic               fw_access;
  logic               ping_ce;
  logic               pong_ce;
  logic               ping_we;
  logic               pong_we;
  logic [7:0]         ping_addr;
  logic [7:0]         pong_addr;
  logic [63:0]        ping_rdata;
  logic [63:0]        pong_rdata;
  logic [31:0]        ping_gain [4];
  logic [31:0]        pong_gain [4];
  logic [31:0]        ping_offset;
  logic [31:0]        pong_offset;
  logic               fw_bank;

  logic [31:0]        table_gain [4];
  logic [31:0]        table_offset;
  logic signed [15:0] gain_i [4];
  logic signed [15:0] gain_q [4];
  logic signed [15:0] offset_i;
  logic signed [15:0] offset_q;
  logic signed [15:0] offset_i_41;
  logic signed [15:0] offset_q_41;
  logic signed [15:0] offset_i_42;
  logic signed [15:0] offset_q_42;

  // partial products of the four 9-bit pieces of the tap sum, piece 3 signed
  logic signed [24:0] ii_part [4];
  logic signed [24:0] qq_part [4];
  logic signed [24:0] iq_part [4];
  logic signed [24:0] qi_part [4];
  logic signed [51:0] product_ii;
  logic signed [51:0] product_qq;
  logic signed [51:0] product_iq;
  logic signed [51:0] product_qi;
  logic signed [52:0] offset_term_i;
  logic signed [52:0] offset_term_q;
  logic signed [52:0] total_i;
  logic signed [52:0] total_q;
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;
  logic [15:0]        result_i;
  logic [15:0]        result_q;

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
    sum_i_40 <= sum_i_39;
    sum_q_40 <= sum_q_39;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_38 <= 1'b0;
      bank_39 <= 1'b0;
      correct_38 <= 1'b0;
      correct_39 <= 1'b0;
      use_ping <= '0;
      use_pong <= '0;
      use_unity <= '1;
      for (int c = 38; c <= 43; c++) begin
        slot[c] <= '0;
      end
    end else begin
      bank_38 <= ps_bank;
      bank_39 <= bank_38;
      correct_38 <= ps_tables_on & window_hit;
      correct_39 <= correct_38;
      use_ping <= {4{correct_39 & ~bank_39}};
      use_pong <= {4{correct_39 & bank_39}};
      use_unity <= {4{~correct_39}};
      slot[38].valid <= ps_valid;
      slot[38].flag <= rail_switch;
      slot[38].rail <= sample_rail;
      for (int c = 39; c <= 43; c++) begin
        slot[c] <= slot[c-1];
      end
    end
  end

  // macro ports
  // The bank of the slot at 38 owns its table outright. A firmware request for
  // that table is dropped rather than allowed to write an active table.
  assign fw_access = tbl_ce & tbl_transient_sel;
  assign ping_ce = ~bank_38 | (fw_access & ~tbl_bank);
  assign pong_ce = bank_38 | (fw_access & tbl_bank);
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
  // The gain half of each word is registered four times, once for each piece
  // of the tap sum, so that no gain bit has to fan out to all sixteen
  // multipliers after the word select. Synthesis must keep the copies.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      ping_gain[c] <= ping_rdata[31:0];
      pong_gain[c] <= pong_rdata[31:0];
    end
    ping_offset <= ping_rdata[63:32];
    pong_offset <= pong_rdata[63:32];
  end

  // firmware read select
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fw_bank <= 1'b0;
    end else if (fw_access) begin
      fw_bank <= tbl_bank;
    end
  end

  assign transient_fw_rdata = fw_bank ? {pong_offset, pong_gain[0]} : {ping_offset, ping_gain[0]};

  // gain and offset of the slot
  // The word select is decoded one cycle early into one-hot registers, so the
  // macro data meets a single and-or level on its way into the multipliers.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      table_gain[c] = (ping_gain[c] & {32{use_ping[c]}}) | (pong_gain[c] & {32{use_pong[c]}});
      gain_i[c] = table_gain[c][15:0] | {1'b0, use_unity[c], 14'd0};
      gain_q[c] = table_gain[c][31:16];
    end
    table_offset = (ping_offset & {32{use_ping[0]}}) | (pong_offset & {32{use_pong[0]}});
    offset_i = table_offset[15:0];
    offset_q = table_offset[31:16];
  end

  // partial products
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      ii_part[c] <= $signed({1'b0, sum_i_40[9*c +: 9]}) * gain_i[c];
      qq_part[c] <= $signed({1'b0, sum_q_40[9*c +: 9]}) * gain_q[c];
      iq_part[c] <= $signed({1'b0, sum_i_40[9*c +: 9]}) * gain_q[c];
      qi_part[c] <= $signed({1'b0, sum_q_40[9*c +: 9]}) * gain_i[c];
    end
    ii_part[3] <= $signed(sum_i_40[35:27]) * gain_i[3];
    qq_part[3] <= $signed(sum_q_40[35:27]) * gain_q[3];
    iq_part[3] <= $signed(sum_i_40[35:27]) * gain_q[3];
    qi_part[3] <= $signed(sum_q_40[35:27]) * gain_i[3];
    offset_i_41 <= offset_i;
    offset_q_41 <= offset_q;
  end

  // products
  always_ff @(posedge clk) begin
    product_ii <= (52'(ii_part[3]) <<< 27) + (52'(ii_part[2]) <<< 18) + (52'(ii_part[1]) <<< 9) + 52'(ii_part[0]);
    product_qq <= (52'(qq_part[3]) <<< 27) + (52'(qq_part[2]) <<< 18) + (52'(qq_part[1]) <<< 9) + 52'(qq_part[0]);
    product_iq <= (52'(iq_part[3]) <<< 27) + (52'(iq_part[2]) <<< 18) + (52'(iq_part[1]) <<< 9) + 52'(iq_part[0]);
    product_qi <= (52'(qi_part[3]) <<< 27) + (52'(qi_part[2]) <<< 18) + (52'(qi_part[1]) <<< 9) + 52'(qi_part[0]);
    offset_i_42 <= offset_i_41;
    offset_q_42 <= offset_q_41;
  end

  // complex combine, offset and rounding constant
  // The offset lands on bit 28 and up, so the rounding half (bit 27) is simply
  // appended below it and costs no adder input.
  assign offset_term_i = 53'($signed({offset_i_42, 1'b1, 27'd0}));
  assign offset_term_q = 53'($signed({offset_q_42, 1'b1, 27'd0}));

  assign total_i = 53'(product_ii) - 53'(product_qq) + offset_term_i;
  assign total_q = 53'(product_iq) + 53'(product_qi) + offset_term_q;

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
