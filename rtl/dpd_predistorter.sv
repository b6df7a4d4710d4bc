module dpd_predistorter #(
  parameter int unsigned NUM_TAPS = 4
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_en,

  // slot at cycle 28
  input  logic                     la_valid,
  input  logic signed [15:0]       la_i,
  input  logic signed [15:0]       la_q,
  input  logic [7:0]               la_bin,
  input  logic                     la_bank,
  input  logic                     la_tables_on,

  // rail of the same slot at cycle 30
  input  logic [1:0]               la_rail,

  // firmware table port
  input  logic                     tbl_ce,
  input  logic                     tbl_we,
  input  logic [7:0]               tbl_addr,
  input  logic [63:0]              tbl_wdata,
  input  logic [NUM_TAPS-1:0]      tbl_tap_sel,
  input  logic                     tbl_msb,
  input  logic                     tbl_bank,
  output logic [NUM_TAPS*64-1:0]   tap_fw_rdata,

  // tap sum at cycle 37
  output logic                     ps_valid,
  output logic signed [35:0]       ps_i,
  output logic signed [35:0]       ps_q,
  output logic                     ps_bank,
  output logic                     ps_tables_on
);

  // {bin, q, i} of the k-th sample before the slot; entry 0 is the slot itself
  logic [39:0]               tap_word [NUM_TAPS];
  logic [39:0]               history [1:NUM_TAPS-1];

  logic signed [32:0]        product_i [NUM_TAPS];
  logic signed [32:0]        product_q [NUM_TAPS];
  logic [71:0]               level_i [NUM_TAPS-1];
  logic [71:0]               level_q [NUM_TAPS-1];
  logic [35:0]               sum_i;
  logic [35:0]               carry_i;
  logic [35:0]               sum_q;
  logic [35:0]               carry_q;

  // {valid, bank, tables_on} of the slot at each cycle
  logic [2:0]                slot_bits [29:37];

  // carry-save adder of three terms, carry in the upper half
  function automatic logic [71:0] compress(logic [35:0] a, logic [35:0] b, logic [35:0] c);
    logic [34:0] majority;
    majority = (a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]);
    return {majority, 1'b0, a ^ b ^ c};
  endfunction

  // tap delay line
  always_comb begin
    tap_word[0] = {la_bin, la_q, la_i};
    for (int k = 1; k < NUM_TAPS; k++) begin
      tap_word[k] = history[k];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int k = 1; k < NUM_TAPS; k++) begin
        history[k] <= '0;
      end
    end else if (la_valid) begin
      for (int k = 1; k < NUM_TAPS; k++) begin
        history[k] <= tap_word[k-1];
      end
    end
  end

  // rail of the slot at cycle 31, for the rail select
  logic [1:0]                rail_31;

  always_ff @(posedge clk) begin
    rail_31 <= la_rail;
  end

  // taps
  for (genvar k = 0; k < NUM_TAPS; k++) begin : g_tap
    dpd_tap #(
      .INDEX (k)
    ) u_tap (
      .clk        (clk),
      .core_reset (core_reset),
      .scan_en    (scan_en),
      .valid      (la_valid),
      .bin        (tap_word[k][39:32]),
      .sample_i   (tap_word[k][15:0]),
      .sample_q   (tap_word[k][31:16]),
      .bank       (la_bank),
      .tables_on  (la_tables_on),
      .rail_msb   (la_rail[1]),
      .rail       (rail_31),
      .tbl_ce     (tbl_ce),
      .tbl_we     (tbl_we),
      .tbl_addr   (tbl_addr),
      .tbl_wdata  (tbl_wdata),
      .tbl_sel    (tbl_tap_sel[k]),
      .tbl_msb    (tbl_msb),
      .tbl_bank   (tbl_bank),
      .fw_rdata   (tap_fw_rdata[64*k +: 64]),
      .product_i  (product_i[k]),
      .product_q  (product_q[k])
    );
  end

  // slot bits alongside the taps
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int c = 29; c <= 37; c++) begin
        slot_bits[c] <= '0;
      end
    end else begin
      slot_bits[29] <= {la_valid, la_bank, la_tables_on};
      for (int c = 30; c <= 37; c++) begin
        slot_bits[c] <= slot_bits[c-1];
      end
    end
  end

  assign ps_valid = slot_bits[37][2];
  assign ps_bank = slot_bits[37][1];
  assign ps_tables_on = slot_bits[37][0];

  // tap sum
  // The products are reduced to a sum and a carry in the first stage, which
  // has no carry chain, and the two are added in the second.
  always_comb begin
    level_i[0] = {36'(product_i[1]), 36'(product_i[0])};
    level_q[0] = {36'(product_q[1]), 36'(product_q[0])};
    for (int k = 2; k < NUM_TAPS; k++) begin
      level_i[k-1] = compress(level_i[k-2][35:0], level_i[k-2][71:36], 36'(product_i[k]));
      level_q[k-1] = compress(level_q[k-2][35:0], level_q[k-2][71:36], 36'(product_q[k]));
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= level_i[NUM_TAPS-2][35:0];
    carry_i <= level_i[NUM_TAPS-2][71:36];
    sum_q <= level_q[NUM_TAPS-2][35:0];
    carry_q <= level_q[NUM_TAPS-2][71:36];
  end

  always_ff @(posedge clk) begin
    ps_i <= sum_i + carry_i;
    ps_q <= sum_q + carry_q;
  end

endmodule
