--- a/tb/rxeq_far_end.sv
+++ b/tb/rxeq_far_end.sv
@@ -31,6 +31,7 @@
   int next_header_mode = HDR_BACKGROUND;
   int next_lead = 1;
   bit apply_newest = 1;
+  bit hold_profile = 1;
   int apply_lag = 0;
   bit keep_bound = 0;
   longint core_reset_cycle = -1;
@@ -168,9 +169,14 @@
     header_sent[slot] = 0;
     if (mode != HDR_NONE) begin
       plan_code[slot] = code;
-      if (valid_profile(code)) profile = code;
       if (apply_newest) apply_held();
       plan_header_version[slot] = lie >= 0 ? lie : version;
+
+      // the firmware moves to a new modulation only in a frame whose header repeats the profile and reports the
+      // newest set it has received, as the block's range does once it adapts
+      if (valid_profile(code) && (!hold_profile || handoff_state != ST_ADAPTING
+          || (code == header_profile && plan_header_version[slot] == (newest_valid ? newest_version : version))))
+        profile = code;
     end
     fe_frame_profile[slot] = profile;
     fe_frame_set[slot] = set;
--- a/tb/rxeq_monitor.sv
+++ b/tb/rxeq_monitor.sv
@@ -129,6 +129,9 @@
   int resend_optional = 0;
   longint resend_optional_cycle = -1;
   longint resend_cycle = -1;
+  longint request_cycle [$];
+  bit request_certain [$];
+  bit request_possible [$];
   int resend_checks = 0;
   int messages_resent = 0;
 
@@ -185,6 +188,9 @@
     pending_issues = 0;
     resend_required = 0;
     resend_optional = 0;
+    request_cycle.delete();
+    request_certain.delete();
+    request_possible.delete();
     adapting_symbols = 0;
     after_cut = 0;
     frame_issued = 0;
@@ -259,6 +265,9 @@
     if (valid_profile(code)) header_profile_handoff = code;
     n = newest_expected();
 
+    // range hold, from the state and N before this header
+    header_hold = handoff_state == ST_ADAPTING && (changed || version != n);
+
     if (handoff_state == ST_WAIT) begin
       if (headers_counted == STARTUP_HEADERS) begin
         startup_version = (version + 1) % 8;
@@ -276,11 +285,41 @@
       unconfirmed = (n - version + 8) % 8;
       if (unconfirmed >= 7) begin
         window_full_events++;
+        note_request(1, 1);
         request_resend();
       end else begin
         predict_issue((n + 1) % 8, adapting_symbols < 60, 1);
       end
-    end else if (version != n) request_resend();
+    end else if (version != n) begin
+      // N - 1 is unconfirmed from two versions back; a history issue that the port has not shown yet can move N
+      // one further, which makes the count certain only up to 6
+      note_request((n - version + 8) % 8 >= 2 && (n - version + 8) % 8 <= 6, (n - version + 8) % 8 >= 2);
+      request_resend();
+    end
+  endfunction
+
+  function automatic void note_request(bit certain, bit possible);
+    request_cycle.push_back(cycle);
+    request_certain.push_back(certain);
+    request_possible.push_back(possible);
+    while (request_cycle.size() > 0 && cycle - request_cycle[0] > 12) begin
+      void'(request_cycle.pop_front());
+      void'(request_certain.pop_front());
+      void'(request_possible.pop_front());
+    end
+  endfunction
+
+  // a re-send started: the alarm sets if every request that can have started it left N - 1 unconfirmed
+  function automatic void resend_alarm_check();
+    bit all, any;
+    all = request_cycle.size() > 0;
+    any = 0;
+    foreach (request_cycle[r]) begin
+      if (cycle - request_cycle[r] > 12) continue;
+      all &= request_certain[r];
+      any |= request_possible[r];
+    end
+    if (any) alarm_event(all);
   endfunction
 
   function automatic void predict_issue(int version, bit zero, bit change);
