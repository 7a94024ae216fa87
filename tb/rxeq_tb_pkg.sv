`timescale 1ns / 1ps

`define RXEQ_CHECK(condition, reason) \
  begin \
    rxeq_tb_pkg::checks++; \
    if (!(condition)) rxeq_tb_pkg::fail(reason); \
  end

package rxeq_tb_pkg;

  import rxeq_pkg::*;

  localparam int LOG_SIZE = 1 << 16;
  localparam int LOG_MASK = LOG_SIZE - 1;
  localparam int FRAME_LOG = 1024;
  localparam int LOOK_AHEAD = 8;

  // header delivery of a frame
  localparam int HDR_BACKGROUND = 0;
  localparam int HDR_EXACT = 1;
  localparam int HDR_SAME = 2;
  localparam int HDR_AFTER = 3;
  localparam int HDR_NONE = 4;

  // tap_ready behaviour of the far end
  localparam int TAP_HIGH = 0;
  localparam int TAP_TOGGLE = 1;
  localparam int TAP_LOW = 2;

  // handoff states as STATUS reports them
  localparam int ST_WAIT = 0;
  localparam int ST_STARTING = 1;
  localparam int ST_ADAPTING = 2;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_FLAGS = 8'h03;
  localparam logic [7:0] REG_WINDOW_FULL = 8'h04;
  localparam logic [7:0] REG_HISTORY_COUNT = 8'h05;
  localparam logic [7:0] REG_CAPTURE_CONTROL = 8'h06;
  localparam logic [7:0] REG_CAPTURE_ADDR = 8'h07;
  localparam logic [7:0] REG_CAPTURE_LO = 8'h08;
  localparam logic [7:0] REG_CAPTURE_HI = 8'h09;
  localparam logic [7:0] REG_FFE_TAP0 = 8'h20;
  localparam logic [7:0] REG_FB_TAP1 = 8'h38;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0443;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0002;

  // operating rule of the profile controller for the profiles above RULE_DENSE
  localparam int RULE_DENSE = 6;
  localparam int RULE_DISTANCE = 40;
  localparam int RULE_WINDOW = 2048;
  localparam int RULE_LIMIT [11] = '{0, 0, 20, 20, 16, 16, 16, 40, 40, 40, 40};
  localparam logic [31:0] RULE_ENTRY = 32'h0000_0663;
  localparam logic [31:0] RULE_CONTROL = 32'h0000_0bb3;

  // start-up wait after a core reset, and the counted header that issues the start-up set
  localparam int STARTUP_WAIT = 1024;
  localparam int STARTUP_HEADERS = 4;

  localparam int FLAG_UNKNOWN_VERSION = 0;
  localparam int FLAG_INVALID_PROFILE = 1;
  localparam int FLAG_SOF_MISALIGNED = 2;

  // run bookkeeping
  int unsigned checks = 0;
  bit failed = 0;
  longint cycle = 0;
  string test_name = "";

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0.1f ns)", test_name, reason, cycle, $realtime);
      $finish;
    end
  endfunction

  // random numbers, own generator so that every simulator gives the same stream
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h2545_f491_4f6c_dd1d ^ {seed * 32'h9e37_79b9, seed};
    if (random_state == 0) random_state = 1;
    repeat (16) void'(random32());
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic real gauss();
    real u1, u2;
    u1 = (real'(random32()) + 1.0) / 4294967297.0;
    u2 = real'(random32()) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  // arithmetic of the specification
  function automatic bit valid_profile(int code);
    return code >= 2 && code <= 10;
  endfunction

  function automatic int range_i(int profile);
    return (profile + 1) / 2;
  endfunction

  function automatic int range_q(int profile);
    return profile / 2;
  endfunction

  function automatic longint wrap(longint z, int m);
    longint low;
    low = z & ((64'sd1 <<< (m + 9)) - 1);
    if (low >= (64'sd1 <<< (m + 8))) low -= 64'sd1 <<< (m + 9);
    return low;
  endfunction

  function automatic int sat16(longint z);
    if (z > 32767) return 32767;
    if (z < -32768) return -32768;
    return int'(z);
  endfunction

  function automatic int quantize(int average, int profile);
    int k;
    k = 10 - profile;
    if (k == 0) return average;
    return sat16(((longint'(average) + (64'sd1 <<< (k - 1))) >>> k) <<< k);
  endfunction

  function automatic int word_i(logic [31:0] word);
    return int'(signed'(word[31:16]));
  endfunction

  function automatic int word_q(logic [31:0] word);
    return int'(signed'(word[15:0]));
  endfunction

  function automatic logic [31:0] set_word(logic [255:0] set, int j);
    return set[32 * (j - 1) +: 32];
  endfunction

  // x = wrap(a * 2^8 - floor(p / 2^13)) for one symbol; history[0] is x(k-1)
  function automatic void precode(input int a_i, input int a_q, input logic [255:0] set,
                                  input int history_i[8], input int history_q[8], input int profile,
                                  output int x_i, output int x_q);
    longint p_i, p_q;
    p_i = 0;
    p_q = 0;
    for (int j = 1; j <= 8; j++) begin
      p_i += longint'(word_i(set_word(set, j))) * history_i[j - 1]
             - longint'(word_q(set_word(set, j))) * history_q[j - 1];
      p_q += longint'(word_i(set_word(set, j))) * history_q[j - 1]
             + longint'(word_q(set_word(set, j))) * history_i[j - 1];
    end
    x_i = int'(wrap(longint'(a_i) * 256 - (p_i >>> 13), range_i(profile)));
    x_q = int'(wrap(longint'(a_q) * 256 - (p_q >>> 13), range_q(profile)));
  endfunction

  // far-end log, by far-end symbol number
  int fe_symbol_i [LOG_SIZE];
  int fe_symbol_q [LOG_SIZE];
  int fe_x_i [LOG_SIZE];
  int fe_x_q [LOG_SIZE];
  int fe_frame [LOG_SIZE];
  bit fe_first [LOG_SIZE];

  // far-end frames
  int fe_frame_profile [FRAME_LOG];
  logic [255:0] fe_frame_set [FRAME_LOG];
  longint fe_frame_arrival [FRAME_LOG];

  // block side, by symbol number since the core reset
  int dut_far_symbol [LOG_SIZE];
  bit dut_sof [LOG_SIZE];
  int dut_profile [LOG_SIZE];
  bit dut_in_frame [LOG_SIZE];
  longint dut_second_cycle [LOG_SIZE];
  int dut_symbols = 0;
  int dut_samples = 0;
  int dut_pending_far = -1;
  bit dut_pending_sof = 0;

  // header register and frame rank as the block must hold them
  int header_profile = 2;
  int header_version = 0;
  int headers_since_reset = 0;
  int headers_counted = 0;
  longint release_cycle = -1;
  longint first_header_cycle = -1;
  bit in_frame = 0;
  int frame_profile = 2;
  longint last_header_cycle = -1000;
  longint last_frame_cycle = -1000;
  int frames_since_reset = 0;

  // versions issued since the core reset and their words as sent
  bit version_issued [8] = '{default: 0};
  logic [31:0] version_words [8][9] = '{default: '{default: 0}};
  bit version_known [8][9] = '{default: '{default: 0}};

  // flags the block must have raised since the last clear
  logic [2:0] flags_must = 0;
  int unknown_events = 0;
  int invalid_events = 0;
  int misaligned_events = 0;

  // handoff state as the bench follows it
  int handoff_state = ST_WAIT;
  int window_full_events = 0;
  int resend_worst = -1;
  int resend_measured = 0;

  // decisions
  int decisions = 0;
  int symbol_checks = 0;
  int symbol_errors = 0;
  bit symbol_check_enable = 0;
  longint last_decision_cycle = -1;

  function automatic void clear_versions();
    for (int v = 0; v < 8; v++) begin
      version_issued[v] = 0;
      for (int w = 0; w < 9; w++) begin
        version_words[v][w] = 0;
        version_known[v][w] = 0;
      end
    end
  endfunction

  function automatic logic [255:0] version_set(int v);
    logic [255:0] set;
    for (int j = 1; j <= 8; j++) set[32 * (j - 1) +: 32] = version_words[v][j];
    return set;
  endfunction

  function automatic bit version_complete(int v);
    for (int w = 0; w < 9; w++) if (!version_known[v][w]) return 0;
    return 1;
  endfunction

  // state of the block side after a core reset
  function automatic void core_reset_models();
    dut_symbols = 0;
    dut_samples = 0;
    dut_pending_far = -1;
    dut_pending_sof = 0;
    header_profile = 2;
    header_version = 0;
    headers_since_reset = 0;
    headers_counted = 0;
    release_cycle = -1;
    first_header_cycle = -1;
    in_frame = 0;
    frame_profile = 2;
    frames_since_reset = 0;
    clear_versions();
    flags_must = 0;
    handoff_state = ST_WAIT;
    window_full_events = 0;
    decisions = 0;
  endfunction

  // sample accepted by the block
  function automatic void note_sample(int far_sample, bit sof);
    bit first;
    first = (dut_samples % 2) == 0;
    dut_samples++;
    if (first) begin
      dut_pending_far = (far_sample % 2 == 0) ? far_sample / 2 : -1;
      dut_pending_sof = sof;
      if (sof) begin
        in_frame = 1;
        frame_profile = header_profile;
        frames_since_reset++;
        last_frame_cycle = cycle;
      end
    end else begin
      int k;
      k = dut_symbols & LOG_MASK;
      if (sof) begin
        flags_must[FLAG_SOF_MISALIGNED] = 1;
        misaligned_events++;
      end
      dut_far_symbol[k] = (far_sample == 2 * dut_pending_far + 1) ? dut_pending_far : -1;
      dut_sof[k] = dut_pending_sof;
      dut_in_frame[k] = in_frame;
      dut_profile[k] = in_frame ? frame_profile : 2;
      dut_second_cycle[k] = cycle;
      dut_symbols++;
    end
  endfunction

  // header accepted by the block
  function automatic void note_header(int code, int version);
    if (valid_profile(code)) header_profile = code;
    else begin
      flags_must[FLAG_INVALID_PROFILE] = 1;
      invalid_events++;
    end
    header_version = version;
    if (headers_since_reset == 0) first_header_cycle = cycle;
    headers_since_reset++;
    if (release_cycle >= 0 && cycle - release_cycle >= STARTUP_WAIT) headers_counted++;
    last_header_cycle = cycle;
  endfunction

endpackage
