module dpd_multiplier #(
  parameter int unsigned A_WIDTH = 16,
  parameter int unsigned B_WIDTH = 16,
  parameter int unsigned WIDTH = 33
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,

  // a * b = sum + carry, modulo 2^WIDTH
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // Each radix-4 digit of b gives a row of up to 2 * a, and one more row holds
  // constants. The reduction below takes nine rows, so B_WIDTH must not exceed 16.
  localparam int unsigned DIGITS = (B_WIDTH + 1) / 2;
  localparam int unsigned ROW_WIDTH = A_WIDTH + 1;

  // Each row is kept at ROW_WIDTH bits with its sign bit inverted, which adds
  // 2^(ROW_WIDTH - 1) to it. This constant takes the sum of those back off.
  // The ones that complete the negative rows share its row, below its lowest
  // bit, so ROW_WIDTH - 1 must exceed 2 * (DIGITS - 1).
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // carry-save adder of three terms, carry in the upper half
  function automatic logic [2*WIDTH-1:0] compress(logic [WIDTH-1:0] x, logic [WIDTH-1:0] y, logic [WIDTH-1:0] z);
    logic [WIDTH-2:0] majority;
    majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
    return {majority, 1'b0, x ^ y ^ z};
  endfunction

  logic [2*DIGITS:0]    b_bits;
  logic [ROW_WIDTH-1:0] a_once;
  logic [ROW_WIDTH-1:0] a_twice;
  logic [2:0]           triplet;
  logic                 one;
  logic                 two;
  logic [DIGITS-1:0]    negative;
  logic [ROW_WIDTH-1:0] magnitude;
  logic [ROW_WIDTH-1:0] signed_row;
  logic [WIDTH-1:0]     row [9];
  logic [2*WIDTH-1:0]   level_1 [3];
  logic [2*WIDTH-1:0]   level_2 [2];
  logic [2*WIDTH-1:0]   level_3;
  logic [2*WIDTH-1:0]   level_4;

  // Booth rows
  assign b_bits = {(2 * DIGITS)'(b), 1'b0};
  assign a_once = ROW_WIDTH'(a);
  assign a_twice = {a, 1'b0};

  always_comb begin
    for (int r = 0; r < 9; r++) begin
      row[r] = '0;
    end
    for (int k = 0; k < DIGITS; k++) begin
      triplet = b_bits[2*k +: 3];
      one = triplet[1] ^ triplet[0];
      two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      negative[k] = triplet[2] & ~(triplet[1] & triplet[0]);
      magnitude = (a_once & {ROW_WIDTH{one}}) | (a_twice & {ROW_WIDTH{two}});
      signed_row = magnitude ^ {ROW_WIDTH{negative[k]}};
      row[k] = WIDTH'({~signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]}) << (2 * k);
    end
    row[DIGITS] = SIGN_CONSTANT;
    for (int k = 0; k < DIGITS; k++) begin
      row[DIGITS][2*k] = negative[k];
    end
  end

  // reduction to two rows, the unused rows zero
  always_comb begin
    level_1[0] = compress(row[0], row[1], row[2]);
    level_1[1] = compress(row[3], row[4], row[5]);
    level_1[2] = compress(row[6], row[7], row[8]);
    level_2[0] = compress(level_1[0][WIDTH-1:0], level_1[0][2*WIDTH-1:WIDTH], level_1[1][WIDTH-1:0]);
    level_2[1] = compress(level_1[1][2*WIDTH-1:WIDTH], level_1[2][WIDTH-1:0], level_1[2][2*WIDTH-1:WIDTH]);
    level_3 = compress(level_2[0][WIDTH-1:0], level_2[0][2*WIDTH-1:WIDTH], level_2[1][WIDTH-1:0]);
    level_4 = compress(level_3[WIDTH-1:0], level_3[2*WIDTH-1:WIDTH], level_2[1][2*WIDTH-1:WIDTH]);
  end

  assign sum = level_4[WIDTH-1:0];
  assign carry = level_4[2*WIDTH-1:WIDTH];

endmodule