@@ -455,6 +494,7 @@
                   $sformatf("message of version %0d sent again with no request", v))
       if (resend_required > 0) resend_required = 0;
       else resend_optional = 0;
+      resend_alarm_check();
       resend_checks++;
       messages_resent++;
       return;
--- a/tb/rxeq_tb.sv
+++ b/tb/rxeq_tb.sv
@@ -291,7 +291,7 @@
       end
     end
     if (requested - last_frame_cycle > 16 * SYMBOL_CYCLES + 40 && last_frame_cycle >= 0 && frames_since_reset > 0) begin
-      expected[3:0] = 4'(frame_profile);
+      expected[3:0] = 4'(frame_range);
       mask[3:0] = 4'hf;
       expected[6:4] = 3'(monitor.sched_version);
       expected[7] = monitor.sched_valid;
@@ -653,7 +653,7 @@
     frames = 0;
     symbols = 0;
     generated = CONTROL_RESET;
-    path = {"tests/cases/", stem};
+    path = {"build/respin/src/tests/cases/", stem};
     fd = $fopen({path, "_info.txt"}, "r");
     if (fd == 0) fail({path, "_info.txt not found"});
     while ($fscanf(fd, "%s %s", name, value) == 2) begin
@@ -728,8 +728,10 @@
 
   // 4: every profile, every lead, headers with and after a frame's first sample
   task automatic test_profiles();
-    int lead, trigger, from;
+    int lead, trigger, from, held, before_holds, before_switches;
     int order[12];
+    int modes[6] = '{HDR_EXACT, HDR_EXACT, HDR_EXACT, HDR_SAME, HDR_AFTER, HDR_AFTER};
+    int leads[6] = '{1, 2, 3, 1, 1, 3};
     cycle_limit = 90000;
     order = '{3, 4, 5, 6, 7, 8, 9, 10, 8, 6, 4, 2};
     default_channel();
@@ -762,6 +764,35 @@
     while (far_end.queue_code.size() > 0) @(negedge clk);
     wait_frames(3);
 
+    // the range holds while the far end reports an older set, and follows once it reports the newest
+    far_end.apply_newest = 0;
+    held = frame_range;
+    far_end.next_profile = held == 4 ? 6 : 4;
+    wait_frames(3);
+    wait_cycles(8 * SYMBOL_CYCLES);
+    expect_range(held, "far end on its old set after a profile change");
+    far_end.apply_newest = 1;
+    wait_frames(3);
+    wait_cycles(8 * SYMBOL_CYCLES);
+    expect_range(far_end.next_profile, "far end on the set sent for the new profile");
+
+    // a profile change with a confirming header at each lead around the frame start
+    before_holds = held_frames;
+    before_switches = range_switches;
+    for (int c = 0; c < 6; c++) begin
+      far_end.plan_frame(c % 2 == 0 ? 6 : 4, HDR_BACKGROUND);
+      far_end.plan_frame(c % 2 == 0 ? 6 : 4, modes[c], leads[c]);
+      far_end.plan_frame(c % 2 == 0 ? 6 : 4, HDR_BACKGROUND);
+    end
+    far_end.next_profile = 6;
+    while (far_end.queue_code.size() > 0) @(negedge clk);
+    wait_frames(3);
+    `RXEQ_CHECK(held_frames >= before_holds + 6 && range_switches >= before_switches + 6,
+                $sformatf("%0d range holds and %0d switches after the directed profile changes",
+                          held_frames - before_holds, range_switches - before_switches))
+    for (int l = 1; l <= 3; l++)
+      `RXEQ_CHECK(switch_leads[l] > 0, $sformatf("no range switch on a header with a lead of %0d cycles", l))
+
     // capture across a profile change
     rearm_capture(from);
     far_end.next_profile = 4;
