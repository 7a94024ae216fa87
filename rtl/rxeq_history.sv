module rxeq_history
  import rxeq_pkg::FB_TAPS;
  import rxeq_pkg::HISTORY_DEPTH;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // entry words from the estimator
  input  logic                        hist_valid,
  input  logic [2:0]                  hist_tap,
  input  logic [31:0]                 hist_data,

  // averages, Q3.13
  output logic [FB_TAPS-1:0][15:0]    avg_i,
  output logic [FB_TAPS-1:0][15:0]    avg_q,
  output logic                        avg_update,
  output logic [8:0]                  entry_count
);

  localparam int SUM_BITS = 24;
  localparam int RECIPROCAL_BITS = 17;
  localparam int PRODUCT_BITS = SUM_BITS + RECIPROCAL_BITS;
  localparam int AVERAGES = 2 * FB_TAPS;

  // R(n) = round(2^16 / n), with R(0) = 0 so that an empty history averages to zero
  function automatic logic [RECIPROCAL_BITS-1:0] reciprocal_of(int n);
    if (n == 0) begin
      return '0;
    end
    return RECIPROCAL_BITS'(((1 << RECIPROCAL_BITS) + n) / (2 * n));
  endfunction

  function automatic logic [HISTORY_DEPTH:0][RECIPROCAL_BITS-1:0] reciprocal_table();
    logic [HISTORY_DEPTH:0][RECIPROCAL_BITS-1:0] table_value;
    for (int n = 0; n <= HISTORY_DEPTH; n++) begin
      table_value[n] = reciprocal_of(n);
    end
    return table_value;
  endfunction

  localparam logic [HISTORY_DEPTH:0][RECIPROCAL_BITS-1:0] RECIPROCAL = reciprocal_table();

  // entry bookkeeping
  logic [FB_TAPS-1:0] word_strobe;
  logic               entry_end;
  logic [7:0]         write_pointer;
  logic               history_full;
  logic               pre_read;
  logic               old_load;

  always_comb begin
    for (int tap = 0; tap < FB_TAPS; tap++) begin
      word_strobe[tap] = hist_valid & (hist_tap == 3'(tap));
    end
  end

  assign entry_end = word_strobe[FB_TAPS-1];
  assign history_full = entry_count[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      entry_count <= '0;
    end else if (entry_end) begin
      write_pointer <= write_pointer + 8'd1;
      if (!history_full) begin
        entry_count <= entry_count + 9'd1;
      end
    end
  end

  // The entry that the next one overwrites is read right after the last
  // write, so a new word goes into its SRAM in the cycle it arrives and the
  // SRAM output always lands in a flop a whole cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_read <= 1'b0;
      old_load <= 1'b0;
    end else begin
      pre_read <= entry_end & (history_full | (entry_count == 9'(HISTORY_DEPTH - 1)));
      old_load <= pre_read;
    end
  end

  // Words are added from a local copy one cycle after they arrive and the
  // overwritten word is subtracted in the next cycle, so each sum needs only
  // a two-input adder. The oldest word is zero until the history is full.
  // Tap 8 subtracts in the cycle that old_load replaces the oldest word,
  // which is still the right one because the flop changes at the end of it.
  logic [31:0]        word;
  logic               word_clock;
  logic [FB_TAPS-1:0] add_strobe;
  logic [FB_TAPS-1:0] subtract_strobe;
  logic [FB_TAPS-1:0] finish_strobe;

  rxeq_clock_gate u_word_gate (
    .clk(clk),
    .enable(hist_valid),
    .scan_en(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= hist_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_strobe <= '0;
      subtract_strobe <= '0;
      finish_strobe <= '0;
    end else begin
      add_strobe <= word_strobe;
      subtract_strobe <= add_strobe;
      finish_strobe <= subtract_strobe;
    end
  end

  // per tap: SRAM, oldest entry and running sums
  // The low 16 bits of a sum take the addend and the top bits take its sign
  // and the registered carry one cycle later.
  localparam int HIGH_BITS = SUM_BITS - 16;

  logic [SUM_BITS-1:0] tap_sum_i [FB_TAPS];
  logic [SUM_BITS-1:0] tap_sum_q [FB_TAPS];

  for (genvar tap = 0; tap < FB_TAPS; tap++) begin : g_tap
    logic [31:0]          read_data;
    logic [31:0]          old_word;
    logic                 old_clock;
    logic                 low_clock;
    logic                 high_clock;
    logic [15:0]          addend_i;
    logic [15:0]          addend_q;
    logic [15:0]          low_i;
    logic [15:0]          low_q;
    logic [16:0]          low_next_i;
    logic [16:0]          low_next_q;
    logic                 carry_i;
    logic                 carry_q;
    logic                 extension_i;
    logic                 extension_q;
    logic [HIGH_BITS-1:0] high_i;
    logic [HIGH_BITS-1:0] high_q;

    rxeq_sram_sp256x32 u_sram (
      .clk(clk),
      .enable(word_strobe[tap] | pre_read),
      .write(word_strobe[tap]),
      .address(write_pointer),
      .write_data(hist_data),
      .read_data(read_data)
    );

    rxeq_clock_gate u_old_gate (
      .clk(clk),
      .enable(old_load),
      .scan_en(scan_en),
      .gated_clk(old_clock)
    );

    always_ff @(posedge old_clock or negedge rst_n) begin
      if (!rst_n) begin
        old_word <= '0;
      end else begin
        old_word <= read_data;
      end
    end

    always_comb begin
      if (subtract_strobe[tap]) begin
        addend_i = ~old_word[31:16];
        addend_q = ~old_word[15:0];
      end else begin
        addend_i = word[31:16];
        addend_q = word[15:0];
      end
    end

    // low half
    rxeq_clock_gate u_low_gate (
      .clk(clk),
      .enable(add_strobe[tap] | subtract_strobe[tap]),
      .scan_en(scan_en),
      .gated_clk(low_clock)
    );

    always_comb begin
      low_next_i = {1'b0, low_i} + {1'b0, addend_i} + 17'(subtract_strobe[tap]);
      low_next_q = {1'b0, low_q} + {1'b0, addend_q} + 17'(subtract_strobe[tap]);
    end

    always_ff @(posedge low_clock or negedge rst_n) begin
      if (!rst_n) begin
        low_i <= '0;
        low_q <= '0;
        carry_i <= 1'b0;
        carry_q <= 1'b0;
        extension_i <= 1'b0;
        extension_q <= 1'b0;
      end else begin
        low_i <= low_next_i[15:0];
        low_q <= low_next_q[15:0];
        carry_i <= low_next_i[16];
        carry_q <= low_next_q[16];
        extension_i <= addend_i[15];
        extension_q <= addend_q[15];
      end
    end

    // high half, one cycle behind
    rxeq_clock_gate u_high_gate (
      .clk(clk),
      .enable(subtract_strobe[tap] | finish_strobe[tap]),
      .scan_en(scan_en),
      .gated_clk(high_clock)
    );

    always_ff @(posedge high_clock or negedge rst_n) begin
      if (!rst_n) begin
        high_i <= '0;
        high_q <= '0;
      end else begin
        high_i <= high_i + {HIGH_BITS{extension_i}} + HIGH_BITS'(carry_i);
        high_q <= high_q + {HIGH_BITS{extension_q}} + HIGH_BITS'(carry_q);
      end
    end

    assign tap_sum_i[tap] = {high_i, low_i};
    assign tap_sum_q[tap] = {high_q, low_q};
  end

  // average sequencer, one sum a cycle from tap 1 I to tap 8 Q
  // It starts after the top bits of tap 8 are updated, so every sum is
  // whole when it is read.
  logic       compute_busy;
  logic [3:0] compute_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_busy <= 1'b0;
      compute_index <= '0;
    end else if (finish_strobe[FB_TAPS-1]) begin
      compute_busy <= 1'b1;
      compute_index <= '0;
    end else if (compute_busy) begin
      compute_busy <= (compute_index != 4'(AVERAGES - 1));
      compute_index <= compute_index + 4'd1;
    end
  end

  // operand select
  logic [SUM_BITS-1:0]        operand_next;
  logic [SUM_BITS-1:0]        operand;
  logic [RECIPROCAL_BITS-1:0] reciprocal;
  logic                       operand_valid;
  logic                       operand_last;

  always_comb begin
    if (compute_index[0]) begin
      operand_next = tap_sum_q[compute_index[3:1]];
    end else begin
      operand_next = tap_sum_i[compute_index[3:1]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      reciprocal <= '0;
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand <= operand_next;
      reciprocal <= RECIPROCAL[entry_count];
      operand_valid <= compute_busy;
      operand_last <= compute_busy & (compute_index == 4'(AVERAGES - 1));
    end
  end

  // multiply as a carry-save tree
  // Each row is the operand gated by one reciprocal bit. The row's sign bit
  // is inverted and a constant row takes 2^(i+23) off for every row, so no
  // row needs sign extension. The constant row also holds the rounding 2^15.
  localparam int ROWS = RECIPROCAL_BITS + 1;

  function automatic int rows_after(int rows, int layers);
    int count;
    count = rows;
    for (int layer = 0; layer < layers; layer++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int layers_to_two(int rows);
    int layers;
    layers = 0;
    while (rows_after(rows, layers) > 2) begin
      layers++;
    end
    return layers;
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] offset_row();
    logic [PRODUCT_BITS-1:0] offset;
    offset = PRODUCT_BITS'(1 << 15);
    for (int row = 0; row < RECIPROCAL_BITS; row++) begin
      offset = offset - (PRODUCT_BITS'(1) << (row + SUM_BITS - 1));
    end
    return offset;
  endfunction

  localparam int LAYERS = layers_to_two(ROWS);
  localparam logic [PRODUCT_BITS-1:0] OFFSET = offset_row();

  logic [LAYERS:0][ROWS-1:0][PRODUCT_BITS-1:0] tree;

  always_comb begin
    tree = '0;
    for (int row = 0; row < RECIPROCAL_BITS; row++) begin
      if (reciprocal[row]) begin
        tree[0][row] = PRODUCT_BITS'({~operand[SUM_BITS-1], operand[SUM_BITS-2:0]}) << row;
      end else begin
        tree[0][row] = PRODUCT_BITS'(1) << (row + SUM_BITS - 1);
      end
    end
    tree[0][ROWS-1] = OFFSET;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int group = 0; group < rows_after(ROWS, layer) / 3; group++) begin
        tree[layer + 1][2 * group] = tree[layer][3 * group] ^ tree[layer][3 * group + 1] ^ tree[layer][3 * group + 2];
        tree[layer + 1][2 * group + 1] = ((tree[layer][3 * group] & tree[layer][3 * group + 1])
          | (tree[layer][3 * group] & tree[layer][3 * group + 2])
          | (tree[layer][3 * group + 1] & tree[layer][3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < rows_after(ROWS, layer) % 3; rest++) begin
        tree[layer + 1][2 * (rows_after(ROWS, layer) / 3) + rest] = tree[layer][3 * (rows_after(ROWS, layer) / 3) + rest];
      end
    end
  end

  logic [PRODUCT_BITS-1:0] partial_sum;
  logic [PRODUCT_BITS-1:0] partial_carry;
  logic                    partial_valid;
  logic                    partial_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_sum <= tree[LAYERS][0];
      partial_carry <= tree[LAYERS][1];
      partial_valid <= operand_valid & ~operand_last;
      partial_last <= operand_last;
    end
  end

  // final add over three cycles, 16, 13 and 12 bits
  // Only the carry out of bits 15:0 is needed, and bits 40:29 alone decide
  // the saturation, so it stays in the last cycle with the top add.
  localparam int UPPER_BITS = PRODUCT_BITS - 16;
  localparam int MIDDLE_BITS = 13;
  localparam int TOP_BITS = UPPER_BITS - MIDDLE_BITS;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]            round_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   round_carry;
  logic [UPPER_BITS-1:0]  upper_sum;
  logic [UPPER_BITS-1:0]  upper_carry;
  logic                   upper_valid;
  logic                   upper_last;

  assign round_next = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_carry <= 1'b0;
      upper_sum <= '0;
      upper_carry <= '0;
      upper_valid <= 1'b0;
      upper_last <= 1'b0;
    end else begin
      round_carry <= round_next[16];
      upper_sum <= partial_sum[PRODUCT_BITS-1:16];
      upper_carry <= partial_carry[PRODUCT_BITS-1:16];
      upper_valid <= partial_valid;
      upper_last <= partial_last;
    end
  end

  logic [MIDDLE_BITS:0]   middle_next;
  logic [MIDDLE_BITS-1:0] middle;
  logic                   middle_carry;
  logic [TOP_BITS-1:0]    top_sum;
  logic [TOP_BITS-1:0]    top_carry;
  logic                   middle_valid;
  logic                   middle_last;

  assign middle_next = {1'b0, upper_sum[MIDDLE_BITS-1:0]} + {1'b0, upper_carry[MIDDLE_BITS-1:0]} + (MIDDLE_BITS + 1)'(round_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle <= '0;
      middle_carry <= 1'b0;
      top_sum <= '0;
      top_carry <= '0;
      middle_valid <= 1'b0;
      middle_last <= 1'b0;
    end else begin
      middle <= middle_next[MIDDLE_BITS-1:0];
      middle_carry <= middle_next[MIDDLE_BITS];
      top_sum <= upper_sum[UPPER_BITS-1:MIDDLE_BITS];
      top_carry <= upper_carry[UPPER_BITS-1:MIDDLE_BITS];
      middle_valid <= upper_valid;
      middle_last <= upper_last;
    end
  end

  logic [TOP_BITS-1:0]    top;
  logic signed [UPPER_BITS-1:0] scaled;
  logic [15:0]            average;

  always_comb begin
    top = top_sum + top_carry + TOP_BITS'(middle_carry);
    scaled = {top, middle};
    if (scaled > 25'sd32767) begin
      average = 16'h7fff;
    end else if (scaled < -25'sd32768) begin
      average = 16'h8000;
    end else begin
      average = scaled[15:0];
    end
  end

  // Results shift into a staging bank and the last one goes straight to the
  // output bank, so every average changes in the same cycle.
  logic [AVERAGES-2:0][15:0] staging;
  logic                      staging_clock;
  logic                      average_clock;

  rxeq_clock_gate u_staging_gate (
    .clk(clk),
    .enable(middle_valid),
    .scan_en(scan_en),
    .gated_clk(staging_clock)
  );

  always_ff @(posedge staging_clock or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= {average, staging[AVERAGES-2:1]};
    end
  end

  rxeq_clock_gate u_average_gate (
    .clk(clk),
    .enable(middle_last),
    .scan_en(scan_en),
    .gated_clk(average_clock)
  );

  always_ff @(posedge average_clock or negedge rst_n) begin
    if (!rst_n) begin
      avg_i <= '0;
      avg_q <= '0;
    end else begin
      for (int tap = 0; tap < FB_TAPS - 1; tap++) begin
        avg_i[tap] <= staging[2 * tap];
        avg_q[tap] <= staging[2 * tap + 1];
      end
      avg_i[FB_TAPS-1] <= staging[AVERAGES-2];
      avg_q[FB_TAPS-1] <= average;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_update <= 1'b0;
    end else begin
      avg_update <= middle_last;
    end
  end

endmodule
