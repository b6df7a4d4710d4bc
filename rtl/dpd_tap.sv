module dpd_tap #(
  parameter int unsigned INDEX = 0
) (
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,

  // slot at cycle 28
  input  logic               valid,
  input  logic [7:0]         bin,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic               bank,
  input  logic               tables_on,

  // rail of the same slot, MSB at cycle 30 from the loop register, both bits at cycle 31
  input  logic               rail_msb,
  input  logic [1:0]         rail,

  // firmware table port
  input  logic               tbl_ce,
  input  logic               tbl_we,
  input  logic [7:0]         tbl_addr,
  input  logic [63:0]        tbl_wdata,
  input  logic               tbl_sel,
  input  logic               tbl_msb,
  input  logic               tbl_bank,

  // word read two edges after tbl_ce
  output logic [63:0]        fw_rdata,

  // product at cycle 35, unit 2^-14 sample LSB
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  // gain of this tap while the tables are not in use
  localparam logic [31:0] UNITY = (INDEX == 0) ? 32'h0000_4000 : 32'h0000_0000;

  // the four real products of the complex multiply, by sample and gain part
  localparam int II = 0;
  localparam int QQ = 1;
  localparam int IQ = 2;
  localparam int QI = 3;

  logic [7:0]         address_29;
  logic [7:0]         address_30;
  logic               valid_29;
  logic               valid_30;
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

  logic               read_30;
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
  logic               fw_bank;
  logic               fw_msb;
  logic               fw_read;
  logic               fw_clk;

  logic [63:0]        rail_word;
  logic [31:0]        rail_gain;

  // operands at cycle 32, one copy for each product
  logic signed [15:0] sample [4];
  logic signed [15:0] gain [4];

  // products at cycle 33 in carry-save form
  logic [32:0]        multiplier_sum [4];
  logic [32:0]        multiplier_carry [4];
  logic [32:0]        product_sum [4];
  logic [32:0]        product_carry [4];

  logic [32:0]        term_i [4];
  logic [32:0]        term_q [4];
  logic [65:0]        first_i;
  logic [65:0]        first_q;
  logic [65:0]        second_i;
  logic [65:0]        second_q;
  logic [32:0]        sum_i;
  logic [32:0]        carry_i;
  logic [32:0]        sum_q;
  logic [32:0]        carry_q;

  // carry-save adder of three terms, carry in the upper half
  function automatic logic [65:0] compress(logic [32:0] a, logic [32:0] b, logic [32:0] c, logic carry_in);
    logic [31:0] majority;
    majority = (a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]);
    return {majority, carry_in, a ^ b ^ c};
  endfunction

  // table address and slot bits
  always_ff @(posedge clk) begin
    address_29 <= bin;
    address_30 <= address_29;
    sample_i_29 <= sample_i;
    sample_q_29 <= sample_q;
    sample_i_30 <= sample_i_29;
    sample_q_30 <= sample_q_29;
    sample_i_31 <= sample_i_30;
    sample_q_31 <= sample_q_30;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_29 <= 1'b0;
      valid_30 <= 1'b0;
      bank_29 <= 1'b0;
      bank_30 <= 1'b0;
      bank_31 <= 1'b0;
      tables_29 <= 1'b0;
      tables_30 <= 1'b0;
      tables_31 <= 1'b0;
    end else begin
      valid_29 <= valid;
      valid_30 <= valid_29;
      bank_29 <= bank;
      bank_30 <= bank_29;
      bank_31 <= bank_30;
      tables_29 <= tables_on;
      tables_30 <= tables_29;
      tables_31 <= tables_30;
    end
  end

  // macro ports
  // A slot reads at edge 31 only the macro that its rail selects, so the
  // enable is formed in cycle 30 from the loop's own rail register. The copy
  // registered at 31 is a cycle late for it. The bank of the slot at 30 owns
  // its two macros outright, and a firmware write to that bank is dropped.
  assign read_30 = valid_30 & tables_30;
  assign fw_access = tbl_ce & tbl_sel;
  assign ram_ce[0] = (read_30 & ~bank_30 & ~rail_msb) | (fw_access & ~tbl_bank & ~tbl_msb);
  assign ram_ce[1] = (read_30 & ~bank_30 & rail_msb) | (fw_access & ~tbl_bank & tbl_msb);
  assign ram_ce[2] = (read_30 & bank_30 & ~rail_msb) | (fw_access & tbl_bank & ~tbl_msb);
  assign ram_ce[3] = (read_30 & bank_30 & rail_msb) | (fw_access & tbl_bank & tbl_msb);
  assign bank_a_we = bank_30 & tbl_we;
  assign bank_b_we = ~bank_30 & tbl_we;
  assign bank_a_addr = bank_30 ? tbl_addr : address_30;
  assign bank_b_addr = bank_30 ? address_30 : tbl_addr;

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

  // firmware read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fw_bank <= 1'b0;
      fw_msb <= 1'b0;
      fw_read <= 1'b0;
    end else begin
      fw_read <= fw_access;
      if (fw_access) begin
        fw_bank <= tbl_bank;
        fw_msb <= tbl_msb;
      end
    end
  end

  // The read register loads only at the edge after a firmware access. Left
  // free, it follows a macro of the active bank in every cycle.
  dpd_clock_gate u_gate_fw (
    .clk       (clk),
    .enable    (fw_read),
    .scan_en   (scan_en),
    .gated_clk (fw_clk)
  );

  always_ff @(posedge fw_clk) begin
    case ({fw_bank, fw_msb})
      2'b00:   fw_rdata <= rdata_a0;
      2'b01:   fw_rdata <= rdata_a1;
      2'b10:   fw_rdata <= rdata_b0;
      default: fw_rdata <= rdata_b1;
    endcase
  end

  // rail select
  // A macro that is not clocked keeps its output, so the select at 32 finds
  // the word of the macro read at 31 whatever the other one holds.
  always_comb begin
    case ({bank_31, rail[1]})
      2'b00:   rail_word = rdata_a0;
      2'b01:   rail_word = rdata_a1;
      2'b10:   rail_word = rdata_b0;
      default: rail_word = rdata_b1;
    endcase
    rail_gain = rail[0] ? rail_word[63:32] : rail_word[31:0];
  end

  // The gain and the sample are registered once for each product, so that no
  // bit of either fans out to more than one multiplier. Synthesis must keep
  // the copies.
  always_ff @(posedge clk) begin
    if (tables_31) begin
      gain[II] <= rail_gain[15:0];
      gain[QI] <= rail_gain[15:0];
      gain[QQ] <= rail_gain[31:16];
      gain[IQ] <= rail_gain[31:16];
    end else begin
      gain[II] <= UNITY[15:0];
      gain[QI] <= UNITY[15:0];
      gain[QQ] <= UNITY[31:16];
      gain[IQ] <= UNITY[31:16];
    end
  end

  always_ff @(posedge clk) begin
    sample[II] <= sample_i_31;
    sample[IQ] <= sample_i_31;
    sample[QQ] <= sample_q_31;
    sample[QI] <= sample_q_31;
  end

  // products
  // The multipliers stop at a sum and a carry, so the carry chain is left to
  // the complex combine two stages on.
  for (genvar p = 0; p < 4; p++) begin : g_product
    dpd_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16),
      .WIDTH   (33)
    ) u_multiplier (
      .a     (sample[p]),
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
  end

  // complex combine in carry-save form
  // qq is subtracted as its inverted sum and carry plus two, and the two ones
  // go into the free low bits of the carries, so the stage has no carry chain.
  always_comb begin
    term_i[0] = product_sum[II];
    term_i[1] = product_carry[II];
    term_i[2] = ~product_sum[QQ];
    term_i[3] = ~product_carry[QQ];
    term_q[0] = product_sum[IQ];
    term_q[1] = product_carry[IQ];
    term_q[2] = product_sum[QI];
    term_q[3] = product_carry[QI];
    first_i = compress(term_i[0], term_i[1], term_i[2], 1'b1);
    second_i = compress(first_i[32:0], first_i[65:33], term_i[3], 1'b1);
    first_q = compress(term_q[0], term_q[1], term_q[2], 1'b0);
    second_q = compress(first_q[32:0], first_q[65:33], term_q[3], 1'b0);
  end

  always_ff @(posedge clk) begin
    sum_i <= second_i[32:0];
    carry_i <= second_i[65:33];
    sum_q <= second_q[32:0];
    carry_q <= second_q[65:33];
  end

  // complex product
  always_ff @(posedge clk) begin
    product_i <= sum_i + carry_i;
    product_q <= sum_q + carry_q;
  end

endmodule
