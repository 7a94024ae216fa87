module rxeq_regs
  import rxeq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // no field lies above bit 11, so the upper write data bits have no flop
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // configuration
  output logic        adapt_ffe_enable,
  output logic        adapt_fb_enable,
  output logic [3:0]  mu_ffe,
  output logic [3:0]  mu_fb,

  // status
  input  logic [3:0]  range_profile,
  input  logic [2:0]  active_version,
  input  logic        active_valid,
  input  logic [2:0]  newest_version,
  input  logic [1:0]  state,
  input  logic        message_in_flight,
  input  logic [8:0]  entry_count,

  // flag and counter events
  input  logic        unknown_version,
  input  logic        invalid_profile,
  input  logic        sof_misaligned,
  input  logic        window_full_event,

  // capture
  output logic        capture_rearm,
  output logic        capture_addr_write,
  output logic [7:0]  capture_addr,
  input  logic        capture_frozen,
  input  logic [7:0]  capture_wptr,
  input  logic [63:0] capture_data,

  // tap read ports
  output logic [4:0]  ffe_tap_index,
  input  logic [31:0] ffe_tap_data,
  output logic [2:0]  fb_tap_index,
  input  logic [31:0] fb_tap_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h03;
  localparam logic [7:0] ADDRESS_WINDOW_FULL_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_HISTORY_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_CAPTURE_CONTROL = 8'h06;
  localparam logic [7:0] ADDRESS_CAPTURE_ADDR = 8'h07;
  localparam logic [7:0] ADDRESS_CAPTURE_DATA_LO = 8'h08;
  localparam logic [7:0] ADDRESS_CAPTURE_DATA_HI = 8'h09;
  localparam logic [7:0] ADDRESS_FFE_TAP0 = 8'h20;
  localparam logic [7:0] ADDRESS_FB_TAP1 = 8'h38;

  localparam logic [31:0] ID_VALUE = 32'h5258_0000 | (32'(MAC_UNITS) << 8) | 32'(REF_TAP);

  // reg_clk side
  logic        held_request;
  logic        held_write;
  logic [7:0]  held_address;
  logic [11:0] held_data;
  logic        completion_seen;
  logic        armed;
  logic        ack_set;
  logic        rdata_clk;

  // clk side
  logic        request_synced;
  logic        ack_synced;
  logic        completion;
  logic        serve;
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_value;
  logic [31:0] read_hold;
  logic        hold_clk;

  // register bank
  logic        control_write;
  logic        control_clk;
  logic        capture_addr_write_now;
  logic        capture_addr_clk;
  logic        capture_control_write;
  logic        flags_write;
  logic [2:0]  flags;
  logic [2:0]  flags_set;
  logic [2:0]  flags_clear;
  logic        resend_alarm;
  logic        resend_alarm_set;
  logic        resend_alarm_clear;
  logic        window_full_clear;
  logic [15:0] window_full_count;

  // pin rank
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      held_request <= 1'b0;
    end else begin
      held_request <= reg_req;
    end
  end

  // the held access has no reset: a register reset must not change it while
  // the core can still see the old request for a few clk cycles
  always_ff @(posedge reg_clk) begin
    held_write <= reg_we;
    held_address <= reg_addr;
    held_data <= reg_wdata[11:0];
  end

  // completion into reg_clk
  rxeq_sync #(
    .WIDTH(1)
  ) u_completion_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(completion),
    .q(completion_seen)
  );

  // acknowledge
  // the completion of the previous access can still be seen high when the
  // next request arrives, so an acknowledge is armed only by seeing it low
  assign ack_set = held_request && armed && completion_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      armed <= 1'b0;
    end else begin
      reg_ack <= ack_set || (reg_ack && held_request);
      if (ack_set) begin
        armed <= 1'b0;
      end else if (!completion_seen) begin
        armed <= 1'b1;
      end
    end
  end

  rxeq_clock_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(ack_set),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_hold;
    end
  end

  // request and acknowledge into clk
  // both pass through one synchronizer so that after a core reset they
  // become valid in the same cycle
  rxeq_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({held_request, reg_ack}),
    .q({request_synced, ack_synced})
  );

  // serve once per request
  // held_write, held_address and held_data come straight from reg_clk
  // flops, stable while request_synced is high, and are timed as a
  // bounded-delay crossing
  assign serve = request_synced && !ack_synced && !completion;
  assign write_strobe = serve && held_write;
  assign read_strobe = serve && !held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion <= 1'b0;
    end else begin
      completion <= serve || (completion && request_synced);
    end
  end

  // read path
  assign ffe_tap_index = held_address[4:0];
  assign fb_tap_index = held_address[2:0];

  always_comb begin
    read_value = 32'd0;
    case (held_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CONTROL: begin
        read_value = {20'd0, mu_fb, mu_ffe, 2'd0, adapt_fb_enable, adapt_ffe_enable};
      end
      ADDRESS_STATUS: begin
        read_value = {17'd0, message_in_flight, state, 1'b0, newest_version, active_valid, active_version, range_profile};
      end
      ADDRESS_FLAGS: begin
        read_value = {28'd0, resend_alarm, flags};
      end
      ADDRESS_WINDOW_FULL_COUNT: begin
        read_value = {16'd0, window_full_count};
      end
      ADDRESS_HISTORY_COUNT: begin
        read_value = {23'd0, entry_count};
      end
      ADDRESS_CAPTURE_CONTROL: begin
        read_value = {16'd0, capture_wptr, 7'd0, capture_frozen};
      end
      ADDRESS_CAPTURE_ADDR: begin
        read_value = {24'd0, capture_addr};
      end
      ADDRESS_CAPTURE_DATA_LO: begin
        read_value = capture_data[31:0];
      end
      ADDRESS_CAPTURE_DATA_HI: begin
        read_value = capture_data[63:32];
      end
      default: begin
        if (held_address >= ADDRESS_FFE_TAP0 && held_address < ADDRESS_FFE_TAP0 + 8'(FFE_TAPS)) begin
          read_value = ffe_tap_data;
        end else if (held_address >= ADDRESS_FB_TAP1 && held_address < ADDRESS_FB_TAP1 + 8'(FB_TAPS)) begin
          read_value = fb_tap_data;
        end
      end
    endcase
  end

  // the hold register has no reset, so a core reset between the serve and
  // the acknowledge leaves the value that reg_clk is about to capture
  rxeq_clock_gate u_hold_gate (
    .clk(clk),
    .enable(read_strobe),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_value;
  end

  // write decode
  assign control_write = write_strobe && (held_address == ADDRESS_CONTROL);
  assign flags_write = write_strobe && (held_address == ADDRESS_FLAGS);
  assign window_full_clear = write_strobe && (held_address == ADDRESS_WINDOW_FULL_COUNT);
  assign capture_control_write = write_strobe && (held_address == ADDRESS_CAPTURE_CONTROL);
  assign capture_addr_write_now = write_strobe && (held_address == ADDRESS_CAPTURE_ADDR);

  // control
  rxeq_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_write),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_ffe_enable <= 1'b1;
      adapt_fb_enable <= 1'b1;
      mu_ffe <= 4'd4;
      mu_fb <= 4'd4;
    end else begin
      adapt_ffe_enable <= held_data[0];
      adapt_fb_enable <= held_data[1];
      mu_ffe <= held_data[7:4];
      mu_fb <= held_data[11:8];
    end
  end

  // capture address
  rxeq_clock_gate u_capture_addr_gate (
    .clk(clk),
    .enable(capture_addr_write_now),
    .scan_en(scan_en),
    .gated_clk(capture_addr_clk)
  );

  always_ff @(posedge capture_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_addr <= 8'd0;
    end else begin
      capture_addr <= held_data[7:0];
    end
  end

  // capture strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_rearm <= 1'b0;
      capture_addr_write <= 1'b0;
    end else begin
      capture_rearm <= capture_control_write && held_data[0];
      capture_addr_write <= capture_addr_write_now;
    end
  end

  // flags, a set wins over a clear
  assign flags_set = {sof_misaligned, invalid_profile, unknown_version};

  always_comb begin
    if (flags_write) begin
      flags_clear = held_data[2:0];
    end else begin
      flags_clear = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 3'd0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // reserved flag
  // bit 3 is a sticky flag with nothing driving its set, so that a metal
  // change can connect resend_alarm_set from spare gates
  assign resend_alarm_set = 1'b0;
  assign resend_alarm_clear = flags_write && held_data[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_alarm <= 1'b0;
    end else begin
      resend_alarm <= (resend_alarm && !resend_alarm_clear) || resend_alarm_set;
    end
  end

  // window full counter, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_full_count <= 16'd0;
    end else if (window_full_clear) begin
      window_full_count <= {15'd0, window_full_event};
    end else if (window_full_event && (window_full_count != 16'hffff)) begin
      window_full_count <= window_full_count + 16'd1;
    end
  end

endmodule
