`timescale 1ns / 1ps

module rxeq_tb;

  import rxeq_pkg::*;
  import rxeq_tb_pkg::*;

  real period_ns = 7.272;
  real reg_period_ns = 20.0;
  real reg_phase_ns = 0.0;
  int unsigned seed = 1;
  string test = "workload";
  bit gaps = 0;
  longint cycle_limit = 200000;

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;
  logic test_mode = 0;

  // ports
  logic        smp_valid, smp_ready, smp_sof;
  logic [11:0] smp_i, smp_q;
  int          offered_sample;
  logic        dec_valid, dec_ready, dec_sof;
  logic [4:0]  dec_sym_i, dec_sym_q;
  logic [15:0] dec_soft_i, dec_soft_q;
  logic        hdr_valid, hdr_ready;
  logic [3:0]  hdr_mod;
  logic [2:0]  hdr_ver;
  logic        tap_valid, tap_ready, tap_last;
  logic [31:0] tap_data;
  logic        reg_req, reg_we, reg_ack;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [8:0]  scan_out;

  // reset synchronizers as the block sees them
  logic core_sync1 = 0, core_sync2 = 0;
  logic reg_sync1 = 0, reg_sync2 = 0;
  wire  core_up = core_sync2;
  wire  reg_up = reg_sync2;

  int dec_stall_percent = 0;
  bit dec_hold = 0;
  int profile_ceiling;

  rxeq dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_sof(smp_sof), .smp_i(smp_i), .smp_q(smp_q),
    .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_sof(dec_sof),
    .dec_sym_i(dec_sym_i), .dec_sym_q(dec_sym_q), .dec_soft_i(dec_soft_i), .dec_soft_q(dec_soft_q),
    .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_mod(hdr_mod), .hdr_ver(hdr_ver),
    .tap_valid(tap_valid), .tap_ready(tap_ready), .tap_last(tap_last), .tap_data(tap_data),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .test_mode(test_mode), .scan_en(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

  rxeq_far_end far_end (
    .clk(clk), .rst_n(rst_n),
    .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_sof(smp_sof), .smp_i(smp_i), .smp_q(smp_q),
    .offered_sample(offered_sample),
    .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_mod(hdr_mod), .hdr_ver(hdr_ver),
    .tap_valid(tap_valid), .tap_ready(tap_ready), .tap_last(tap_last), .tap_data(tap_data),
    .profile_ceiling(profile_ceiling)
  );

  rxeq_profile_rule rule (
    .clk(clk),
    .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_sof(dec_sof),
    .dec_sym_i(dec_sym_i), .dec_sym_q(dec_sym_q), .dec_soft_i(dec_soft_i), .dec_soft_q(dec_soft_q),
    .tap_valid(tap_valid), .tap_ready(tap_ready), .tap_last(tap_last), .tap_data(tap_data),
    .ceiling(profile_ceiling)
  );

  rxeq_monitor monitor (
    .clk(clk), .core_up(core_up),
    .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_sof(smp_sof), .offered_sample(offered_sample),
    .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_sof(dec_sof),
    .dec_sym_i(dec_sym_i), .dec_sym_q(dec_sym_q), .dec_soft_i(dec_soft_i), .dec_soft_q(dec_soft_q),
    .hdr_valid(hdr_valid), .hdr_ready(hdr_ready), .hdr_mod(hdr_mod), .hdr_ver(hdr_ver),
    .tap_valid(tap_valid), .tap_ready(tap_ready), .tap_last(tap_last), .tap_data(tap_data)
  );

  rxeq_reg_master master (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_up(reg_up),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    reg_phase_ns = real'((seed * 7919 + 1237) % 20000) / 1000.0;
    #(reg_phase_ns * 1ns);
    forever #(reg_period_ns * 0.5 * 1ns) reg_clk = ~reg_clk;
  end

  // test_mode bypasses both synchronizers, so a domain is up from the first edge after its reset rises
  always @(posedge clk or negedge rst_n)
    if (!rst_n) {core_sync2, core_sync1} <= 2'b00;
    else {core_sync2, core_sync1} <= test_mode ? 2'b11 : {core_sync1, 1'b1};

  always @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n) {reg_sync2, reg_sync1} <= 2'b00;
    else {reg_sync2, reg_sync1} <= test_mode ? 2'b11 : {reg_sync1, 1'b1};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    dec_ready <= !dec_hold && (dec_stall_percent == 0 || !chance(dec_stall_percent));
    if (cycle > cycle_limit) fail($sformatf("watchdog after %0d cycles", cycle_limit));
  end

  initial dec_ready = 1;

  // reset timing: edges of both clocks are kept at least 1 ns away from reset edges
  function automatic bit quiet_time(real t);
    real clk_offset, reg_offset;
    clk_offset = t - period_ns * $floor(t / period_ns);
    reg_offset = t - reg_phase_ns - reg_period_ns * $floor((t - reg_phase_ns) / reg_period_ns);
    return clk_offset > 1.0 && clk_offset < period_ns - 1.0 && (clk_offset < period_ns * 0.5 - 1.0
           || clk_offset > period_ns * 0.5 + 1.0) && reg_offset > 1.0 && reg_offset < reg_period_ns - 1.0
           && (reg_offset < reg_period_ns * 0.5 - 1.0 || reg_offset > reg_period_ns * 0.5 + 1.0);
  endfunction

  task automatic pulse_reset(bit core, bit registers, real length_ns);
    real now, start;
    now = $realtime / 1ns;
    start = now + 0.25;
    while (!quiet_time(start) || !quiet_time(start + length_ns)) start += 0.25;
    #((start - now) * 1ns);
    if (core) rst_n = 0;
    if (registers) reg_rst_n = 0;
    #(length_ns * 1ns);
    if (core) rst_n = 1;
    if (registers) reg_rst_n = 1;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_decisions(int n, int limit = 100000);
    int target;
    longint start;
    target = monitor_decisions() + n;
    start = cycle;
    while (monitor_decisions() < target) begin
      @(negedge clk);
      if (cycle - start > limit) fail($sformatf("decisions stopped at %0d of %0d", monitor_decisions(), target));
    end
  endtask

  function automatic int monitor_decisions();
    return decisions;
  endfunction

  task automatic wait_frames(int n);
    int target;
    target = far_end.frames_started + n;
    while (far_end.frames_started < target) @(negedge clk);
  endtask

  // headers since the core reset, or with counted only those from the end of the start-up wait on
  task automatic wait_headers_since_reset(int n, bit counted = 0);
    longint start;
    start = cycle;
    while ((counted ? headers_counted : headers_since_reset) < n) begin
      @(negedge clk);
      if (cycle - start > 20000)
        fail($sformatf("header %0d after %s never accepted", n, counted ? "the start-up wait" : "reset"));
    end
  endtask

  task automatic wait_state(int state, int limit = 20000);
    longint start;
    start = cycle;
    while (handoff_state != state) begin
      @(negedge clk);
      if (cycle - start > limit) fail($sformatf("handoff never reached state %0d", state));
    end
  endtask

  // register access
  task automatic rd(input logic [7:0] address, output logic [31:0] data);
    master.read(address, data);
  endtask

  task automatic wr(input logic [7:0] address, input logic [31:0] data);
    master.write(address, data);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    rd(address, data);
    `RXEQ_CHECK((data & mask) == (value & mask), $sformatf("%s: register %h reads %h, expected %h (mask %h)",
                                                          what, address, data, value, mask))
  endtask

  // start: both resets after a few cycles, the checks armed once the reset has acted
  task automatic start_up(real length_ns = 200.0);
    // the synchronized resets start low in a two-state simulator, so they are first let out of reset to give the
    // reset a falling edge to act on
    #(4 * reg_period_ns * 1ns);
    fork
      pulse_reset(1, 1, length_ns);
      begin
        repeat (3) @(negedge clk);
        monitor.armed = 1;
        master.armed = 1;
      end
    join
    while (!core_up || !reg_up) @(negedge clk);
  endtask

  // the profile controller reads STATUS once a frame while the test shares the register port with it
  bit rule_watch = 0;

  initial begin
    int polled;
    logic [31:0] status, control, count;
    bit idle;
    polled = 0;
    forever begin
      @(negedge clk);
      if (rule_watch && rule.frames != polled) begin
        polled = rule.frames;
        rd(REG_STATUS, status);
        idle = int'(status[13:12]) != ST_ADAPTING;
        control = 0;
        count = 0;
        if (idle) begin
          rd(REG_CONTROL, control);
          rd(REG_HISTORY_COUNT, count);
        end
        rule.poll(status, control, count, idle);
      end
    end
  end

  // above RULE_DENSE only once the last set sent is near b' and the decision error has stayed under its limit
  task automatic rule_step_up(int profile, int limit = 40000);
    logic [31:0] estimate [8];
    logic [31:0] control;
    real set_distance;
    int start;

    // tracking steps of the dense profiles, written and read back
    wr(REG_CONTROL, rule.dense_control);
    rd(REG_CONTROL, control);
    `RXEQ_CHECK(control == rule.dense_control, $sformatf("rule: CONTROL reads %h after a write of %h", control,
                                                        rule.dense_control))

    start = rule.decisions;
    forever begin
      while (rule.clean < rule.window && rule.decisions - start <= limit) wait_decisions(16);
      for (int j = 0; j < FB_TAPS; j++) rd(REG_FB_TAP1 + 8'(j), estimate[j]);
      set_distance = rule.distance(estimate);
      if (rule.last_set_valid && set_distance <= real'(rule.distance_limit) && rule.clean >= rule.window) break;
      if (rule.decisions - start > limit)
        fail($sformatf("rule: no step up to profile %0d in %0d decisions, set distance %0.1f LSB, %0d decisions under the limit",
                       profile, limit, set_distance, rule.clean));
      wait_decisions(64);
    end
    rule.step_up(profile, set_distance, control);
  endtask

  // STATUS against the fields that the bench can tell at this moment
  task automatic check_status(string what);
    logic [31:0] data;
    logic [31:0] expected, mask;
    longint requested;
    requested = cycle;
    rd(REG_STATUS, data);
    expected = 0;
    mask = 0;
    if (cycle - last_header_cycle > 40 && requested - last_header_cycle > 20) begin
      expected[13:12] = 2'(handoff_state);
      mask[13:12] = 2'b11;
      if (handoff_state != ST_ADAPTING) begin
        expected[10:8] = 3'(monitor.newest_expected());
        mask[10:8] = 3'b111;
      end
    end
    if (requested - last_frame_cycle > 16 * SYMBOL_CYCLES + 40 && last_frame_cycle >= 0 && frames_since_reset > 0) begin
      expected[3:0] = 4'(frame_profile);
      mask[3:0] = 4'hf;
      expected[6:4] = 3'(monitor.sched_version);
      expected[7] = monitor.sched_valid;
      mask[7:4] = monitor.sched_valid ? 4'hf : 4'h8;
    end else if (frames_since_reset == 0 && decisions == dut_symbols) begin
      expected[7:0] = 8'h02;
      mask[7:0] = 8'hff;
    end
    `RXEQ_CHECK((data & mask) == (expected & mask),
                $sformatf("%s: STATUS %h, expected %h under mask %h", what, data, expected, mask))
  endtask

  // capture: freeze, align by the soft values, compare x with the replica model and the far end
  int capture_after = -1;
  int fifo_fills = 0;

  task automatic capture_check(int trigger, int earlier, int later, bit require_far, string what);
    logic [31:0] control;
    logic [63:0] word;
    int d, polls, last, far_checked;
    bit aligned;

    polls = 0;
    do begin
      rd(REG_CAPTURE_CONTROL, control);
      polls++;
      if (polls > 400) fail($sformatf("%s: capture not frozen after decision %0d", what, trigger));
      if (!control[0]) wait_cycles(40);
    end while (!control[0]);
    `RXEQ_CHECK(decisions >= trigger + 127, $sformatf("%s: capture frozen %0d decisions after its trigger", what,
                                                   decisions - trigger))

    aligned = 0;
    for (int candidate = 128; candidate >= 127 && !aligned; candidate--) begin
      if (capture_after >= 0 && candidate != capture_after) continue;
      last = trigger + candidate;
      aligned = 1;
      for (d = trigger - earlier; d < trigger + later && aligned; d++) begin
        read_capture(int'(control[15:8]) - 1 - (last - d), word);
        aligned = monitor.capture_soft_matches(d, word);
      end
      if (aligned) capture_after = candidate;
    end
    `RXEQ_CHECK(aligned, $sformatf("%s: capture words around decision %0d match no decision", what, trigger))

    far_checked = 0;
    last = trigger + capture_after;
    for (d = trigger - earlier; d < trigger + later; d++) begin
      read_capture(int'(control[15:8]) - 1 - (last - d), word);
      `RXEQ_CHECK(monitor.capture_soft_matches(d, word),
                  $sformatf("%s: capture y of decision %0d does not fold to its soft value", what, d))
      if (monitor.record_x_known[d & LOG_MASK])
        `RXEQ_CHECK(monitor.capture_x_matches(d, word),
                    $sformatf("%s: capture x of decision %0d is %h, replica gives %h %h", what, d, word[31:0],
                              16'(monitor.record_x_i[d & LOG_MASK]), 16'(monitor.record_x_q[d & LOG_MASK])))
      if (require_far) begin
        `RXEQ_CHECK(monitor.record_far_valid[d & LOG_MASK] && monitor.record_correct[d & LOG_MASK]
                    && monitor.capture_far_matches(d, word),
                    $sformatf("%s: capture x of decision %0d is %h, far end sent %h %h", what, d, word[31:0],
                              16'(monitor.record_far_x_i[d & LOG_MASK]), 16'(monitor.record_far_x_q[d & LOG_MASK])))
        far_checked++;
      end
    end
    $display("capture: %s, %0d words around decision %0d, frozen %0d symbols after it, %0d against the far end",
             what, earlier + later, trigger, capture_after, far_checked);
  endtask

  task automatic read_capture(int address, output logic [63:0] word);
    logic [31:0] low, high;
    wr(REG_CAPTURE_ADDR, 32'(address & 255));
    rd(REG_CAPTURE_LO, low);
    rd(REG_CAPTURE_HI, high);
    word = {high, low};
  endtask

  // re-arm well inside a frame, so that the next trigger is the next frame's; from is the first decision it can be
  task automatic rearm_capture(output int from);
    logic [31:0] control;
    int first;
    wait_frames(1);
    first = dut_symbols;
    while (dut_symbols < first + 8) @(negedge clk);
    wr(REG_CAPTURE_CONTROL, 32'h1);
    rd(REG_CAPTURE_CONTROL, control);
    `RXEQ_CHECK(!control[0], $sformatf("capture still frozen after re-arming: %h", control))
    from = first + 5;
  endtask

  // the first capture trigger from decision 'from' on
  function automatic int trigger_after(int from);
    for (int t = 0; t < monitor.trigger_decision.size(); t++)
      if (monitor.trigger_decision[t] >= from) return monitor.trigger_decision[t];
    return -1;
  endfunction

  task automatic wait_trigger(int from, output int trigger);
    longint start;
    start = cycle;
    trigger = trigger_after(from);
    while (trigger < 0) begin
      @(negedge clk);
      trigger = trigger_after(from);
      if (cycle - start > 40000) fail("no capture trigger");
    end
  endtask

  // stop the far end and let every accepted symbol come out
  task automatic drain();
    longint start;
    far_end.stop_at_symbol = far_end.sample / 2 + 2;
    dec_stall_percent = 0;
    start = cycle;
    while (decisions < dut_symbols || cycle - last_decision_cycle < 40) begin
      @(negedge clk);
      if (cycle - start > 4000) fail($sformatf("drain: %0d decisions for %0d symbols", decisions, dut_symbols));
    end
    `RXEQ_CHECK(decisions == dut_symbols, $sformatf("%0d decisions for %0d symbols", decisions, dut_symbols))
  endtask

  // dec_ready held low until the decision FIFO is full, then kept low while the sample port must hold off
  task automatic fill_decision_fifo(int hold_cycles, string what);
    int samples_full;
    dec_hold = 1;
    wait_cycles(hold_cycles);
    `RXEQ_CHECK(dut_symbols - decisions == 8, $sformatf("%s: %0d symbols accepted and not taken with dec_ready low",
                                                        what, dut_symbols - decisions))
    samples_full = dut_samples;
    wait_cycles(60);
    `RXEQ_CHECK(dut_samples == samples_full && dut_samples % 2 == 0,
                $sformatf("%s: %0d samples accepted with the decision FIFO full", what, dut_samples - samples_full))
    `RXEQ_CHECK(dec_valid, $sformatf("%s: dec_valid low with the decision FIFO full", what))
    dec_hold = 0;
    fifo_fills++;
  endtask

  task automatic resume();
    far_end.stop_at_symbol = -1;
  endtask

  task automatic finish(int minimum);
    $display("checks %0d, decisions %0d, symbols checked %0d, symbol errors outside checked windows %0d",
             checks, decisions, symbol_checks, symbol_errors);
    $display("messages %0d whole %0d cut %0d closed whole %0d, re-sent %0d, far end kept %0d discarded %0d",
             monitor.messages_seen, monitor.messages_whole, monitor.messages_cut, monitor.messages_closed_whole,
             monitor.messages_resent, far_end.whole_messages, far_end.discarded_messages);
    monitor.report_profiles();
    rule.report();
`ifdef RXEQ_UPDATE_CHECK
    rxeq_update_check_pkg::report(monitor.adapting_symbols);
`endif
    `RXEQ_CHECK(checks >= minimum, $sformatf("only %0d checks ran, at least %0d expected", checks, minimum))
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // closed-loop default: a precursor, three post-cursors and the half-symbol terms
  task automatic default_channel();
    far_end.clear_channel();
    far_end.set_gain(-2, 0.08, 0.02);
    far_end.set_gain(-1, 0.5, 0.0);
    far_end.set_gain(0, 1.0, 0.0);
    far_end.set_gain(1, 0.5, 0.0);
    far_end.set_gain(2, 0.25, -0.1);
    far_end.set_gain(4, -0.1, 0.05);
    far_end.set_gain(6, 0.05, 0.0);
    far_end.noise = 0.02;
  endtask

  // closed loop from reset: QPSK with a large step, then 16-QAM and 64-QAM at the reset step
  task automatic converge(bit dense = 1);
    far_end.next_profile = 2;
    far_end.running = 1;
    wr(REG_CONTROL, 32'h0000_0223);
    wait_state(ST_ADAPTING);
    wait_decisions(100);
    symbol_check_enable = 1;
    wait_decisions(300);
    far_end.next_profile = 4;
    wait_decisions(400);
    wr(REG_CONTROL, CONTROL_RESET);
    if (dense) begin
      far_end.next_profile = 6;
      wait_decisions(300);
    end
  endtask

  // acquisition by step 1 of the operating rule: QPSK at MU 2 until the controller's STATUS poll reads ADAPTING
  // and for 400 decisions after that poll, 16-QAM at the reset steps (MU 4) for 1,200 decisions, then 64-QAM at
  // MU 6; the bench's other runs keep 16-QAM at MU 2 and 64-QAM at MU 4, which give rare wrong decisions there.
  // The controller learns that the block adapts only from STATUS. Decisions are checked from 100 decisions after
  // that poll, or, with acquire_checks_all, from the first decision of a QPSK frame on
  bit acquire_checks_all = 0;
  int acquire_adapting = -1;
  int acquire_16qam = -1;
  int acquire_64qam = -1;

  task automatic acquire(int limit = 60000);
    longint start;
    if (!rule_watch) fail("rule: acquisition without the controller's STATUS polls");
    acquire_adapting = -1;
    far_end.next_profile = 2;
    far_end.running = 1;
    wr(REG_CONTROL, 32'h0000_0223);
    start = cycle;
    if (acquire_checks_all) begin
      // a QPSK frame whose header the block has taken, and the decisions of earlier frames out of the pipeline
      while (!(frames_since_reset > 0 && frame_profile == 2 && far_end.profile == 2)) begin
        @(negedge clk);
        if (cycle - start > limit) fail("rule: no QPSK frame after the controller's step to QPSK");
      end
      wait_decisions(16);
      symbol_check_enable = 1;
    end
    while (!rule.adapting) begin
      @(negedge clk);
      if (cycle - start > limit) fail("rule: STATUS never read ADAPTING");
    end
    acquire_adapting = decisions;
    wait_decisions(100);
    symbol_check_enable = 1;
    wait_decisions(300);
    wr(REG_CONTROL, CONTROL_RESET);
    far_end.next_profile = 4;
    acquire_16qam = decisions;
    wait_decisions(1200);
    wr(REG_CONTROL, RULE_ENTRY);
    far_end.next_profile = 6;
    acquire_64qam = decisions;
    wait_decisions(300);
  endtask

  // after a core reset the controller sees STATUS not adapting, CONTROL at its reset value and an empty history,
  // and acquires again from QPSK
  task automatic rule_recover(int limit = 4000);
    int seen;
    longint start;
    seen = rule.resets_seen;
    start = cycle;
    while (rule.resets_seen == seen) begin
      @(negedge clk);
      if (cycle - start > limit) fail("rule: core reset not seen in the registers");
    end
    acquire();
  endtask

  // register values after a core reset, before the block adapts
  task automatic check_reset_values(string what, bit traffic);
    expect_reg(REG_CONTROL, CONTROL_RESET, '1, what);
    expect_reg(REG_FLAGS, 0, '1, what);
    expect_reg(REG_WINDOW_FULL, 0, '1, what);
    expect_reg(REG_HISTORY_COUNT, 0, '1, what);
    expect_reg(REG_CAPTURE_ADDR, 0, '1, what);
    expect_reg(REG_CAPTURE_CONTROL, 0, traffic ? 32'hffff_00ff : '1, what);
    expect_reg(REG_FFE_TAP0 + 8'(REF_TAP), 32'h2000_0000, '1, what);
    expect_reg(REG_FB_TAP1, 0, '1, what);
    if (traffic) begin
      check_status(what);
      return;
    end
    expect_reg(REG_ID, {16'h5258, 8'(MAC_UNITS), 8'(REF_TAP)}, '1, what);
    expect_reg(REG_CAPTURE_LO, 0, '1, what);
    expect_reg(REG_CAPTURE_HI, 0, '1, what);
    for (int i = 0; i < FFE_TAPS; i++)
      expect_reg(REG_FFE_TAP0 + 8'(i), i == REF_TAP ? 32'h2000_0000 : 0, '1, what);
    for (int j = 0; j < FB_TAPS; j++) expect_reg(REG_FB_TAP1 + 8'(j), 0, '1, what);
    expect_reg(REG_STATUS, STATUS_RESET, '1, what);
  endtask

  function automatic int report_version();
    return far_end.next_report();
  endfunction

  // the last version issued whole at the far end
  task automatic wait_far_end_received();
    longint start;
    start = cycle;
    while (tap_valid || monitor.message_active || monitor.pending_issues > 0
           || far_end.newest_version != monitor.newest_expected()) begin
      @(negedge clk);
      if (cycle - start > 400) fail($sformatf("version %0d never reached the far end", monitor.newest_expected()));
    end
  endtask

  // nothing in flight, and the far end applies all it has received
  task automatic wait_far_end_current();
    longint start;
    start = cycle;
    while (tap_valid || monitor.message_active || monitor.pending_issues > 0 || far_end.held_version.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 4000) fail("far end never applied the last set sent");
    end
  endtask

  // a header outside the frame plan; called at a negedge, it is accepted two posedges later
  task automatic inject(int code, int version);
    int count;
    count = far_end.injected;
    far_end.inject_header(code, version);
    while (far_end.injected == count) @(negedge clk);
  endtask

  // 1: sustained closed-loop traffic
  task automatic test_workload();
    int first, last, trigger, from, profiles[7];
    real symbol_cycles;
    logic [31:0] data;
    profiles = '{6, 4, 6, 3, 5, 6, 4};
    cycle_limit = 60000;
    default_channel();
    start_up();
    expect_reg(REG_ID, {16'h5258, 8'(MAC_UNITS), 8'(REF_TAP)}, '1, "ID");
    converge();

    first = decisions;
    foreach (profiles[p]) begin
      far_end.next_profile = profiles[p];
      wait_decisions(220);
      if (p == 3) begin
        rearm_capture(from);
        wait_trigger(from, trigger);
        capture_check(trigger, 8, 8, 1, "workload");
      end
    end
    last = decisions - 1;
    symbol_cycles = real'(monitor.record_cycle[last & LOG_MASK] - monitor.record_cycle[first & LOG_MASK])
                    / real'(last - first);
    check_status("workload");
    rd(REG_HISTORY_COUNT, data);
    `RXEQ_CHECK(data > 0 && data <= 256, $sformatf("HISTORY_COUNT %0d after adaptation", data))
    drain();

    `RXEQ_CHECK(symbol_cycles > SYMBOL_CYCLES - 0.005 && symbol_cycles < SYMBOL_CYCLES + 0.005,
                $sformatf("%0.4f cycles per symbol with samples and decisions unstalled, expected %0d",
                          symbol_cycles, SYMBOL_CYCLES))
    `RXEQ_CHECK(resend_measured > 0, "no profile-changing header with tap_ready high")
    $display("FIGURE symbol_cycles %0.4f", symbol_cycles);
    $display("FIGURE mac_units %0d", MAC_UNITS);
    $display("FIGURE resend_cycles %0d", resend_worst);
    finish(20000);
  endtask

  // FFE taps read while the block adapts: a value must be the model's tap after the update of some symbol
  // whose update can have been in progress or complete while the read was served
  logic [32 * FFE_TAPS - 1:0] tap_trace [4096];
  int trace_checks = 0;
  int trace_turned = 0;

  function automatic logic [31:0] trace_value(int k, int index);
    if (k < 0) return index == REF_TAP ? 32'h2000_0000 : 0;
    return tap_trace[k][32 * (FFE_TAPS - 1 - index) +: 32];
  endfunction

  task automatic trace_reads(int symbols);
    logic [31:0] data;
    longint requested;
    int index, oldest, newest;
    bit found;
    index = 0;
    while (dut_symbols < symbols - 8) begin
      requested = cycle;
      rd(REG_FFE_TAP0 + 8'(index), data);

      // the oldest set still possible: every symbol done more than 12 cycles before the request has updated
      oldest = -1;
      for (int k = dut_symbols - 1; k >= 0; k--)
        if (dut_second_cycle[k & LOG_MASK] + 12 < requested) begin
          oldest = k;
          break;
        end
      newest = dut_symbols - 1;
      found = 0;
      for (int k = oldest; k <= newest && !found; k++) found = data == trace_value(k, index);
      `RXEQ_CHECK(found, $sformatf("FFE_TAP%0d reads %h, model gives %h to %h over symbols %0d to %0d",
                                   index, data, trace_value(oldest, index), trace_value(newest, index),
                                   oldest, newest))
      trace_checks++;
      if (trace_value(oldest, index) != trace_value(newest, index)) trace_turned++;
      index = (index + 1) % FFE_TAPS;
      wait_cycles(random_range(0, 6));
    end
  endtask

  // 2, 3 and 12: open-loop vectors from the reference model
  task automatic test_vectors(string stem, logic [31:0] control);
    string name, value, path;
    int fd, samples, frames, symbols;
    logic [31:0] generated, data;
    logic [31:0] taps [28];
    int fills;
    cycle_limit = 40000;
    samples = 0;
    frames = 0;
    symbols = 0;
    generated = CONTROL_RESET;
    path = {"tests/cases/", stem};
    fd = $fopen({path, "_info.txt"}, "r");
    if (fd == 0) fail({path, "_info.txt not found"});
    while ($fscanf(fd, "%s %s", name, value) == 2) begin
      if (name == "samples") void'($sscanf(value, "%d", samples));
      else if (name == "frames") void'($sscanf(value, "%d", frames));
      else if (name == "symbols") void'($sscanf(value, "%d", symbols));
      else if (name == "control") void'($sscanf(value, "0x%h", generated));
    end
    $fclose(fd);
    `RXEQ_CHECK(samples > 0 && frames > 0 && symbols == samples / 2 && symbols <= 4096,
                $sformatf("%s_info.txt: %0d samples, %0d frames, %0d symbols", stem, samples, frames, symbols))
    `RXEQ_CHECK(generated == control, $sformatf("%s_info.txt: vectors made with CONTROL %h, the run writes %h", stem,
                                                generated, control))
    far_end.load_replay({path, "_samples.hex"}, {path, "_headers.hex"}, samples, frames);
    $readmemh({path, "_expected.hex"}, monitor.vector_expected, 0, symbols - 1);
    $readmemh({path, "_taps.hex"}, taps);
    $readmemh({path, "_tap_trace.hex"}, tap_trace, 0, symbols - 1);
    monitor.vector_mode = 1;
    monitor.vector_count = symbols;
    if (gaps) begin
      far_end.gap_percent = 25;
      far_end.gap_max = 6;
      dec_stall_percent = 35;
      far_end.tap_mode = TAP_TOGGLE;
    end

    start_up();
    if (control != CONTROL_RESET) begin
      wr(REG_CONTROL, control);
      expect_reg(REG_CONTROL, control, '1, "CONTROL ahead of the vectors");
    end

    // every header of the vectors counts towards the start-up
    while (cycle - release_cycle < STARTUP_WAIT) @(negedge clk);
    far_end.running = 1;
    wait_headers_since_reset(1);
    `RXEQ_CHECK(release_cycle >= 0 && first_header_cycle - release_cycle >= STARTUP_WAIT,
                $sformatf("first header of the vectors %0d cycles after the core's release, inside the start-up wait",
                          first_header_cycle - release_cycle))
    fork
      wait_decisions(symbols, 40000);
      trace_reads(symbols);
      begin
        // with gaps the decision FIFO is also filled, and every decision out of it compared
        fills = 0;
        while (gaps && fills < 6 && dut_symbols < symbols - 40) begin
          wait_cycles(1500 + 7 * fills);
          if (dut_symbols < symbols - 40) fill_decision_fifo(140, "vectors");
          fills++;
        end
      end
    join
    if (gaps) `RXEQ_CHECK(fifo_fills >= 4, $sformatf("decision FIFO filled %0d times", fifo_fills))
    `RXEQ_CHECK(trace_checks >= 200 && trace_turned >= 20,
                $sformatf("%0d tap reads against the trajectory, %0d with the taps changing", trace_checks,
                          trace_turned))
    wait_cycles(100);
    `RXEQ_CHECK(decisions == symbols && monitor.vector_checks == symbols,
                $sformatf("%0d decisions for %0d vectors", decisions, symbols))

    for (int i = 0; i < FFE_TAPS; i++) begin
      rd(REG_FFE_TAP0 + 8'(i), data);
      `RXEQ_CHECK(data == taps[i], $sformatf("FFE_TAP%0d reads %h, model %h", i, data, taps[i]))
    end
    for (int j = 0; j < FB_TAPS; j++) begin
      rd(REG_FB_TAP1 + 8'(j), data);
      `RXEQ_CHECK(data == taps[FFE_TAPS + j], $sformatf("FB_TAP%0d reads %h, model %h", j + 1, data,
                                                       taps[FFE_TAPS + j]))
    end
    finish(symbols * 6);
  endtask

  // 4: every profile, every lead, headers with and after a frame's first sample
  task automatic test_profiles();
    int lead, trigger, from;
    int order[12];
    cycle_limit = 90000;
    order = '{3, 4, 5, 6, 7, 8, 9, 10, 8, 6, 4, 2};
    default_channel();
    start_up();
    rule_watch = 1;
    acquire();

    lead = 1;
    foreach (order[s]) begin
      // above 64-QAM by the operating rule, from 64-QAM
      if (s > 0 && order[s] > RULE_DENSE && order[s - 1] <= RULE_DENSE) begin
        far_end.next_profile = order[s - 1];
        while (far_end.queue_code.size() > 0) @(negedge clk);
        rule_step_up(10);
      end
      repeat (2) begin
        far_end.plan_frame(order[s], HDR_EXACT, lead);
        lead = lead % 20 + 1;
      end
    end
    for (int l = lead; l <= 20; l++) far_end.plan_frame(2, HDR_EXACT, l);
    far_end.plan_frame(4, HDR_EXACT, 6);
    far_end.plan_frame(6, HDR_SAME);
    far_end.plan_frame(6, HDR_EXACT, 2);
    far_end.plan_frame(4, HDR_AFTER, 1);
    far_end.plan_frame(4, HDR_EXACT, 9);
    far_end.plan_frame(2, HDR_AFTER, 3);
    far_end.plan_frame(2, HDR_BACKGROUND);
    far_end.next_profile = 2;
    while (far_end.queue_code.size() > 0) @(negedge clk);
    wait_frames(3);

    // capture across a profile change
    rearm_capture(from);
    far_end.next_profile = 4;
    wait_trigger(from, trigger);
    capture_check(trigger, 8, 8, 1, "profile change");
    drain();

    for (int l = 1; l <= 20; l++)
      `RXEQ_CHECK(far_end.lead_seen[l] > 0, $sformatf("no frame with a header lead of %0d cycles", l))
    `RXEQ_CHECK(far_end.same_cycle_events > 0, "no header in the cycle of a frame's first sample")
    `RXEQ_CHECK(far_end.after_events >= 2, "no header just after a frame's first sample")
    for (int p = 2; p <= 10; p++)
      `RXEQ_CHECK(monitor.profile_checks[p] >= 32, $sformatf("profile %0d: %0d decisions checked", p,
                                                             monitor.profile_checks[p]))
    `RXEQ_CHECK(rule.step_ups == 1 && rule.step_downs == 0,
                $sformatf("rule: %0d step ups and %0d step downs in the profile sweep", rule.step_ups, rule.step_downs))
    finish(20000);
  endtask

  // 5: cuts at every word, the closing-word rule, the version window
  task automatic test_messages();
    int report, requantized, skipped, profile, before_events;
    int alternate[5];
    longint h;
    logic [31:0] data;
    bit seen_zero, seen_one, late;
    cycle_limit = 90000;
    alternate = '{2, 3, 4, 5, 6};
    default_channel();
    start_up();
    converge(0);
    far_end.frame_min = 56;
    far_end.frame_max = 64;
    wait_frames(2);

    for (int mode = 0; mode < 2; mode++) begin
      for (int j = 0; j < 9; j++) begin
        far_end.tap_mode = mode == 0 ? TAP_HIGH : TAP_TOGGLE;
        wait_frames(1);
        while (tap_valid || monitor.message_active || monitor.pending_issues > 0) @(negedge clk);
        wait_cycles(4);
        profile = alternate[j % 5];
        if (profile == header_profile) profile = alternate[(j + 1) % 5];
        far_end.next_profile = profile;

        // a set for profile 10, cut at word j by the change to the frame's next profile
        report = report_version();
        @(negedge clk);
        inject(10, report);
        h = far_end.header_accept_cycle;
        if (mode == 0) begin
          while (cycle < h + 2 + j) @(negedge clk);
        end else begin
          @(negedge clk);
          while (!(monitor.message_active && monitor.message_version == monitor.seen_newest
                   && monitor.word_index >= j) && cycle < h + 60) @(negedge clk);
        end
        inject(profile, report);
        wait_cycles(40);
      end
    end
    far_end.tap_mode = TAP_HIGH;

    // the ninth word of a cut message is the old b_8: requantize the old set for the new profile
    requantized = 0;
    skipped = 0;
    for (int m = 0; m + 1 < monitor.log_version.size(); m++) begin
      if (monitor.log_cut_closed[m] && monitor.log_profile[m] == 10 && monitor.log_length[m + 1] == 9
          && monitor.log_version[m + 1] == (monitor.log_version[m] + 1) % 8 && monitor.log_profile[m + 1] != 10) begin
        if (same_averages(monitor.log_words[m], monitor.log_words[m + 1], monitor.log_profile[m + 1], 7)) begin
          `RXEQ_CHECK(same_averages(monitor.log_words[m], monitor.log_words[m + 1], monitor.log_profile[m + 1], 8),
                      $sformatf("closing word b_8 %h of version %0d is not the old set's tap",
                                monitor.log_words[m][8 * 32 +: 32], monitor.log_version[m]))
          requantized++;
        end else skipped++;
      end
    end
    $display("closing words checked against the requantized set: %0d, skipped after a history entry: %0d",
             requantized, skipped);
    `RXEQ_CHECK(requantized > 0, "no cut message closed on its ninth word")
    `RXEQ_CHECK(monitor.messages_cut >= 8, $sformatf("only %0d messages cut short", monitor.messages_cut))

    refused_after_issue();
    back_to_back_issues();

    // seven versions unconfirmed: a profile change re-sends N and counts
    far_end.frame_min = 120;
    far_end.frame_max = 128;
    wait_frames(3);
    far_end.apply_newest = 0;
    report = far_end.version;
    wait_frames(1);
    before_events = window_full_events;
    profile = header_profile;
    for (int i = 0; i < 12 && window_full_events < before_events + 3; i++) begin
      profile = profile == 4 ? 6 : 4;
      far_end.next_profile = profile;
      inject(profile, report);
      wait_cycles(24);
    end
    `RXEQ_CHECK(window_full_events >= before_events + 3, "version window never full")
    wait_cycles(40);
    expect_reg(REG_WINDOW_FULL, 32'(window_full_events), '1, "WINDOW_FULL_COUNT");
    wr(REG_WINDOW_FULL, 0);
    expect_reg(REG_WINDOW_FULL, 0, '1, "WINDOW_FULL_COUNT after a write");

    // a counted event around the cycle in which a write clears the counter
    seen_zero = 0;
    seen_one = 0;
    late = 0;
    far_end.frame_min = 40;
    far_end.frame_max = 44;
    wait_frames(2);
    for (int o = 0; o < 18; o++) begin
      wait_frames(1);
      profile = profile == 4 ? 6 : 4;
      far_end.next_profile = profile;
      before_events = window_full_events;
      fork
        wr(REG_WINDOW_FULL, 0);
        begin
          @(posedge reg_req);
          repeat (o + 1) @(negedge clk);
          inject(profile, report);
        end
      join
      wait_cycles(20);
      `RXEQ_CHECK(window_full_events == before_events + 1, "sweep header was not a refused profile change")
      rd(REG_WINDOW_FULL, data);
      `RXEQ_CHECK(data <= 1, $sformatf("WINDOW_FULL_COUNT %0d after a clear and one event", data))
      if (data == 1) begin
        seen_one = 1;
        late = 1;
      end else begin
        `RXEQ_CHECK(!late, $sformatf("event %0d cycles after the clearing request lost", o))
        seen_zero = 1;
      end
    end
    `RXEQ_CHECK(seen_zero && seen_one, "sweep did not cross the cycle in which the clear is served")
    far_end.apply_newest = 1;
    far_end.frame_min = 32;
    far_end.frame_max = 64;
    wait_frames(4);
    drain();

    // the profile-10 headers only cut messages: no frame is sent or decided above 64-QAM, so no rule applies
    for (int p = RULE_DENSE + 1; p <= 10; p++)
      `RXEQ_CHECK(monitor.profile_decisions[p] == 0,
                  $sformatf("%0d decisions in profile %0d, which the far end never sends here", monitor.profile_decisions[p], p))
    finish(20000);
  endtask

  // the last whole message of a version, once it has reached the far end: its version word and tap words for a profile
  task automatic check_sent_set(int version, int profile, string what);
    int found;
    logic [31:0] word;
    while (!(far_end.newest_valid && far_end.newest_version == version)) @(negedge clk);
    found = 0;
    for (int m = monitor.log_version.size() - 1; m >= 0 && found == 0; m--)
      if (monitor.log_version[m] == version && monitor.log_length[m] == 9) found = m + 1;
    `RXEQ_CHECK(found > 0, $sformatf("%s: no whole message of version %0d", what, version))
    word = monitor.log_words[found - 1][31:0];
    `RXEQ_CHECK(word == {20'd0, 4'(profile), 5'd0, 3'(version)},
                $sformatf("%s: version word %h, expected profile %0d", what, word, profile))
    for (int j = 1; j <= FB_TAPS; j++) begin
      word = monitor.log_words[found - 1][32 * j +: 32];
      `RXEQ_CHECK(word_i(word) == quantize(word_i(word), profile) && word_q(word) == quantize(word_q(word), profile),
                  $sformatf("%s: tap word %0d %h of version %0d not quantized for profile %0d", what, j, word, version,
                            profile))
    end
  endtask

  // Seven profile changes with tap_ready low fill the version window, and a refused change follows the seventh
  // one, two or three cycles later. The seventh set keeps the profile of the header that issued it.
  task automatic refused_after_issue();
    int report, refusals, issuing, refused, newest, count, changes;
    int others [$];
    longint h;
    for (int gap = 1; gap <= 3; gap++) begin
      wait_far_end_current();
      wait_frames(1);
      far_end.tap_mode = TAP_LOW;
      wait_cycles(2);
      report = report_version();
      refused = header_profile;
      issuing = refused == 2 ? 3 : 2;
      others.delete();
      for (int p = 2; p <= RULE_DENSE; p++) if (p != refused && p != issuing) others.push_back(p);
      refusals = window_full_events;

      // changes until six versions are unconfirmed, then the seventh and the refused one
      changes = 0;
      while ((monitor.newest_expected() - report + 8) % 8 < 6) begin
        inject(others[changes % 2], report);
        changes++;
        wait_cycles(10);
      end
      count = far_end.injected;
      far_end.inject_header(issuing, report);
      if (gap == 1) far_end.inject_header(refused, report);
      while (far_end.injected == count) @(negedge clk);
      h = far_end.header_accept_cycle;
      if (gap > 1) begin
        while (cycle < h + gap - 1) @(negedge clk);
        far_end.inject_header(refused, report);
      end
      while (far_end.injected < count + 2) @(negedge clk);
      newest = (report + 7) % 8;
      `RXEQ_CHECK(far_end.header_accept_cycle == h + gap && window_full_events == refusals + 1
                  && monitor.newest_expected() == newest,
                  $sformatf("refused header %0d cycles after the seventh issue, %0d refused, newest %0d",
                            far_end.header_accept_cycle - h, window_full_events - refusals, monitor.newest_expected()))
      wait_cycles(20);
      far_end.tap_mode = TAP_HIGH;

      check_sent_set(newest, issuing, $sformatf("refused header %0d cycles after the issue", gap));
      expect_reg(REG_WINDOW_FULL, 32'(window_full_events), '1, "WINDOW_FULL_COUNT after a refused change");
      $display("window: version %0d issued for profile %0d after %0d changes, change to %0d refused %0d cycles later",
               newest, issuing, changes, refused, gap);
    end
  endtask

  // Profile changes in two consecutive cycles issue two versions, and only the second is sent, quantized for the
  // second header's profile.
  task automatic back_to_back_issues();
    int report, first, second, newest, count;
    longint h;
    wait_far_end_current();
    wait_frames(1);
    report = report_version();
    first = header_profile == 6 ? 5 : 6;
    second = header_profile == 3 ? 2 : 3;
    far_end.next_profile = second;
    count = far_end.injected;
    far_end.inject_header(first, report);
    far_end.inject_header(second, report);
    while (far_end.injected < count + 2) @(negedge clk);
    h = far_end.header_accept_cycle;
    newest = monitor.newest_expected();
    `RXEQ_CHECK(last_header_cycle == h && (newest - report + 8) % 8 >= 2,
                $sformatf("back-to-back headers issued up to version %0d with the far end on %0d", newest, report))
    check_sent_set(newest, second, $sformatf("headers for profiles %0d and %0d in consecutive cycles", first, second));
    $display("window: versions issued for profiles %0d and %0d in consecutive cycles, version %0d sent for %0d", first,
             second, newest, second);
  endtask

  // the first 'taps' tap words of the profile-10 set, requantized, equal the next set's
  function automatic bit same_averages(logic [287:0] old_words, logic [287:0] new_words, int profile, int taps);
    for (int j = 1; j <= taps; j++) begin
      if (quantize(word_i(old_words[32 * j +: 32]), profile) != word_i(new_words[32 * j +: 32])) return 0;
      if (quantize(word_q(old_words[32 * j +: 32]), profile) != word_q(new_words[32 * j +: 32])) return 0;
    end
    return 1;
  endfunction

  // 6: each reset alone and together, resets across register accesses, and acquisitions by the operating rule
  // after core resets
  realtime core_fall = 0;
  realtime reg_fall = 0;

  task automatic reset_at(bit core, bit registers, real length_ns);
    fork
      pulse_reset(core, registers, length_ns);
      begin
        if (core) @(negedge rst_n);
        else @(negedge reg_rst_n);
        if (core) core_fall = $realtime;
        if (registers) reg_fall = $realtime;
      end
    join
  endtask

  // a read or a write to CONTROL with a core reset falling 'offset' clk cycles after the request
  task automatic access_with_core_reset(bit write, int offset, logic [31:0] previous, logic [31:0] written);
    logic [31:0] data, other;
    bit ok;
    realtime ack;
    fork
      master.access(write, REG_CONTROL, written, data, ok);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge clk);
        reset_at(1, 0, 160.0);
      end
    join
    ack = master.ack_time;
    `RXEQ_CHECK(ok, "access ended by a core reset")

    // an access whose acknowledge came after the reset fell is served on the reset state
    if (!write) begin
      if (ack < core_fall)
        `RXEQ_CHECK(data == previous, $sformatf("read across a core reset returned %h, expected %h", data, previous))
      else if (ack > core_fall + 4 * reg_period_ns * 1ns)
        `RXEQ_CHECK(data == CONTROL_RESET, $sformatf("read served after a core reset returned %h", data))
      else
        `RXEQ_CHECK(data == previous || data == CONTROL_RESET,
                    $sformatf("read at a core reset returned %h", data))
    end

    // back to back with a register of another value: no stale data
    rd(REG_CAPTURE_ADDR, other);
    `RXEQ_CHECK(other == 0, $sformatf("CAPTURE_ADDR read after a core reset returned %h", other))
    rd(REG_CONTROL, data);
    if (write) begin
      if (ack < core_fall)
        `RXEQ_CHECK(data == CONTROL_RESET, $sformatf("write acknowledged before a core reset survived it: %h", data))
      else if (ack > core_fall + 4 * reg_period_ns * 1ns)
        `RXEQ_CHECK(data == written, $sformatf("write served after a core reset lost: CONTROL %h", data))
      else
        `RXEQ_CHECK(data == written || data == CONTROL_RESET, $sformatf("write at a core reset: CONTROL %h", data))
    end else `RXEQ_CHECK(data == CONTROL_RESET, $sformatf("CONTROL %h after a core reset", data))
  endtask

  // the same with a register reset 'offset' reg_clk cycles after the request
  task automatic access_with_register_reset(bit write, int offset, logic [31:0] previous, logic [31:0] written,
                                            logic [31:0] other_value);
    logic [31:0] data, other;
    bit ok;
    realtime ack;
    master.ack_time = 0;
    fork
      master.access(write, REG_CONTROL, written, data, ok);
      begin
        @(posedge reg_req);
        repeat (offset) @(negedge reg_clk);
        reset_at(0, 1, 160.0);
      end
    join
    ack = master.ack_time;
    if (ok && !write) `RXEQ_CHECK(data == previous, $sformatf("read completed at a register reset returned %h", data))
    while (!reg_up) @(negedge reg_clk);

    rd(REG_CAPTURE_ADDR, other);
    `RXEQ_CHECK(other == other_value, $sformatf("first read after a register reset returned %h, expected %h",
                                                other, other_value))
    rd(REG_CONTROL, data);
    if (write && ok && ack < reg_fall)
      `RXEQ_CHECK(data == written, $sformatf("write acknowledged before a register reset lost: %h", data))
    else if (write)
      `RXEQ_CHECK(data == written || data == previous, $sformatf("write at a register reset left CONTROL %h", data))
    else `RXEQ_CHECK(data == previous, $sformatf("CONTROL %h after a register reset, expected %h", data, previous))
  endtask

  // a request raised in the first reg_clk cycle after the register reset ends
  task automatic request_at_release(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    bit ok;
    @(posedge reg_rst_n);
    @(posedge reg_clk);
    @(negedge reg_clk);
    master.access(0, address, 0, data, ok, 1);
    `RXEQ_CHECK(ok && data == expected, $sformatf("read at the end of a register reset returned %h, expected %h",
                                                  data, expected))
  endtask

  // the first clk edge after rst_n rises at which hdr_ready is high: the third, or the first in test_mode
  task automatic core_release_edge(output int edge_number);
    edge_number = 0;
    fork
      reset_at(1, 0, 160.0);
      begin
        @(posedge rst_n);
        `RXEQ_CHECK(!hdr_ready, "hdr_ready high as rst_n rises")
        while (!hdr_ready && edge_number < 8) begin
          @(posedge clk);
          edge_number++;
          #1;
        end
      end
    join
  endtask

  // reg_clk edges from the rise of reg_rst_n to reg_ack, for a read requested through the reset
  task automatic register_release_latency(output int edges);
    logic [31:0] data;
    bit ok;
    edges = 0;
    master.hold_through_reset = 1;
    fork
      reset_at(0, 1, 160.0);
      begin
        @(negedge reg_rst_n);
        repeat (2) @(negedge reg_clk);
        master.access(0, REG_CAPTURE_ADDR, 0, data, ok, 1);
      end
      begin
        @(posedge reg_rst_n);
        while (!reg_ack) begin
          @(posedge reg_clk);
          #1;
          edges++;
        end
      end
    join
    master.hold_through_reset = 0;
    `RXEQ_CHECK(ok && data == 32'h3a, $sformatf("read requested through a register reset returned %h", data))
  endtask

  // release timing of both domains without and with test_mode; the bench's own synchronizer models follow
  int register_latency_shortest = 0;

  task automatic release_timing(bit bypass);
    int edge_number, latency, shortest, longest;
    test_mode = bypass;
    repeat (3) begin
      core_release_edge(edge_number);
      `RXEQ_CHECK(edge_number == (bypass ? 1 : 3),
                  $sformatf("hdr_ready high at clk edge %0d after rst_n rose, test_mode %b", edge_number, bypass))
      while (!core_up) @(negedge clk);
    end
    expect_reg(REG_CONTROL, CONTROL_RESET, '1, "CONTROL after a core reset in test_mode");

    wr(REG_CAPTURE_ADDR, 32'h3a);
    shortest = 1000;
    longest = 0;
    repeat (4) begin
      register_release_latency(latency);
      if (latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
      wait_cycles(random_range(1, 9));
    end
    if (bypass) begin
      `RXEQ_CHECK(longest < register_latency_shortest,
                  $sformatf("reg_ack %0d to %0d reg_clk edges after the reset in test_mode, %0d without it",
                            shortest, longest, register_latency_shortest))
    end else register_latency_shortest = shortest;
    $display("release: test_mode %b, hdr_ready at clk edge %0d, reg_ack %0d to %0d reg_clk edges after reg_rst_n",
             bypass, edge_number, shortest, longest);
    test_mode = 0;
  endtask

  task automatic test_resets();
    logic [31:0] control_value;
    cycle_limit = 90000;
    default_channel();
    control_value = 32'h0000_0553;

    // both resets at their minimum from the start
    start_up(160.0);
    check_reset_values("after the first reset", 0);
    converge(0);
    far_end.next_profile = 2;
    far_end.frame_min = 64;
    far_end.frame_max = 72;
    wait_frames(2);
    wait_decisions(100);

    // core reset alone in traffic, with a header waiting through it
    wr(REG_CONTROL, control_value);
    wr(REG_CAPTURE_ADDR, 32'h5c);
    symbol_check_enable = 0;
    far_end.inject_header(2, report_version());
    reset_at(1, 0, 160.0);
    while (!core_up) @(negedge clk);
    check_reset_values("after a core reset", 1);
    wait_state(ST_ADAPTING);
    wait_frames(1);
    wait_decisions(60);
    symbol_check_enable = 1;
    wait_decisions(200);

    // register reset alone in traffic, with a request at its end
    wr(REG_CONTROL, control_value);
    wr(REG_CAPTURE_ADDR, 32'h5c);
    fork
      reset_at(0, 1, 160.0);
      request_at_release(REG_CONTROL, control_value);
    join
    expect_reg(REG_CAPTURE_ADDR, 32'h5c, '1, "after a register reset");
    wait_decisions(200);

    // both together at their minimum in traffic
    symbol_check_enable = 0;
    fork
      reset_at(1, 1, 160.0);
      request_at_release(REG_CONTROL, CONTROL_RESET);
    join
    check_reset_values("after both resets", 1);
    wait_state(ST_ADAPTING);
    wait_frames(1);
    wait_decisions(60);
    symbol_check_enable = 1;
    wait_decisions(200);
    drain();

    // a core reset in every cycle of a read and of a write
    far_end.running = 0;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 24; offset++) begin
        wr(REG_CONTROL, control_value);
        access_with_core_reset(write, offset, control_value, 32'h0000_0a63);
      end
    end

    // a register reset in every cycle of a read and of a write
    wr(REG_CAPTURE_ADDR, 32'h3a);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 8; offset++) begin
        wr(REG_CONTROL, control_value);
        access_with_register_reset(write, offset, control_value, 32'h0000_0a63, 32'h3a);
      end
    end

    // every CONTROL bit away from its reset value, then a core reset
    wr(REG_CONTROL, CONTROL_RESET ^ 32'h0000_0ff3);
    expect_reg(REG_CONTROL, CONTROL_RESET ^ 32'h0000_0ff3, '1, "CONTROL inverted");
    reset_at(1, 0, 160.0);
    while (!core_up) @(negedge clk);
    expect_reg(REG_CONTROL, CONTROL_RESET, '1, "CONTROL after a core reset");

    release_timing(0);
    release_timing(1);

    // acquisitions by the operating rule after core resets, on short, middle and long frames
    resume();
    rule_acquisitions(0);
    finish(8000);
  endtask

  // 7: start-up after a core reset with the far end on an old set, UNKNOWN_VERSION at the start of adaptation, and
  // sets that the far end received before the reset
  task automatic test_startup();
    int target, switched, startup_version;
    logic [31:0] data;
    bit wrapped;
    cycle_limit = 120000;
    default_channel();
    far_end.version = 6;
    far_end.keep_bound = 1;
    start_up();
    converge(0);
    far_end.next_profile = 2;
    wait_frames(2);

    far_end.frame_min = 56;
    far_end.frame_max = 64;
    for (int round = 0; round < 2; round++) begin
      // wait until the far end applies version 0 after a wrap, then version 5
      target = round == 0 ? 0 : 5;
      wrapped = round == 1;
      while (!(wrapped && far_end.version == target)) begin
        @(negedge clk);
        if (far_end.version == 7) wrapped = 1;
      end
      wait_frames(1);
      `RXEQ_CHECK(far_end.version == target, $sformatf("far end moved on to version %0d", far_end.version))

      // in the first round the far end applies nothing until the start-up set has reached it, and then changes the
      // profile with the header that reports it
      symbol_check_enable = 0;
      if (round == 0) begin
        wait_far_end_current();
        far_end.apply_newest = 0;
        far_end.next_profile = 4;
      end
      reset_at(1, 0, 200.0);
      while (!core_up) @(negedge clk);

      // in the first round the first header reports version 0, the reset value of N, with a new profile;
      // it must issue nothing in WAIT
      if (round == 0) begin
        `RXEQ_CHECK(headers_since_reset == 0 && !hdr_valid, "header pending at the end of the core reset")
        inject(6, 0);
        `RXEQ_CHECK(headers_since_reset == 1 && header_version == 0 && header_profile == 6,
                    "injected header was not the first after the reset")
      end

      // waiting: no message, no adaptation
      wait_headers_since_reset(1);
      wait_cycles(45);
      check_status("after the first header");
      `RXEQ_CHECK(handoff_state == ST_WAIT, "left WAIT on the first header")
      expect_reg(REG_FFE_TAP0 + 8'(REF_TAP), 32'h2000_0000, '1, "reference tap while waiting");
      expect_reg(REG_FB_TAP1, 0, '1, "feedback estimate while waiting");
      if (round == 0) boundary_headers();

      // the fourth counted header: the start-up set, numbered past the far end's report
      wait_headers_since_reset(STARTUP_HEADERS, 1);
      startup_version = (header_version + 1) % 8;
      `RXEQ_CHECK(monitor.startup_version == startup_version && headers_since_reset > STARTUP_HEADERS,
                  $sformatf("start-up version %0d after %0d headers, expected %0d", monitor.startup_version,
                            headers_since_reset, startup_version))

      // in the second round the profile changes while starting; no version is issued then, so the start-up set
      // stays the newest
      if (round == 1) begin
        while (far_end.newest_version != startup_version) @(negedge clk);
        far_end.next_profile = 2;
        inject(2, far_end.version);
        wait_cycles(40);
        expect_reg(REG_STATUS, 32'(startup_version) << 8, 32'h0000_0700, "newest version after a profile change while starting");
      end

      wait_cycles(45);
      check_status("after the start-up header");
      `RXEQ_CHECK(version_issued[startup_version], "no start-up version issued")
      if (handoff_state == ST_STARTING) begin
        expect_reg(REG_HISTORY_COUNT, 0, '1, "history while starting");
        expect_reg(REG_FFE_TAP0 + 8'(REF_TAP), 32'h2000_0000, '1, "reference tap while starting");
      end

      // in the first round the header that reports the start-up version also changes the profile
      if (round == 0) begin
        while (far_end.newest_version != startup_version) @(negedge clk);
        `RXEQ_CHECK(header_profile == 4, $sformatf("header profile %0d while starting, expected 4", header_profile))
        far_end.next_profile = 2;
        far_end.apply_newest = 1;
      end

      wait_state(ST_ADAPTING);
      switched = header_version;
      `RXEQ_CHECK(switched == startup_version,
                  $sformatf("adaptation started on version %0d, start-up version %0d", switched, startup_version))

      // that header is accepted in STARTING, so it issues nothing: N stays, and the header register takes the
      // profile for the next frame
      if (round == 0) begin
        `RXEQ_CHECK(header_profile == 2 && last_header_cycle == cycle - 1,
                    "the header that started adaptation did not change the profile")
        wait_cycles(12);
        `RXEQ_CHECK(monitor.seen_newest == startup_version && monitor.pending_issues == 0 && !tap_valid,
                    $sformatf("header that reported the start-up version %0d with a new profile: newest version %0d",
                              startup_version, monitor.newest_expected()))
        expect_reg(REG_STATUS, 32'(startup_version) << 8, 32'h0000_0700,
                   "newest version after the header that started adaptation with a new profile");
        wait_frames(2);
        expect_reg(REG_STATUS, 32'h0000_0002, 32'h0000_000f, "range after the header that started adaptation");
      end
      wait_frames(1);
      wait_decisions(60);
      symbol_check_enable = 1;
      wait_decisions(300);
      rd(REG_HISTORY_COUNT, data);
      `RXEQ_CHECK(data > 0, "history empty after adaptation started")
      check_status("adapting");
      far_end.next_profile = 4;
    end

    far_end.next_profile = 2;
    wait_frames(2);
    adapting_in_frame();
    held_sets();
    drain();
    finish(8000);
  endtask

  // Headers back to back across the end of the start-up wait: the first is not counted, the fifth issues the
  // start-up set, and the two after it change the header register's profile and restore it. The far end pauses
  // around them.
  task automatic boundary_headers();
    int profile;
    while (cycle < release_cycle + STARTUP_WAIT - 40) @(negedge clk);
    `RXEQ_CHECK(headers_counted == 0, $sformatf("%0d headers counted inside the start-up wait", headers_counted))
    far_end.running = 0;
    while (cycle < release_cycle + STARTUP_WAIT - 2) @(negedge clk);
    `RXEQ_CHECK(!hdr_valid && far_end.inject_code.size() == 0, "header pending at the end of the start-up wait")
    profile = far_end.next_profile;
    for (int h = 0; h <= STARTUP_HEADERS; h++) far_end.inject_header(profile, far_end.version);
    far_end.inject_header(profile == 6 ? 4 : 6, far_end.version);
    far_end.inject_header(profile, far_end.version);
    wait_cycles(STARTUP_HEADERS + 4);
    `RXEQ_CHECK(headers_counted == STARTUP_HEADERS + 2 && handoff_state == ST_STARTING
                && last_header_cycle == release_cycle + STARTUP_WAIT + STARTUP_HEADERS + 1,
                $sformatf("%0d headers counted, the last %0d cycles after the release, state %0d", headers_counted,
                          last_header_cycle - release_cycle, handoff_state))
    far_end.running = 1;
  endtask

  // UNKNOWN_VERSION only for a frame that started while adapting: the header that reports the start-up version
  // comes 0, 1 and 2 cycles after the first sample of a frame whose version has not been written since the reset
  task automatic adapting_in_frame();
    int lead, frame, events, count;
    longint h, first;
    logic [31:0] data;
    lead = 4;
    far_end.apply_lag = 2;
    for (int offset = 0; offset <= 2; offset++) begin
      symbol_check_enable = 0;
      reset_at(1, 0, 200.0);
      while (!core_up) @(negedge clk);
      wait_state(ST_STARTING);
      events = unknown_events;

      // the next frame planned: an exact lead, and the old version, since the start-up set has waited no header
      far_end.plan_frame(header_profile, HDR_EXACT, lead);
      while (far_end.queue_code.size() > 0) @(negedge clk);
      frame = far_end.committed_frames - 1;
      `RXEQ_CHECK(far_end.plan_header_version[frame % FRAME_LOG] != monitor.startup_version,
                  "far end applied the start-up set at once")
      while (!far_end.header_sent[frame % FRAME_LOG]) @(negedge clk);
      h = far_end.header_accept_cycle;
      while (cycle < h + lead + offset - 1) @(negedge clk);
      count = far_end.injected;
      far_end.inject_header(header_profile, monitor.startup_version);
      while (far_end.injected == count) @(negedge clk);
      first = last_frame_cycle;
      `RXEQ_CHECK(first == h + lead && last_header_cycle == first + offset && handoff_state == ST_ADAPTING,
                  $sformatf("header %0d cycles after the first sample %0d cycles after the frame's header, state %0d",
                            last_header_cycle - first, first - h, handoff_state))

      wait_frames(2);
      rd(REG_FLAGS, data);
      `RXEQ_CHECK(data == 0 && unknown_events == events,
                  $sformatf("FLAGS %h after adaptation started %0d cycles into a frame of version %0d", data, offset,
                            far_end.plan_header_version[frame % FRAME_LOG]))
      $display("start-up: version %0d reported %0d cycles after the first sample of a frame of version %0d, FLAGS %h",
               monitor.startup_version, offset, far_end.plan_header_version[frame % FRAME_LOG], data);
      wait_decisions(60);
      symbol_check_enable = 1;
      wait_decisions(100);
    end
    far_end.apply_lag = 0;
  endtask

  // The far end holds two sets that it received whole just before a core reset, and applies each three headers
  // after it arrived, within its bound. tap_ready stays low for 5,000 cycles from the reset, so no set that the
  // far end reports before then can be the start-up set.
  task automatic held_sets();
    int applied, newest, trigger, attempts;
    longint reset_cycle, start;
    logic [31:0] data;

    // Two profile changes issue the sets, both whole at the far end before the reset. The first header also
    // confirms N, which the far end has just taken into its next frame, so that a pending history entry issues no
    // third set; should one come all the same, the sets are made again.
    for (attempts = 1; attempts <= 4; attempts++) begin
      far_end.apply_lag = 0;
      start = cycle;
      while (far_end.held_version.size() == 0 && cycle - start < 4000) @(negedge clk);
      wait_far_end_current();
      applied = far_end.next_report();
      `RXEQ_CHECK(applied == monitor.newest_expected() && header_profile == 2,
                  $sformatf("far end on version %0d in profile %0d, newest %0d", applied, header_profile,
                            monitor.newest_expected()))
      far_end.apply_lag = 3;
      inject(4, applied);
      wait_far_end_received();
      inject(2, applied);
      wait_far_end_received();
      if (far_end.held_version.size() == 2 && far_end.held_version[0] == (applied + 1) % 8) break;
    end
    newest = far_end.newest_version;
    `RXEQ_CHECK(far_end.version == applied && far_end.held_version.size() == 2
                && far_end.held_version[0] == (applied + 1) % 8 && newest == (applied + 2) % 8
                && far_end.held_set[0] != 0 && far_end.held_set[1] != 0,
                $sformatf("far end on version %0d holds %0d sets up to version %0d", far_end.version,
                          far_end.held_version.size(), newest))
    symbol_check_enable = 0;
    far_end.tap_mode = TAP_LOW;
    reset_cycle = cycle;
    reset_at(1, 0, 200.0);
    while (!core_up) @(negedge clk);

    // the start-up set comes past them all, and nothing confirms it before it can reach the far end
    wait_state(ST_STARTING);
    `RXEQ_CHECK(monitor.startup_version == (newest + 1) % 8 && far_end.held_version.size() == 0,
                $sformatf("start-up version %0d with the far end holding sets up to version %0d",
                          monitor.startup_version, newest))
    while (cycle < reset_cycle + 5000) begin
      @(negedge clk);
      `RXEQ_CHECK(handoff_state == ST_STARTING, $sformatf("adaptation started on version %0d with tap_ready low",
                                                          header_version))
    end
    rd(REG_STATUS, data);
    `RXEQ_CHECK(int'(data[13:12]) == ST_STARTING, $sformatf("STATUS %h with the start-up set not sent", data))
    far_end.tap_mode = TAP_HIGH;

    // adaptation starts on the start-up set as the far end received it after the reset, and the block's x equals
    // the far end's from that frame on
    wait_state(ST_ADAPTING);
    `RXEQ_CHECK(far_end.accepted_frame >= 0
                && fe_frame_arrival[far_end.accepted_frame % FRAME_LOG] > reset_cycle + 5000
                && fe_frame_set[far_end.accepted_frame % FRAME_LOG] == 0,
                $sformatf("adaptation started on a set of version %0d that reached the far end at cycle %0d",
                          header_version,
                          far_end.accepted_frame >= 0 ? fe_frame_arrival[far_end.accepted_frame % FRAME_LOG] : -1))
    $display("start-up: version %0d past the held sets up to %0d (%0d attempts), reported %0d cycles after the reset",
             monitor.startup_version, newest, attempts, cycle - reset_cycle);
    wait_trigger(0, trigger);
    capture_check(trigger, 0, 16, 1, "start-up set against the far end");
    wait_decisions(60);
    symbol_check_enable = 1;
    wait_decisions(300);
    `RXEQ_CHECK(monitor.set_checks > 0 && monitor.replica_far_checks > 0,
                $sformatf("%0d set checks and %0d x checks against the far end", monitor.set_checks,
                          monitor.replica_far_checks))
    far_end.apply_lag = 0;
  endtask

  // 8: a profile change and a set change at one frame start, with a precursor channel
  task automatic test_boundary();
    int trigger, frame_before, frame_after, decision_before;
    logic [31:0] control;
    cycle_limit = 60000;
    default_channel();
    far_end.set_gain(-2, 0.2, 0.05);
    start_up();
    converge(0);
    wait_decisions(300);

    // hold the far end's set, and re-arm the capture once it has frozen
    far_end.apply_newest = 0;
    do begin
      rd(REG_CAPTURE_CONTROL, control);
      if (!control[0]) wait_cycles(100);
    end while (!control[0]);
    rearm_capture(decision_before);

    // a new set for profile 6 reaches the far end, which applies both at its next frame
    wait_frames(1);
    wait_cycles(10);
    far_end.next_profile = 6;
    inject(6, far_end.version);
    while (far_end.newest_version != monitor.seen_newest || monitor.message_active) @(negedge clk);
    far_end.apply_newest = 1;
    wait_trigger(decision_before, trigger);
    frame_after = fe_frame[dut_far_symbol[(trigger - 4) & LOG_MASK] & LOG_MASK];
    frame_before = frame_after - 1;
    `RXEQ_CHECK(fe_frame_profile[frame_after % FRAME_LOG] != fe_frame_profile[frame_before % FRAME_LOG]
                && fe_frame_set[frame_after % FRAME_LOG] != fe_frame_set[frame_before % FRAME_LOG],
                "boundary without both a profile and a set change")
    capture_check(trigger, 8, 8, 1, "profile and set change");
    drain();
    finish(6000);
  endtask

  // 9: register map, flags and capture control
  function automatic logic [31:0] reset_value(int address);
    if (address == int'(REG_ID)) return {16'h5258, 8'(MAC_UNITS), 8'(REF_TAP)};
    if (address == int'(REG_CONTROL)) return CONTROL_RESET;
    if (address == int'(REG_STATUS)) return STATUS_RESET;
    if (address == int'(REG_FFE_TAP0) + REF_TAP) return 32'h2000_0000;
    return 0;
  endfunction

  function automatic bit writable(int address);
    return address == int'(REG_CONTROL) || address == int'(REG_FLAGS) || address == int'(REG_WINDOW_FULL)
           || address == int'(REG_CAPTURE_CONTROL) || address == int'(REG_CAPTURE_ADDR);
  endfunction

  task automatic flag_clear(logic [31:0] bits);
    wr(REG_FLAGS, bits);
    flags_must &= ~bits[2:0];
  endtask

  task automatic expect_flags(logic [2:0] mask, string what);
    logic [31:0] data;
    rd(REG_FLAGS, data);
    `RXEQ_CHECK((data[2:0] & mask) == (flags_must & mask) && data[31:3] == 0,
                $sformatf("%s: FLAGS %h, expected %b under %b", what, data, flags_must, mask))
  endtask

  task automatic test_registers();
    logic [31:0] data, first, second;
    int bogus, count, from;
    bit seen_zero, seen_one, late;
    cycle_limit = 90000;
    default_channel();
    start_up();

    // reset values of every address, then writes everywhere that must be ignored
    for (int a = 0; a < 256; a++) expect_reg(8'(a), reset_value(a), '1, "reset value");
    for (int a = 0; a < 256; a++) if (!writable(a)) wr(8'(a), 32'hffff_ffff ^ 32'(a * 32'h0101_0101));
    for (int a = 0; a < 256; a++) expect_reg(8'(a), reset_value(a), '1, "after writes to read-only addresses");

    // read-write fields
    wr(REG_CONTROL, 32'hffff_ffff);
    expect_reg(REG_CONTROL, 32'h0000_0ff3, 32'h0000_0ff3, "CONTROL all ones");
    wr(REG_CONTROL, 32'h0000_05a1);
    expect_reg(REG_CONTROL, 32'h0000_05a1, 32'h0000_0ff3, "CONTROL pattern");
    wr(REG_CONTROL, 0);
    expect_reg(REG_CONTROL, 0, 32'h0000_0ff3, "CONTROL zero");
    wr(REG_CAPTURE_ADDR, 32'h0000_01a5);
    expect_reg(REG_CAPTURE_ADDR, 32'h0000_00a5, 32'h0000_00ff, "CAPTURE_ADDR");
    wr(REG_FLAGS, 32'hffff_ffff);
    expect_reg(REG_FLAGS, 0, '1, "FLAGS after a write of ones");
    wr(REG_WINDOW_FULL, 32'hffff_ffff);
    expect_reg(REG_WINDOW_FULL, 0, '1, "WINDOW_FULL_COUNT after a write");
    wr(REG_CAPTURE_ADDR, 0);

    // traffic; the capture runs as a ring while armed
    converge(0);
    rd(REG_CAPTURE_CONTROL, first);
    if (first[0]) rearm_capture(from);
    rd(REG_CAPTURE_CONTROL, first);
    wait_cycles(60);
    rd(REG_CAPTURE_CONTROL, second);
    `RXEQ_CHECK(second[0] || first[15:8] != second[15:8], "capture write address still while armed")
    far_end.next_profile = 2;
    wait_trigger(decisions, count);
    wait_decisions(140);
    rd(REG_CAPTURE_CONTROL, first);
    `RXEQ_CHECK(first[0], $sformatf("capture not frozen 128 symbols after a profile change: %h", first))
    wait_cycles(60);
    rd(REG_CAPTURE_CONTROL, second);
    `RXEQ_CHECK(second == first, $sformatf("frozen capture moved from %h to %h", first, second))
    rearm_capture(from);
    far_end.next_profile = 4;
    wait_trigger(from, count);
    capture_check(count, 4, 12, 1, "registers");

    // history count follows the adapting symbols
    rd(REG_HISTORY_COUNT, data);
    `RXEQ_CHECK(data <= 256 && int'(data) >= monitor.adapting_symbols / 64 - 1
                && int'(data) <= monitor.adapting_symbols / 64 + 1,
                $sformatf("HISTORY_COUNT %0d after %0d adapting symbols", data, monitor.adapting_symbols))
    check_status("traffic");

    // each flag: set, kept by a write of zero, cleared by its own bit
    expect_flags(3'b111, "before the flag events");
    far_end.misaligned_sof_symbol = far_end.sample / 2 + 12;
    wait_decisions(40);
    expect_flags(3'b111, "after smp_sof on a second sample");
    wr(REG_FLAGS, 0);
    expect_flags(3'b111, "after a write of zero");
    flag_clear(32'h4);
    expect_flags(3'b111, "after clearing SOF_MISALIGNED");

    for (int code = 0; code < 16; code++) begin
      if (valid_profile(code)) continue;
      inject(code, report_version());
    end
    wait_cycles(10);
    expect_flags(3'b111, "after invalid profile codes");
    flag_clear(32'h2);
    expect_flags(3'b111, "after clearing INVALID_PROFILE");

    `RXEQ_CHECK(misaligned_events > 0 && invalid_events >= 7, "flag events missing")

    // a version that the block has not written since its reset, reported while adapting
    symbol_check_enable = 0;
    far_end.next_profile = 2;
    wait_frames(2);
    reset_at(1, 0, 160.0);
    wait_state(ST_ADAPTING);
    bogus = -1;
    for (int v = 0; v < 8; v++) if (!version_issued[v] && bogus < 0) bogus = v;
    `RXEQ_CHECK(bogus >= 0, "every version issued, none left to report falsely")
    far_end.plan_frame(2, HDR_BACKGROUND, 1, bogus);
    while (unknown_events == 0) @(negedge clk);
    wait_cycles(20);
    expect_flags(3'b111, "after a header with an unknown version");
    flag_clear(32'h1);
    expect_flags(3'b111, "after clearing UNKNOWN_VERSION");

    // an event around the cycle in which a write clears its flag: the set must win
    seen_zero = 0;
    seen_one = 0;
    late = 0;
    for (int o = 0; o < 18; o++) begin
      fork
        wr(REG_FLAGS, 32'h2);
        begin
          @(posedge reg_req);
          repeat (o + 1) @(negedge clk);
          inject(12, report_version());
        end
      join
      wait_cycles(10);
      rd(REG_FLAGS, data);
      if (data[1]) begin
        seen_one = 1;
        late = 1;
      end else begin
        `RXEQ_CHECK(!late, $sformatf("INVALID_PROFILE set %0d cycles after the clearing request lost", o))
        seen_zero = 1;
      end
      wr(REG_FLAGS, 32'h2);
    end
    flags_must[FLAG_INVALID_PROFILE] = 0;
    `RXEQ_CHECK(seen_zero && seen_one, "flag sweep did not cross the cycle in which the clear is served")
    expect_flags(3'b111, "after the sweep");
    drain();
    finish(6000);
  endtask

  // 10: closed loop with gaps, stalls and a toggling tap_ready
  task automatic test_stalls();
    int trigger, from;
    int order[6];
    cycle_limit = 90000;
    order = '{4, 6, 5, 6, 3, 4};
    default_channel();
    far_end.gap_percent = 30;
    far_end.gap_max = 5;
    far_end.tap_mode = TAP_TOGGLE;
    dec_stall_percent = 40;
    start_up();
    converge();

    // decision FIFO filled and held full, at two phases of the symbol
    for (int round = 0; round < 2; round++) begin
      wait_decisions(40 + round * 3);
      fill_decision_fifo(160, "stalls");
      wait_decisions(30);
    end
    `RXEQ_CHECK(fifo_fills == 2, "decision FIFO not filled")

    foreach (order[s]) begin
      far_end.plan_frame(order[s], s % 2 == 0 ? HDR_BACKGROUND : HDR_EXACT, 1 + 3 * s);
      far_end.plan_frame(order[s], HDR_BACKGROUND);
    end
    far_end.next_profile = 4;
    while (far_end.queue_code.size() > 0) @(negedge clk);
    wait_frames(2);
    rearm_capture(from);
    far_end.next_profile = 6;
    wait_trigger(from, trigger);
    capture_check(trigger, 8, 8, 1, "stalls");
    drain();
    finish(8000);
  endtask

  // 11: into 1024-QAM by the operating rule, a channel drift that steps it down and the step back up, a full
  // history of one held estimate, then a core reset in 1024-QAM and the rule again
  int drift_units = 24;
  int drift_spacing = 400;

  task automatic test_history();
    logic [31:0] held [8];
    logic [31:0] data;
    int frozen, previous, v, drift_start, drift_down, downs;
    longint start;
    cycle_limit = 600000;
    drift_down = -1;
    default_channel();
    far_end.frame_min = 120;
    far_end.frame_max = 128;
    start_up();
    rule_watch = 1;
    acquire();
    rule_step_up(10);
    far_end.next_profile = 10;
    wait_frames(3);
    wait_decisions(1000);
    `RXEQ_CHECK(header_profile == 10 && frame_profile == 10, "rule: not in 1024-QAM after the step up")

    // the first post-cursor drifts; b' follows and the sent set lags, so the decision error must cross its limit
    drift_start = rule.decisions;
    for (int u = 0; u < drift_units; u++) begin
      wait_decisions(drift_spacing);
      far_end.move_gain(2, 1, 0);
      if (rule.step_downs == 1 && drift_down < 0) drift_down = u + 1;
    end
    `RXEQ_CHECK(rule.step_downs == 1, $sformatf("rule: %0d step downs in a channel drift", rule.step_downs))
    $display("drift: first post-cursor moved by %0d/1024 over %0d decisions, step down after %0d/1024",
             drift_units, drift_units * drift_spacing, drift_down);
    wait_frames(3);
    `RXEQ_CHECK(header_profile == RULE_DENSE, $sformatf("header profile %0d after the step down", header_profile))
    rule_step_up(10);
    far_end.next_profile = 10;
    wait_frames(3);
    wait_decisions(500);
    `RXEQ_CHECK(rule.step_ups == 2 && header_profile == 10, "rule: no step back up into 1024-QAM after the drift")

    // hold b' where it is, and read it
    wr(REG_CONTROL, RULE_CONTROL & ~32'h2);
    for (int j = 0; j < FB_TAPS; j++) rd(REG_FB_TAP1 + 8'(j), held[j]);
    `RXEQ_CHECK(held[0] != 0, "feedback estimate b'_1 is zero after convergence")
    frozen = monitor.adapting_symbols;

    // 257 entries after the hold, so that the 256 in the history all hold b'
    start = cycle;
    while (monitor.adapting_symbols < frozen + 64 * 258) begin
      @(negedge clk);
      if (cycle - start > 150000) fail("adaptation stopped before the history was full");
    end
    rd(REG_HISTORY_COUNT, data);
    `RXEQ_CHECK(data == 256, $sformatf("HISTORY_COUNT %0d with %0d entries taken", data,
                                       monitor.adapting_symbols / 64))

    // the next version issued: averages over 256 equal entries, not quantized at profile 10
    wait_cycles(60);
    previous = monitor.seen_newest;
    start = cycle;
    while (monitor.seen_newest == previous || monitor.message_active || !version_complete(monitor.seen_newest)) begin
      @(negedge clk);
      if (cycle - start > 8000) fail("no version issued after the history filled");
    end
    v = monitor.seen_newest;
    `RXEQ_CHECK(header_profile == 10, $sformatf("header profile %0d, expected 10", header_profile))
    for (int j = 1; j <= FB_TAPS; j++)
      `RXEQ_CHECK(version_words[v][j] == held[j - 1],
                  $sformatf("tap %0d of version %0d is %h, the mean of 256 entries of %h", j, v, version_words[v][j],
                            held[j - 1]))
    for (int j = 0; j < FB_TAPS; j++) expect_reg(REG_FB_TAP1 + 8'(j), held[j], '1, "held feedback estimate");
    $display("history: version %0d issued from 256 entries of the held estimate, b'_1 %h", v, held[0]);

    // a core reset in 1024-QAM: the controller acquires again from QPSK and steps up by the rule; the wrong
    // decisions after the reset may step it down before its poll sees the reset
    downs = rule.step_downs;
    symbol_check_enable = 0;
    reset_at(1, 0, 200.0);
    rule_recover();
    rule_step_up(10);
    far_end.next_profile = 10;
    wait_frames(3);
    wait_decisions(500);
    `RXEQ_CHECK(rule.resets_seen == 1 && rule.step_ups == 3 && rule.step_downs - downs <= 1 && header_profile == 10,
                $sformatf("rule: %0d core resets seen, %0d step ups, %0d step downs", rule.resets_seen, rule.step_ups,
                          rule.step_downs))
    drain();
    finish(20000);
  endtask

  // acquisitions by the operating rule on a channel and noise at which the 4-QAM acquisition decides whether
  // 16-QAM holds: three starts, the first from power-up (in the resets run from a core reset) on the shortest
  // frames, then after core resets in 64-QAM on frames of 40 to 64 symbols and on long frames. Every decision in
  // the far end's profile is checked from the first QPSK frame of each start on
  int acquire_frame_min [3] = '{16, 40, 160};
  int acquire_frame_max [3] = '{40, 64, 400};

  task automatic rule_acquisitions(bit power_up);
    int earlier [11];
    int seen;
    longint start;
    cycle_limit = cycle + 400000;
    far_end.clear_channel();
    far_end.set_gain(0, 1.0, 0.0);
    far_end.set_gain(2, 0.22, 0.09);
    far_end.set_gain(4, -0.10, 0.05);
    far_end.set_gain(6, 0.03, -0.04);
    far_end.noise = 0.6 / 32.0;
    acquire_checks_all = 1;
    for (int s = 0; s < 3; s++) begin
      far_end.frame_min = acquire_frame_min[s];
      far_end.frame_max = acquire_frame_max[s];
      for (int p = 2; p <= 10; p++) earlier[p] = monitor.profile_checks[p];
      symbol_check_enable = 0;
      if (s == 0 && power_up) start_up();
      else begin
        // no decision is checked until the controller has seen the reset and the far end is back in QPSK; a
        // controller that has not yet seen the block adapt has nothing to see
        seen = rule.resets_seen;
        reset_at(1, 0, 200.0);
        start = cycle;
        while (rule.adapting && rule.resets_seen == seen) begin
          @(negedge clk);
          if (cycle - start > 8 * acquire_frame_max[s] * SYMBOL_CYCLES + 4000)
            fail("rule: core reset not seen in the registers");
        end
      end
      rule_watch = 1;
      acquire();
      wait_frames(2);
      wait_decisions(1000);
      $display("%s%s%s", $sformatf("acquisition: start %0d, frames of %0d to %0d symbols: ", s, acquire_frame_min[s],
                                   acquire_frame_max[s]),
               $sformatf("STATUS read ADAPTING at decision %0d after the reset, ", acquire_adapting),
               $sformatf("16-QAM from decision %0d, 64-QAM from decision %0d", acquire_16qam, acquire_64qam));
      // the far end changes profile at its next frame, so the 16-QAM stretch can lose up to a frame
      `RXEQ_CHECK(monitor.profile_checks[2] - earlier[2] >= 300
                  && monitor.profile_checks[4] - earlier[4] >= 1100 - acquire_frame_max[s]
                  && monitor.profile_checks[6] - earlier[6] >= 900,
                  $sformatf("acquisition %0d: %0d, %0d and %0d decisions checked in 4-, 16- and 64-QAM", s,
                            monitor.profile_checks[2] - earlier[2], monitor.profile_checks[4] - earlier[4],
                            monitor.profile_checks[6] - earlier[6]))
    end
    `RXEQ_CHECK(rule.resets_seen == 2 && rule.step_ups == 0,
                $sformatf("rule: %0d core resets seen, %0d step ups", rule.resets_seen, rule.step_ups))
    drain();
  endtask

  // 12: the acquisitions alone, from power-up; not one of the bench's runs, but the run that make
  // acquisition-runs repeats over many seeds and at three and five units
  task automatic test_acquisition();
    rule_acquisitions(1);
    finish(8000);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    gaps = $test$plusargs("gaps");
    seed_random(seed);
    test_name = test;
    $display("test %s seed %0d clk %0.3f ns reg_clk phase %0.3f ns", test, seed, period_ns, reg_phase_ns);
    case (test)
      "workload": test_workload();
      "vectors": test_vectors("vectors", CONTROL_RESET);
      "fine_step": test_vectors("step", 32'h0000_0ae3);
      "profiles": test_profiles();
      "messages": test_messages();
      "resets": test_resets();
      "acquisition": test_acquisition();
      "startup": test_startup();
      "boundary": test_boundary();
      "registers": test_registers();
      "stalls": test_stalls();
      "history": test_history();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
