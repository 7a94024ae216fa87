module rxeq_sample_line
  import rxeq_pkg::*;
#(
  // three newer samples can arrive before the oldest update group reads the line
  localparam int LINE_DEPTH = FFE_TAPS + 3
)
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // sample port
  input  logic                                   smp_valid,
  output logic                                   smp_ready,
  input  logic                                   smp_sof,
  input  logic [SAMPLE_BITS-1:0]                 smp_i,
  input  logic [SAMPLE_BITS-1:0]                 smp_q,

  // admission
  input  logic                                   symbol_credit,
  output logic                                   symbol_admit,
  input  logic                                   adapting,

  // frames
  output logic                                   frame_start,
  output logic                                   sof_misaligned,

  // symbols and delay line
  output logic                                   sample_accept,
  output logic                                   symbol_complete,
  output logic                                   symbol_sof,
  output logic                                   symbol_adapting,
  output logic [LINE_DEPTH-1:0][SAMPLE_BITS-1:0] line_i,
  output logic [LINE_DEPTH-1:0][SAMPLE_BITS-1:0] line_q,
  output logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0]   line_next_i,
  output logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0]   line_next_q
);

  // The second sample is held off until the passes over the older taps are
  // loaded, so the last pass always follows the second sample by one cycle.
  localparam int HOLD_CYCLES = SYMBOL_CYCLES - 2;

  logic       second_pending;
  logic       second_pending_next;
  logic [2:0] hold_count;
  logic [2:0] hold_count_next;
  logic       ready_next;

  // handshake and pairing
  assign sample_accept = smp_valid & smp_ready;
  assign symbol_admit = sample_accept & ~second_pending;
  assign symbol_complete = sample_accept & second_pending;
  assign frame_start = symbol_admit & smp_sof;
  assign sof_misaligned = symbol_complete & smp_sof;

  // The ready flop looks one cycle ahead. Credits fall only on an admission,
  // so a credit seen in this cycle still holds in the next.
  always_comb begin
    second_pending_next = second_pending ^ sample_accept;
    hold_count_next = hold_count;
    if (symbol_admit) begin
      hold_count_next = 3'(HOLD_CYCLES);
    end
    else if (hold_count != 3'd0) begin
      hold_count_next = hold_count - 3'd1;
    end
    if (second_pending_next) begin
      ready_next = (hold_count_next == 3'd0);
    end
    else begin
      ready_next = symbol_credit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      hold_count <= 3'd0;
      smp_ready <= 1'b0;
    end
    else begin
      second_pending <= second_pending_next;
      hold_count <= hold_count_next;
      smp_ready <= ready_next;
    end
  end

  // symbol flags, taken with the first sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_sof <= 1'b0;
      symbol_adapting <= 1'b0;
    end
    else if (symbol_admit) begin
      symbol_sof <= smp_sof;
      symbol_adapting <= adapting;
    end
  end

  // delay line, newest sample in entry 0
  logic [LINE_DEPTH-1:0][SAMPLE_BITS-1:0] shifted_i;
  logic [LINE_DEPTH-1:0][SAMPLE_BITS-1:0] shifted_q;

  always_comb begin
    shifted_i = line_i;
    shifted_q = line_q;
    if (sample_accept) begin
      shifted_i = {line_i[LINE_DEPTH-2:0], smp_i};
      shifted_q = {line_q[LINE_DEPTH-2:0], smp_q};
    end
  end

  assign line_next_i = shifted_i[FFE_TAPS-1:0];
  assign line_next_q = shifted_q[FFE_TAPS-1:0];

  // samples before the first one are zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_i <= '0;
      line_q <= '0;
    end
    else begin
      line_i <= shifted_i;
      line_q <= shifted_q;
    end
  end

  // checks
  admit_with_credit: assert property (@(posedge clk) disable iff (!rst_n) symbol_admit |-> symbol_credit);

endmodule