@@ -844,6 +875,8 @@
     `RXEQ_CHECK(requantized > 0, "no cut message closed on its ninth word")
     `RXEQ_CHECK(monitor.messages_cut >= 8, $sformatf("only %0d messages cut short", monitor.messages_cut))
 
+    resend_alarm_cases();
+
     refused_after_issue();
     back_to_back_issues();
 
@@ -864,6 +897,9 @@
     end
     `RXEQ_CHECK(window_full_events >= before_events + 3, "version window never full")
     wait_cycles(40);
+    expect_flags(3'b000, "after re-sends with the window full");
+    rd(REG_FLAGS, data);
+    `RXEQ_CHECK(data[FLAG_RESEND_ALARM], $sformatf("re-send alarm not set by a full window: FLAGS %h", data))
     expect_reg(REG_WINDOW_FULL, 32'(window_full_events), '1, "WINDOW_FULL_COUNT");
     wr(REG_WINDOW_FULL, 0);
     expect_reg(REG_WINDOW_FULL, 0, '1, "WINDOW_FULL_COUNT after a write");
@@ -1208,6 +1244,11 @@
     wait_frames(2);
     wait_decisions(100);
 
+    // re-send alarm set ahead of the core reset; check_reset_values expects it clear
+    resend_with_report(3, "ahead of a core reset");
+    expect_flags(3'b000, "ahead of a core reset");
+    expect_reg(REG_FLAGS, 32'h8, 32'h8, "re-send alarm ahead of a core reset");
+
     // core reset alone in traffic, with a header waiting through it
     wr(REG_CONTROL, control_value);
     wr(REG_CAPTURE_ADDR, 32'h5c);
@@ -1222,7 +1263,9 @@
     symbol_check_enable = 1;
     wait_decisions(200);
 
-    // register reset alone in traffic, with a request at its end
+    // register reset alone in traffic, with a request at its end; the alarm is kept
+    resend_with_report(2, "ahead of a register reset");
+    expect_reg(REG_FLAGS, 32'h8, 32'h8, "re-send alarm ahead of a register reset");
     wr(REG_CONTROL, control_value);
     wr(REG_CAPTURE_ADDR, 32'h5c);
     fork
@@ -1230,6 +1273,9 @@
       request_at_release(REG_CONTROL, control_value);
     join
     expect_reg(REG_CAPTURE_ADDR, 32'h5c, '1, "after a register reset");
+    expect_flags(3'b000, "after a register reset");
+    expect_reg(REG_FLAGS, 32'h8, 32'h8, "re-send alarm after a register reset");
+    flag_clear(32'h8);
     wait_decisions(200);
 
     // both together at their minimum in traffic
@@ -1598,15 +1644,114 @@
   endfunction
 
   task automatic flag_clear(logic [31:0] bits);
+    if (bits[FLAG_RESEND_ALARM]) begin
+      alarm_must = 0;
+      alarm_may = 0;
+      alarm_clearing = 1;
+    end
     wr(REG_FLAGS, bits);
+    alarm_clearing = 0;
     flags_must &= ~bits[2:0];
   endtask
 
   task automatic expect_flags(logic [2:0] mask, string what);
     logic [31:0] data;
     rd(REG_FLAGS, data);
-    `RXEQ_CHECK((data[2:0] & mask) == (flags_must & mask) && data[31:3] == 0,
+    `RXEQ_CHECK((data[2:0] & mask) == (flags_must & mask) && data[31:4] == 0,
                 $sformatf("%s: FLAGS %h, expected %b under %b", what, data, flags_must, mask))
+    `RXEQ_CHECK((data[FLAG_RESEND_ALARM] || !alarm_must) && (!data[FLAG_RESEND_ALARM] || alarm_may),
+                $sformatf("%s: FLAGS %h, re-send alarm must be %0d, may be %0d", what, data, alarm_must, alarm_may))
+  endtask
+
+  // a re-send of N while the far end reports N - back; called with nothing in flight
+  task automatic resend_with_report(int back, string what);
+    longint start;
+    int n;
+    start = cycle;
+    while (tap_valid || monitor.message_active || monitor.pending_issues > 0 || monitor.resend_required > 0
+           || cycle - last_header_cycle < 4) begin
+      @(negedge clk);
+      if (cycle - start > 4000) fail($sformatf("%s: the message port never went idle", what));
+    end
+    n = monitor.newest_expected();
+    inject(header_profile, (n - back + 8) % 8);
+    start = cycle;
+    while (!(monitor.message_active && monitor.message_version == n) && cycle - start <= 12) @(negedge clk);
+    `RXEQ_CHECK(monitor.message_active && monitor.message_version == n,
+                $sformatf("%s: no re-send of version %0d after a header reporting %0d", what, n, (n - back + 8) % 8))
+    wait_cycles(16);
+  endtask
+
+  // re-send alarm: with and without an unconfirmed predecessor, W1C, and a set against a clear
+  task automatic resend_alarm_cases();
+    logic [31:0] data;
+    bit seen_zero, seen_one, late;
+    int n, resent, retries;
+    flag_clear(32'h8);
+    resend_with_report(1, "predecessor confirmed");
+    expect_flags(3'b000, "re-send with N - 1 applied");
+    rd(REG_FLAGS, data);
+    `RXEQ_CHECK(!data[FLAG_RESEND_ALARM], $sformatf("re-send alarm set with N - 1 applied: FLAGS %h", data))
+    resend_with_report(2, "predecessor unconfirmed");
+    rd(REG_FLAGS, data);
+    `RXEQ_CHECK(data[FLAG_RESEND_ALARM], $sformatf("re-send alarm not set with N - 2 applied: FLAGS %h", data))
+    wr(REG_FLAGS, 32'h7);
+    expect_flags(3'b000, "re-send alarm after a write of the other flags");
+    rd(REG_FLAGS, data);
+    `RXEQ_CHECK(data[FLAG_RESEND_ALARM], $sformatf("re-send alarm cleared by a write without bit 3: FLAGS %h", data))
+    resend_with_report(7, "predecessor unconfirmed, seven back");
+    flag_clear(32'h8);
+    expect_flags(3'b000, "re-send alarm after its clear");
+    rd(REG_FLAGS, data);
+    `RXEQ_CHECK(!data[FLAG_RESEND_ALARM], $sformatf("re-send alarm not cleared by its bit: FLAGS %h", data))
+
+    // a set around the cycle in which a write clears the alarm: the set must win
+    seen_zero = 0;
+    seen_one = 0;
+    late = 0;
+    retries = 0;
+    for (int o = 0; o < 18; o++) begin
+      while (tap_valid || monitor.message_active || monitor.pending_issues > 0 || cycle - last_header_cycle < 4)
+        @(negedge clk);
+      n = monitor.newest_expected();
+      resent = monitor.messages_resent;
+      fork
+        flag_clear(32'h8);
+        begin
+          @(posedge reg_req);
+          repeat (o + 1) @(negedge clk);
+          inject(header_profile, (n + 6) % 8);
+        end
+      join
+      wait_cycles(16);
+
+      // a version issued for a history entry just before the header leaves nothing to re-send: repeat the offset
+      if (monitor.messages_resent == resent || monitor.newest_expected() != n) begin
+        retries++;
+        `RXEQ_CHECK(retries < 10, "alarm sweep: too many offsets without a re-send")
+        o--;
+        continue;
+      end
+      rd(REG_FLAGS, data);
+      if (data[FLAG_RESEND_ALARM]) begin
+        seen_one = 1;
+        late = 1;
+      end else begin
+        `RXEQ_CHECK(!late, $sformatf("re-send alarm set %0d cycles after the clearing request lost", o))
+        seen_zero = 1;
+      end
+    end
+    `RXEQ_CHECK(seen_zero && seen_one, "alarm sweep did not cross the cycle in which the clear is served")
+    flag_clear(32'h8);
+    expect_flags(3'b000, "after the alarm sweep");
+  endtask
+
+  // a held range shows in STATUS
+  task automatic expect_range(int profile, string what);
+    logic [31:0] data;
+    rd(REG_STATUS, data);
+    `RXEQ_CHECK(int'(data[3:0]) == profile, $sformatf("%s: STATUS range profile %0d, expected %0d", what, data[3:0],
+                                                    profile))
   endtask
 
   task automatic test_registers();
--- a/tb/rxeq_tb_pkg.sv
+++ b/tb/rxeq_tb_pkg.sv
@@ -63,6 +63,7 @@
   localparam int FLAG_UNKNOWN_VERSION = 0;
   localparam int FLAG_INVALID_PROFILE = 1;
   localparam int FLAG_SOF_MISALIGNED = 2;
+  localparam int FLAG_RESEND_ALARM = 3;
 
   // run bookkeeping
   int unsigned checks = 0;
@@ -204,6 +205,9 @@
   longint first_header_cycle = -1;
   bit in_frame = 0;
   int frame_profile = 2;
+  bit header_hold = 0;
+  bit frame_hold = 0;
+  int frame_range = 2;
   longint last_header_cycle = -1000;
   longint last_frame_cycle = -1000;
   int frames_since_reset = 0;
@@ -213,8 +217,19 @@
   logic [31:0] version_words [8][9] = '{default: '{default: 0}};
   bit version_known [8][9] = '{default: '{default: 0}};
 
+  // range holds and the switches that end them
+  int held_frames = 0;
+  int range_switches = 0;
+  int switch_leads [32] = '{default: 0};
+
   // flags the block must have raised since the last clear
   logic [2:0] flags_must = 0;
+
+  // re-send alarm: must be set, may be set, and a clearing write in progress
+  bit alarm_must = 0;
+  bit alarm_may = 0;
+  bit alarm_clearing = 0;
+  int alarm_events = 0;
   int unknown_events = 0;
   int invalid_events = 0;
   int misaligned_events = 0;
@@ -267,9 +282,14 @@
     first_header_cycle = -1;
     in_frame = 0;
     frame_profile = 2;
+    header_hold = 0;
+    frame_hold = 0;
+    frame_range = 2;
     frames_since_reset = 0;
     clear_versions();
     flags_must = 0;
+    alarm_must = 0;
+    alarm_may = 0;
     handoff_state = ST_WAIT;
     window_full_events = 0;
     decisions = 0;
@@ -286,6 +306,13 @@
       if (sof) begin
         in_frame = 1;
         frame_profile = header_profile;
+        frame_hold = header_hold;
+        if (frame_hold && frame_profile != frame_range) held_frames++;
+        else if (frame_profile != frame_range) begin
+          range_switches++;
+          switch_leads[cycle - last_header_cycle < 31 ? cycle - last_header_cycle : 31]++;
+        end
+        if (!frame_hold) frame_range = frame_profile;
         frames_since_reset++;
         last_frame_cycle = cycle;
       end
@@ -299,12 +326,19 @@
       dut_far_symbol[k] = (far_sample == 2 * dut_pending_far + 1) ? dut_pending_far : -1;
       dut_sof[k] = dut_pending_sof;
       dut_in_frame[k] = in_frame;
-      dut_profile[k] = in_frame ? frame_profile : 2;
+      dut_profile[k] = in_frame ? frame_range : 2;
       dut_second_cycle[k] = cycle;
       dut_symbols++;
     end
   endfunction
 
+  // a re-send whose predecessor is unconfirmed; a clear in progress may or may not have been served before it
+  function automatic void alarm_event(bit certain);
+    alarm_may = 1;
+    if (certain && !alarm_clearing) alarm_must = 1;
+    alarm_events++;
+  endfunction
+
   // header accepted by the block
   function automatic void note_header(int code, int version);
     if (valid_profile(code)) header_profile = code;
