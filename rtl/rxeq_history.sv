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

  // A word is added in the cycle it arrives and the overwritten word is
  // subtracted in the next, so each sum needs only a two-input adder. The
  // oldest word is zero until the history is full.
  logic [FB_TAPS-1:0] subtract_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract_strobe <= '0;
    end else begin
      subtract_strobe <= word_strobe;
    end
  end

  // per tap: SRAM, oldest entry and running sums
  logic [SUM_BITS-1:0] tap_sum_i [FB_TAPS];
  logic [SUM_BITS-1:0] tap_sum_q [FB_TAPS];

  for (genvar tap = 0; tap < FB_TAPS; tap++) begin : g_tap
    logic [31:0]         read_data;
    logic [31:0]         old_word;
    logic                old_clock;
    logic                sum_clock;
    logic [SUM_BITS-1:0] addend_i;
    logic [SUM_BITS-1:0] addend_q;
    logic [SUM_BITS-1:0] sum_i;
    logic [SUM_BITS-1:0] sum_q;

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
        addend_i = ~SUM_BITS'($signed(old_word[31:16]));
        addend_q = ~SUM_BITS'($signed(old_word[15:0]));
      end else begin
        addend_i = SUM_BITS'($signed(hist_data[31:16]));
        addend_q = SUM_BITS'($signed(hist_data[15:0]));
      end
    end

    rxeq_clock_gate u_sum_gate (
      .clk(clk),
      .enable(word_strobe[tap] | subtract_strobe[tap]),
      .scan_en(scan_en),
      .gated_clk(sum_clock)
    );

    logic [SUM_BITS-1:0] sum_next_i;
    logic [SUM_BITS-1:0] sum_next_q;

    /* verilator lint_off PINCONNECTEMPTY */
    rxeq_prefix_adder #(.WIDTH(SUM_BITS)) u_sum_i (
      .a(sum_i),
      .b(addend_i),
      .carry_in(subtract_strobe[tap]),
      .sum(sum_next_i),
      .carry_out()
    );

    rxeq_prefix_adder #(.WIDTH(SUM_BITS)) u_sum_q (
      .a(sum_q),
      .b(addend_q),
      .carry_in(subtract_strobe[tap]),
      .sum(sum_next_q),
      .carry_out()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge sum_clock or negedge rst_n) begin
      if (!rst_n) begin
        sum_i <= '0;
        sum_q <= '0;
      end else begin
        sum_i <= sum_next_i;
        sum_q <= sum_next_q;
      end
    end

    assign tap_sum_i[tap] = sum_i;
    assign tap_sum_q[tap] = sum_q;
  end

  // average sequencer, one sum a cycle from tap 1 I to tap 8 Q
  logic       compute_busy;
  logic [3:0] compute_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_busy <= 1'b0;
      compute_index <= '0;
    end else if (subtract_strobe[FB_TAPS-1]) begin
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

  // final add, rounding and saturation
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT_BITS-1:0]  product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [PRODUCT_BITS-17:0] scaled;
  logic [15:0]                     average;

  /* verilator lint_off PINCONNECTEMPTY */
  rxeq_prefix_adder #(.WIDTH(PRODUCT_BITS)) u_product (
    .a(partial_sum),
    .b(partial_carry),
    .carry_in(1'b0),
    .sum(product),
    .carry_out()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    scaled = product[PRODUCT_BITS-1:16];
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
    .enable(partial_valid),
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
    .enable(partial_last),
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
      avg_update <= partial_last;
    end
  end

endmodule
