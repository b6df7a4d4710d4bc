module dpd_tap #(
  parameter int unsigned INDEX = 0
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,

  // slot at cycle 28
  input  logic [7:0]         bin,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic               bank,
  input  logic               tables_on,

  // rail of the same slot at cycle 31
  input  logic [1:0]         rail,

  // firmware table port
  input  logic               tbl_ce,
  input  logic               tbl_we,
  input  logic [7:0]         tbl_addr,
  input  logic [63:0]        tbl_wdata,
  input  logic               tbl_sel,
  input  logic               tbl_msb,
  input  logic               tbl_bank,

  // word read two edges after tbl_ce, taken from the macro output registers
  output logic [63:0]        fw_rdata,

  // product at cycle 35, unit 2^-14 sample LSB
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  // gain of this tap while the tables are not in use
  localparam logic [31:0] UNITY = (INDEX == 0) ? 32'h0000_4000 : 32'h0000_0000;

  logic [7:0]         address;
  logic               bank_29;
  logic               bank_30;
  logic               bank_31;
  logic               tables_29;
  logic               tables_30;
  logic               tables_31;
  logic signed [15:0] sample_i_29;
  logic signed [15:0] sample_q_29;
  logic signed [15:0] sample_i_30;
  logic signed [15:0] sample_q_30;
  logic signed [15:0] sample_i_31;
  logic signed [15:0] sample_q_31;
  logic signed [15:0] sample_i_32;
  logic signed [15:0] sample_q_32;

  logic               fw_access;
  logic               bank_a_we;
  logic               bank_b_we;
  logic [7:0]         bank_a_addr;
  logic [7:0]         bank_b_addr;
  logic [3:0]         ram_ce;
  logic [63:0]        rdata_a0;
  logic [63:0]        rdata_a1;
  logic [63:0]        rdata_b0;
  logic [63:0]        rdata_b1;
  logic [63:0]        word_a0;
  logic [63:0]        word_a1;
  logic [63:0]        word_b0;
  logic [63:0]        word_b1;
  logic               fw_bank;
  logic               fw_msb;

  logic [63:0]        rail_word;
  logic [31:0]        rail_gain;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;

  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;

  // table address and slot bits
  always_ff @(posedge clk) begin
    address <= bin;
    sample_i_29 <= sample_i;
    sample_q_29 <= sample_q;
    sample_i_30 <= sample_i_29;
    sample_q_30 <= sample_q_29;
    sample_i_31 <= sample_i_30;
    sample_q_31 <= sample_q_30;
    sample_i_32 <= sample_i_31;
    sample_q_32 <= sample_q_31;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_29 <= 1'b0;
      bank_30 <= 1'b0;
      bank_31 <= 1'b0;
      tables_29 <= 1'b0;
      tables_30 <= 1'b0;
      tables_31 <= 1'b0;
    end else begin
      bank_29 <= bank;
      bank_30 <= bank_29;
      bank_31 <= bank_30;
      tables_29 <= tables_on;
      tables_30 <= tables_29;
      tables_31 <= tables_30;
    end
  end

  // macro ports
  // The bank of the slot at 29 owns its two macros outright. A firmware request
  // for that bank is dropped rather than allowed to write an active table.
  assign fw_access = tbl_ce & tbl_sel;
  assign ram_ce[0] = ~bank_29 | (fw_access & ~tbl_bank & ~tbl_msb);
  assign ram_ce[1] = ~bank_29 | (fw_access & ~tbl_bank & tbl_msb);
  assign ram_ce[2] = bank_29 | (fw_access & tbl_bank & ~tbl_msb);
  assign ram_ce[3] = bank_29 | (fw_access & tbl_bank & tbl_msb);
  assign bank_a_we = bank_29 & tbl_we;
  assign bank_b_we = ~bank_29 & tbl_we;
  assign bank_a_addr = bank_29 ? tbl_addr : address;
  assign bank_b_addr = bank_29 ? address : tbl_addr;

  dpd_sram_256x64 u_ram_a0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (bank_a_we),
    .addr    (bank_a_addr),
    .wdata   (tbl_wdata),
    .rdata   (rdata_a0)
  );

  dpd_sram_256x64 u_ram_a1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (bank_a_we),
    .addr    (bank_a_addr),
    .wdata   (tbl_wdata),
    .rdata   (rdata_a1)
  );

  dpd_sram_256x64 u_ram_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[2]),
    .we      (bank_b_we),
    .addr    (bank_b_addr),
    .wdata   (tbl_wdata),
    .rdata   (rdata_b0)
  );

  dpd_sram_256x64 u_ram_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[3]),
    .we      (bank_b_we),
    .addr    (bank_b_addr),
    .wdata   (tbl_wdata),
    .rdata   (rdata_b1)
  );

  // macro output registers
  // Every macro output is registered with no logic in front, the shadow macros
  // too, so the firmware read below is a select between registers.
  always_ff @(posedge clk) begin
    word_a0 <= rdata_a0;
    word_a1 <= rdata_a1;
    word_b0 <= rdata_b0;
    word_b1 <= rdata_b1;
  end

  // firmware read select
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fw_bank <= 1'b0;
      fw_msb <= 1'b0;
    end else if (fw_access) begin
      fw_bank <= tbl_bank;
      fw_msb <= tbl_msb;
    end
  end

  always_comb begin
    case ({fw_bank, fw_msb})
      2'b00:   fw_rdata = word_a0;
      2'b01:   fw_rdata = word_a1;
      2'b10:   fw_rdata = word_b0;
      default: fw_rdata = word_b1;
    endcase
  end

  // rail select
  always_comb begin
    case ({bank_31, rail[1]})
      2'b00:   rail_word = word_a0;
      2'b01:   rail_word = word_a1;
      2'b10:   rail_word = word_b0;
      default: rail_word = word_b1;
    endcase
    rail_gain = rail[0] ? rail_word[63:32] : rail_word[31:0];
  end

  always_ff @(posedge clk) begin
    if (tables_31) begin
      gain_i <= rail_gain[15:0];
      gain_q <= rail_gain[31:16];
    end else begin
      gain_i <= UNITY[15:0];
      gain_q <= UNITY[31:16];
    end
  end

  // partial products, gain split into a signed high and an unsigned low byte
  always_ff @(posedge clk) begin
    ii_high <= sample_i_32 * $signed(gain_i[15:8]);
    ii_low <= sample_i_32 * $signed({1'b0, gain_i[7:0]});
    qq_high <= sample_q_32 * $signed(gain_q[15:8]);
    qq_low <= sample_q_32 * $signed({1'b0, gain_q[7:0]});
    iq_high <= sample_i_32 * $signed(gain_q[15:8]);
    iq_low <= sample_i_32 * $signed({1'b0, gain_q[7:0]});
    qi_high <= sample_q_32 * $signed(gain_i[15:8]);
    qi_low <= sample_q_32 * $signed({1'b0, gain_i[7:0]});
  end

  // products
  always_ff @(posedge clk) begin
    product_ii <= (32'(ii_high) <<< 8) + 32'(ii_low);
    product_qq <= (32'(qq_high) <<< 8) + 32'(qq_low);
    product_iq <= (32'(iq_high) <<< 8) + 32'(iq_low);
    product_qi <= (32'(qi_high) <<< 8) + 32'(qi_low);
  end

  // complex combine
  always_ff @(posedge clk) begin
    product_i <= 33'(product_ii) - 33'(product_qq);
    product_q <= 33'(product_iq) + 33'(product_qi);
  end

endmodule
