module rxeq_fb_estimator
  import rxeq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // equalizer output and precoder output
  input  logic         slc_adapt,
  input  logic [15:0]  y_i,
  input  logic [15:0]  y_q,
  input  logic         x_valid,
  input  logic [15:0]  x_i,
  input  logic [15:0]  x_q,
  input  logic [127:0] x_hist_i,
  input  logic [127:0] x_hist_q,

  // control
  input  logic         adapt_fb_enable,
  input  logic [3:0]   mu_fb,

  // error signs
  output logic         err_valid,
  output logic         err_adapt,
  output logic         err_sign_i,
  output logic         err_sign_q,

  // history entries
  output logic         hist_valid,
  output logic [2:0]   hist_tap,
  output logic [31:0]  hist_data,

  // register read
  input  logic [2:0]   fb_tap_index,
  output logic [31:0]  fb_tap_data
);

  logic [7:0][15:0] hist_i;
  logic [7:0][15:0] hist_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      hist_i[j] = x_hist_i[16 * j +: 16];
      hist_q[j] = x_hist_q[16 * j +: 16];
    end
  end

  // working estimate and snapshot ring
  logic [7:0][23:0]      work_i;
  logic [7:0][23:0]      work_q;
  logic [2:0][7:0][15:0] ring_i;
  logic [2:0][7:0][15:0] ring_q;

  // symbol slot in the ring, k mod 3 while x(k) is the newest
  logic [1:0] symbol_slot;
  logic [1:0] loop_slot;
  logic [1:0] sum_slot;
  logic [1:0] window_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_slot <= '0;
    end else if (x_valid) begin
      symbol_slot <= (symbol_slot == 2'd2) ? 2'd0 : symbol_slot + 2'd1;
    end
  end

  // a window follows x(k): its first slot multiplies b'_1 x(k) for symbol
  // k+1 from the snapshot of k-2, the other seven build the b'_2 to b'_8 sum
  // of symbol k+2 from the snapshot of k-1
  always_comb begin
    case (symbol_slot)
      2'd0: begin
        loop_slot = 2'd1;
        sum_slot = 2'd2;
      end
      2'd1: begin
        loop_slot = 2'd2;
        sum_slot = 2'd0;
      end
      default: begin
        loop_slot = 2'd0;
        sum_slot = 2'd1;
      end
    endcase
  end

  logic phase_0;
  logic phase_1;
  logic phase_2;
  logic phase_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_0 <= 1'b0;
      phase_1 <= 1'b0;
      phase_2 <= 1'b0;
      phase_3 <= 1'b0;
      window_slot <= '0;
    end else begin
      phase_0 <= x_valid;
      phase_1 <= phase_0;
      phase_2 <= phase_1;
      phase_3 <= phase_2;
      if (x_valid) begin
        window_slot <= sum_slot;
      end
    end
  end

  // multiplier operands
  // every operand is registered one cycle ahead, x(k) included, so the
  // window runs one cycle after x_valid. q(k+1) is still ready when x(k+1)
  // arrives four cycles later.
  logic [15:0] coef_a_i;
  logic [15:0] coef_a_q;
  logic [15:0] coef_b_i;
  logic [15:0] coef_b_q;
  logic [13:0] data_a_i;
  logic [13:0] data_a_q;
  logic [13:0] data_b_i;
  logic [13:0] data_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a_i <= '0;
      coef_a_q <= '0;
      coef_b_i <= '0;
      coef_b_q <= '0;
      data_a_i <= '0;
      data_a_q <= '0;
      data_b_i <= '0;
      data_b_q <= '0;
    end else if (x_valid) begin
      coef_a_i <= ring_i[loop_slot][0];
      coef_a_q <= ring_q[loop_slot][0];
      coef_b_i <= ring_i[sum_slot][1];
      coef_b_q <= ring_q[sum_slot][1];
      data_a_i <= x_i[13:0];
      data_a_q <= x_q[13:0];
      data_b_i <= x_i[13:0];
      data_b_q <= x_q[13:0];
    end else if (phase_0) begin
      coef_a_i <= ring_i[window_slot][2];
      coef_a_q <= ring_q[window_slot][2];
      coef_b_i <= ring_i[window_slot][3];
      coef_b_q <= ring_q[window_slot][3];
      data_a_i <= hist_i[0][13:0];
      data_a_q <= hist_q[0][13:0];
      data_b_i <= hist_i[1][13:0];
      data_b_q <= hist_q[1][13:0];
    end else if (phase_1) begin
      coef_a_i <= ring_i[window_slot][4];
      coef_a_q <= ring_q[window_slot][4];
      coef_b_i <= ring_i[window_slot][5];
      coef_b_q <= ring_q[window_slot][5];
      data_a_i <= hist_i[2][13:0];
      data_a_q <= hist_q[2][13:0];
      data_b_i <= hist_i[3][13:0];
      data_b_q <= hist_q[3][13:0];
    end else if (phase_2) begin
      coef_a_i <= ring_i[window_slot][6];
      coef_a_q <= ring_q[window_slot][6];
      coef_b_i <= ring_i[window_slot][7];
      coef_b_q <= ring_q[window_slot][7];
      data_a_i <= hist_i[4][13:0];
      data_a_q <= hist_q[4][13:0];
      data_b_i <= hist_i[5][13:0];
      data_b_q <= hist_q[5][13:0];
    end
  end

  // first product stage, split at bit 7 of the data
  logic signed [15:0] mult_a_coef_i;
  logic signed [15:0] mult_a_coef_q;
  logic signed [15:0] mult_b_coef_i;
  logic signed [15:0] mult_b_coef_q;
  logic signed [6:0]  mult_a_high_i;
  logic signed [6:0]  mult_a_high_q;
  logic signed [6:0]  mult_b_high_i;
  logic signed [6:0]  mult_b_high_q;
  logic signed [7:0]  mult_a_low_i;
  logic signed [7:0]  mult_a_low_q;
  logic signed [7:0]  mult_b_low_i;
  logic signed [7:0]  mult_b_low_q;
  logic signed [3:0][22:0] part_a_high;
  logic signed [3:0][23:0] part_a_low;
  logic signed [3:0][22:0] part_b_high;
  logic signed [3:0][23:0] part_b_low;
  logic signed [3:0][22:0] stage1_a_high;
  logic signed [3:0][23:0] stage1_a_low;
  logic signed [3:0][22:0] stage1_b_high;
  logic signed [3:0][23:0] stage1_b_low;

  // products are ordered ii, qq, iq, qi
  always_comb begin
    mult_a_coef_i = coef_a_i;
    mult_a_coef_q = coef_a_q;
    mult_b_coef_i = coef_b_i;
    mult_b_coef_q = coef_b_q;
    mult_a_high_i = data_a_i[13:7];
    mult_a_high_q = data_a_q[13:7];
    mult_b_high_i = data_b_i[13:7];
    mult_b_high_q = data_b_q[13:7];
    mult_a_low_i = {1'b0, data_a_i[6:0]};
    mult_a_low_q = {1'b0, data_a_q[6:0]};
    mult_b_low_i = {1'b0, data_b_i[6:0]};
    mult_b_low_q = {1'b0, data_b_q[6:0]};
    part_a_high[0] = mult_a_coef_i * mult_a_high_i;
    part_a_high[1] = mult_a_coef_q * mult_a_high_q;
    part_a_high[2] = mult_a_coef_i * mult_a_high_q;
    part_a_high[3] = mult_a_coef_q * mult_a_high_i;
    part_a_low[0] = mult_a_coef_i * mult_a_low_i;
    part_a_low[1] = mult_a_coef_q * mult_a_low_q;
    part_a_low[2] = mult_a_coef_i * mult_a_low_q;
    part_a_low[3] = mult_a_coef_q * mult_a_low_i;
    part_b_high[0] = mult_b_coef_i * mult_b_high_i;
    part_b_high[1] = mult_b_coef_q * mult_b_high_q;
    part_b_high[2] = mult_b_coef_i * mult_b_high_q;
    part_b_high[3] = mult_b_coef_q * mult_b_high_i;
    part_b_low[0] = mult_b_coef_i * mult_b_low_i;
    part_b_low[1] = mult_b_coef_q * mult_b_low_q;
    part_b_low[2] = mult_b_coef_i * mult_b_low_q;
    part_b_low[3] = mult_b_coef_q * mult_b_low_i;
  end

  logic stage1_valid;
  logic stage1_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_a_high <= '0;
      stage1_a_low <= '0;
      stage1_b_high <= '0;
      stage1_b_low <= '0;
    end else begin
      stage1_valid <= phase_0 || phase_1 || phase_2 || phase_3;
      stage1_first <= phase_0;
      stage1_a_high <= part_a_high;
      stage1_a_low <= part_a_low;
      stage1_b_high <= part_b_high;
      stage1_b_low <= part_b_low;
    end
  end

  // second product stage, complex products in full
  logic signed [3:0][30:0] term_a;
  logic signed [3:0][30:0] term_b;
  logic signed [30:0] product_a_i;
  logic signed [30:0] product_a_q;
  logic signed [30:0] product_b_i;
  logic signed [30:0] product_b_q;
  logic signed [30:0] stage2_a_i;
  logic signed [30:0] stage2_a_q;
  logic signed [30:0] stage2_b_i;
  logic signed [30:0] stage2_b_q;
  logic stage2_valid;
  logic stage2_first;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      term_a[n] = {{1{stage1_a_high[n][22]}}, stage1_a_high[n], 7'd0} + {{7{stage1_a_low[n][23]}}, stage1_a_low[n]};
      term_b[n] = {{1{stage1_b_high[n][22]}}, stage1_b_high[n], 7'd0} + {{7{stage1_b_low[n][23]}}, stage1_b_low[n]};
    end
    product_a_i = term_a[0] - term_a[1];
    product_a_q = term_a[2] + term_a[3];
    product_b_i = term_b[0] - term_b[1];
    product_b_q = term_b[2] + term_b[3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_a_i <= '0;
      stage2_a_q <= '0;
      stage2_b_i <= '0;
      stage2_b_q <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_a_i <= product_a_i;
      stage2_a_q <= product_a_q;
      stage2_b_i <= product_b_i;
      stage2_b_q <= product_b_q;
    end
  end

  // partial sum and filter output
  logic signed [33:0] partial_i;
  logic signed [33:0] partial_q;
  logic signed [33:0] loop_sum_i;
  logic signed [33:0] loop_sum_q;
  logic signed [20:0] filter_i;
  logic signed [20:0] filter_q;

  logic signed [33:0] save_sum_i;
  logic signed [33:0] save_sum_q;
  logic signed [33:0] save_carry_i;
  logic signed [33:0] save_carry_q;

  // three operands are reduced to two first, so only one carry chain remains
  always_comb begin
    loop_sum_i = partial_i + 34'(stage2_a_i);
    loop_sum_q = partial_q + 34'(stage2_a_q);
    save_sum_i = partial_i ^ 34'(stage2_a_i) ^ 34'(stage2_b_i);
    save_sum_q = partial_q ^ 34'(stage2_a_q) ^ 34'(stage2_b_q);
    save_carry_i = {((partial_i[32:0] & 33'(stage2_a_i)) | (partial_i[32:0] & 33'(stage2_b_i)) | (33'(stage2_a_i) & 33'(stage2_b_i))), 1'b0};
    save_carry_q = {((partial_q[32:0] & 33'(stage2_a_q)) | (partial_q[32:0] & 33'(stage2_b_q)) | (33'(stage2_a_q) & 33'(stage2_b_q))), 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i <= '0;
      partial_q <= '0;
      filter_i <= '0;
      filter_q <= '0;
    end else if (stage2_first) begin
      filter_i <= 21'(loop_sum_i >>> 13);
      filter_q <= 21'(loop_sum_q >>> 13);
      partial_i <= 34'(stage2_b_i);
      partial_q <= 34'(stage2_b_q);
    end else if (stage2_valid) begin
      partial_i <= save_sum_i + save_carry_i;
      partial_q <= save_sum_q + save_carry_q;
    end
  end

  // error signs
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic               negative_i;
  logic               negative_q;

  always_comb begin
    difference_i = 17'(signed'(y_i)) - 17'(signed'(x_i));
    difference_q = 17'(signed'(y_q)) - 17'(signed'(x_q));
    negative_i = 21'(difference_i) < filter_i;
    negative_q = 21'(difference_q) < filter_q;
  end

  logic       update_apply;
  logic [3:0] update_mu;
  logic [1:0] update_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_adapt <= 1'b0;
      err_sign_i <= 1'b0;
      err_sign_q <= 1'b0;
      update_apply <= 1'b0;
      update_mu <= '0;
      update_slot <= '0;
    end else begin
      err_valid <= x_valid;
      if (x_valid) begin
        err_adapt <= slc_adapt;
        err_sign_i <= negative_i;
        err_sign_q <= negative_q;
        update_apply <= slc_adapt && adapt_fb_enable;
        update_mu <= mu_fb;
        update_slot <= symbol_slot;
      end
    end
  end

  // sign-error update, three taps a cycle
  // the step of a tap is registered before it is added to the accumulator,
  // so tap j of symbol k is written in cycle t+8 + (j-1)/3
  logic update_phase_1;
  logic update_phase_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_phase_1 <= 1'b0;
      update_phase_2 <= 1'b0;
    end else begin
      update_phase_1 <= err_valid;
      update_phase_2 <= update_phase_1;
    end
  end

  function automatic logic [23:0] saturate(input logic [24:0] value);
    if (value[24] == value[23]) begin
      return value[23:0];
    end else if (value[24]) begin
      return 24'h800000;
    end else begin
      return 24'h7fffff;
    end
  endfunction

  logic [2:0][2:0]  lane_tap;
  logic [2:0][22:0] lane_step_i;
  logic [2:0][22:0] lane_step_q;

  always_comb begin
    logic signed [16:0] data_i;
    logic signed [16:0] data_q;
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;
    for (int lane = 0; lane < 3; lane++) begin
      lane_tap[lane] = 3'(lane);
      if (update_phase_1) begin
        lane_tap[lane] = 3'(lane + 3);
      end else if (update_phase_2) begin
        lane_tap[lane] = 3'(lane + 6);
      end
      data_i = 17'(signed'(hist_i[lane_tap[lane]]));
      data_q = 17'(signed'(hist_q[lane_tap[lane]]));
      // g conj(X) with g = sr + j si
      real_part = 18'(err_sign_i ? -data_i : data_i) + 18'(err_sign_q ? -data_q : data_q);
      imag_part = 18'(err_sign_q ? -data_i : data_i) - 18'(err_sign_i ? -data_q : data_q);
      lane_step_i[lane] = (23'(real_part) <<< 5) >>> update_mu;
      lane_step_q[lane] = (23'(imag_part) <<< 5) >>> update_mu;
    end
  end

  logic             step_phase_0;
  logic             step_phase_1;
  logic             step_phase_2;
  logic [2:0]       step_valid;
  logic [2:0][2:0]  step_tap;
  logic [2:0][22:0] step_i;
  logic [2:0][22:0] step_q;
  logic [2:0][23:0] step_next_i;
  logic [2:0][23:0] step_next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_phase_0 <= 1'b0;
      step_phase_1 <= 1'b0;
      step_phase_2 <= 1'b0;
      step_i <= '0;
      step_q <= '0;
    end else begin
      step_phase_0 <= err_valid;
      step_phase_1 <= update_phase_1;
      step_phase_2 <= update_phase_2;
      step_i <= lane_step_i;
      step_q <= lane_step_q;
    end
  end

  always_comb begin
    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;
    for (int lane = 0; lane < 3; lane++) begin
      step_tap[lane] = 3'(lane);
      step_valid[lane] = step_phase_0;
      if (step_phase_1) begin
        step_tap[lane] = 3'(lane + 3);
        step_valid[lane] = 1'b1;
      end else if (step_phase_2) begin
        step_tap[lane] = 3'(lane + 6);
        step_valid[lane] = (lane != 2);
      end
      sum_i = 25'(signed'(work_i[step_tap[lane]])) + 25'(signed'(step_i[lane]));
      sum_q = 25'(signed'(work_q[step_tap[lane]])) + 25'(signed'(step_q[lane]));
      step_next_i[lane] = update_apply ? saturate(sum_i) : work_i[step_tap[lane]];
      step_next_q[lane] = update_apply ? saturate(sum_q) : work_q[step_tap[lane]];
    end
  end

  // the snapshot is written even when the update is held, because a later
  // symbol reads it as W(k)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_i <= '0;
      work_q <= '0;
      ring_i <= '0;
      ring_q <= '0;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (step_valid[lane]) begin
          work_i[step_tap[lane]] <= step_next_i[lane];
          work_q[step_tap[lane]] <= step_next_q[lane];
          ring_i[update_slot][step_tap[lane]] <= step_next_i[lane][23:8];
          ring_q[update_slot][step_tap[lane]] <= step_next_q[lane][23:8];
        end
      end
    end
  end

  // history entry every 64th adapting symbol
  logic [5:0] adapt_count;
  logic [1:0] entry_wait;
  logic       entry_active;
  logic [2:0] entry_tap;
  logic [1:0] entry_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_count <= '0;
      entry_wait <= '0;
      entry_active <= 1'b0;
      entry_tap <= '0;
      entry_slot <= '0;
      hist_valid <= 1'b0;
      hist_tap <= '0;
      hist_data <= '0;
    end else begin
      entry_wait <= {entry_wait[0], 1'b0};
      if (x_valid && slc_adapt) begin
        adapt_count <= adapt_count + 6'd1;
        if (adapt_count == 6'(HISTORY_PERIOD - 1)) begin
          entry_wait[0] <= 1'b1;
          entry_slot <= symbol_slot;
        end
      end
      if (entry_wait[1]) begin
        entry_active <= 1'b1;
        entry_tap <= '0;
      end else if (entry_active) begin
        entry_active <= (entry_tap != 3'd7);
        entry_tap <= entry_tap + 3'd1;
      end
      hist_valid <= entry_active;
      if (entry_active) begin
        hist_tap <= entry_tap;
        hist_data <= {ring_i[entry_slot][entry_tap], ring_q[entry_slot][entry_tap]};
      end
    end
  end

  // register read
  assign fb_tap_data = {work_i[fb_tap_index][23:8], work_q[fb_tap_index][23:8]};

endmodule
