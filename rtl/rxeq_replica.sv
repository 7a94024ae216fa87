module rxeq_replica
  import rxeq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // decisions
  input  logic         slc_valid,
  input  logic         slc_sof,
  // only the low six bits reach the wrapped output
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   v_i,
  input  logic [9:0]   v_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   range_i,
  input  logic [2:0]   range_q,

  // symbol and frame starts
  input  logic         symbol_admit,
  input  logic         frame_start,
  input  logic [2:0]   frame_version,
  input  logic [2:0]   hdr_version,
  input  logic [2:0]   newest_version,
  input  logic         version_issued,
  input  logic [7:0]   version_written,

  // version store port B
  output logic         store_read_enable,
  output logic [7:0]   store_read_address,
  input  logic [31:0]  store_read_data,

  // precoder output
  output logic         x_valid,
  output logic [15:0]  x_i,
  output logic [15:0]  x_q,
  output logic [127:0] x_hist_i,
  output logic [127:0] x_hist_q,

  // set status
  output logic [2:0]   active_version,
  output logic         active_valid,
  output logic         set_swapped,
  output logic         unknown_version
);

  localparam int FRAME_DELAY = REF_TAP / 2;

  // keep the low range + 9 bits of a q8.8 value and sign-extend them
  function automatic logic [13:0] wrap(input logic [13:0] value, input logic [2:0] bits);
    case (bits)
      3'd1:    return {{4{value[9]}}, value[9:0]};
      3'd2:    return {{3{value[10]}}, value[10:0]};
      3'd3:    return {{2{value[11]}}, value[11:0]};
      3'd4:    return {value[12], value[12:0]};
      default: return value;
    endcase
  endfunction

  logic [8:0][13:0] line_i;
  logic [8:0][13:0] line_q;

  logic [7:0][15:0] active_i;
  logic [7:0][15:0] active_q;
  logic [7:0][15:0] pending_i;
  logic [7:0][15:0] pending_q;
  logic [2:0]       pending_version;
  logic             pending_loaded;

  // pending set load
  logic        frame_start_seen;
  logic        load_needed;
  logic        load_start;
  logic        active_stale;
  logic        pending_stale;

  logic        loading;
  logic [2:0]  load_tap;
  logic [2:0]  load_version;
  logic        read_issued;
  logic [2:0]  read_tap;
  logic [31:0] store_data;
  logic        store_data_valid;
  logic [2:0]  store_data_tap;

  // port B reads tap j at s + 1 + j, ahead of any port A write of a version
  // issued at s or later; the header register is what the frame rank takes at s
  always_comb begin
    load_needed = !active_valid || (frame_version != active_version) || active_stale;
    load_start = frame_start && version_written[hdr_version] && (!active_valid || (hdr_version != active_version) || active_stale);
    store_read_enable = loading;
    store_read_address = {2'b00, load_version, load_tap};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_seen <= 1'b0;
      unknown_version <= 1'b0;
      loading <= 1'b0;
      load_tap <= '0;
      load_version <= '0;
      read_issued <= 1'b0;
      read_tap <= '0;
      store_data_valid <= 1'b0;
      store_data_tap <= '0;
    end else begin
      frame_start_seen <= frame_start;
      unknown_version <= frame_start_seen && load_needed && !version_written[frame_version];
      if (load_start) begin
        loading <= 1'b1;
        load_tap <= '0;
        load_version <= hdr_version;
      end else if (loading) begin
        loading <= (load_tap != 3'd7);
        load_tap <= load_tap + 3'd1;
      end
      read_issued <= loading;
      read_tap <= load_tap;
      store_data_valid <= read_issued;
      store_data_tap <= read_tap;
    end
  end

  // the macro's clock-to-output leaves no room for logic ahead of this flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_data <= '0;
    end else begin
      store_data <= store_read_data;
    end
  end

  // symbol numbering
  logic [4:0] admit_count;
  logic [4:0] swap_symbol;
  logic [4:0] next_symbol;
  logic       swap_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_count <= '0;
      swap_symbol <= '0;
      next_symbol <= '0;
    end else begin
      if (symbol_admit) begin
        admit_count <= admit_count + 5'd1;
      end
      if (frame_start) begin
        swap_symbol <= admit_count + 5'(FRAME_DELAY);
      end
      if (slc_valid) begin
        next_symbol <= next_symbol + 5'd1;
      end
    end
  end

  // active and pending sets
  assign swap_now = slc_valid && slc_sof && pending_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_i <= '0;
      pending_q <= '0;
      pending_version <= '0;
      pending_loaded <= 1'b0;
      active_i <= '0;
      active_q <= '0;
      active_version <= '0;
      active_valid <= 1'b0;
      set_swapped <= 1'b0;
    end else begin
      set_swapped <= swap_now;
      if (load_start) begin
        pending_loaded <= 1'b0;
      end else if (store_data_valid && store_data_tap == 3'd7) begin
        pending_loaded <= 1'b1;
      end else if (swap_now) begin
        pending_loaded <= 1'b0;
      end
      if (store_data_valid) begin
        pending_i[store_data_tap] <= store_data[31:16];
        pending_q[store_data_tap] <= store_data[15:0];
        pending_version <= load_version;
      end
      if (swap_now) begin
        active_i <= pending_i;
        active_q <= pending_q;
        active_version <= pending_version;
        active_valid <= 1'b1;
      end
    end
  end

  // a version number issued again makes the set that carries it stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_stale <= 1'b0;
      pending_stale <= 1'b0;
    end else begin
      if (load_start) begin
        pending_stale <= 1'b0;
      end else if (version_issued && newest_version == load_version) begin
        pending_stale <= 1'b1;
      end
      if (swap_now) begin
        active_stale <= pending_stale || (version_issued && newest_version == pending_version);
      end else if (version_issued && newest_version == active_version) begin
        active_stale <= 1'b1;
      end
    end
  end

  // product schedule
  // a window opens when x(k-1) is registered. its first slot multiplies
  // b_1 x(k-1) for symbol k and the other seven build the b_2 to b_8 sum of
  // symbol k+1, so the set is chosen by symbol number well before the frame
  // flag itself arrives. coefficients and older data are registered one
  // cycle ahead to keep the selection out of the multiplier stage, and in
  // the swap cycle the new set is still read from the pending registers.
  logic       phase_1;
  logic       phase_2;
  logic       phase_3;
  logic       loop_pending;
  logic       sum_pending;
  logic       pending_held;
  logic [7:2][15:0] sum_set_i;
  logic [7:2][15:0] sum_set_q;

  always_comb begin
    loop_pending = pending_loaded && (next_symbol == swap_symbol || next_symbol + 5'd1 == swap_symbol);
    sum_pending = loop_pending || (pending_loaded && next_symbol + 5'd2 == swap_symbol);
    sum_set_i = pending_held ? pending_i[7:2] : active_i[7:2];
    sum_set_q = pending_held ? pending_q[7:2] : active_q[7:2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_1 <= 1'b0;
      phase_2 <= 1'b0;
      phase_3 <= 1'b0;
      pending_held <= 1'b0;
    end else begin
      phase_1 <= x_valid;
      phase_2 <= phase_1;
      phase_3 <= phase_2;
      if (slc_valid) begin
        pending_held <= sum_pending;
      end
    end
  end

  // multiplier operands
  logic [15:0] coef_a_i;
  logic [15:0] coef_a_q;
  logic [15:0] coef_b_i;
  logic [15:0] coef_b_q;
  logic [13:0] older_a_i;
  logic [13:0] older_a_q;
  logic [13:0] older_b_i;
  logic [13:0] older_b_q;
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
      older_a_i <= '0;
      older_a_q <= '0;
      older_b_i <= '0;
      older_b_q <= '0;
    end else if (slc_valid) begin
      coef_a_i <= loop_pending ? pending_i[0] : active_i[0];
      coef_a_q <= loop_pending ? pending_q[0] : active_q[0];
      coef_b_i <= sum_pending ? pending_i[1] : active_i[1];
      coef_b_q <= sum_pending ? pending_q[1] : active_q[1];
    end else if (x_valid) begin
      coef_a_i <= sum_set_i[2];
      coef_a_q <= sum_set_q[2];
      coef_b_i <= sum_set_i[3];
      coef_b_q <= sum_set_q[3];
      older_a_i <= line_i[1];
      older_a_q <= line_q[1];
      older_b_i <= line_i[2];
      older_b_q <= line_q[2];
    end else if (phase_1) begin
      coef_a_i <= sum_set_i[4];
      coef_a_q <= sum_set_q[4];
      coef_b_i <= sum_set_i[5];
      coef_b_q <= sum_set_q[5];
      older_a_i <= line_i[3];
      older_a_q <= line_q[3];
      older_b_i <= line_i[4];
      older_b_q <= line_q[4];
    end else if (phase_2) begin
      coef_a_i <= sum_set_i[6];
      coef_a_q <= sum_set_q[6];
      coef_b_i <= sum_set_i[7];
      coef_b_q <= sum_set_q[7];
      older_a_i <= line_i[5];
      older_a_q <= line_q[5];
      older_b_i <= line_i[6];
      older_b_q <= line_q[6];
    end
  end

  always_comb begin
    data_a_i = x_valid ? line_i[0] : older_a_i;
    data_a_q = x_valid ? line_q[0] : older_a_q;
    data_b_i = x_valid ? line_i[0] : older_b_i;
    data_b_q = x_valid ? line_q[0] : older_b_q;
  end

  // first product stage, split at bit 7 of the data and kept modulo 2^27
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
  logic signed [3:0][19:0] part_a_high;
  logic signed [3:0][23:0] part_a_low;
  logic signed [3:0][19:0] part_b_high;
  logic signed [3:0][23:0] part_b_low;
  logic signed [3:0][19:0] stage1_a_high;
  logic signed [3:0][23:0] stage1_a_low;
  logic signed [3:0][19:0] stage1_b_high;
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
      stage1_valid <= x_valid || phase_1 || phase_2 || phase_3;
      stage1_first <= x_valid;
      stage1_a_high <= part_a_high;
      stage1_a_low <= part_a_low;
      stage1_b_high <= part_b_high;
      stage1_b_low <= part_b_low;
    end
  end

  // second product stage, complex products modulo 2^27, which is all the
  // wrapped output depends on
  logic signed [3:0][26:0] term_a;
  logic signed [3:0][26:0] term_b;
  logic signed [26:0] product_a_i;
  logic signed [26:0] product_a_q;
  logic signed [26:0] product_b_i;
  logic signed [26:0] product_b_q;
  logic signed [26:0] stage2_a_i;
  logic signed [26:0] stage2_a_q;
  logic signed [26:0] stage2_b_i;
  logic signed [26:0] stage2_b_q;
  logic stage2_valid;
  logic stage2_first;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      term_a[n] = {stage1_a_high[n], 7'd0} + {{3{stage1_a_low[n][23]}}, stage1_a_low[n]};
      term_b[n] = {stage1_b_high[n], 7'd0} + {{3{stage1_b_low[n][23]}}, stage1_b_low[n]};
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

  // partial sum and loop sum
  logic [26:0] partial_i;
  logic [26:0] partial_q;
  logic [13:0] loop_i;
  logic [13:0] loop_q;
  logic [26:0] save_sum_i;
  logic [26:0] save_sum_q;
  logic [26:0] save_carry_i;
  logic [26:0] save_carry_q;

  // three operands are reduced to two first, so only one carry chain remains
  always_comb begin
    save_sum_i = partial_i ^ stage2_a_i ^ stage2_b_i;
    save_sum_q = partial_q ^ stage2_a_q ^ stage2_b_q;
    save_carry_i = {((partial_i[25:0] & stage2_a_i[25:0]) | (partial_i[25:0] & stage2_b_i[25:0]) | (stage2_a_i[25:0] & stage2_b_i[25:0])), 1'b0};
    save_carry_q = {((partial_q[25:0] & stage2_a_q[25:0]) | (partial_q[25:0] & stage2_b_q[25:0]) | (stage2_a_q[25:0] & stage2_b_q[25:0])), 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i <= '0;
      partial_q <= '0;
      loop_i <= '0;
      loop_q <= '0;
    end else if (stage2_first) begin
      loop_i <= 14'((partial_i + stage2_a_i) >> 13);
      loop_q <= 14'((partial_q + stage2_a_q) >> 13);
      partial_i <= stage2_b_i;
      partial_q <= stage2_b_q;
    end else if (stage2_valid) begin
      partial_i <= save_sum_i + save_carry_i;
      partial_q <= save_sum_q + save_carry_q;
    end
  end

  // precoder output
  logic [13:0] next_x_i;
  logic [13:0] next_x_q;

  always_comb begin
    next_x_i = wrap({v_i[5:0], 8'h00} - loop_i, range_i);
    next_x_q = wrap({v_q[5:0], 8'h00} - loop_q, range_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      line_i <= '0;
      line_q <= '0;
    end else begin
      x_valid <= slc_valid;
      if (slc_valid) begin
        line_i <= {line_i[7:0], next_x_i};
        line_q <= {line_q[7:0], next_x_q};
      end
    end
  end

  always_comb begin
    x_i = 16'(signed'(line_i[0]));
    x_q = 16'(signed'(line_q[0]));
    for (int j = 0; j < 8; j++) begin
      x_hist_i[16 * j +: 16] = 16'(signed'(line_i[j + 1]));
      x_hist_q[16 * j +: 16] = 16'(signed'(line_q[j + 1]));
    end
  end

  // schedule checks
  frame_start_admits: assert property (@(posedge clk) !frame_start || symbol_admit);
  frame_flag_numbered: assert property (@(posedge clk) !(slc_valid && slc_sof) || next_symbol == swap_symbol);
  symbol_spacing: assert property (@(posedge clk) !slc_valid || !(x_valid || phase_1 || phase_2));
  load_before_use: assert property (@(posedge clk) !(slc_valid && (loading || read_issued || store_data_valid)) || !(next_symbol == swap_symbol || next_symbol + 5'd1 == swap_symbol || next_symbol + 5'd2 == swap_symbol));

endmodule
