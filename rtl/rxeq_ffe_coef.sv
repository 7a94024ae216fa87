module rxeq_ffe_coef
  import rxeq_pkg::*;
#(
  localparam int LINE_DEPTH = FFE_TAPS + 3
)
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // samples
  input  logic [LINE_DEPTH-1:0][SAMPLE_BITS-1:0] line_i,
  input  logic [LINE_DEPTH-1:0][SAMPLE_BITS-1:0] line_q,
  input  logic                                   sample_accept,
  input  logic                                   symbol_complete,

  // error signs and control
  input  logic                                   err_valid,
  input  logic                                   err_adapt,
  input  logic                                   err_sign_i,
  input  logic                                   err_sign_q,
  input  logic                                   adapt_ffe_enable,
  input  logic [3:0]                             mu_ffe,

  // snapshot for the passes
  output logic [FFE_TAPS-1:0][COEF_BITS-1:0]     snapshot_i,
  output logic [FFE_TAPS-1:0][COEF_BITS-1:0]     snapshot_q,

  // register read port
  input  logic [4:0]                             ffe_tap_index,
  output logic [31:0]                            ffe_tap_data
);

  localparam int SLOTS = 7;
  localparam int GROUPS = (FFE_TAPS + SLOTS - 1) / SLOTS;
  localparam int OFFSETS = LINE_DEPTH - FFE_TAPS + 1;
  localparam int SUM_BITS = SAMPLE_BITS + 2;
  localparam int STEP_BITS = SUM_BITS + 8;
  localparam int RING = LMS_DELAY;
  localparam logic [COEF_ACC_BITS-1:0] REFERENCE_VALUE = COEF_ACC_BITS'(1) << (COEF_ACC_BITS - 3);
  localparam logic [COEF_ACC_BITS:0] POSITIVE_LIMIT = {2'b00, {(COEF_ACC_BITS - 1){1'b1}}};
  localparam logic [COEF_ACC_BITS:0] NEGATIVE_LIMIT = {2'b11, {(COEF_ACC_BITS - 1){1'b0}}};

  // Groups are updated oldest taps first, because the first pass of symbol
  // k + 3 can read its snapshot in the cycle after the last group is written.
  function automatic int group_tap(input int group, input int slot);
    return FFE_TAPS - 1 - (group * SLOTS + slot);
  endfunction

  function automatic int slot_groups(input int slot);
    int count;
    count = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_tap(group, slot) >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // position of a group's accumulators after some turns of the working set
  function automatic int held_group(input int group, input int slot, input int turns);
    return (group - turns + 2 * GROUPS) % slot_groups(slot);
  endfunction

  // symbols waiting for their error
  // A symbol's mark is the sample count after its second sample, so the
  // line entry of tap i is i plus the samples accepted since then.
  logic [2:0] sample_count;
  logic [1:0] pending_count;
  logic [2:0] pending_mark [2];
  logic [2:0] head_offset;
  logic       pending_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 3'd0;
    end
    else if (sample_accept) begin
      sample_count <= sample_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      pending_mark[0] <= 3'd0;
      pending_mark[1] <= 3'd0;
    end
    else begin
      if (pending_pop) begin
        pending_mark[0] <= pending_mark[1];
      end
      if (symbol_complete) begin
        if (pending_count == 2'd0 || (pending_count == 2'd1 && pending_pop)) begin
          pending_mark[0] <= sample_count + 3'd1;
        end
        else begin
          pending_mark[1] <= sample_count + 3'd1;
        end
      end
      pending_count <= pending_count + 2'(symbol_complete) - 2'(pending_pop);
    end
  end

  assign head_offset = sample_count - pending_mark[0];

  // The line entry offset is decoded a cycle ahead from the next counts, so
  // the wide sample select starts from flops.
  logic [2:0]         next_sample_count;
  logic [2:0]         next_head_mark;
  logic [2:0]         next_head_offset;
  logic [OFFSETS-1:0] offset_select;

  always_comb begin
    next_sample_count = sample_count + 3'(sample_accept);
    next_head_mark = pending_mark[0];
    if (pending_pop) begin
      next_head_mark = pending_mark[1];
    end
    if (symbol_complete && (pending_count == 2'd0 || (pending_count == 2'd1 && pending_pop))) begin
      next_head_mark = sample_count + 3'd1;
    end
    next_head_offset = next_sample_count - next_head_mark;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_select <= OFFSETS'(1);
    end
    else begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        offset_select[offset] <= (next_head_offset == 3'(offset));
      end
    end
  end

  // update phases
  // The error arrives in phase 0, so group 0 is stepped from operands read
  // in the cycle before and the later groups follow one a cycle. The phase
  // alone selects the stepped group, to keep the error off that wide select.
  logic [1:0] update_phase;
  logic       step_valid;
  logic [1:0] step_group;
  logic [1:0] read_group;
  logic [RING-1:0] write_slot;
  logic [RING-1:0] read_slot;

  always_comb begin
    step_valid = err_valid | (update_phase != 2'd0);
    step_group = update_phase;
    if (err_valid) begin
      read_group = 2'd1;
    end
    else if (update_phase == 2'd1) begin
      read_group = 2'd2;
    end
    else begin
      read_group = 2'd0;
    end
    pending_pop = (update_phase == 2'd1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_phase <= 2'd0;
      write_slot <= RING'(1);
      read_slot <= RING'(1);
    end
    else begin
      if (err_valid) begin
        update_phase <= 2'd1;
      end
      else if (update_phase == 2'd1) begin
        update_phase <= 2'd2;
      end
      else begin
        update_phase <= 2'd0;
      end
      if (update_phase == 2'd2) begin
        write_slot <= {write_slot[RING-2:0], write_slot[RING-1]};
      end
      if (symbol_complete) begin
        read_slot <= {read_slot[RING-2:0], read_slot[RING-1]};
      end
    end
  end

  // control fields, taken together with the operands of group 0
  logic [3:0] control_mu;
  logic       control_enable;
  logic [3:0] read_mu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_mu <= 4'd0;
      control_enable <= 1'b0;
    end
    else if (read_group == 2'd0) begin
      control_mu <= mu_ffe;
      control_enable <= adapt_ffe_enable;
    end
  end

  assign read_mu = (read_group == 2'd0) ? mu_ffe : control_mu;

  // operand read: samples of the group, sum and difference, shifted step
  // Each group's samples are selected by the registered offset first, so
  // the error strobe only picks the group in the last stage.
  // The step of a sign-negated term differs from the negated step when the
  // right shift drops nonzero bits, so that flag is kept with each step.
  logic [SLOTS-1:0][STEP_BITS-1:0] step_sum;
  logic [SLOTS-1:0][STEP_BITS-1:0] step_difference;
  logic [SLOTS-1:0]                remainder_sum;
  logic [SLOTS-1:0]                remainder_difference;
  logic [SLOTS-1:0][STEP_BITS-1:0] next_step_sum;
  logic [SLOTS-1:0][STEP_BITS-1:0] next_step_difference;
  logic [SLOTS-1:0]                next_remainder_sum;
  logic [SLOTS-1:0]                next_remainder_difference;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [GROUPS-1:0][SAMPLE_BITS-1:0] group_i;
      logic [GROUPS-1:0][SAMPLE_BITS-1:0] group_q;
      logic [SAMPLE_BITS-1:0]             sample_i;
      logic [SAMPLE_BITS-1:0]             sample_q;
      logic [SUM_BITS-1:0]                sum;
      logic [SUM_BITS-1:0]                difference;
      logic [STEP_BITS-1:0]               wide_sum;
      logic [STEP_BITS-1:0]               wide_difference;
      logic [STEP_BITS-1:0]               dropped_mask;
      group_i = '0;
      group_q = '0;
      for (int group = 0; group < GROUPS; group++) begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
          if (group_tap(group, slot) >= 0 && offset_select[offset]) begin
            group_i[group] = group_i[group] | line_i[group_tap(group, slot) + offset];
            group_q[group] = group_q[group] | line_q[group_tap(group, slot) + offset];
          end
        end
      end

      if (err_valid) begin
        sample_i = group_i[1];
        sample_q = group_q[1];
      end
      else if (update_phase == 2'd1) begin
        sample_i = group_i[2];
        sample_q = group_q[2];
      end
      else begin
        sample_i = group_i[0];
        sample_q = group_q[0];
      end

      sum = SUM_BITS'(signed'(sample_i)) + SUM_BITS'(signed'(sample_q));
      difference = SUM_BITS'(signed'(sample_i)) - SUM_BITS'(signed'(sample_q));
      wide_sum = {sum, 8'd0};
      wide_difference = {difference, 8'd0};
      dropped_mask = ~(STEP_BITS'('1) << read_mu);
      next_step_sum[slot] = STEP_BITS'(signed'(wide_sum) >>> read_mu);
      next_step_difference[slot] = STEP_BITS'(signed'(wide_difference) >>> read_mu);
      next_remainder_sum[slot] = |(wide_sum & dropped_mask);
      next_remainder_difference[slot] = |(wide_difference & dropped_mask);
    end
  end

  always_ff @(posedge clk) begin
    step_sum <= next_step_sum;
    step_difference <= next_step_difference;
    remainder_sum <= next_remainder_sum;
    remainder_difference <= next_remainder_difference;
  end

  // error signs, held for the later groups
  logic symbol_sign_i;
  logic symbol_sign_q;
  logic symbol_enable;
  logic sign_i;
  logic sign_q;
  logic step_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_sign_i <= 1'b0;
      symbol_sign_q <= 1'b0;
      symbol_enable <= 1'b0;
    end
    else if (err_valid) begin
      symbol_sign_i <= err_sign_i;
      symbol_sign_q <= err_sign_q;
      symbol_enable <= err_adapt & control_enable;
    end
  end

  assign sign_i = err_valid ? err_sign_i : symbol_sign_i;
  assign sign_q = err_valid ? err_sign_q : symbol_sign_q;
  assign step_enable = err_valid ? (err_adapt & control_enable) : symbol_enable;

  // working accumulators
  logic [FFE_TAPS-1:0][COEF_ACC_BITS-1:0] working_i;
  logic [FFE_TAPS-1:0][COEF_ACC_BITS-1:0] working_q;
  logic [SLOTS-1:0][COEF_ACC_BITS-1:0]    updated_i;
  logic [SLOTS-1:0][COEF_ACC_BITS-1:0]    updated_q;

  // Kogge-Stone carry tree with a carry input, to keep the update in one cycle
  function automatic logic [COEF_ACC_BITS:0] prefix_add(input logic [COEF_ACC_BITS:0] a, input logic [COEF_ACC_BITS:0] b, input logic carry_in);
    logic [COEF_ACC_BITS:0] half_sum;
    logic [COEF_ACC_BITS:0] carry_generate;
    logic [COEF_ACC_BITS:0] carry_propagate;
    half_sum = a ^ b;
    carry_generate = a & b;
    carry_propagate = half_sum;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int distance = 1; distance <= COEF_ACC_BITS; distance = distance * 2) begin
      for (int position = COEF_ACC_BITS; position >= distance; position--) begin
        carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position - distance]);
        carry_propagate[position] = carry_propagate[position] & carry_propagate[position - distance];
      end
    end
    return half_sum ^ {carry_generate[COEF_ACC_BITS-1:0], carry_in};
  endfunction

  function automatic logic [COEF_ACC_BITS-1:0] saturate(input logic [COEF_ACC_BITS:0] total);
    if (total[COEF_ACC_BITS] != total[COEF_ACC_BITS-1]) begin
      return total[COEF_ACC_BITS] ? NEGATIVE_LIMIT[COEF_ACC_BITS-1:0] : POSITIVE_LIMIT[COEF_ACC_BITS-1:0];
    end
    return total[COEF_ACC_BITS-1:0];
  endfunction

  // A - shift(z) is A + ~step + 1 for z = +X and A + step + remainder for z = -X.
  // With g = sign_i + j sign_q the real term takes X = sum when both signs
  // agree and the imaginary term takes X = difference.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [COEF_ACC_BITS-1:0] current_i;
      logic [COEF_ACC_BITS-1:0] current_q;
      logic [STEP_BITS-1:0]     step_i;
      logic [STEP_BITS-1:0]     step_q;
      logic                     carry_i;
      logic                     carry_q;
      logic [COEF_ACC_BITS:0]   total_i;
      logic [COEF_ACC_BITS:0]   total_q;
      current_i = working_i[group_tap(0, slot)];
      current_q = working_q[group_tap(0, slot)];

      case ({sign_i, sign_q})
        2'b00: begin
          step_i = ~step_sum[slot];
          carry_i = 1'b1;
          step_q = ~step_difference[slot];
          carry_q = 1'b1;
        end
        2'b01: begin
          step_i = ~step_difference[slot];
          carry_i = 1'b1;
          step_q = step_sum[slot];
          carry_q = remainder_sum[slot];
        end
        2'b10: begin
          step_i = step_difference[slot];
          carry_i = remainder_difference[slot];
          step_q = ~step_sum[slot];
          carry_q = 1'b1;
        end
        default: begin
          step_i = step_sum[slot];
          carry_i = remainder_sum[slot];
          step_q = step_difference[slot];
          carry_q = remainder_difference[slot];
        end
      endcase

      // a held update adds zero, which keeps the adder output off a select
      if (!step_enable) begin
        step_i = '0;
        carry_i = 1'b0;
        step_q = '0;
        carry_q = 1'b0;
      end

      total_i = prefix_add({current_i[COEF_ACC_BITS-1], current_i}, (COEF_ACC_BITS + 1)'(signed'(step_i)), carry_i);
      total_q = prefix_add({current_q[COEF_ACC_BITS-1], current_q}, (COEF_ACC_BITS + 1)'(signed'(step_q)), carry_q);
      updated_i[slot] = saturate(total_i);
      updated_q[slot] = saturate(total_q);
    end
  end

  // working set and snapshot ring
  // The working set turns by one group in every update cycle, so the group
  // being stepped always sits in the taps of group 0 and the adders need no
  // select. After the last group it is back in tap order. The last slot has
  // no tap in group 2 and turns over groups 0 and 1 only.
  // Every symbol writes its snapshot, also when its update is held.
  logic [RING-1:0][FFE_TAPS-1:0][COEF_BITS-1:0] ring_i;
  logic [RING-1:0][FFE_TAPS-1:0][COEF_BITS-1:0] ring_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working_i <= '0;
      working_q <= '0;
      working_i[REF_TAP] <= REFERENCE_VALUE;
    end
    else if (step_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (step_group < 2'(slot_groups(slot))) begin
          for (int group = 0; group < slot_groups(slot) - 1; group++) begin
            working_i[group_tap(group, slot)] <= working_i[group_tap(group + 1, slot)];
            working_q[group_tap(group, slot)] <= working_q[group_tap(group + 1, slot)];
          end
          working_i[group_tap(slot_groups(slot) - 1, slot)] <= updated_i[slot];
          working_q[group_tap(slot_groups(slot) - 1, slot)] <= updated_q[slot];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_i <= '0;
      ring_q <= '0;
      for (int entry = 0; entry < RING; entry++) begin
        ring_i[entry][REF_TAP] <= REFERENCE_VALUE[COEF_ACC_BITS-1 -: COEF_BITS];
      end
    end
    else if (step_valid) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (group_tap(group, slot) >= 0 && step_group == 2'(group)) begin
            for (int entry = 0; entry < RING; entry++) begin
              if (write_slot[entry]) begin
                ring_i[entry][group_tap(group, slot)] <= updated_i[slot][COEF_ACC_BITS-1 -: COEF_BITS];
                ring_q[entry][group_tap(group, slot)] <= updated_q[slot][COEF_ACC_BITS-1 -: COEF_BITS];
              end
            end
          end
        end
      end
    end
  end

  // the snapshot of the symbol in the passes, which moves on with its last pass
  always_comb begin
    snapshot_i = '0;
    snapshot_q = '0;
    for (int entry = 0; entry < RING; entry++) begin
      if (read_slot[entry]) begin
        snapshot_i = snapshot_i | ring_i[entry];
        snapshot_q = snapshot_q | ring_q[entry];
      end
    end
  end

  // register read of the working taps, through the turns done so far
  always_comb begin
    ffe_tap_data = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (group_tap(group, slot) >= 0 && ffe_tap_index == 5'(group_tap(group, slot))) begin
          for (int turns = 0; turns < GROUPS; turns++) begin
            if (update_phase == 2'(turns)) begin
              ffe_tap_data = {working_i[group_tap(held_group(group, slot, turns), slot)][COEF_ACC_BITS-1 -: COEF_BITS],
                              working_q[group_tap(held_group(group, slot, turns), slot)][COEF_ACC_BITS-1 -: COEF_BITS]};
            end
          end
        end
      end
    end
  end

  // checks
  logic [3:0] cycle_count;
  logic [3:0] pending_stamp [2];
  logic [3:0] update_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 4'd0;
      pending_stamp[0] <= 4'd0;
      pending_stamp[1] <= 4'd0;
      update_stamp <= 4'd0;
    end
    else begin
      cycle_count <= cycle_count + 4'd1;
      if (pending_pop) begin
        pending_stamp[0] <= pending_stamp[1];
        update_stamp <= pending_stamp[0];
      end
      if (symbol_complete) begin
        if (pending_count == 2'd0 || (pending_count == 2'd1 && pending_pop)) begin
          pending_stamp[0] <= cycle_count;
        end
        else begin
          pending_stamp[1] <= cycle_count;
        end
      end
    end
  end

  error_for_pending_symbol: assert property (@(posedge clk) disable iff (!rst_n) err_valid |-> pending_count != 2'd0 && update_phase == 2'd0);
  pending_within_depth: assert property (@(posedge clk) disable iff (!rst_n) symbol_complete |-> pending_count != 2'd2 || pending_pop);
  samples_within_line: assert property (@(posedge clk) disable iff (!rst_n) pending_count != 2'd0 |-> head_offset < 3'(OFFSETS));
  update_within_limit: assert property (@(posedge clk) disable iff (!rst_n) update_phase == 2'd2 |-> 4'(cycle_count - update_stamp) <= 4'd12);

endmodule
