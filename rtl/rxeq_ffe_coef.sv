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

  // Groups are updated oldest taps first. At four-cycle symbols the first
  // pass of symbol k + 3 is loaded in the cycle after group 0 of symbol k is
  // written and every later pass follows the next group by one cycle, so no
  // group can be written any later.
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
  // A group takes three stages: sample read, signed step, sum and write.
  // Group 0 is read in the cycle before the error arrives and the later
  // groups follow one a cycle, so the write of group 0 follows the error by
  // one cycle.
  logic [1:0]      update_phase;
  logic            step_valid;
  logic [1:0]      step_group;
  logic [1:0]      read_group;
  logic            write_valid;
  logic [1:0]      write_group;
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
      write_valid <= 1'b0;
      write_group <= 2'd0;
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
      write_valid <= step_valid;
      write_group <= step_group;
      if (write_valid && write_group == 2'd2) begin
        write_slot <= {write_slot[RING-2:0], write_slot[RING-1]};
      end
      if (symbol_complete) begin
        read_slot <= {read_slot[RING-2:0], read_slot[RING-1]};
      end
    end
  end

  // control fields, taken together with the samples of group 0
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

  // sample read
  // Each group's samples are selected by the registered offset first, so
  // the error strobe only picks the group in the last stage.
  logic [SLOTS-1:0][SAMPLE_BITS-1:0] sample_i;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0] sample_q;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0] next_sample_i;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0] next_sample_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [GROUPS-1:0][SAMPLE_BITS-1:0] group_i;
      logic [GROUPS-1:0][SAMPLE_BITS-1:0] group_q;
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
        next_sample_i[slot] = group_i[1];
        next_sample_q[slot] = group_q[1];
      end
      else if (update_phase == 2'd1) begin
        next_sample_i[slot] = group_i[2];
        next_sample_q[slot] = group_q[2];
      end
      else begin
        next_sample_i[slot] = group_i[0];
        next_sample_q[slot] = group_q[0];
      end
    end
  end

  // The shift is decoded ahead from the mu field, into one-hot selects for
  // steps of four and of one and the mask of the bits that it drops. Every
  // select drives all fourteen shifters, and a decode after the flops would
  // add a second buffer tree to that path.
  logic [3:0]           sample_coarse_shift;
  logic [3:0]           sample_fine_shift;
  logic [SUM_BITS-1:0]  sample_dropped;
  logic [STEP_BITS-1:0] read_dropped;

  assign read_dropped = ~(STEP_BITS'('1) << read_mu);

  always_ff @(posedge clk) begin
    sample_i <= next_sample_i;
    sample_q <= next_sample_q;
    for (int shift = 0; shift < 4; shift++) begin
      sample_coarse_shift[shift] <= (read_mu[3:2] == 2'(shift));
      sample_fine_shift[shift] <= (read_mu[1:0] == 2'(shift));
    end
    sample_dropped <= SUM_BITS'(read_dropped >> 8);
  end

  // sum and difference
  // Both use a Kogge-Stone carry tree with every level kept as a net, so
  // that mapping cannot fold it back into a ripple chain. The difference
  // adds the inverted Q sample with a carry in.
  localparam int SUM_LEVELS = $clog2(SUM_BITS);

  logic [1:0][SLOTS-1:0][SUM_BITS-1:0]                                  term_half_sum;
  (* keep *) logic [1:0][SLOTS-1:0][SUM_LEVELS:0][SUM_BITS-1:0]         term_generate;
  (* keep *) logic [1:0][SLOTS-1:0][SUM_LEVELS:0][SUM_BITS-1:0]         term_propagate;
  logic [1:0][SLOTS-1:0][SUM_BITS-1:0]                                  term;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [SUM_BITS-1:0] first;
        logic [SUM_BITS-1:0] second;
        logic                carry_in;
        first = SUM_BITS'(signed'(sample_i[slot]));
        second = SUM_BITS'(signed'(sample_q[slot]));
        carry_in = 1'b0;
        if (kind == 1) begin
          second = ~second;
          carry_in = 1'b1;
        end
        term_half_sum[kind][slot] = first ^ second;
        term_generate[kind][slot][0] = first & second;
        term_propagate[kind][slot][0] = term_half_sum[kind][slot];
        term_generate[kind][slot][0][0] = term_generate[kind][slot][0][0] | (term_half_sum[kind][slot][0] & carry_in);
        for (int level = 1; level <= SUM_LEVELS; level++) begin
          for (int position = 0; position < SUM_BITS; position++) begin
            if (position >= (1 << (level - 1))) begin
              term_generate[kind][slot][level][position] = term_generate[kind][slot][level - 1][position]
                | (term_propagate[kind][slot][level - 1][position] & term_generate[kind][slot][level - 1][position - (1 << (level - 1))]);
              term_propagate[kind][slot][level][position] = term_propagate[kind][slot][level - 1][position]
                & term_propagate[kind][slot][level - 1][position - (1 << (level - 1))];
            end
            else begin
              term_generate[kind][slot][level][position] = term_generate[kind][slot][level - 1][position];
              term_propagate[kind][slot][level][position] = term_propagate[kind][slot][level - 1][position];
            end
          end
        end
        term[kind][slot] = term_half_sum[kind][slot] ^ {term_generate[kind][slot][SUM_LEVELS][SUM_BITS-2:0], carry_in};
      end
    end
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

  // signed step
  // A - shift(z) is A + ~step + 1 for z = +X and A + step + remainder for
  // z = -X, where the remainder flags nonzero bits dropped by the right
  // shift. With g = sign_i + j sign_q the real term takes X = sum when both
  // signs agree and the imaginary term takes X = difference. The error
  // signs only pick and invert the shifted terms, so they enter late.
  logic [SLOTS-1:0][STEP_BITS-1:0] addend_i;
  logic [SLOTS-1:0][STEP_BITS-1:0] addend_q;
  logic [SLOTS-1:0]                carry_i;
  logic [SLOTS-1:0]                carry_q;
  logic [SLOTS-1:0][STEP_BITS-1:0] next_addend_i;
  logic [SLOTS-1:0][STEP_BITS-1:0] next_addend_q;
  logic [SLOTS-1:0]                next_carry_i;
  logic [SLOTS-1:0]                next_carry_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [SUM_BITS-1:0]  sum;
      logic [SUM_BITS-1:0]  difference;
      logic [STEP_BITS-1:0] wide_sum;
      logic [STEP_BITS-1:0] wide_difference;
      logic [STEP_BITS-1:0] coarse_sum;
      logic [STEP_BITS-1:0] coarse_difference;
      logic [STEP_BITS-1:0] step_sum;
      logic [STEP_BITS-1:0] step_difference;
      logic                 remainder_sum;
      logic                 remainder_difference;
      sum = term[0][slot];
      difference = term[1][slot];
      wide_sum = {sum, 8'd0};
      wide_difference = {difference, 8'd0};
      coarse_sum = '0;
      coarse_difference = '0;
      for (int shift = 0; shift < 4; shift++) begin
        if (sample_coarse_shift[shift]) begin
          coarse_sum = coarse_sum | STEP_BITS'(signed'(wide_sum) >>> (4 * shift));
          coarse_difference = coarse_difference | STEP_BITS'(signed'(wide_difference) >>> (4 * shift));
        end
      end
      step_sum = '0;
      step_difference = '0;
      for (int shift = 0; shift < 4; shift++) begin
        if (sample_fine_shift[shift]) begin
          step_sum = step_sum | STEP_BITS'(signed'(coarse_sum) >>> shift);
          step_difference = step_difference | STEP_BITS'(signed'(coarse_difference) >>> shift);
        end
      end
      remainder_sum = |(sum & sample_dropped);
      remainder_difference = |(difference & sample_dropped);

      case ({sign_i, sign_q})
        2'b00: begin
          next_addend_i[slot] = ~step_sum;
          next_carry_i[slot] = 1'b1;
          next_addend_q[slot] = ~step_difference;
          next_carry_q[slot] = 1'b1;
        end
        2'b01: begin
          next_addend_i[slot] = ~step_difference;
          next_carry_i[slot] = 1'b1;
          next_addend_q[slot] = step_sum;
          next_carry_q[slot] = remainder_sum;
        end
        2'b10: begin
          next_addend_i[slot] = step_difference;
          next_carry_i[slot] = remainder_difference;
          next_addend_q[slot] = ~step_sum;
          next_carry_q[slot] = 1'b1;
        end
        default: begin
          next_addend_i[slot] = step_sum;
          next_carry_i[slot] = remainder_sum;
          next_addend_q[slot] = step_difference;
          next_carry_q[slot] = remainder_difference;
        end
      endcase

      // a held update adds zero, which keeps the adder output off a select
      if (!step_enable) begin
        next_addend_i[slot] = '0;
        next_carry_i[slot] = 1'b0;
        next_addend_q[slot] = '0;
        next_carry_q[slot] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    addend_i <= next_addend_i;
    addend_q <= next_addend_q;
    carry_i <= next_carry_i;
    carry_q <= next_carry_q;
  end

  // working accumulators
  // The carry tree is Kogge-Stone, and every level is kept as a net so that
  // mapping cannot fold it back into a ripple chain.
  localparam int TOTAL_BITS = COEF_ACC_BITS + 1;
  localparam int PREFIX_LEVELS = $clog2(TOTAL_BITS);

  logic [FFE_TAPS-1:0][COEF_ACC_BITS-1:0] working_i;
  logic [FFE_TAPS-1:0][COEF_ACC_BITS-1:0] working_q;
  logic [SLOTS-1:0][COEF_ACC_BITS-1:0]    updated_i;
  logic [SLOTS-1:0][COEF_ACC_BITS-1:0]    updated_q;

  logic [1:0][SLOTS-1:0][TOTAL_BITS-1:0]                    half_sum;
  (* keep *) logic [1:0][SLOTS-1:0][PREFIX_LEVELS:0][TOTAL_BITS-1:0] carry_generate;
  (* keep *) logic [1:0][SLOTS-1:0][PREFIX_LEVELS:0][TOTAL_BITS-1:0] carry_propagate;
  logic [1:0][SLOTS-1:0][TOTAL_BITS-1:0]                    total;

  function automatic logic [COEF_ACC_BITS-1:0] saturate(input logic [COEF_ACC_BITS:0] value);
    if (value[COEF_ACC_BITS] != value[COEF_ACC_BITS-1]) begin
      return value[COEF_ACC_BITS] ? NEGATIVE_LIMIT[COEF_ACC_BITS-1:0] : POSITIVE_LIMIT[COEF_ACC_BITS-1:0];
    end
    return value[COEF_ACC_BITS-1:0];
  endfunction

  // component 0 is I, component 1 is Q
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int component = 0; component < 2; component++) begin
        logic [COEF_ACC_BITS-1:0] current;
        logic [TOTAL_BITS-1:0]    operand;
        logic                     carry_in;
        if (component == 0) begin
          current = working_i[group_tap(0, slot)];
          operand = TOTAL_BITS'(signed'(addend_i[slot]));
          carry_in = carry_i[slot];
        end
        else begin
          current = working_q[group_tap(0, slot)];
          operand = TOTAL_BITS'(signed'(addend_q[slot]));
          carry_in = carry_q[slot];
        end
        half_sum[component][slot] = {current[COEF_ACC_BITS-1], current} ^ operand;
        carry_generate[component][slot][0] = {current[COEF_ACC_BITS-1], current} & operand;
        carry_propagate[component][slot][0] = half_sum[component][slot];
        carry_generate[component][slot][0][0] = carry_generate[component][slot][0][0] | (half_sum[component][slot][0] & carry_in);
        for (int level = 1; level <= PREFIX_LEVELS; level++) begin
          for (int position = 0; position < TOTAL_BITS; position++) begin
            if (position >= (1 << (level - 1))) begin
              carry_generate[component][slot][level][position] = carry_generate[component][slot][level - 1][position]
                | (carry_propagate[component][slot][level - 1][position] & carry_generate[component][slot][level - 1][position - (1 << (level - 1))]);
              carry_propagate[component][slot][level][position] = carry_propagate[component][slot][level - 1][position]
                & carry_propagate[component][slot][level - 1][position - (1 << (level - 1))];
            end
            else begin
              carry_generate[component][slot][level][position] = carry_generate[component][slot][level - 1][position];
              carry_propagate[component][slot][level][position] = carry_propagate[component][slot][level - 1][position];
            end
          end
        end
        total[component][slot] = half_sum[component][slot] ^ {carry_generate[component][slot][PREFIX_LEVELS][TOTAL_BITS-2:0], carry_in};
      end
      updated_i[slot] = saturate(total[0][slot]);
      updated_q[slot] = saturate(total[1][slot]);
    end
  end

  // working set and snapshot ring
  // The working set turns by one group in every write cycle, so the group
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
    else if (write_valid) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_group < 2'(slot_groups(slot))) begin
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
    else if (write_valid) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (group_tap(group, slot) >= 0 && write_group == 2'(group)) begin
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
            if (write_group == 2'(turns)) begin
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
  update_within_limit: assert property (@(posedge clk) disable iff (!rst_n) write_valid && write_group == 2'd2 |-> 4'(cycle_count - update_stamp) <= 4'd12);

endmodule
