module rxeq_ffe
  import rxeq_pkg::*;
#(
  localparam int ACC_BITS = 34
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // symbols from the sample line
  input  logic                                 symbol_admit,
  input  logic                                 symbol_complete,
  input  logic                                 symbol_sof,
  input  logic                                 symbol_adapting,
  input  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0] line_next_i,
  input  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0] line_next_q,

  // taps of the snapshot that the symbol uses
  input  logic [FFE_TAPS-1:0][COEF_BITS-1:0]   snapshot_i,
  input  logic [FFE_TAPS-1:0][COEF_BITS-1:0]   snapshot_q,

  // accumulator
  output logic                                 acc_valid,
  output logic                                 acc_sof,
  output logic                                 acc_sof_next,
  output logic                                 acc_adapt,
  output logic [ACC_BITS-1:0]                  acc_sum_i,
  output logic [ACC_BITS-1:0]                  acc_carry_i,
  output logic [ACC_BITS-1:0]                  acc_sum_q,
  output logic [ACC_BITS-1:0]                  acc_carry_q
);

  localparam int PASSES = SYMBOL_CYCLES;
  localparam int LAST_PASS = PASSES - 1;
  localparam int PRODUCT_BITS = SAMPLE_BITS + COEF_BITS + 1;
  localparam int FLAG_DELAY = REF_TAP / 2;
  localparam int TREE_ROWS = MAC_UNITS + 2;

  function automatic int tree_levels();
    int rows;
    int levels;
    rows = TREE_ROWS;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int level_rows(input int level);
    int rows;
    rows = TREE_ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  localparam int TREE_LEVELS = tree_levels();

  // pass sequencing
  // Passes run oldest taps first. Every pass but the last is loaded from the
  // line after the first sample, the last one with the second sample.
  logic [2:0] pass_index;
  logic       pass_load;

  always_comb begin
    if (pass_index == 3'd0) begin
      pass_load = symbol_admit;
    end
    else if (pass_index == 3'(LAST_PASS)) begin
      pass_load = symbol_complete;
    end
    else begin
      pass_load = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_index <= 3'd0;
    end
    else if (pass_load) begin
      if (pass_index == 3'(LAST_PASS)) begin
        pass_index <= 3'd0;
      end
      else begin
        pass_index <= pass_index + 3'd1;
      end
    end
  end

  // lane operands
  // Before the second sample the line starts one sample later, so a pass
  // other than the last reads tap i from entry i - 1.
  logic [MAC_UNITS-1:0][SAMPLE_BITS-1:0] operand_sample_i;
  logic [MAC_UNITS-1:0][SAMPLE_BITS-1:0] operand_sample_q;
  logic [MAC_UNITS-1:0][COEF_BITS-1:0]   operand_tap_i;
  logic [MAC_UNITS-1:0][COEF_BITS-1:0]   operand_tap_q;
  logic [MAC_UNITS-1:0][SAMPLE_BITS-1:0] select_sample_i;
  logic [MAC_UNITS-1:0][SAMPLE_BITS-1:0] select_sample_q;
  logic [MAC_UNITS-1:0][COEF_BITS-1:0]   select_tap_i;
  logic [MAC_UNITS-1:0][COEF_BITS-1:0]   select_tap_q;

  always_comb begin
    select_sample_i = '0;
    select_sample_q = '0;
    select_tap_i = '0;
    select_tap_q = '0;
    for (int lane = 0; lane < MAC_UNITS; lane++) begin
      for (int pass = 0; pass < PASSES; pass++) begin
        int tap;
        int entry;
        tap = FFE_TAPS - 1 - (pass * MAC_UNITS + lane);
        entry = (pass == LAST_PASS) ? tap : tap - 1;
        if (tap >= 0 && pass_index == 3'(pass)) begin
          select_sample_i[lane] = line_next_i[entry];
          select_sample_q[lane] = line_next_q[entry];
          select_tap_i[lane] = snapshot_i[tap];
          select_tap_q[lane] = snapshot_q[tap];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_sample_i <= select_sample_i;
    operand_sample_q <= select_sample_q;
    operand_tap_i <= select_tap_i;
    operand_tap_q <= select_tap_q;
  end

  // pass control, aligned with the two product stages
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic sof;
    logic adapt;
  } pass_t;

  pass_t operand_pass;
  pass_t stage1_pass;
  pass_t stage2_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_pass <= '0;
      stage1_pass <= '0;
      stage2_pass <= '0;
    end
    else begin
      operand_pass.valid <= pass_load;
      operand_pass.first <= (pass_index == 3'd0);
      operand_pass.last <= (pass_index == 3'(LAST_PASS));
      operand_pass.sof <= symbol_sof;
      operand_pass.adapt <= symbol_adapting;
      stage1_pass <= operand_pass;
      stage2_pass <= stage1_pass;
    end
  end

  // lanes
  logic [MAC_UNITS-1:0][PRODUCT_BITS-1:0] product_i;
  logic [MAC_UNITS-1:0][PRODUCT_BITS-1:0] product_q;

  for (genvar lane = 0; lane < MAC_UNITS; lane++) begin : g_lane
    rxeq_cmac u_cmac (
      .clk       (clk),
      .sample_i  (operand_sample_i[lane]),
      .sample_q  (operand_sample_q[lane]),
      .tap_i     (operand_tap_i[lane]),
      .tap_q     (operand_tap_q[lane]),
      .product_i (product_i[lane]),
      .product_q (product_q[lane])
    );
  end

  // adder tree of the lanes and the accumulator, in carry-save form
  logic [ACC_BITS-1:0] tree_i [TREE_LEVELS + 1][TREE_ROWS];
  logic [ACC_BITS-1:0] tree_q [TREE_LEVELS + 1][TREE_ROWS];

  always_comb begin
    for (int level = 0; level <= TREE_LEVELS; level++) begin
      for (int row = 0; row < TREE_ROWS; row++) begin
        tree_i[level][row] = '0;
        tree_q[level][row] = '0;
      end
    end

    for (int lane = 0; lane < MAC_UNITS; lane++) begin
      tree_i[0][lane] = ACC_BITS'(signed'(product_i[lane]));
      tree_q[0][lane] = ACC_BITS'(signed'(product_q[lane]));
    end
    if (!stage2_pass.first) begin
      tree_i[0][MAC_UNITS] = acc_sum_i;
      tree_i[0][MAC_UNITS + 1] = acc_carry_i;
      tree_q[0][MAC_UNITS] = acc_sum_q;
      tree_q[0][MAC_UNITS + 1] = acc_carry_q;
    end

    for (int level = 0; level < TREE_LEVELS; level++) begin
      int rows;
      int groups;
      rows = level_rows(level);
      groups = rows / 3;
      for (int group = 0; group < groups; group++) begin
        tree_i[level + 1][2 * group] = tree_i[level][3 * group] ^ tree_i[level][3 * group + 1] ^ tree_i[level][3 * group + 2];
        tree_i[level + 1][2 * group + 1] = ((tree_i[level][3 * group] & tree_i[level][3 * group + 1]) | (tree_i[level][3 * group] & tree_i[level][3 * group + 2]) | (tree_i[level][3 * group + 1] & tree_i[level][3 * group + 2])) << 1;
        tree_q[level + 1][2 * group] = tree_q[level][3 * group] ^ tree_q[level][3 * group + 1] ^ tree_q[level][3 * group + 2];
        tree_q[level + 1][2 * group + 1] = ((tree_q[level][3 * group] & tree_q[level][3 * group + 1]) | (tree_q[level][3 * group] & tree_q[level][3 * group + 2]) | (tree_q[level][3 * group + 1] & tree_q[level][3 * group + 2])) << 1;
      end
      for (int row = 3 * groups; row < rows; row++) begin
        tree_i[level + 1][row - groups] = tree_i[level][row];
        tree_q[level + 1][row - groups] = tree_q[level][row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_pass.valid) begin
      acc_sum_i <= tree_i[TREE_LEVELS][0];
      acc_carry_i <= tree_i[TREE_LEVELS][1];
      acc_sum_q <= tree_q[TREE_LEVELS][0];
      acc_carry_q <= tree_q[TREE_LEVELS][1];
    end
  end

  // output flags; the frame flag leaves with the symbol REF_TAP / 2 later
  logic [FLAG_DELAY-1:0] sof_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_sof <= 1'b0;
      acc_adapt <= 1'b0;
      sof_history <= '0;
    end
    else begin
      acc_valid <= stage2_pass.valid & stage2_pass.last;
      if (stage2_pass.valid & stage2_pass.last) begin
        acc_sof <= sof_history[FLAG_DELAY-1];
        acc_adapt <= stage2_pass.adapt;
        sof_history <= {sof_history[FLAG_DELAY-2:0], stage2_pass.sof};
      end
    end
  end

  // range load one cycle ahead of the flagged symbol, so the slicer folds it with the new range
  assign acc_sof_next = stage2_pass.valid & stage2_pass.last & sof_history[FLAG_DELAY-1];

  // checks
  admit_between_symbols: assert property (@(posedge clk) disable iff (!rst_n) symbol_admit |-> pass_index == 3'd0);
  complete_after_passes: assert property (@(posedge clk) disable iff (!rst_n) symbol_complete |-> pass_index == 3'(LAST_PASS));

endmodule
