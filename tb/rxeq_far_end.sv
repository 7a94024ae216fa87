`timescale 1ns / 1ps

module rxeq_far_end
  import rxeq_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        smp_valid,
  input  logic        smp_ready,
  output logic        smp_sof,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output int          offered_sample,

  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [3:0]  hdr_mod,
  output logic [2:0]  hdr_ver,

  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic        tap_last,
  input  logic [31:0] tap_data,

  input  int          profile_ceiling
);

  // settings, changed by the test between frames
  int next_profile = 2;
  int next_header_mode = HDR_BACKGROUND;
  int next_lead = 1;
  bit apply_newest = 1;
  int apply_lag = 0;
  bit keep_bound = 0;
  longint core_reset_cycle = -1;
  int frame_min = 32;
  int frame_max = 64;
  int gap_percent = 0;
  int gap_max = 4;
  int idle_before_exact = 16;
  int tap_mode = TAP_HIGH;
  int tap_toggle_percent = 50;
  bit running = 0;
  int stop_at_symbol = -1;
  int misaligned_sof_symbol = -1;

  // channel, gains in 1/1024 at half-symbol offsets -3 .. 7 from the main cursor
  int gain_i [11] = '{0, 0, 0, 1024, 0, 0, 0, 0, 0, 0, 0};
  int gain_q [11] = '{default: 0};
  real noise = 0.02;

  // vector replay
  bit replay = 0;
  localparam int REPLAY_SAMPLES = 1 << 14;
  localparam int REPLAY_FRAMES = 1024;
  logic [24:0] replay_samples [REPLAY_SAMPLES];
  logic [7:0] replay_headers [REPLAY_FRAMES];
  int replay_frame_id [REPLAY_SAMPLES];
  int replay_count = 0;

  // precoder state
  int generated = 0;
  int history_i [8] = '{default: 0};
  int history_q [8] = '{default: 0};
  int frame_index = -1;
  int frame_left = 0;
  int profile = 2;
  int version = 3;
  logic [255:0] set = '0;
  longint set_arrival = -1;

  // plans of committed frames, by frame index
  int plan_length [FRAME_LOG];
  int plan_mode [FRAME_LOG];
  int plan_lead [FRAME_LOG];
  int plan_after [FRAME_LOG];
  int plan_code [FRAME_LOG];
  int plan_header_version [FRAME_LOG];
  bit header_sent [FRAME_LOG] = '{default: 0};
  int committed_frames = 0;
  int queue_code [$];
  int queue_mode [$];
  int queue_lead [$];
  int queue_lie [$];

  // received messages, and the whole ones held until they are applied or passed over
  logic [31:0] receive_words [9];
  int receive_count = 0;
  bit newest_valid = 0;
  int newest_version = 0;
  logic [255:0] newest_set = '0;
  int whole_messages = 0;
  int discarded_messages = 0;
  int held_version [$];
  logic [255:0] held_set [$];
  longint held_arrival [$];
  int held_headers [$];

  // sample driver
  int sample = 0;
  int gap_left = 0;
  bit realign = 0;
  int exact_phase = 0;
  int exact_count = 0;
  longint header_accept_cycle = -1;
  int header_frame = -1;
  int accepted_frame = -1;
  int after_frame = -1;
  int after_count = 0;
  int inject_code [$];
  int inject_version [$];
  int injected = 0;
  bit header_free = 1;
  int frames_started = 0;
  int same_cycle_events = 0;
  int after_events = 0;
  int lead_seen [32] = '{default: 0};

  initial begin
    smp_valid = 0;
    smp_sof = 0;
    smp_i = 0;
    smp_q = 0;
    offered_sample = 0;
    hdr_valid = 0;
    hdr_mod = 0;
    hdr_ver = 0;
    tap_ready = 1;
  end

  function automatic void set_gain(int offset, real re, real im);
    gain_i[offset + 3] = $rtoi(re * 1024.0 + (re >= 0 ? 0.5 : -0.5));
    gain_q[offset + 3] = $rtoi(im * 1024.0 + (im >= 0 ? 0.5 : -0.5));
  endfunction

  function automatic void move_gain(int offset, int step_i, int step_q);
    gain_i[offset + 3] += step_i;
    gain_q[offset + 3] += step_q;
  endfunction

  function automatic void clear_channel();
    for (int j = 0; j < 11; j++) begin
      gain_i[j] = 0;
      gain_q[j] = 0;
    end
  endfunction

  // frame plan, fixed when the frame's first symbol is generated
  function automatic void commit_frame(int f);
    int slot, code, mode, lead, lie;
    slot = f % FRAME_LOG;
    code = next_profile;
    mode = next_header_mode;
    lead = next_lead;
    lie = -1;
    if (queue_code.size() > 0) begin
      code = queue_code.pop_front();
      mode = queue_mode.pop_front();
      lead = queue_lead.pop_front();
      lie = queue_lie.pop_front();
    end
    if (valid_profile(code) && code > profile_ceiling) code = profile_ceiling;
    plan_length[slot] = random_range(frame_min, frame_max);
    plan_mode[slot] = mode;
    plan_lead[slot] = lead;
    plan_after[slot] = lead;
    header_sent[slot] = 0;
    if (mode != HDR_NONE) begin
      plan_code[slot] = code;
      if (valid_profile(code)) profile = code;
      if (apply_newest) apply_held();
      plan_header_version[slot] = lie >= 0 ? lie : version;
    end
    fe_frame_profile[slot] = profile;
    fe_frame_set[slot] = set;
    fe_frame_arrival[slot] = set_arrival;
    committed_frames = f + 1;
  endfunction

  // the newest held set that has waited apply_lag headers; older ones are passed over
  function automatic int held_pick();
    int pick;
    pick = -1;
    foreach (held_version[m]) if (held_headers[m] >= apply_lag) pick = m;
    return pick;
  endfunction

  function automatic void apply_held();
    int pick;
    pick = held_pick();
    if (pick < 0) return;
    version = held_version[pick];
    set = held_set[pick];
    set_arrival = held_arrival[pick];
    repeat (pick + 1) begin
      void'(held_version.pop_front());
      void'(held_set.pop_front());
      void'(held_arrival.pop_front());
      void'(held_headers.pop_front());
    end
  endfunction

  // the version that the header of the next frame to reach the block will report
  function automatic int next_report();
    int pick, next;
    next = sample > 0 ? frame_of_sample(sample - 1) + 1 : 0;
    if (committed_frames > next) return plan_header_version[next % FRAME_LOG];
    if (!apply_newest) return version;
    pick = held_pick();
    return pick < 0 ? version : held_version[pick];
  endfunction

  function automatic void generate_symbol();
    int g, s_i, s_q, x_i, x_q;
    g = generated & LOG_MASK;
    if (frame_left == 0) begin
      frame_index++;
      if (committed_frames <= frame_index) commit_frame(frame_index);
      frame_left = plan_length[frame_index % FRAME_LOG];
      fe_first[g] = 1;
      // a frame whose header comes with the previous frame's first sample is fixed one frame early
      if (queue_mode.size() > 0 && (queue_mode[0] == HDR_SAME || queue_mode[0] == HDR_AFTER))
        commit_frame(frame_index + 1);
    end else fe_first[g] = 0;
    frame_left--;
    profile = fe_frame_profile[frame_index % FRAME_LOG];

    s_i = random_range(-(1 << (range_i(profile) - 1)), (1 << (range_i(profile) - 1)) - 1);
    s_q = random_range(-(1 << (range_q(profile) - 1)), (1 << (range_q(profile) - 1)) - 1);
    precode(2 * s_i + 1, 2 * s_q + 1, fe_frame_set[frame_index % FRAME_LOG], history_i, history_q,
            profile, x_i, x_q);
    for (int j = 7; j > 0; j--) begin
      history_i[j] = history_i[j - 1];
      history_q[j] = history_q[j - 1];
    end
    history_i[0] = x_i;
    history_q[0] = x_q;

    fe_symbol_i[g] = s_i;
    fe_symbol_q[g] = s_q;
    fe_x_i[g] = x_i;
    fe_x_q[g] = x_q;
    fe_frame[g] = frame_index;
    generated++;
  endfunction

  // r(n) from x(j) at n = 2j + 1 + offset, products in 2^-18, rounded to Q7.5
  function automatic void channel_sample(int n, output logic [11:0] out_i, output logic [11:0] out_q);
    longint acc_i, acc_q;
    int j, t;
    while (generated <= n / 2 + LOOK_AHEAD) generate_symbol();
    acc_i = 0;
    acc_q = 0;
    for (int offset = -3; offset <= 7; offset++) begin
      t = n - 1 - offset;
      if (t >= 0 && t % 2 == 0) begin
        j = (t / 2) & LOG_MASK;
        acc_i += longint'(gain_i[offset + 3]) * fe_x_i[j] - longint'(gain_q[offset + 3]) * fe_x_q[j];
        acc_q += longint'(gain_i[offset + 3]) * fe_x_q[j] + longint'(gain_q[offset + 3]) * fe_x_i[j];
      end
    end
    acc_i += $rtoi(gauss() * noise * 262144.0);
    acc_q += $rtoi(gauss() * noise * 262144.0);
    out_i = 12'(saturate12((acc_i + 4096) >>> 13));
    out_q = 12'(saturate12((acc_q + 4096) >>> 13));
  endfunction

  function automatic int saturate12(longint z);
    if (z > 2047) return 2047;
    if (z < -2048) return -2048;
    return int'(z);
  endfunction

  function automatic bit frame_first_sample(int n);
    if (replay) return n < replay_count && replay_samples[n][24];
    if (n % 2 != 0) return 0;
    while (generated <= n / 2 + LOOK_AHEAD) generate_symbol();
    return fe_first[(n / 2) & LOG_MASK];
  endfunction

  function automatic int frame_of_sample(int n);
    if (replay) return replay_frame_id[n];
    return fe_frame[(n / 2) & LOG_MASK];
  endfunction

  function automatic void offer_sample(int n);
    logic [11:0] value_i, value_q;
    bit sof;
    if (replay) begin
      sof = replay_samples[n][24];
      value_i = replay_samples[n][23:12];
      value_q = replay_samples[n][11:0];
    end else begin
      channel_sample(n, value_i, value_q);
      sof = frame_first_sample(n) || (n == 2 * misaligned_sof_symbol + 1);
    end
    smp_valid <= 1;
    smp_sof <= sof;
    smp_i <= value_i;
    smp_q <= value_q;
    offered_sample <= n;
  endfunction

  function automatic void offer_header(int code, int ver);
    header_free = 0;
    hdr_valid <= 1;
    hdr_mod <= 4'(code);
    hdr_ver <= 3'(ver);
  endfunction

  function automatic void frame_header(int f);
    int slot;
    slot = f % FRAME_LOG;
    if (replay) offer_header(replay_headers[f][3:0], replay_headers[f][6:4]);
    else offer_header(plan_code[slot], plan_header_version[slot]);
    header_frame = f;
    header_free = 0;
  endfunction

  function automatic bit header_done(int f);
    if (replay) return header_sent[f % FRAME_LOG];
    return plan_mode[f % FRAME_LOG] == HDR_NONE || header_sent[f % FRAME_LOG];
  endfunction

  // message receiver: keeps whole nine-word messages only
  // no transfer counts before the first core reset, nor while the core is in reset
  always @(posedge clk) begin
    if (tap_valid && tap_ready && rst_n && core_reset_cycle >= 0) begin
      if (receive_count < 9) receive_words[receive_count] = tap_data;
      receive_count++;
      if (tap_last) begin
        if (receive_count == 9) begin
          newest_valid = 1;
          newest_version = int'(receive_words[0][2:0]);
          for (int j = 1; j <= 8; j++) newest_set[32 * (j - 1) +: 32] = receive_words[j];
          held_version.push_back(newest_version);
          held_set.push_back(newest_set);
          held_arrival.push_back(cycle);
          held_headers.push_back(0);
          whole_messages++;
        end else discarded_messages++;
        receive_count = 0;
      end
    end

    case (tap_mode)
      TAP_HIGH: tap_ready <= 1;
      TAP_LOW: tap_ready <= 0;
      default: tap_ready <= chance(tap_toggle_percent);
    endcase
  end

  // samples and headers
  always @(posedge clk) begin
    bit sample_taken, header_taken;
    int f;

    sample_taken = smp_valid && smp_ready;
    header_taken = hdr_valid && hdr_ready;
    header_free = !hdr_valid || header_taken;

    if (header_taken) begin
      hdr_valid <= 0;
      header_accept_cycle = cycle;
      foreach (held_headers[m]) held_headers[m]++;

      // A held set must be applied by the frame of the fourth header after it arrived. The bound is checked for
      // sets held across a core reset, on which the start-up rests, and for all sets with keep_bound, because the
      // header bursts of some tests exceed it.
      if ((keep_bound || (held_headers.size() > 0 && held_arrival[0] < core_reset_cycle)) && held_headers.size() > 0
          && held_headers[0] >= 4 && (header_frame >= 0 || held_headers[0] > 4))
        fail($sformatf("far end: version %0d held through %0d headers since cycle %0d", held_version[0],
                       held_headers[0], held_arrival[0]));
      accepted_frame = header_frame;
      if (header_frame >= 0) begin
        header_sent[header_frame % FRAME_LOG] = 1;
        header_frame = -1;
      end else injected++;
    end

    if (sample_taken) begin
      if (frame_first_sample(sample)) begin
        f = frame_of_sample(sample);
        frames_started++;
        if (header_accept_cycle == cycle) same_cycle_events++;
        else if (cycle - header_accept_cycle < 32) lead_seen[cycle - header_accept_cycle]++;
        if (!replay && f + 1 < committed_frames && plan_mode[(f + 1) % FRAME_LOG] == HDR_AFTER) begin
          after_frame = f + 1;
          after_count = plan_after[(f + 1) % FRAME_LOG] - 1;
        end
      end
      sample++;
      smp_valid <= 0;
      realign = 0;
      if (gap_percent > 0 && chance(gap_percent)) gap_left = random_range(1, gap_max);
    end

    if (!rst_n) begin
      core_reset_cycle = cycle;
      smp_valid <= 0;
      realign = 1;
      exact_phase = 0;
    end else if (running && (!smp_valid || sample_taken)) begin
      if (realign && sample % 2 == 1) sample++;
      drive_next();
    end

    // header of a frame that follows the previous frame's first sample
    if (rst_n && after_frame >= 0 && header_free) begin
      if (after_count <= 0) begin
        frame_header(after_frame);
        after_events++;
        after_frame = -1;
      end else after_count--;
    end

    // headers injected by the test
    if (header_free && inject_code.size() > 0) begin
      offer_header(inject_code.pop_front(), inject_version.pop_front());
    end
  end

  // next sample offer, called once the previous one is gone
  task automatic drive_next();
    int f, slot;

    if (replay && sample >= replay_count) return;
    if (!replay && stop_at_symbol >= 0 && sample >= 2 * stop_at_symbol) return;

    if (gap_left > 0) begin
      gap_left--;
      return;
    end

    // frame header ahead of the first sample
    if (frame_first_sample(sample)) begin
      f = frame_of_sample(sample);
      slot = f % FRAME_LOG;
      if (!header_done(f)) begin
        if (replay || plan_mode[slot] != HDR_EXACT) begin
          if (header_free && header_frame < 0) frame_header(f);
          return;
        end

        // exact lead: drain, offer the header, then the sample exactly lead cycles after it
        case (exact_phase)
          0: begin
            exact_count = idle_before_exact;
            exact_phase = 1;
          end
          1: begin
            if (exact_count > 0) exact_count--;
            else if (header_free && header_frame < 0) begin
              frame_header(f);
              exact_phase = 2;
            end
          end
          default: ;
        endcase
        return;
      end
      if (!replay && plan_mode[slot] == HDR_EXACT && exact_phase == 2
          && cycle - header_accept_cycle < plan_lead[slot] - 1) return;
      exact_phase = 0;

      // the next frame's header in the same cycle as this frame's first sample
      if (!replay && f + 1 < committed_frames && plan_mode[(f + 1) % FRAME_LOG] == HDR_SAME
          && header_free && header_frame < 0) frame_header(f + 1);
    end

    // ordinary header along with the second sample of the frame's last symbol
    if (sample % 2 == 1 && header_free && header_frame < 0 && frame_first_sample(sample + 1)) begin
      f = frame_of_sample(sample + 1);
      if ((replay || plan_mode[f % FRAME_LOG] == HDR_BACKGROUND) && !header_done(f)) frame_header(f);
    end

    offer_sample(sample);
  endtask

  // vector replay files
  function automatic void load_replay(string samples_file, string headers_file, int samples, int frames);
    int f;
    $readmemh(samples_file, replay_samples, 0, samples - 1);
    $readmemh(headers_file, replay_headers, 0, frames - 1);
    replay_count = samples;
    replay = 1;
    f = -1;
    for (int n = 0; n < samples; n++) begin
      if (n % 2 == 0 && replay_samples[n][24]) f++;
      replay_frame_id[n] = f;
    end
  endfunction

  // headers outside the frame plan
  task automatic inject_header(int code, int ver);
    inject_code.push_back(code);
    inject_version.push_back(ver);
  endtask

  task automatic plan_frame(int code, int mode = HDR_BACKGROUND, int lead = 1, int lie = -1);
    queue_code.push_back(code);
    queue_mode.push_back(mode);
    queue_lead.push_back(lead);
    queue_lie.push_back(lie);
  endtask

endmodule

// The modem's profile controller, which the far end follows. It sees the decision port, the tap messages and the
// registers that the bench reads for it, and nothing inside the block.
module rxeq_profile_rule
  import rxeq_tb_pkg::*;
(
  input  logic        clk,

  input  logic        dec_valid,
  input  logic        dec_ready,
  input  logic        dec_sof,
  input  logic [4:0]  dec_sym_i,
  input  logic [4:0]  dec_sym_q,
  input  logic [15:0] dec_soft_i,
  input  logic [15:0] dec_soft_q,

  input  logic        tap_valid,
  input  logic        tap_ready,
  input  logic        tap_last,
  input  logic [31:0] tap_data,

  output int          ceiling
);

  localparam int SPAN = 64;

  int dense = RULE_DENSE;
  int distance_limit = RULE_DISTANCE;
  int window = RULE_WINDOW;
  int limit [11] = RULE_LIMIT;
  logic [31:0] dense_control = RULE_CONTROL;

  // decision error over the last SPAN decisions, squares of both components
  int square [SPAN] = '{default: 0};
  longint square_sum = 0;
  int filled = 0;
  int slot = 0;
  int decisions = 0;
  int frames = 0;
  int clean = 0;

  // what the registers showed at the last poll
  int range = 2;
  bit polled = 0;
  bit adapting = 0;
  bit above = 0;

  // the last whole message
  logic [31:0] words [9];
  int word_count = 0;
  logic [255:0] last_set = '0;
  bit last_set_valid = 0;

  int step_ups = 0;
  int step_downs = 0;
  int resets_seen = 0;

  // largest decision error in each profile, for the run's report
  int range_decisions [11] = '{default: 0};
  real range_worst [11] = '{default: 0.0};

  initial ceiling = RULE_DENSE;

  function automatic real error_rms();
    return filled > 0 ? $sqrt(real'(square_sum) / real'(2 * filled)) : 0.0;
  endfunction

  function automatic bit over_limit();
    return square_sum >= longint'(2 * filled) * limit[range] * limit[range];
  endfunction

  always @(posedge clk) begin
    if (tap_valid && tap_ready) begin
      if (word_count < 9) words[word_count] = tap_data;
      word_count++;
      if (tap_last) begin
        if (word_count == 9) begin
          for (int j = 1; j <= 8; j++) last_set[32 * (j - 1) +: 32] = words[j];
          last_set_valid = 1;
        end
        word_count = 0;
      end
    end
    if (dec_valid && dec_ready) decision();
  end

  function automatic void decision();
    int deviation_i, deviation_q, s;
    deviation_i = int'(signed'(dec_soft_i)) - (512 * int'(signed'(dec_sym_i)) + 256);
    deviation_q = int'(signed'(dec_soft_q)) - (512 * int'(signed'(dec_sym_q)) + 256);
    s = deviation_i * deviation_i + deviation_q * deviation_q;
    square_sum += s - square[slot];
    square[slot] = s;
    slot = (slot + 1) % SPAN;
    if (filled < SPAN) filled++;
    decisions++;
    if (dec_sof) frames++;
    if (polled) begin
      range_decisions[range]++;
      if (filled == SPAN && error_rms() > range_worst[range]) range_worst[range] = error_rms();
    end

    // step 4 of the rule: a step down at the limit of a profile above the dense limit; while STATUS still shows
    // a profile at or below it after a step up, reaching that profile's limit restarts the window only
    if (over_limit()) begin
      clean = 0;
      if (ceiling > dense && range > dense) step_down();
    end else clean++;
  endfunction

  function automatic void step_down();
    $display("rule: step down from profile %0d to %0d at decision %0d, decision error %0.1f over %0d decisions, limit %0d",
             range, dense, decisions, error_rms(), filled, limit[range]);
    ceiling = dense;
    step_downs++;
  endfunction

  function automatic void report();
    for (int p = 2; p <= 10; p++)
      if (range_decisions[p] > 0)
        $display("rule: profile %0d: %0d decisions, decision error up to %0.1f, limit %0d", p, range_decisions[p],
                 range_worst[p], limit[p]);
    $display("rule: %0d step ups, %0d step downs, %0d core resets seen", step_ups, step_downs, resets_seen);
  endfunction

  // root of the sum of squares over the eight complex taps, in LSBs of Q3.13
  function automatic real distance(logic [31:0] estimate [8]);
    real squares;
    int delta_i, delta_q;
    squares = 0.0;
    for (int j = 1; j <= 8; j++) begin
      delta_i = word_i(set_word(last_set, j)) - word_i(estimate[j - 1]);
      delta_q = word_q(set_word(last_set, j)) - word_q(estimate[j - 1]);
      squares += real'(delta_i * delta_i + delta_q * delta_q);
    end
    return $sqrt(squares);
  endfunction

  function automatic void step_up(int profile, real set_distance, logic [31:0] control);
    $display("rule: step up from profile %0d to %0d at decision %0d, set distance %0.1f LSB, %0d decisions under the limit, CONTROL %h",
             range, profile, decisions, set_distance, clean, control);
    ceiling = profile;
    step_ups++;
  endfunction

  // STATUS, and CONTROL and HISTORY_COUNT when STATUS shows that the block does not adapt
  function automatic void poll(logic [31:0] status, logic [31:0] control, logic [31:0] count, bit full);
    range = int'(status[3:0]);
    polled = 1;

    // back at or below the dense limit, a new step up needs the rule again
    if (range > dense) above = 1;
    else if (above) begin
      above = 0;
      ceiling = dense;
    end

    if (int'(status[13:12]) == ST_ADAPTING) adapting = 1;
    else if (full && adapting && control == CONTROL_RESET && count == 0) begin
      $display("rule: core reset seen at decision %0d, STATUS %h", decisions, status);
      adapting = 0;
      ceiling = dense;
      clean = 0;
      square_sum = 0;
      filled = 0;
      for (int i = 0; i < SPAN; i++) square[i] = 0;
      resets_seen++;
    end
  endfunction

endmodule
