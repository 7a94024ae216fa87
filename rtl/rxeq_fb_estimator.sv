module rxeq_fb_estimator
  import rxeq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  // working estimate and the two newest snapshots of each tap
  // the ring of three in the symbol schedule reduces to two here: every
  // window reads its taps after the previous symbol's writes and before its
  // own, so W(k-1) is always the newest copy and W(k-2) the one before it
  logic [7:0][23:0] work_i;
  logic [7:0][23:0] work_q;
  logic [7:0][15:0] newest_i;
  logic [7:0][15:0] newest_q;
  logic [7:0][15:0] previous_i;
  logic [7:0][15:0] previous_q;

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
    end else begin
      phase_0 <= x_valid;
      phase_1 <= phase_0;
      phase_2 <= phase_1;
      phase_3 <= phase_2;
    end
  end

  // multiplier operands
  // a window follows x(k): its first slot multiplies b'_1 x(k) for symbol
  // k+1 from W(k-2), the other seven build the b'_2 to b'_8 sum of symbol
  // k+2 from W(k-1). every operand is registered one cycle ahead, so the
  // window runs one cycle after x_valid.
  logic [15:0] select_a_i;
  logic [15:0] select_a_q;
  logic [15:0] select_b_i;
  logic [15:0] select_b_q;
  logic [13:0] select_a_data_i;
  logic [13:0] select_a_data_q;
  logic [13:0] select_b_data_i;
  logic [13:0] select_b_data_q;

  always_comb begin
    select_a_i = newest_i[6];
    select_a_q = newest_q[6];
    select_b_i = newest_i[7];
    select_b_q = newest_q[7];
    select_a_data_i = hist_i[4][13:0];
    select_a_data_q = hist_q[4][13:0];
    select_b_data_i = hist_i[5][13:0];
    select_b_data_q = hist_q[5][13:0];
    if (x_valid) begin
      select_a_i = previous_i[0];
      select_a_q = previous_q[0];
      select_b_i = newest_i[1];
      select_b_q = newest_q[1];
      select_a_data_i = x_i[13:0];
      select_a_data_q = x_q[13:0];
      select_b_data_i = x_i[13:0];
      select_b_data_q = x_q[13:0];
    end else if (phase_0) begin
      select_a_i = newest_i[2];
      select_a_q = newest_q[2];
      select_b_i = newest_i[3];
      select_b_q = newest_q[3];
      select_a_data_i = hist_i[0][13:0];
      select_a_data_q = hist_q[0][13:0];
      select_b_data_i = hist_i[1][13:0];
      select_b_data_q = hist_q[1][13:0];
    end else if (phase_1) begin
      select_a_i = newest_i[4];
      select_a_q = newest_q[4];
      select_b_i = newest_i[5];
      select_b_q = newest_q[5];
      select_a_data_i = hist_i[2][13:0];
      select_a_data_q = hist_q[2][13:0];
      select_b_data_i = hist_i[3][13:0];
      select_b_data_q = hist_q[3][13:0];
    end
  end

  logic        operand_enable;
  logic        operand_clk;
  logic [15:0] coef_a_i;
  logic [16:0] coef_a_sum;
  logic [16:0] coef_a_difference;
  logic [15:0] coef_b_i;
  logic [16:0] coef_b_sum;
  logic [16:0] coef_b_difference;
  logic [13:0] data_a_i;
  logic [13:0] data_a_q;
  logic [14:0] data_a_sum;
  logic [13:0] data_b_i;
  logic [13:0] data_b_q;
  logic [14:0] data_b_sum;

  assign operand_enable = x_valid || phase_0 || phase_1 || phase_2;

  rxeq_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a_i <= '0;
      coef_a_sum <= '0;
      coef_a_difference <= '0;
      coef_b_i <= '0;
      coef_b_sum <= '0;
      coef_b_difference <= '0;
      data_a_i <= '0;
      data_a_q <= '0;
      data_a_sum <= '0;
      data_b_i <= '0;
      data_b_q <= '0;
      data_b_sum <= '0;
    end else begin
      coef_a_i <= select_a_i;
      coef_a_sum <= 17'(signed'(select_a_i)) + 17'(signed'(select_a_q));
      coef_a_difference <= 17'(signed'(select_a_q)) - 17'(signed'(select_a_i));
      coef_b_i <= select_b_i;
      coef_b_sum <= 17'(signed'(select_b_i)) + 17'(signed'(select_b_q));
      coef_b_difference <= 17'(signed'(select_b_q)) - 17'(signed'(select_b_i));
      data_a_i <= select_a_data_i;
      data_a_q <= select_a_data_q;
      data_a_sum <= 15'(signed'(select_a_data_i)) + 15'(signed'(select_a_data_q));
      data_b_i <= select_b_data_i;
      data_b_q <= select_b_data_q;
      data_b_sum <= 15'(signed'(select_b_data_i)) + 15'(signed'(select_b_data_q));
    end
  end

  // two complex products a cycle
  logic signed [30:0] stage2_a_i;
  logic signed [30:0] stage2_a_q;
  logic signed [30:0] stage2_b_i;
  logic signed [30:0] stage2_b_q;

  rxeq_complex_multiply #(
    .WIDTH(31)
  ) u_multiply_a (
    .clk(clk),
    .rst_n(rst_n),
    .coef_i(coef_a_i),
    .coef_sum(coef_a_sum),
    .coef_difference(coef_a_difference),
    .data_i(data_a_i),
    .data_q(data_a_q),
    .data_sum(data_a_sum),
    .product_i(stage2_a_i),
    .product_q(stage2_a_q)
  );

  rxeq_complex_multiply #(
    .WIDTH(31)
  ) u_multiply_b (
    .clk(clk),
    .rst_n(rst_n),
    .coef_i(coef_b_i),
    .coef_sum(coef_b_sum),
    .coef_difference(coef_b_difference),
    .data_i(data_b_i),
    .data_q(data_b_q),
    .data_sum(data_b_sum),
    .product_i(stage2_b_i),
    .product_q(stage2_b_q)
  );

  logic stage1_valid;
  logic stage1_first;
  logic stage2_valid;
  logic stage2_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
    end else begin
      stage1_valid <= phase_0 || phase_1 || phase_2 || phase_3;
      stage1_first <= phase_0;
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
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

  logic sum_clk;
  logic filter_clk;

  rxeq_clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  rxeq_clock_gate u_filter_gate (
    .clk(clk),
    .enable(stage2_first),
    .scan_en(scan_en),
    .gated_clk(filter_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i <= '0;
      partial_q <= '0;
    end else if (stage2_first) begin
      partial_i <= 34'(stage2_b_i);
      partial_q <= 34'(stage2_b_q);
    end else begin
      partial_i <= save_sum_i + save_carry_i;
      partial_q <= save_sum_q + save_carry_q;
    end
  end

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_i <= '0;
      filter_q <= '0;
    end else begin
      filter_i <= 21'(loop_sum_i >>> 13);
      filter_q <= 21'(loop_sum_q >>> 13);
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
  logic       update_entry;
  logic [3:0] update_mu;
  logic [5:0] adapt_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_adapt <= 1'b0;
      err_sign_i <= 1'b0;
      err_sign_q <= 1'b0;
      update_apply <= 1'b0;
      update_entry <= 1'b0;
      update_mu <= '0;
    end else begin
      err_valid <= x_valid;
      if (x_valid) begin
        err_adapt <= slc_adapt;
        err_sign_i <= negative_i;
        err_sign_q <= negative_q;
        update_apply <= slc_adapt && adapt_fb_enable;
        update_entry <= slc_adapt && adapt_count == 6'(HISTORY_PERIOD - 1);
        update_mu <= mu_fb;
      end
    end
  end

  // sign-error update, three taps a cycle
  // the step of a tap is registered before it is added to the accumulator,
  // so tap j of symbol k is written in cycle t+8 + (j-1)/3
  // The phase registers hold while idle so that flat synthesis does not merge
  // them with the equal registers of the FFE tap unit across the die.
  logic update_phase_1;
  logic update_phase_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_phase_1 <= 1'b0;
      update_phase_2 <= 1'b0;
    end else begin
      if (err_valid || update_phase_1) begin
        update_phase_1 <= err_valid;
      end
      if (update_phase_1 || update_phase_2) begin
        update_phase_2 <= update_phase_1;
      end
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

  // g conj(X) with g = sr + j si, each negation as an inversion and a carry in
  logic [2:0][20:0] lane_step_i;
  logic [2:0][20:0] lane_step_q;

  always_comb begin
    logic [15:0] data_i;
    logic [15:0] data_q;
    logic [15:0] real_part;
    logic [15:0] imag_part;
    for (int lane = 0; lane < 3; lane++) begin
      data_i = 16'(signed'(hist_i[lane][13:0]));
      data_q = 16'(signed'(hist_q[lane][13:0]));
      if (update_phase_1) begin
        data_i = 16'(signed'(hist_i[lane + 3][13:0]));
        data_q = 16'(signed'(hist_q[lane + 3][13:0]));
      end else if (update_phase_2 && lane != 2) begin
        data_i = 16'(signed'(hist_i[(lane + 6) % 8][13:0]));
        data_q = 16'(signed'(hist_q[(lane + 6) % 8][13:0]));
      end
      real_part = (data_i ^ {16{err_sign_i}}) + (data_q ^ {16{err_sign_q}}) + 16'(err_sign_i) + 16'(err_sign_q);
      imag_part = (data_i ^ {16{err_sign_q}}) + (data_q ^ {16{!err_sign_i}}) + 16'(err_sign_q) + 16'(!err_sign_i);
      lane_step_i[lane] = signed'({real_part, 5'd0}) >>> update_mu;
      lane_step_q[lane] = signed'({imag_part, 5'd0}) >>> update_mu;
    end
  end

  logic             step_phase_0;
  logic             step_phase_1;
  logic             step_phase_2;
  logic [2:0][20:0] step_i;
  logic [2:0][20:0] step_q;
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
      if (err_valid || step_phase_0) begin
        step_phase_0 <= err_valid;
      end
      if (update_phase_1 || step_phase_1) begin
        step_phase_1 <= update_phase_1;
      end
      if (update_phase_2 || step_phase_2) begin
        step_phase_2 <= update_phase_2;
      end
      step_i <= lane_step_i;
      step_q <= lane_step_q;
    end
  end

  always_comb begin
    logic [23:0] old_i;
    logic [23:0] old_q;
    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;
    for (int lane = 0; lane < 3; lane++) begin
      old_i = work_i[lane];
      old_q = work_q[lane];
      if (step_phase_1) begin
        old_i = work_i[lane + 3];
        old_q = work_q[lane + 3];
      end else if (step_phase_2 && lane != 2) begin
        old_i = work_i[(lane + 6) % 8];
        old_q = work_q[(lane + 6) % 8];
      end
      sum_i = 25'(signed'(old_i)) + 25'(signed'(step_i[lane]));
      sum_q = 25'(signed'(old_q)) + 25'(signed'(step_q[lane]));
      step_next_i[lane] = update_apply ? saturate(sum_i) : old_i;
      step_next_q[lane] = update_apply ? saturate(sum_q) : old_q;
    end
  end

  // taps 0-2, 3-5 and 6-7 are written in one cycle each, from lanes 0-2.
  // the snapshots shift even when the update is held, because a later
  // symbol reads them as W(k)
  logic [2:0] group_clk;
  logic [2:0] group_moved;

  rxeq_clock_gate u_group_gate_0 (
    .clk(clk),
    .enable(step_phase_0),
    .scan_en(scan_en),
    .gated_clk(group_clk[0])
  );

  rxeq_clock_gate u_group_gate_1 (
    .clk(clk),
    .enable(step_phase_1),
    .scan_en(scan_en),
    .gated_clk(group_clk[1])
  );

  rxeq_clock_gate u_group_gate_2 (
    .clk(clk),
    .enable(step_phase_2),
    .scan_en(scan_en),
    .gated_clk(group_clk[2])
  );

  for (genvar group = 0; group < 3; group++) begin : g_group
    localparam int FIRST = 3 * group;
    localparam int COUNT = (group == 2) ? 2 : 3;

    logic [COUNT - 1:0][23:0] group_work_i;
    logic [COUNT - 1:0][23:0] group_work_q;
    logic [COUNT - 1:0][15:0] group_newest_i;
    logic [COUNT - 1:0][15:0] group_newest_q;
    logic [COUNT - 1:0][15:0] group_previous_i;
    logic [COUNT - 1:0][15:0] group_previous_q;

    always_ff @(posedge group_clk[group] or negedge rst_n) begin
      if (!rst_n) begin
        group_work_i <= '0;
        group_work_q <= '0;
        group_newest_i <= '0;
        group_newest_q <= '0;
        group_previous_i <= '0;
        group_previous_q <= '0;
      end else begin
        for (int lane = 0; lane < COUNT; lane++) begin
          group_work_i[lane] <= step_next_i[lane];
          group_work_q[lane] <= step_next_q[lane];
          group_newest_i[lane] <= step_next_i[lane][23:8];
          group_newest_q[lane] <= step_next_q[lane][23:8];
        end
        group_previous_i <= group_newest_i;
        group_previous_q <= group_newest_q;
      end
    end

    assign work_i[FIRST +: COUNT] = group_work_i;
    assign work_q[FIRST +: COUNT] = group_work_q;
    assign newest_i[FIRST +: COUNT] = group_newest_i;
    assign newest_q[FIRST +: COUNT] = group_newest_q;
    assign previous_i[FIRST +: COUNT] = group_previous_i;
    assign previous_q[FIRST +: COUNT] = group_previous_q;
  end

  // history entry every 64th adapting symbol
  // a tap group that the next symbol has already written holds the entry in
  // its previous copy, which happens for the late taps at short spacings
  logic [1:0] entry_wait;
  logic       entry_active;
  logic [2:0] entry_tap;
  logic       entry_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_moved <= '0;
    end else begin
      if (step_phase_0) begin
        group_moved[0] <= !update_entry;
      end
      if (step_phase_1) begin
        group_moved[1] <= !update_entry;
      end
      if (step_phase_2) begin
        group_moved[2] <= !update_entry;
      end
    end
  end

  assign entry_moved = group_moved[32'(entry_tap) / 3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_count <= '0;
      entry_wait <= '0;
      entry_active <= 1'b0;
      entry_tap <= '0;
      hist_valid <= 1'b0;
      hist_tap <= '0;
      hist_data <= '0;
    end else begin
      entry_wait <= {entry_wait[0], 1'b0};
      if (x_valid && slc_adapt) begin
        adapt_count <= adapt_count + 6'd1;
        if (adapt_count == 6'(HISTORY_PERIOD - 1)) begin
          entry_wait[0] <= 1'b1;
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
        if (entry_moved) begin
          hist_data <= {previous_i[entry_tap], previous_q[entry_tap]};
        end else begin
          hist_data <= {newest_i[entry_tap], newest_q[entry_tap]};
        end
      end
    end
  end

  // register read
  assign fb_tap_data = {work_i[fb_tap_index][23:8], work_q[fb_tap_index][23:8]};

endmodule
