`timescale 1ns / 1ps

module rxeq_monitor
  import rxeq_tb_pkg::*;
(
  input logic        clk,
  input logic        core_up,

  input logic        smp_valid,
  input logic        smp_ready,
  input logic        smp_sof,
  input int          offered_sample,

  input logic        dec_valid,
  input logic        dec_ready,
  input logic        dec_sof,
  input logic [4:0]  dec_sym_i,
  input logic [4:0]  dec_sym_q,
  input logic [15:0] dec_soft_i,
  input logic [15:0] dec_soft_q,

  input logic        hdr_valid,
  input logic        hdr_ready,
  input logic [3:0]  hdr_mod,
  input logic [2:0]  hdr_ver,

  input logic        tap_valid,
  input logic        tap_ready,
  input logic        tap_last,
  input logic [31:0] tap_data
);

  bit armed = 0;
  int frame_far_first = -1;
  int dut_frame_far [LOG_SIZE];
  bit frame_issued = 0;
  bit dut_frame_issued [LOG_SIZE];
  int startup_version = -1;
  int set_checks = 0;
  int adapting_symbols = 0;
  int skipped_versions = 0;
  bit after_cut = 0;

  // decision records, by decision number since the core reset
  int record_soft_i [LOG_SIZE];
  int record_soft_q [LOG_SIZE];
  int record_profile [LOG_SIZE];
  int record_x_i [LOG_SIZE];
  int record_x_q [LOG_SIZE];
  bit record_x_known [LOG_SIZE];
  bit record_far_valid [LOG_SIZE];
  int record_far_x_i [LOG_SIZE];
  int record_far_x_q [LOG_SIZE];
  bit record_correct [LOG_SIZE];
  longint record_cycle [LOG_SIZE];

  // replica as the block must run it
  int replica_hist_i [8] = '{default: 0};
  int replica_hist_q [8] = '{default: 0};
  logic [255:0] replica_set = '0;
  bit replica_set_known = 1;
  int range_profile = 2;
  int sched_version = 0;
  bit sched_valid = 0;
  int swap_decision [$];
  logic [255:0] swap_set [$];
  bit swap_known [$];
  int far_match_run = 0;
  int replica_far_checks = 0;

  // capture triggers, by decision number
  int trigger_decision [$];
  bit trigger_certain [$];
  int triggers = 0;

  // vectors
  bit vector_mode = 0;
  logic [42:0] vector_expected [4096];
  int vector_count = 0;
  int vector_checks = 0;

  // held words
  bit dec_held = 0;
  logic [42:0] dec_held_word;
  bit tap_held = 0;
  logic [32:0] tap_held_word;

  // tap messages
  int word_index = 0;
  bit message_active = 0;
  bit version_offered = 0;
  int message_version = 0;
  int message_profile = 0;
  bit message_cut = 0;
  int cut_words = 0;
  int messages_seen = 0;
  int messages_whole = 0;
  int messages_cut = 0;
  int messages_closed_whole = 0;
  int seen_newest = 0;
  bit seen_any = 0;
  longint last_message_end = -1000;
  int header_profile_handoff = 2;
  int quant_checks = 0;

  // message log for the tests
  bit log_cut_closed [$];
  int log_version [$];
  int log_profile [$];
  int log_length [$];
  logic [287:0] log_words [$];
  longint log_cycle [$];
  logic [287:0] current_words;

  // issues predicted from headers
  longint predict_cycle [$];
  int predict_profile [$];
  bit predict_cut [$];
  bit predict_idle [$];
  bit predict_ready [$];
  bit predict_change [$];
  bit predict_zero [$];
  bit predict_version_seen [$];
  int pending_issues = 0;
  bit zero_required [8] = '{default: 0};

  // re-send requests
  int resend_required = 0;
  int resend_optional = 0;
  longint resend_optional_cycle = -1;
  longint resend_cycle = -1;
  int resend_checks = 0;
  int messages_resent = 0;

  int profile_checks [11] = '{default: 0};
  int profile_decisions [11] = '{default: 0};
  real profile_square [11] = '{default: 0.0};
  int profile_peak [11] = '{default: 0};

  // timing
  int issue_timing_checks = 0;
  int cut_checks = 0;


  function automatic int newest_expected();
    return (seen_newest + pending_issues) % 8;
  endfunction

  // block side after a core reset
  function automatic void reset_models();
    core_reset_models();
    for (int j = 0; j < 8; j++) begin
      replica_hist_i[j] = 0;
      replica_hist_q[j] = 0;
      zero_required[j] = 0;
    end
    replica_set = '0;
    replica_set_known = 1;
    range_profile = 2;
    sched_version = 0;
    sched_valid = 0;
    swap_decision.delete();
    swap_set.delete();
    swap_known.delete();
    trigger_decision.delete();
    trigger_certain.delete();
    far_match_run = 0;
    dec_held = 0;
    tap_held = 0;
    word_index = 0;
    message_active = 0;
    version_offered = 0;
    message_cut = 0;
    seen_newest = 0;
    seen_any = 0;
    header_profile_handoff = 2;
    predict_cycle.delete();
    predict_profile.delete();
    predict_cut.delete();
    predict_idle.delete();
    predict_ready.delete();
    predict_change.delete();
    predict_zero.delete();
    predict_version_seen.delete();
    pending_issues = 0;
    resend_required = 0;
    resend_optional = 0;
    adapting_symbols = 0;
    after_cut = 0;
    frame_issued = 0;
    startup_version = -1;
  endfunction

  // the ports come out of reset at the third clk edge after rst_n rises,
  // one edge after the modelled release synchronizer
  bit core_up_before;

  always @(posedge clk) core_up_before <= core_up;

  always @(posedge clk) begin
    if (armed) begin
      if (!core_up) begin
        `RXEQ_CHECK(!smp_ready && !hdr_ready && !dec_valid && !tap_valid,
                    $sformatf("port active in reset: smp_ready %b hdr_ready %b dec_valid %b tap_valid %b",
                              smp_ready, hdr_ready, dec_valid, tap_valid))
        reset_models();
      end else begin
        `RXEQ_CHECK(hdr_ready || !core_up_before, "hdr_ready low with the core out of reset")
        if (!core_up_before) release_cycle = cycle;
        tap_edge();
        if (smp_valid && smp_ready) sample_edge();
        if (hdr_valid && hdr_ready) header_edge();
        decision_edge();
        deadline_edge();
      end
    end
  end

  // samples
  function automatic void sample_edge();
    bit first;
    int k0, fv;
    first = dut_samples % 2 == 0;
    if (first && handoff_state == ST_ADAPTING) adapting_symbols++;
    if (first && smp_sof) begin
      k0 = dut_symbols;
      fv = header_version;
      frame_far_first = (offered_sample % 2 == 0) ? fe_frame[(offered_sample / 2) & LOG_MASK] : -1;
      frame_issued = version_issued[fv];
      if (!(sched_valid && fv == sched_version)) begin
        if (version_issued[fv]) begin
          swap_decision.push_back(k0 + 4);
          swap_set.push_back(version_set(fv));
          swap_known.push_back(version_complete(fv));
          sched_version = fv;
          sched_valid = 1;
        end else if (handoff_state == ST_ADAPTING) begin
          flags_must[FLAG_UNKNOWN_VERSION] = 1;
          unknown_events++;
        end
      end
    end
    note_sample(offered_sample, smp_sof);
    if (!first) begin
      dut_frame_far[(dut_symbols - 1) & LOG_MASK] = dut_in_frame[(dut_symbols - 1) & LOG_MASK] ? frame_far_first : -1;
      dut_frame_issued[(dut_symbols - 1) & LOG_MASK] = dut_in_frame[(dut_symbols - 1) & LOG_MASK] && frame_issued;
    end
  endfunction

  // headers and the handoff states they move
  function automatic void header_edge();
    int code, version, n, unconfirmed, state;
    bit changed;
    code = int'(hdr_mod);
    version = int'(hdr_ver);
    note_header(code, version);

    changed = valid_profile(code) && code != header_profile_handoff;
    if (valid_profile(code)) header_profile_handoff = code;
    n = newest_expected();

    if (handoff_state == ST_WAIT) begin
      if (headers_counted == STARTUP_HEADERS) begin
        startup_version = (version + 1) % 8;
        predict_issue(startup_version, 1, 0);
        handoff_state = ST_STARTING;
      end
      return;
    end

    // the header that reports the start-up version is accepted in STARTING and issues nothing
    state = handoff_state;
    if (handoff_state == ST_STARTING && version == startup_version) handoff_state = ST_ADAPTING;

    if (changed && state == ST_ADAPTING) begin
      unconfirmed = (n - version + 8) % 8;
      if (unconfirmed >= 7) begin
        window_full_events++;
        request_resend();
      end else begin
        predict_issue((n + 1) % 8, adapting_symbols < 60, 1);
      end
    end else if (version != n) request_resend();
  endfunction

  function automatic void predict_issue(int version, bit zero, bit change);
    bit idle;
    if (!seen_any && pending_issues == 0) begin
      seen_newest = (version + 7) % 8;
      seen_any = 1;
    end

    // an issued version whose message is in flight without its first tap word is cut
    while (predict_cycle.size() > 0 && predict_version_seen[0]) drop_prediction();

    idle = !message_active && !tap_valid && resend_required == 0 && resend_optional == 0
           && pending_issues == 0 && cycle - last_message_end > 2;
    pending_issues++;
    version_issued[version] = 1;
    zero_required[version] = zero;
    for (int w = 0; w < 9; w++) version_known[version][w] = 0;

    // a set issued before the history has an entry is known from its header: all zero, for the header's profile
    if (zero) begin
      for (int w = 0; w < 9; w++) begin
        version_words[version][w] = w == 0 ? {20'd0, 4'(header_profile_handoff), 5'd0, 3'(version)} : 0;
        version_known[version][w] = 1;
      end
    end
    predict_cycle.push_back(cycle);
    predict_profile.push_back(header_profile_handoff);
    predict_cut.push_back(message_active);
    predict_idle.push_back(idle);
    predict_ready.push_back(1);
    predict_change.push_back(change);
    predict_zero.push_back(zero);
    predict_version_seen.push_back(0);
    resend_required = 0;
    resend_optional = 0;
  endfunction

  // a request that the block may or may not serve allows one message for 20 cycles
  function automatic void request_resend();
    if (message_active && message_version == newest_expected() && !message_cut) begin
      if (word_index >= 7) allow_resend();
    end else if (pending_issues > 0 || message_cut || cycle - last_message_end <= 1 || resend_required > 0)
      allow_resend();
    else begin
      resend_required = 1;
      resend_cycle = cycle;
    end
  endfunction

  function automatic void allow_resend();
    resend_optional = 1;
    resend_optional_cycle = cycle;
  endfunction

  // message port
  function automatic void tap_edge();
    int v, profile, component;
    bit accepted;

    if (tap_held) begin
      `RXEQ_CHECK(tap_valid && {tap_last, tap_data} == tap_held_word,
                  $sformatf("tap word changed before acceptance: %b %h, was %h", tap_valid, {tap_last, tap_data},
                            tap_held_word))
    end
    for (int p = 0; p < predict_ready.size(); p++) if (!tap_ready) predict_ready[p] = 0;

    if (!tap_valid) begin
      tap_held = 0;
      return;
    end
    `RXEQ_CHECK(handoff_state != ST_WAIT, "tap word offered before the start-up set was issued")
    `RXEQ_CHECK(!$isunknown({tap_last, tap_data}), "tap word unknown while tap_valid is high")
    accepted = tap_ready;
    tap_held = !accepted;
    tap_held_word = {tap_last, tap_data};

    // first offer of a version word
    if (word_index == 0 && !version_offered) begin
      version_offered = 1;
      v = int'(tap_data[2:0]);
      profile = int'(tap_data[11:8]);
      `RXEQ_CHECK(tap_data[31:12] == 0 && tap_data[7:3] == 0 && valid_profile(profile),
                  $sformatf("version word %h malformed", tap_data))
      message_start(v, profile);
    end

    if (!accepted) return;

    // accepted word
    current_words[32 * word_index +: 32] = tap_data;
    if (word_index > 0) begin
      if (tap_last && word_index < 8) begin
        `RXEQ_CHECK(tap_data == 0, $sformatf("closing word %0d of a cut message is %h, not zero",
                                             word_index, tap_data))
        `RXEQ_CHECK(message_cut || pending_issues > 0 || handoff_state == ST_ADAPTING,
                    $sformatf("message of version %0d closed at word %0d with no newer version",
                              message_version, word_index))
        cut_checks++;
        after_cut = 1;
      end else begin
        note_word(message_version, word_index, tap_data);
        for (int part = 0; part < 2; part++) begin
          component = part == 0 ? word_i(tap_data) : word_q(tap_data);
          `RXEQ_CHECK(component == 32767 || component % (1 << (10 - message_profile)) == 0,
                      $sformatf("tap word %h of version %0d not quantized for profile %0d",
                                tap_data, message_version, message_profile))
          quant_checks++;
        end
        if (zero_required[message_version])
          `RXEQ_CHECK(tap_data == 0, $sformatf("set of version %0d issued before adaptation is not zero: word %0d %h",
                                               message_version, word_index, tap_data))
      end
      if (word_index == 1) first_tap_word();
    end else begin
      note_word(message_version, 0, tap_data);
    end
    if (message_cut) cut_words++;
    if (message_cut && !tap_last)
      `RXEQ_CHECK(cut_words <= 3, $sformatf("message of version %0d not closed within three words of the cut",
                                            message_version))

    if (word_index == 8) `RXEQ_CHECK(tap_last, "ninth word of a message without tap_last")
    if (tap_last) begin
      messages_seen++;
      if (word_index == 8) begin
        messages_whole++;
        if (message_cut) messages_closed_whole++;
      end else messages_cut++;
      log_cut_closed.push_back(message_cut && word_index == 8);
      log_version.push_back(message_version);
      log_profile.push_back(message_profile);
      log_length.push_back(word_index + 1);
      log_words.push_back(current_words);
      log_cycle.push_back(cycle);
      word_index = 0;
      message_active = 0;
      version_offered = 0;
      message_cut = 0;
      last_message_end = cycle;
    end else word_index++;
  endfunction

  function automatic void note_word(int v, int index, logic [31:0] word);
    if (version_known[v][index]) begin
      `RXEQ_CHECK(version_words[v][index] == word,
                  $sformatf("word %0d of version %0d is %h, sent before as %h", index, v, word,
                            version_words[v][index]))
    end else begin
      version_words[v][index] = word;
      version_known[v][index] = 1;
    end
  endfunction

  // a message begins: a new version, or a re-send of the newest
  function automatic void message_start(int v, int profile);
    bit history_skipped, early;
    history_skipped = 0;

    // timed from the oldest pending header, before any version that a later header superseded is dropped
    early = handoff_state == ST_ADAPTING && early_for_prediction();
    message_active = 1;
    message_version = v;
    message_profile = profile;
    message_cut = 0;
    cut_words = 0;
    current_words = '0;

    if (seen_any && v == seen_newest && pending_issues == 0) begin
      `RXEQ_CHECK(!after_cut, $sformatf("message cut short, then version %0d again", v))
      `RXEQ_CHECK(resend_required > 0 || (resend_optional > 0 && cycle - resend_optional_cycle <= 20),
                  $sformatf("message of version %0d sent again with no request", v))
      if (resend_required > 0) resend_required = 0;
      else resend_optional = 0;
      resend_checks++;
      messages_resent++;
      return;
    end

    after_cut = 0;

    // a history entry may issue a version in the cycles before a header issues the next, and only the newer is sent;
    // with two headers pending, the same numbers mean that the second header superseded the first, whose profile
    // differs from this message's
    if (seen_any && v == (seen_newest + 2) % 8 && pending_issues > 0 && handoff_state == ST_ADAPTING
        && cycle - last_header_cycle <= 8 && (pending_issues == 1 || profile == first_pending_profile())) begin
      version_issued[v] = 1;
      zero_required[v] = 0;
      for (int w = 0; w < 9; w++) version_known[v][w] = 0;
      seen_newest = (seen_newest + 1) % 8;
      for (int w = 0; w < 9; w++) version_known[seen_newest][w] = 0;
      skipped_versions++;
      history_skipped = 1;
      for (int p = 0; p < predict_cycle.size(); p++) begin
        predict_idle[p] = 0;
        predict_cut[p] = 1;
      end
    end

    // a header that issues again before the previous issue's version word is offered supersedes that version
    if (seen_any && pending_issues >= 2 && (v - seen_newest + 7) % 8 >= 1
        && (v - seen_newest + 7) % 8 < pending_issues) begin
      repeat ((v - seen_newest + 7) % 8) begin
        for (int p = 0; p < predict_cycle.size(); p++)
          if (!predict_version_seen[p]) begin
            drop_prediction_at(p);
            break;
          end
        pending_issues--;
        seen_newest = (seen_newest + 1) % 8;
        for (int w = 0; w < 9; w++) version_known[seen_newest][w] = 0;
        skipped_versions++;
      end
    end

    `RXEQ_CHECK(!(seen_any && v == seen_newest && pending_issues > 0),
                $sformatf("version %0d sent again where the header in cycle %0d issues version %0d", v,
                          predict_cycle.size() > 0 ? predict_cycle[predict_cycle.size() - 1] : -1,
                          (seen_newest + 1) % 8))
    `RXEQ_CHECK(!seen_any || v == (seen_newest + 1) % 8,
                $sformatf("message of version %0d, newest seen %0d with %0d issues pending", v, seen_newest,
                          pending_issues))
    seen_newest = v;
    seen_any = 1;
    // the version that superseded a history entry's is the header's, even when the entry's issue brought its
    // version word ahead of h + 3
    if (pending_issues > 0 && (history_skipped || !early)) begin
      pending_issues--;
      take_prediction(v, profile);
    end else begin
      // a version word sooner than 3 cycles after the pending header is a history entry's; the header's follows it
      for (int p = 0; p < predict_cycle.size(); p++) begin
        predict_idle[p] = 0;
        predict_cut[p] = 1;
      end
      // issued by a history entry, which needs an entry taken while adapting
      `RXEQ_CHECK(handoff_state == ST_ADAPTING && adapting_symbols >= rxeq_pkg::HISTORY_PERIOD
                  && (header_version == (v + 7) % 8 || cycle - last_header_cycle <= 12),
                  $sformatf("version %0d issued with no cause (state %0d, applied %0d, %0d adapting symbols)", v,
                            handoff_state, header_version, adapting_symbols))
      version_issued[v] = 1;
      zero_required[v] = 0;
      for (int w = 0; w < 9; w++) version_known[v][w] = 0;
    end
  endfunction

  function automatic int first_pending_profile();
    for (int p = 0; p < predict_cycle.size(); p++)
      if (!predict_version_seen[p]) return predict_profile[p];
    return -1;
  endfunction

  function automatic bit early_for_prediction();
    for (int p = 0; p < predict_cycle.size(); p++)
      if (!predict_version_seen[p]) return cycle - predict_cycle[p] < 3;
    return 0;
  endfunction

  // the oldest prediction without a version word takes this one
  function automatic void take_prediction(int v, int profile);
    while (predict_cycle.size() > 1 && predict_version_seen[0]) drop_prediction();
    for (int p = 0; p < predict_cycle.size(); p++) begin
      if (!predict_version_seen[p]) begin
        predict_version_seen[p] = 1;
        version_issued[v] = 1;
        zero_required[v] = predict_zero[p];
        if (!predict_zero[p]) for (int w = 0; w < 9; w++) version_known[v][w] = 0;
        if (predict_idle[p] && predict_ready[p]) begin
          `RXEQ_CHECK(cycle - predict_cycle[p] == 3,
                      $sformatf("version word of version %0d offered %0d cycles after its header, not 3",
                                v, cycle - predict_cycle[p]))
          issue_timing_checks++;
        end
        `RXEQ_CHECK(profile == predict_profile[p],
                    $sformatf("version %0d quantized for profile %0d, header gave %0d", v, profile,
                              predict_profile[p]))
        return;
      end
    end
  endfunction

  function automatic void first_tap_word();
    int gap;
    if (predict_cycle.size() == 0 || !predict_version_seen[0]) return;
    gap = int'(cycle - predict_cycle[0]);
    if (predict_ready[0]) begin
      `RXEQ_CHECK(gap <= 8, $sformatf("first tap word %0d cycles after the issuing header", gap))
      if (predict_cut[0]) `RXEQ_CHECK(gap <= 6, $sformatf("first tap word %0d cycles after the header with a cut", gap))
      else if (predict_idle[0]) `RXEQ_CHECK(gap == 4, $sformatf("first tap word %0d cycles after the header, not 4", gap))
      if (predict_change[0] && gap > resend_worst) resend_worst = gap;
      if (predict_change[0]) resend_measured++;
      issue_timing_checks++;
    end
    drop_prediction();
  endfunction

  function automatic void drop_prediction_at(int p);
    predict_cycle.delete(p);
    predict_profile.delete(p);
    predict_cut.delete(p);
    predict_idle.delete(p);
    predict_ready.delete(p);
    predict_change.delete(p);
    predict_zero.delete(p);
    predict_version_seen.delete(p);
  endfunction

  function automatic void drop_prediction();
    void'(predict_cycle.pop_front());
    void'(predict_profile.pop_front());
    void'(predict_cut.pop_front());
    void'(predict_idle.pop_front());
    void'(predict_ready.pop_front());
    void'(predict_change.pop_front());
    void'(predict_zero.pop_front());
    void'(predict_version_seen.pop_front());
  endfunction

  // issue and re-send deadlines
  function automatic void deadline_edge();
    if (predict_cycle.size() > 0) begin
      if (predict_ready[0])
        `RXEQ_CHECK(cycle - predict_cycle[0] <= 8, "no tap word of the issued version within 8 cycles of its header")
      else `RXEQ_CHECK(cycle - predict_cycle[0] <= 4000, "issued version not sent")
    end
    if (message_active && pending_issues > 0 && !message_cut && message_version != newest_expected()) begin
      message_cut = 1;
      cut_words = 0;
    end
    if (resend_required > 0 && !message_active)
      `RXEQ_CHECK(cycle - resend_cycle <= 10, "requested re-send not started within 10 cycles")
  endfunction

  // decisions
  function automatic void decision_edge();
    logic [42:0] word;
    int d, k, g, profile, s_i, s_q, x_i, x_q, frame;
    bit sof_expected, range_changed, swapped, same_set;

    word = {dec_sof, dec_sym_i, dec_sym_q, dec_soft_i, dec_soft_q};
    if (dec_held)
      `RXEQ_CHECK(dec_valid && word == dec_held_word,
                  $sformatf("decision changed before acceptance: %b %h, was %h", dec_valid, word, dec_held_word))
    dec_held = dec_valid && !dec_ready;
    dec_held_word = word;
    if (!(dec_valid && dec_ready)) return;

    d = decisions;
    decisions++;
    k = d - 4;
    `RXEQ_CHECK(d < dut_symbols && cycle >= dut_second_cycle[d & LOG_MASK] + 5,
                $sformatf("decision %0d leaves before its symbol's second sample plus 5 cycles", d))

    sof_expected = k >= 0 && dut_sof[k & LOG_MASK];
    profile = (k >= 0) ? dut_profile[k & LOG_MASK] : 2;
    `RXEQ_CHECK(dec_sof == sof_expected, $sformatf("decision %0d dec_sof %b, expected %b", d, dec_sof, sof_expected))

    profile_decisions[profile]++;
    s_i = int'(signed'(dec_sym_i));
    s_q = int'(signed'(dec_sym_q));
    `RXEQ_CHECK(s_i >= -(1 << (range_i(profile) - 1)) && s_i < (1 << (range_i(profile) - 1))
                && s_q >= -(1 << (range_q(profile) - 1)) && s_q < (1 << (range_q(profile) - 1)),
                $sformatf("decision %0d symbol (%0d, %0d) outside profile %0d", d, s_i, s_q, profile))
    `RXEQ_CHECK(int'(signed'(dec_soft_i)) >= -(256 << range_i(profile))
                && int'(signed'(dec_soft_i)) < (256 << range_i(profile))
                && int'(signed'(dec_soft_q)) >= -(256 << range_q(profile))
                && int'(signed'(dec_soft_q)) < (256 << range_q(profile)),
                $sformatf("decision %0d soft value %h %h outside profile %0d", d, dec_soft_i, dec_soft_q, profile))
    `RXEQ_CHECK(s_i == int'(signed'(dec_soft_i)) >>> 9 && s_q == int'(signed'(dec_soft_q)) >>> 9,
                $sformatf("decision %0d symbol (%0d, %0d) is not the soft value %h %h over 2^9", d, s_i, s_q,
                          dec_soft_i, dec_soft_q))

    if (vector_mode) begin
      `RXEQ_CHECK(d < vector_count && word == vector_expected[d],
                  $sformatf("decision %0d is %h, expected %h", d, word, d < vector_count ? vector_expected[d] : 0))
      vector_checks++;
    end

    // delayed frame flag: range and replica set
    range_changed = 0;
    swapped = 0;
    same_set = 0;
    if (sof_expected) begin
      range_changed = profile != range_profile;
      range_profile = profile;
      if (swap_decision.size() > 0 && swap_decision[0] == d) begin
        swapped = 1;
        same_set = replica_set_known && swap_known[0] && replica_set == swap_set[0];
        replica_set = swap_set[0];
        replica_set_known = swap_known[0];
        void'(swap_decision.pop_front());
        void'(swap_set.pop_front());
        void'(swap_known.pop_front());
      end
      if (range_changed || swapped) begin
        trigger_decision.push_back(d);
        trigger_certain.push_back(range_changed || !same_set);
        triggers++;
      end
    end

    // replica
    precode(2 * s_i + 1, 2 * s_q + 1, replica_set, replica_hist_i, replica_hist_q, profile, x_i, x_q);
    for (int j = 7; j > 0; j--) begin
      replica_hist_i[j] = replica_hist_i[j - 1];
      replica_hist_q[j] = replica_hist_q[j - 1];
    end
    replica_hist_i[0] = x_i;
    replica_hist_q[0] = x_q;

    record_soft_i[d & LOG_MASK] = int'(signed'(dec_soft_i));
    record_soft_q[d & LOG_MASK] = int'(signed'(dec_soft_q));
    record_profile[d & LOG_MASK] = profile;
    record_x_i[d & LOG_MASK] = x_i;
    record_x_q[d & LOG_MASK] = x_q;
    record_x_known[d & LOG_MASK] = replica_set_known;
    record_cycle[d & LOG_MASK] = cycle;
    record_far_valid[d & LOG_MASK] = 0;
    record_correct[d & LOG_MASK] = 0;
    if (!replica_set_known) far_match_run = 0;

    // far end: the symbol sent four symbols earlier
    g = (k >= 0) ? dut_far_symbol[k & LOG_MASK] : -1;
    if (!vector_mode && g >= 0 && dut_in_frame[k & LOG_MASK]) begin
      frame = fe_frame[g & LOG_MASK];
      if (dut_frame_far[k & LOG_MASK] == frame && fe_frame_profile[frame % FRAME_LOG] == profile) begin
        record_far_valid[d & LOG_MASK] = 1;
        record_far_x_i[d & LOG_MASK] = fe_x_i[g & LOG_MASK];
        record_far_x_q[d & LOG_MASK] = fe_x_q[g & LOG_MASK];
        record_correct[d & LOG_MASK] = s_i == fe_symbol_i[g & LOG_MASK] && s_q == fe_symbol_q[g & LOG_MASK];
        if (symbol_check_enable) begin
          `RXEQ_CHECK(record_correct[d & LOG_MASK],
                      $sformatf("decision %0d is (%0d, %0d), far end sent (%0d, %0d) in profile %0d", d, s_i, s_q,
                                fe_symbol_i[g & LOG_MASK], fe_symbol_q[g & LOG_MASK], profile))
          symbol_checks++;
          profile_checks[profile]++;
          note_deviation(profile, int'(signed'(dec_soft_i)) - (512 * s_i + 256),
                         int'(signed'(dec_soft_q)) - (512 * s_q + 256));
        end
        if (!record_correct[d & LOG_MASK]) symbol_errors++;

        // a frame whose version was issued since the reset is precoded with that version's words at both ends
        if (replica_set_known && dut_frame_issued[k & LOG_MASK]) begin
          `RXEQ_CHECK(replica_set == fe_frame_set[frame % FRAME_LOG],
                      $sformatf("replica set of version %0d differs from the far end's in frame %0d at decision %0d (%s)",
                                sched_version, frame, d, record_correct[d & LOG_MASK] ? "right" : "wrong"))
          set_checks++;
        end

        // the replica follows the far end once its set and its last eight symbols agree
        if (record_correct[d & LOG_MASK] && replica_set_known
            && replica_set == fe_frame_set[frame % FRAME_LOG]) begin
          if (far_match_run >= 8) begin
            `RXEQ_CHECK(x_i == fe_x_i[g & LOG_MASK] && x_q == fe_x_q[g & LOG_MASK],
                        $sformatf("replica model x of decision %0d differs from the far end", d))
            replica_far_checks++;
          end
          if (x_i == fe_x_i[g & LOG_MASK] && x_q == fe_x_q[g & LOG_MASK]) far_match_run++;
          else far_match_run = 0;
        end else far_match_run = 0;
      end else far_match_run = 0;
    end else far_match_run = 0;

    last_decision_cycle = cycle;
  endfunction

  // distance of a checked decision's soft value from its point, 256 at the decision boundary
  function automatic void note_deviation(int profile, int deviation_i, int deviation_q);
    profile_square[profile] += real'(deviation_i * deviation_i + deviation_q * deviation_q) / 2.0;
    if (deviation_i < 0) deviation_i = -deviation_i;
    if (deviation_q < 0) deviation_q = -deviation_q;
    if (deviation_i > profile_peak[profile]) profile_peak[profile] = deviation_i;
    if (deviation_q > profile_peak[profile]) profile_peak[profile] = deviation_q;
  endfunction

  function automatic void report_profiles();
    for (int p = 2; p <= 10; p++)
      if (profile_checks[p] > 0)
        $display("profile %0d: %0d decisions checked, deviation rms %0.1f peak %0d", p, profile_checks[p],
                 $sqrt(profile_square[p] / real'(profile_checks[p])), profile_peak[p]);
  endfunction

  // capture word check: y folds to the decision's soft value, x is the replica's
  function automatic bit capture_soft_matches(int d, logic [63:0] word);
    int p;
    p = record_profile[d & LOG_MASK];
    return wrap(longint'(signed'(word[63:48])), range_i(p)) == record_soft_i[d & LOG_MASK]
           && wrap(longint'(signed'(word[47:32])), range_q(p)) == record_soft_q[d & LOG_MASK];
  endfunction

  function automatic bit capture_x_matches(int d, logic [63:0] word);
    return int'(signed'(word[31:16])) == record_x_i[d & LOG_MASK]
           && int'(signed'(word[15:0])) == record_x_q[d & LOG_MASK];
  endfunction

  function automatic bit capture_far_matches(int d, logic [63:0] word);
    return int'(signed'(word[31:16])) == record_far_x_i[d & LOG_MASK]
           && int'(signed'(word[15:0])) == record_far_x_q[d & LOG_MASK];
  endfunction

endmodule
