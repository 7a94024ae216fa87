module rxeq_complex_multiply #(
  parameter int WIDTH = 31
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // coefficient c and data x, with the sums formed ahead of the operand registers
  input  logic [15:0]             coef_i,
  input  logic [16:0]             coef_sum,
  input  logic [16:0]             coef_difference,
  input  logic [13:0]             data_i,
  input  logic [13:0]             data_q,
  input  logic [14:0]             data_sum,

  // c x two cycles later, modulo 2^WIDTH
  output logic [WIDTH - 1:0]      product_i,
  output logic [WIDTH - 1:0]      product_q
);

  // three real products
  //   common = c_i (x_i + x_q)
  //   real   = common - x_q (c_i + c_q)
  //   imag   = common + x_i (c_q - c_i)
  // each is split at bit 7 of its data operand and the halves are added in
  // the second stage, which keeps the first stage as short as before
  localparam int HIGH = WIDTH - 7;

  logic signed [16:0]      mult_coef [3];
  logic signed [7:0]       mult_high [3];
  logic signed [7:0]       mult_low [3];
  logic signed [24:0]      full_high [3];
  logic signed [HIGH - 1:0] part_high [3];
  logic signed [24:0]      part_low [3];
  logic signed [HIGH - 1:0] stage_high [3];
  logic signed [24:0]      stage_low [3];

  always_comb begin
    mult_coef[0] = 17'(signed'(coef_i));
    mult_coef[1] = coef_sum;
    mult_coef[2] = coef_difference;
    mult_high[0] = data_sum[14:7];
    mult_high[1] = 8'(signed'(data_q[13:7]));
    mult_high[2] = 8'(signed'(data_i[13:7]));
    mult_low[0] = {1'b0, data_sum[6:0]};
    mult_low[1] = {1'b0, data_q[6:0]};
    mult_low[2] = {1'b0, data_i[6:0]};
    for (int n = 0; n < 3; n++) begin
      full_high[n] = mult_coef[n] * mult_high[n];
      part_high[n] = full_high[n][HIGH - 1:0];
      part_low[n] = mult_coef[n] * mult_low[n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 3; n++) begin
        stage_high[n] <= '0;
        stage_low[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 3; n++) begin
        stage_high[n] <= part_high[n];
        stage_low[n] <= part_low[n];
      end
    end
  end

  // recombine
  logic [WIDTH - 1:0] term [3];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      term[n] = {stage_high[n], 7'd0} + WIDTH'(stage_low[n]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= term[0] - term[1];
      product_q <= term[0] + term[2];
    end
  end

endmodule
