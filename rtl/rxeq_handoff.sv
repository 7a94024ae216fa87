module rxeq_handoff
  import rxeq_pkg::FB_TAPS;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // headers
  input  logic                     hdr_accept,
  input  logic [2:0]               hdr_ver,
  input  logic                     hdr_profile_change,
  input  logic [3:0]               hdr_profile,
  input  logic [2:0]               hdr_version,

  // averages
  input  logic [FB_TAPS-1:0][15:0] avg_i,
  input  logic [FB_TAPS-1:0][15:0] avg_q,
  input  logic                     avg_update,

  // tap messages
  output logic                     tap_valid,
  input  logic                     tap_ready,
  output logic                     tap_last,
  output logic [31:0]              tap_data,

  // version store port A
  output logic                     store_write_enable,
  output logic [7:0]               store_write_address,
  output logic [31:0]              store_write_data,

  // status
  output logic [7:0]               version_written,
  output logic [2:0]               newest_version,
  output logic [1:0]               state,
  output logic                     adapting,
  output logic                     version_issued,
  output logic                     window_full_event,
  output logic                     message_in_flight,
  (* keep *) output logic          resend_strobe,
  (* keep *) output logic          unconfirmed_predecessor
);

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] STARTING = 2'd1;
  localparam logic [1:0] ADAPTING = 2'd2;

  // start-up wait
  // A set that the far end holds whole before a core reset reaches it within
  // STARTUP_WAIT cycles and is applied at the latest in the frame of the
  // STARTUP_HEADERS-th header accepted after that (interface, far end's
  // bound). The start-up set is numbered from the STARTUP_HEADERS-th header
  // accepted from STARTUP_WAIT cycles after the reset on, so that it comes
  // past every version that the far end received before the reset.
  localparam int STARTUP_WAIT = 1024;
  localparam int STARTUP_HEADERS = 4;

  logic [$clog2(STARTUP_WAIT):0] wait_count;
  logic                          wait_done;
  logic [1:0]                    header_count;

  assign wait_done = wait_count[$clog2(STARTUP_WAIT)];

  // issue decision, in the cycle of the header or of the entry
  logic entry_pending;
  logic version_match;
  logic window_full;
  logic confirmed_now;
  logic startup_issue;
  logic profile_issue;
  logic history_issue;
  logic issue;
  logic issue_delayed;
  logic refill_due;
  logic resend_request;
  logic send_busy;
  logic start_pending;

  // The window is counted from the version field of the header itself.
  assign adapting = (state == ADAPTING);
  assign version_match = (hdr_ver == newest_version);
  assign window_full = (hdr_ver == newest_version + 3'd1);
  assign confirmed_now = hdr_accept ? version_match : (hdr_version == newest_version);

  // The header that confirms the start-up set is accepted in STARTING, so it
  // issues nothing, not even for a profile change.
  assign startup_issue = hdr_accept & (state == WAIT) & wait_done & (header_count == 2'(STARTUP_HEADERS - 1));
  assign profile_issue = hdr_profile_change & adapting & ~window_full;
  assign history_issue = (entry_pending | avg_update) & confirmed_now & adapting;
  assign issue = startup_issue | profile_issue | history_issue;

  // A message of N counts as being sent from the issuing header on, so a
  // re-send in that time starts nothing.
  assign resend_request = hdr_accept & (state != WAIT) & ~version_match;
  assign send_busy = issue_delayed | refill_due | start_pending | resend_strobe | tap_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      wait_count <= '0;
      header_count <= '0;
      newest_version <= '0;
      entry_pending <= 1'b0;
      issue_delayed <= 1'b0;
      refill_due <= 1'b0;
      window_full_event <= 1'b0;
      resend_strobe <= 1'b0;
    end else begin
      if ((state == WAIT) & ~wait_done) begin
        wait_count <= wait_count + 1'b1;
      end
      if ((state == WAIT) & wait_done & hdr_accept) begin
        header_count <= header_count + 2'd1;
      end
      if (startup_issue) begin
        state <= STARTING;
      end else if ((state == STARTING) & hdr_accept & version_match) begin
        state <= ADAPTING;
      end
      if (startup_issue) begin
        newest_version <= hdr_ver + 3'd1;
      end else if (issue) begin
        newest_version <= newest_version + 3'd1;
      end
      entry_pending <= ~issue & (entry_pending | avg_update);
      issue_delayed <= issue;
      refill_due <= issue_delayed;
      window_full_event <= hdr_profile_change & adapting & window_full;
      resend_strobe <= resend_request & ~issue & ~send_busy;
    end
  end

  assign version_issued = issue_delayed;

  // unconfirmed_predecessor has no load yet. It is kept, like
  // resend_strobe, so that a metal change can use both.
  logic [2:0] unconfirmed_count;

  assign unconfirmed_count = newest_version - hdr_version;
  assign unconfirmed_predecessor = (unconfirmed_count >= 3'd2);

  // profile of the newest issued set
  // The header register holds the issuing header's profile from h + 1 on,
  // and a later header can change it even when it issues nothing. The
  // profile is therefore kept from h + 1, the cycle after the issue. A second
  // issue at h + 1 has its own profile in the register at the refill at
  // h + 2, which then takes the register directly.
  logic [3:0] issue_profile;
  logic [3:0] refill_profile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_profile <= '0;
    end else if (issue_delayed) begin
      issue_profile <= hdr_profile;
    end
  end

  assign refill_profile = issue_delayed ? hdr_profile : issue_profile;

  // quantization for the profile of the newest issued set
  // Round half up is done as ((average | low_ones) + 1) & round_mask, which
  // equals (average + 2^(k-1)) & round_mask for k > 0. The operand then needs
  // no adder input from the profile decode, only an OR, and the add is an
  // incrementer on a prefix tree.
  logic [3:0]  round_shift;
  logic [16:0] round_mask;
  logic [16:0] round_ones;
  logic        round_up;

  always_comb begin
    round_shift = 4'd10 - refill_profile;
    round_mask = 17'h1ffff << round_shift;
    round_ones = ~round_mask >> 1;
    round_up = (round_shift != 4'd0);
  end

  function automatic logic [15:0] saturate(logic [16:0] rounded);
    if (rounded[16:15] == 2'b01) begin
      return 16'h7fff;
    end
    return rounded[15:0];
  endfunction

  logic [FB_TAPS-1:0][15:0] quantized_i;
  logic [FB_TAPS-1:0][15:0] quantized_q;

  for (genvar tap = 0; tap < FB_TAPS; tap++) begin : g_quantize
    logic [16:0] rounded_i;
    logic [16:0] rounded_q;

    /* verilator lint_off PINCONNECTEMPTY */
    rxeq_prefix_adder #(.WIDTH(17)) u_round_i (
      .a(17'($signed(avg_i[tap])) | round_ones),
      .b('0),
      .carry_in(round_up),
      .sum(rounded_i),
      .carry_out()
    );

    rxeq_prefix_adder #(.WIDTH(17)) u_round_q (
      .a(17'($signed(avg_q[tap])) | round_ones),
      .b('0),
      .carry_in(round_up),
      .sum(rounded_q),
      .carry_out()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign quantized_i[tap] = saturate(rounded_i & round_mask);
    assign quantized_q[tap] = saturate(rounded_q & round_mask);
  end

  // Back-to-back issues refill once: the refill at h + 2 of the first one
  // already takes the newest N, and a second refill of the same N could
  // differ from the words in flight if the averages moved in between.
  logic buffer_current;
  logic refill;

  assign refill = refill_due & ~buffer_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_current <= 1'b0;
    end else if (issue) begin
      buffer_current <= 1'b0;
    end else if (refill) begin
      buffer_current <= 1'b1;
    end
  end

  // send buffer: version word fields and the eight tap words
  logic                     buffer_clock;
  logic [3:0]               buffer_profile;
  logic [2:0]               buffer_version;
  logic [FB_TAPS-1:0][15:0] buffer_i;
  logic [FB_TAPS-1:0][15:0] buffer_q;

  rxeq_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(refill),
    .scan_en(scan_en),
    .gated_clk(buffer_clock)
  );

  always_ff @(posedge buffer_clock or negedge rst_n) begin
    if (!rst_n) begin
      buffer_profile <= '0;
      buffer_version <= '0;
      buffer_i <= '0;
      buffer_q <= '0;
    end else begin
      buffer_profile <= refill_profile;
      buffer_version <= newest_version;
      for (int tap = 0; tap < FB_TAPS; tap++) begin
        buffer_i[tap] <= quantized_i[tap];
        buffer_q[tap] <= quantized_q[tap];
      end
    end
  end

  // port A writes the eight tap words after each refill
  logic       write_active;
  logic [2:0] write_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_tap <= '0;
      version_written <= '0;
    end else begin
      if (refill) begin
        write_active <= 1'b1;
        write_tap <= '0;
      end else if (write_active) begin
        write_active <= (write_tap != 3'(FB_TAPS - 1));
        write_tap <= write_tap + 3'd1;
      end
      if (write_active & (write_tap == 3'(FB_TAPS - 1))) begin
        version_written[buffer_version] <= 1'b1;
      end
    end
  end

  assign store_write_enable = write_active;
  assign store_write_address = {2'b00, buffer_version, write_tap};
  assign store_write_data = {buffer_i[write_tap], buffer_q[write_tap]};

  // message sender
  logic [3:0]  word_index;
  logic        cut_pending;
  logic        closing_due;
  logic        buffer_in_flight;
  logic        holding_clock;
  logic [31:0] holding;
  logic        advance;
  logic        message_start;
  logic        next_valid;
  logic        next_last;
  logic [3:0]  next_index;
  logic [31:0] next_data;
  logic [31:0] ninth_word;

  // The cut takes effect when N is registered: the word on the port then is
  // the word in progress, and the next word loaded closes the old message.
  assign closing_due = tap_valid & ~tap_last & (cut_pending | issue_delayed);
  assign advance = ~tap_valid | tap_ready;
  assign ninth_word = buffer_in_flight ? {buffer_i[FB_TAPS-1], buffer_q[FB_TAPS-1]} : holding;

  always_comb begin
    next_valid = 1'b0;
    next_last = 1'b0;
    next_index = word_index + 4'd1;
    next_data = '0;
    message_start = 1'b0;
    if (tap_valid & ~tap_last) begin
      next_valid = 1'b1;
      next_last = closing_due | (word_index == 4'(FB_TAPS - 1));
      if (~closing_due) begin
        next_data = {buffer_i[word_index[2:0]], buffer_q[word_index[2:0]]};
      end else if (word_index == 4'(FB_TAPS - 1)) begin
        next_data = ninth_word;
      end
    end else if (refill | (start_pending & buffer_current)) begin
      next_valid = 1'b1;
      next_index = '0;
      message_start = advance;
      if (refill) begin
        next_data = {20'd0, refill_profile, 5'd0, newest_version};
      end else begin
        next_data = {20'd0, buffer_profile, 5'd0, buffer_version};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_last <= 1'b0;
      tap_data <= '0;
      word_index <= '0;
    end else if (advance) begin
      tap_valid <= next_valid;
      tap_last <= next_last;
      if (next_valid) begin
        tap_data <= next_data;
        word_index <= next_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
      start_pending <= 1'b0;
      buffer_in_flight <= 1'b0;
    end else begin
      cut_pending <= closing_due & ~tap_ready;
      start_pending <= (start_pending | resend_strobe | refill) & ~message_start;
      if (message_start) begin
        buffer_in_flight <= 1'b1;
      end else if (refill) begin
        buffer_in_flight <= 1'b0;
      end
    end
  end

  // The holding register keeps the old b_8 only for a ninth closing word
  // that is still to be offered when the buffer is refilled. A later refill
  // during the same cut leaves it alone.
  rxeq_clock_gate u_holding_gate (
    .clk(clk),
    .enable(refill & buffer_in_flight & closing_due & (word_index == 4'(FB_TAPS - 1))),
    .scan_en(scan_en),
    .gated_clk(holding_clock)
  );

  always_ff @(posedge holding_clock or negedge rst_n) begin
    if (!rst_n) begin
      holding <= '0;
    end else begin
      holding <= {buffer_i[FB_TAPS-1], buffer_q[FB_TAPS-1]};
    end
  end

  assign message_in_flight = tap_valid;

endmodule
