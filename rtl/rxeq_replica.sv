module rxeq_replica
  import rxeq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  input  logic         adapting,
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
  logic        frame_start_adapting;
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
      frame_start_adapting <= 1'b0;
      unknown_version <= 1'b0;
      loading <= 1'b0;
      load_tap <= '0;
      load_version <= '0;
      read_issued <= 1'b0;
      read_tap <= '0;
      store_data_valid <= 1'b0;
      store_data_tap <= '0;
    end else begin
      // UNKNOWN_VERSION concerns a frame that started while adapting: a
      // header in the frame-start cycle or later changes the state only
      // from the next frame on
      frame_start_adapting <= frame_start && adapting;
      unknown_version <= frame_start_adapting && load_needed && !version_written[frame_version];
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

  // the eight reads of a load come in tap order in consecutive cycles, so the
  // pending set shifts them in and holds tap j at position j after the last
  logic pending_clk;
  logic active_clk;

  rxeq_clock_gate u_pending_gate (
    .clk(clk),
    .enable(store_data_valid),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  rxeq_clock_gate u_active_gate (
    .clk(clk),
    .enable(swap_now),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_i <= '0;
      pending_q <= '0;
      pending_version <= '0;
    end else begin
      pending_i <= {store_data[31:16], pending_i[7:1]};
      pending_q <= {store_data[15:0], pending_q[7:1]};
      pending_version <= load_version;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_i <= '0;
      active_q <= '0;
      active_version <= '0;
    end else begin
      active_i <= pending_i;
      active_q <= pending_q;
      active_version <= pending_version;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_loaded <= 1'b0;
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
      if (swap_now) begin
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
  logic [13:0] next_x_i;
  logic [13:0] next_x_q;
  logic [15:0] select_a_i;
  logic [15:0] select_a_q;
  logic [15:0] select_b_i;
  logic [15:0] select_b_q;

  always_comb begin
    select_a_i = sum_set_i[6];
    select_a_q = sum_set_q[6];
    select_b_i = sum_set_i[7];
    select_b_q = sum_set_q[7];
    if (slc_valid) begin
      select_a_i = loop_pending ? pending_i[0] : active_i[0];
      select_a_q = loop_pending ? pending_q[0] : active_q[0];
      select_b_i = sum_pending ? pending_i[1] : active_i[1];
      select_b_q = sum_pending ? pending_q[1] : active_q[1];
    end else if (x_valid) begin
      select_a_i = sum_set_i[2];
      select_a_q = sum_set_q[2];
      select_b_i = sum_set_i[3];
      select_b_q = sum_set_q[3];
    end else if (phase_1) begin
      select_a_i = sum_set_i[4];
      select_a_q = sum_set_q[4];
      select_b_i = sum_set_i[5];
      select_b_q = sum_set_q[5];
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
  logic [1:0][13:0] select_data_i;
  logic [1:0][13:0] select_data_q;
  logic [13:0] data_a_i;
  logic [13:0] data_a_q;
  logic [14:0] data_a_sum;
  logic [13:0] data_b_i;
  logic [13:0] data_b_q;
  logic [14:0] data_b_sum;

  assign operand_enable = slc_valid || x_valid || phase_1 || phase_2;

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
    end else begin
      coef_a_i <= select_a_i;
      coef_a_sum <= 17'(signed'(select_a_i)) + 17'(signed'(select_a_q));
      coef_a_difference <= 17'(signed'(select_a_q)) - 17'(signed'(select_a_i));
      coef_b_i <= select_b_i;
      coef_b_sum <= 17'(signed'(select_b_i)) + 17'(signed'(select_b_q));
      coef_b_difference <= 17'(signed'(select_b_q)) - 17'(signed'(select_b_i));
    end
  end

  // the newest x is taken as it enters the line, so no select sits between
  // the operand registers and the multipliers
  always_comb begin
    select_data_i[0] = line_i[5];
    select_data_q[0] = line_q[5];
    select_data_i[1] = line_i[6];
    select_data_q[1] = line_q[6];
    if (slc_valid) begin
      select_data_i[0] = next_x_i;
      select_data_q[0] = next_x_q;
      select_data_i[1] = next_x_i;
      select_data_q[1] = next_x_q;
    end else if (x_valid) begin
      select_data_i[0] = line_i[1];
      select_data_q[0] = line_q[1];
      select_data_i[1] = line_i[2];
      select_data_q[1] = line_q[2];
    end else if (phase_1) begin
      select_data_i[0] = line_i[3];
      select_data_q[0] = line_q[3];
      select_data_i[1] = line_i[4];
      select_data_q[1] = line_q[4];
    end
  end

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_a_i <= '0;
      data_a_q <= '0;
      data_a_sum <= '0;
      data_b_i <= '0;
      data_b_q <= '0;
      data_b_sum <= '0;
    end else begin
      data_a_i <= select_data_i[0];
      data_a_q <= select_data_q[0];
      data_a_sum <= 15'(signed'(select_data_i[0])) + 15'(signed'(select_data_q[0]));
      data_b_i <= select_data_i[1];
      data_b_q <= select_data_q[1];
      data_b_sum <= 15'(signed'(select_data_i[1])) + 15'(signed'(select_data_q[1]));
    end
  end

  // complex products modulo 2^27, which is all the wrapped output depends on
  logic signed [26:0] stage2_a_i;
  logic signed [26:0] stage2_a_q;
  logic signed [26:0] stage2_b_i;
  logic signed [26:0] stage2_b_q;

  rxeq_complex_multiply #(
    .WIDTH(27)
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
    .WIDTH(27)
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
      stage1_valid <= x_valid || phase_1 || phase_2 || phase_3;
      stage1_first <= x_valid;
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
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

  logic sum_clk;
  logic loop_clk;

  rxeq_clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  rxeq_clock_gate u_loop_gate (
    .clk(clk),
    .enable(stage2_first),
    .scan_en(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i <= '0;
      partial_q <= '0;
    end else if (stage2_first) begin
      partial_i <= stage2_b_i;
      partial_q <= stage2_b_q;
    end else begin
      partial_i <= save_sum_i + save_carry_i;
      partial_q <= save_sum_q + save_carry_q;
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_i <= '0;
      loop_q <= '0;
    end else begin
      loop_i <= 14'((partial_i + stage2_a_i) >> 13);
      loop_q <= 14'((partial_q + stage2_a_q) >> 13);
    end
  end

  // precoder output
  always_comb begin
    next_x_i = wrap({v_i[5:0], 8'h00} - loop_i, range_i);
    next_x_q = wrap({v_q[5:0], 8'h00} - loop_q, range_q);
  end

  logic line_clk;

  rxeq_clock_gate u_line_gate (
    .clk(clk),
    .enable(slc_valid),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= slc_valid;
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_i <= '0;
      line_q <= '0;
    end else begin
      line_i <= {line_i[7:0], next_x_i};
      line_q <= {line_q[7:0], next_x_q};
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
