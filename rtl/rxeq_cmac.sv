module rxeq_cmac
  import rxeq_pkg::*;
#(
  localparam int PRODUCT_BITS = SAMPLE_BITS + COEF_BITS + 1
)
(
  input  logic                    clk,

  input  logic [SAMPLE_BITS-1:0]  sample_i,
  input  logic [SAMPLE_BITS-1:0]  sample_q,
  input  logic [COEF_BITS-1:0]    tap_i,
  input  logic [COEF_BITS-1:0]    tap_q,

  output logic [PRODUCT_BITS-1:0] product_i,
  output logic [PRODUCT_BITS-1:0] product_q
);

  // radix-4 booth rows of the sample, each a tap multiple of COEF_BITS + 1 bits
  localparam int DIGITS = SAMPLE_BITS / 2;
  localparam int FIELD_BITS = COEF_BITS + 1;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LEVEL1_ROWS = ROWS - ROWS / 3;
  localparam int LEVEL2_ROWS = LEVEL1_ROWS - LEVEL1_ROWS / 3;
  localparam int LEVEL3_ROWS = LEVEL2_ROWS - LEVEL2_ROWS / 3;

  // The sign bit of every row is inverted and the sign extension replaced by
  // this constant, so the rows need no sign-extension bits in the tree.
  function automatic logic [PRODUCT_BITS-1:0] sign_constant();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PRODUCT_BITS'(2) << (FIELD_BITS - 1 + 2 * digit));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] SIGN_CONSTANT = sign_constant();

  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } digit_t;

  function automatic digit_t booth_digit(input logic [SAMPLE_BITS-1:0] sample, input int digit);
    logic low;
    logic middle;
    logic high;
    digit_t result;
    low = (digit == 0) ? 1'b0 : sample[2 * digit - 1];
    middle = sample[2 * digit];
    high = sample[2 * digit + 1];
    result.one = middle ^ low;
    result.two = (high & ~middle & ~low) | (~high & middle & low);
    result.negative = high;
    return result;
  endfunction

  function automatic logic [FIELD_BITS-1:0] booth_field(input digit_t code, input logic [COEF_BITS-1:0] tap);
    logic [FIELD_BITS-1:0] magnitude;
    logic [FIELD_BITS-1:0] value;
    magnitude = '0;
    if (code.one) begin
      magnitude = {tap[COEF_BITS-1], tap};
    end
    if (code.two) begin
      magnitude = {tap, 1'b0};
    end
    value = magnitude ^ {FIELD_BITS{code.negative}};
    return {~value[FIELD_BITS-1], value[FIELD_BITS-2:0]};
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] majority(input logic [PRODUCT_BITS-1:0] a, input logic [PRODUCT_BITS-1:0] b, input logic [PRODUCT_BITS-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Kogge-Stone carry tree for the final add, to keep the second stage short
  function automatic logic [PRODUCT_BITS-1:0] prefix_add(input logic [PRODUCT_BITS-1:0] a, input logic [PRODUCT_BITS-1:0] b);
    logic [PRODUCT_BITS-1:0] half_sum;
    logic [PRODUCT_BITS-1:0] carry_generate;
    logic [PRODUCT_BITS-1:0] carry_propagate;
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_propagate = half_sum;
    for (int distance = 1; distance < PRODUCT_BITS; distance = distance * 2) begin
      for (int position = PRODUCT_BITS - 1; position >= distance; position--) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - distance]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - distance];
      end
    end
    return half_sum ^ {carry_generate[PRODUCT_BITS-2:0], 1'b0};
  endfunction

  // booth digits
  digit_t digits_i [DIGITS];
  digit_t digits_q [DIGITS];
  digit_t digits_q_negated [DIGITS];

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digits_i[digit] = booth_digit(sample_i, digit);
      digits_q[digit] = booth_digit(sample_q, digit);
      digits_q_negated[digit] = digits_q[digit];
      digits_q_negated[digit].negative = ~digits_q[digit].negative;
    end
  end

  // partial product rows
  // real: sample_i * tap_i - sample_q * tap_q, imaginary: sample_i * tap_q + sample_q * tap_i
  logic [PRODUCT_BITS-1:0] rows_i [ROWS];
  logic [PRODUCT_BITS-1:0] rows_q [ROWS];

  // The +1 of a negated row is placed in the free low bits of the next row of
  // its set, and the last two go into the constant row as a two-bit sum.
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows_i[digit] = PRODUCT_BITS'(booth_field(digits_i[digit], tap_i)) << (2 * digit);
      rows_i[DIGITS + digit] = PRODUCT_BITS'(booth_field(digits_q_negated[digit], tap_q)) << (2 * digit);
      rows_q[digit] = PRODUCT_BITS'(booth_field(digits_i[digit], tap_q)) << (2 * digit);
      rows_q[DIGITS + digit] = PRODUCT_BITS'(booth_field(digits_q[digit], tap_i)) << (2 * digit);
      if (digit > 0) begin
        rows_i[digit][2 * digit - 2] = digits_i[digit - 1].negative;
        rows_i[DIGITS + digit][2 * digit - 2] = digits_q_negated[digit - 1].negative;
        rows_q[digit][2 * digit - 2] = digits_i[digit - 1].negative;
        rows_q[DIGITS + digit][2 * digit - 2] = digits_q[digit - 1].negative;
      end
    end

    rows_i[ROWS - 1] = SIGN_CONSTANT;
    rows_i[ROWS - 1][2 * DIGITS - 2] = digits_i[DIGITS - 1].negative ^ digits_q_negated[DIGITS - 1].negative;
    rows_i[ROWS - 1][2 * DIGITS - 1] = digits_i[DIGITS - 1].negative & digits_q_negated[DIGITS - 1].negative;
    rows_q[ROWS - 1] = SIGN_CONSTANT;
    rows_q[ROWS - 1][2 * DIGITS - 2] = digits_i[DIGITS - 1].negative ^ digits_q[DIGITS - 1].negative;
    rows_q[ROWS - 1][2 * DIGITS - 1] = digits_i[DIGITS - 1].negative & digits_q[DIGITS - 1].negative;
  end

  // first stage: two carry-save levels
  logic [PRODUCT_BITS-1:0] level1_i [LEVEL1_ROWS];
  logic [PRODUCT_BITS-1:0] level1_q [LEVEL1_ROWS];
  logic [PRODUCT_BITS-1:0] level2_i [LEVEL2_ROWS];
  logic [PRODUCT_BITS-1:0] level2_q [LEVEL2_ROWS];

  always_comb begin
    for (int group = 0; group < ROWS / 3; group++) begin
      level1_i[2 * group] = rows_i[3 * group] ^ rows_i[3 * group + 1] ^ rows_i[3 * group + 2];
      level1_i[2 * group + 1] = majority(rows_i[3 * group], rows_i[3 * group + 1], rows_i[3 * group + 2]) << 1;
      level1_q[2 * group] = rows_q[3 * group] ^ rows_q[3 * group + 1] ^ rows_q[3 * group + 2];
      level1_q[2 * group + 1] = majority(rows_q[3 * group], rows_q[3 * group + 1], rows_q[3 * group + 2]) << 1;
    end
    for (int row = 3 * (ROWS / 3); row < ROWS; row++) begin
      level1_i[row - ROWS / 3] = rows_i[row];
      level1_q[row - ROWS / 3] = rows_q[row];
    end

    for (int group = 0; group < LEVEL1_ROWS / 3; group++) begin
      level2_i[2 * group] = level1_i[3 * group] ^ level1_i[3 * group + 1] ^ level1_i[3 * group + 2];
      level2_i[2 * group + 1] = majority(level1_i[3 * group], level1_i[3 * group + 1], level1_i[3 * group + 2]) << 1;
      level2_q[2 * group] = level1_q[3 * group] ^ level1_q[3 * group + 1] ^ level1_q[3 * group + 2];
      level2_q[2 * group + 1] = majority(level1_q[3 * group], level1_q[3 * group + 1], level1_q[3 * group + 2]) << 1;
    end
    for (int row = 3 * (LEVEL1_ROWS / 3); row < LEVEL1_ROWS; row++) begin
      level2_i[row - LEVEL1_ROWS / 3] = level1_i[row];
      level2_q[row - LEVEL1_ROWS / 3] = level1_q[row];
    end
  end

  logic [PRODUCT_BITS-1:0] partial_i [LEVEL2_ROWS];
  logic [PRODUCT_BITS-1:0] partial_q [LEVEL2_ROWS];

  always_ff @(posedge clk) begin
    partial_i <= level2_i;
    partial_q <= level2_q;
  end

  // second stage: three more levels, then the carry-propagate add
  logic [PRODUCT_BITS-1:0] level3_i [LEVEL3_ROWS];
  logic [PRODUCT_BITS-1:0] level3_q [LEVEL3_ROWS];
  logic [PRODUCT_BITS-1:0] final_sum_i;
  logic [PRODUCT_BITS-1:0] final_carry_i;
  logic [PRODUCT_BITS-1:0] final_sum_q;
  logic [PRODUCT_BITS-1:0] final_carry_q;
  logic [PRODUCT_BITS-1:0] middle_sum_i;
  logic [PRODUCT_BITS-1:0] middle_carry_i;
  logic [PRODUCT_BITS-1:0] middle_sum_q;
  logic [PRODUCT_BITS-1:0] middle_carry_q;

  always_comb begin
    for (int group = 0; group < LEVEL2_ROWS / 3; group++) begin
      level3_i[2 * group] = partial_i[3 * group] ^ partial_i[3 * group + 1] ^ partial_i[3 * group + 2];
      level3_i[2 * group + 1] = majority(partial_i[3 * group], partial_i[3 * group + 1], partial_i[3 * group + 2]) << 1;
      level3_q[2 * group] = partial_q[3 * group] ^ partial_q[3 * group + 1] ^ partial_q[3 * group + 2];
      level3_q[2 * group + 1] = majority(partial_q[3 * group], partial_q[3 * group + 1], partial_q[3 * group + 2]) << 1;
    end

    middle_sum_i = level3_i[0] ^ level3_i[1] ^ level3_i[2];
    middle_carry_i = majority(level3_i[0], level3_i[1], level3_i[2]) << 1;
    middle_sum_q = level3_q[0] ^ level3_q[1] ^ level3_q[2];
    middle_carry_q = majority(level3_q[0], level3_q[1], level3_q[2]) << 1;

    final_sum_i = middle_sum_i ^ middle_carry_i ^ level3_i[3];
    final_carry_i = majority(middle_sum_i, middle_carry_i, level3_i[3]) << 1;
    final_sum_q = middle_sum_q ^ middle_carry_q ^ level3_q[3];
    final_carry_q = majority(middle_sum_q, middle_carry_q, level3_q[3]) << 1;
  end

  always_ff @(posedge clk) begin
    product_i <= prefix_add(final_sum_i, final_carry_i);
    product_q <= prefix_add(final_sum_q, final_carry_q);
  end

endmodule
