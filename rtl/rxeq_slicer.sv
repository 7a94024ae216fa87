module rxeq_slicer (
  input  logic        clk,
  input  logic        rst_n,

  // ffe accumulator, carry-save
  input  logic        acc_valid,
  input  logic        acc_sof,
  input  logic        acc_adapt,
  input  logic [33:0] acc_sum_i,
  input  logic [33:0] acc_carry_i,
  input  logic [33:0] acc_sum_q,
  input  logic [33:0] acc_carry_q,

  // range of the current symbol
  input  logic [2:0]  range_i,
  input  logic [2:0]  range_q,

  // decisions
  output logic        slc_valid,
  output logic        slc_sof,
  output logic        slc_adapt,
  output logic [15:0] y_i,
  output logic [15:0] y_q,
  output logic [15:0] f_i,
  output logic [15:0] f_q,
  output logic [4:0]  s_i,
  output logic [4:0]  s_q,
  output logic [9:0]  v_i,
  output logic [9:0]  v_q
);

  function automatic logic [15:0] saturate(input logic in_range, input logic below, input logic [14:0] value);
    if (in_range) begin
      return {below, value};
    end else if (below) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // keep the low range + 9 bits and sign-extend them
  function automatic logic [15:0] fold(input logic [13:0] value, input logic [2:0] bits);
    case (bits)
      3'd1:    return {{6{value[9]}}, value[9:0]};
      3'd2:    return {{5{value[10]}}, value[10:0]};
      3'd3:    return {{4{value[11]}}, value[11:0]};
      3'd4:    return {{3{value[12]}}, value[12:0]};
      default: return {{2{value[13]}}, value[13:0]};
    endcase
  endfunction

  // The carry-save add is split at bit 25 into a carry-select adder, so the
  // saturation test on bits 33 to 25 is ready about when the low carry is.
  logic        carry_i;
  logic        carry_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] low_i;
  logic [24:0] low_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  high_i [2];
  logic [8:0]  high_q [2];

  rxeq_prefix_adder #(.WIDTH(25)) u_low_i (
    .a(acc_sum_i[24:0]),
    .b(acc_carry_i[24:0]),
    .carry_in(1'b0),
    .sum(low_i),
    .carry_out(carry_i)
  );

  rxeq_prefix_adder #(.WIDTH(25)) u_low_q (
    .a(acc_sum_q[24:0]),
    .b(acc_carry_q[24:0]),
    .carry_in(1'b0),
    .sum(low_q),
    .carry_out(carry_q)
  );

  for (genvar select = 0; select < 2; select++) begin : g_high
    /* verilator lint_off PINCONNECTEMPTY */
    rxeq_prefix_adder #(.WIDTH(9)) u_high_i (
      .a(acc_sum_i[33:25]),
      .b(acc_carry_i[33:25]),
      .carry_in(1'(select)),
      .sum(high_i[select]),
      .carry_out()
    );

    rxeq_prefix_adder #(.WIDTH(9)) u_high_q (
      .a(acc_sum_q[33:25]),
      .b(acc_carry_q[33:25]),
      .carry_in(1'(select)),
      .sum(high_q[select]),
      .carry_out()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // saturation flags for either carry
  logic [1:0] fits_i;
  logic [1:0] fits_q;
  logic [1:0] negative_i;
  logic [1:0] negative_q;

  always_comb begin
    for (int select = 0; select < 2; select++) begin
      fits_i[select] = (high_i[select] == '0) | (high_i[select] == '1);
      fits_q[select] = (high_q[select] == '0) | (high_q[select] == '1);
      negative_i[select] = high_i[select][8];
      negative_q[select] = high_q[select][8];
    end
  end

  // saturate and fold
  logic        in_range_i;
  logic        in_range_q;
  logic        below_i;
  logic        below_q;
  logic [15:0] equalized_i;
  logic [15:0] equalized_q;
  logic [15:0] soft_i;
  logic [15:0] soft_q;

  // The fold of either saturation value is a constant for every range
  // (0 below, all ones above), so the fold works on the unsaturated bits
  // and the late saturation flag picks the result last.
  always_comb begin
    in_range_i = fits_i[carry_i];
    in_range_q = fits_q[carry_q];
    below_i = negative_i[carry_i];
    below_q = negative_q[carry_q];
    equalized_i = saturate(in_range_i, below_i, low_i[24:10]);
    equalized_q = saturate(in_range_q, below_q, low_q[24:10]);
    soft_i = in_range_i ? fold(low_i[23:10], range_i) : {16{~below_i}};
    soft_q = in_range_q ? fold(low_q[23:10], range_q) : {16{~below_q}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slc_valid <= 1'b0;
    end else begin
      slc_valid <= acc_valid;
    end
  end

  // the extended decision reduces to 2 floor(y / 2^9) + 1 and does not
  // depend on the range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slc_sof <= 1'b0;
      slc_adapt <= 1'b0;
      y_i <= '0;
      y_q <= '0;
      f_i <= '0;
      f_q <= '0;
      s_i <= '0;
      s_q <= '0;
      v_i <= 10'd1;
      v_q <= 10'd1;
    end else if (acc_valid) begin
      slc_sof <= acc_sof;
      slc_adapt <= acc_adapt;
      y_i <= equalized_i;
      y_q <= equalized_q;
      f_i <= soft_i;
      f_q <= soft_q;
      s_i <= soft_i[13:9];
      s_q <= soft_q[13:9];
      v_i <= {{2{equalized_i[15]}}, equalized_i[15:9], 1'b1};
      v_q <= {{2{equalized_q[15]}}, equalized_q[15:9], 1'b1};
    end
  end

endmodule
