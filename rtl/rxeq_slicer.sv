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

  function automatic logic [15:0] saturate(input logic [23:0] value);
    if (value[23:15] == {9{value[23]}}) begin
      return value[15:0];
    end else if (value[23]) begin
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

  logic [23:0] total_i;
  logic [23:0] total_q;
  logic [15:0] equalized_i;
  logic [15:0] equalized_q;
  logic [15:0] soft_i;
  logic [15:0] soft_q;

  always_comb begin
    total_i = 24'((acc_sum_i + acc_carry_i) >> 10);
    total_q = 24'((acc_sum_q + acc_carry_q) >> 10);
    equalized_i = saturate(total_i);
    equalized_q = saturate(total_q);
    soft_i = fold(equalized_i[13:0], range_i);
    soft_q = fold(equalized_q[13:0], range_q);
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
