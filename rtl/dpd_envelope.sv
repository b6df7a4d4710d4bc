module dpd_envelope (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        cfr_valid,
  input  logic [15:0] cfr_i,
  input  logic [15:0] cfr_q,
  output logic        in_valid,
  output logic [15:0] in_i,
  output logic [15:0] in_q,
  output logic [7:0]  env_bin
);

  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic signed [24:0] i_low_product;
  logic signed [23:0] i_high_product;
  logic signed [24:0] q_low_product;
  logic signed [23:0] q_high_product;
  logic signed [31:0] i_square_sum;
  logic signed [31:0] q_square_sum;
  logic [31:0]        i_square;
  logic [31:0]        q_square;
  logic [31:0]        power;
  logic [4:0]         exponent;
  logic [2:0]         mantissa;
  logic [7:0]         bin;

  // cfr input register
  // no reset here, so the slot presented at the edge that ends core reset
  // is taken as sample 0
  always_ff @(posedge clk) begin
    in_valid <= cfr_valid;
    in_i <= cfr_i;
    in_q <= cfr_q;
  end

  // valid alongside the power
  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  // squares, split on the low and high byte of the multiplier
  always_ff @(posedge clk) begin
    i_low_product <= $signed(in_i) * $signed({1'b0, in_i[7:0]});
    i_high_product <= $signed(in_i) * $signed(in_i[15:8]);
    q_low_product <= $signed(in_q) * $signed({1'b0, in_q[7:0]});
    q_high_product <= $signed(in_q) * $signed(in_q[15:8]);
  end

  always_comb begin
    i_square_sum = 32'(i_low_product) + (32'(i_high_product) <<< 8);
    q_square_sum = 32'(q_low_product) + (32'(q_high_product) <<< 8);
  end

  always_ff @(posedge clk) begin
    i_square <= i_square_sum;
    q_square <= q_square_sum;
  end

  // power, at most 2^31
  always_ff @(posedge clk) begin
    power <= i_square + q_square;
  end

  // companded bin
  always_comb begin
    exponent = 5'd2;
    mantissa = 3'd0;
    for (int position = 4; position < 32; position++) begin
      if (power[position]) begin
        exponent = 5'(position);
        mantissa = power[position-1 -: 3];
      end
    end
    if (power < 32'd16)
      bin = {4'd0, power[3:0]};
    else
      bin = {exponent - 5'd2, mantissa};
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      env_bin <= 8'd0;
    else if (valid_3)
      env_bin <= bin;
    else
      env_bin <= 8'd0;
  end

endmodule
