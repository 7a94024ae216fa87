module rxeq (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // samples
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_sof,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  // decisions
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic        dec_sof,
  output logic [4:0]  dec_sym_i,
  output logic [4:0]  dec_sym_q,
  output logic [15:0] dec_soft_i,
  output logic [15:0] dec_soft_q,

  // frame header
  input  logic        hdr_valid,
  output logic        hdr_ready,
  input  logic [3:0]  hdr_mod,
  input  logic [2:0]  hdr_ver,

  // tap messages
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic        tap_last,
  output logic [31:0] tap_data,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import rxeq_pkg::*;

  // reset synchronizers, bypassed in test mode
  logic core_reset_synced;
  logic register_reset_synced;
  logic core_rst_n;
  logic register_rst_n;

  rxeq_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_reset_synced)
  );

  rxeq_sync u_register_reset_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(1'b1),
    .q(register_reset_synced)
  );

  assign core_rst_n = test_mode ? rst_n : core_reset_synced;
  assign register_rst_n = test_mode ? reg_rst_n : register_reset_synced;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // sample line and equalizer
  localparam int LINE_DEPTH = FFE_TAPS + 3;

  logic symbol_credit;
  logic symbol_admit;
  logic frame_start;
  logic sof_misaligned;
  logic sample_accept;
  logic symbol_complete;
  logic symbol_sof;
  logic symbol_adapting;
  logic adapting;
  logic [LINE_DEPTH-1:0][SAMPLE_BITS-1:0] line_i;
  logic [LINE_DEPTH-1:0][SAMPLE_BITS-1:0] line_q;
  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0] line_next_i;
  logic [FFE_TAPS-1:0][SAMPLE_BITS-1:0] line_next_q;
  logic [FFE_TAPS-1:0][COEF_BITS-1:0] snapshot_i;
  logic [FFE_TAPS-1:0][COEF_BITS-1:0] snapshot_q;

  rxeq_sample_line u_sample_line (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_sof(smp_sof),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .symbol_credit(symbol_credit),
    .symbol_admit(symbol_admit),
    .adapting(adapting),
    .frame_start(frame_start),
    .sof_misaligned(sof_misaligned),
    .sample_accept(sample_accept),
    .symbol_complete(symbol_complete),
    .symbol_sof(symbol_sof),
    .symbol_adapting(symbol_adapting),
    .line_i(line_i),
    .line_q(line_q),
    .line_next_i(line_next_i),
    .line_next_q(line_next_q)
  );

  logic acc_valid;
  logic acc_sof;
  logic acc_sof_next;
  logic acc_adapt;
  logic [33:0] acc_sum_i;
  logic [33:0] acc_carry_i;
  logic [33:0] acc_sum_q;
  logic [33:0] acc_carry_q;

  rxeq_ffe u_ffe (
    .clk(clk),
    .rst_n(core_rst_n),
    .symbol_admit(symbol_admit),
    .symbol_complete(symbol_complete),
    .symbol_sof(symbol_sof),
    .symbol_adapting(symbol_adapting),
    .line_next_i(line_next_i),
    .line_next_q(line_next_q),
    .snapshot_i(snapshot_i),
    .snapshot_q(snapshot_q),
    .acc_valid(acc_valid),
    .acc_sof(acc_sof),
    .acc_sof_next(acc_sof_next),
    .acc_adapt(acc_adapt),
    .acc_sum_i(acc_sum_i),
    .acc_carry_i(acc_carry_i),
    .acc_sum_q(acc_sum_q),
    .acc_carry_q(acc_carry_q)
  );

  logic err_valid;
  logic err_adapt;
  logic err_sign_i;
  logic err_sign_q;
  logic adapt_ffe_enable;
  logic adapt_fb_enable;
  logic [3:0] mu_ffe;
  logic [3:0] mu_fb;
  logic [4:0] ffe_tap_index;
  logic [31:0] ffe_tap_data;

  rxeq_ffe_coef u_ffe_coef (
    .clk(clk),
    .rst_n(core_rst_n),
    .line_i(line_i),
    .line_q(line_q),
    .sample_accept(sample_accept),
    .symbol_complete(symbol_complete),
    .err_valid(err_valid),
    .err_adapt(err_adapt),
    .err_sign_i(err_sign_i),
    .err_sign_q(err_sign_q),
    .adapt_ffe_enable(adapt_ffe_enable),
    .mu_ffe(mu_ffe),
    .snapshot_i(snapshot_i),
    .snapshot_q(snapshot_q),
    .ffe_tap_index(ffe_tap_index),
    .ffe_tap_data(ffe_tap_data)
  );

  // header, frame rank and range
  logic [3:0] hdr_profile;
  logic [2:0] hdr_version;
  logic hdr_accept;
  logic hdr_profile_change;
  logic invalid_profile;
  logic [3:0] frame_profile;
  logic [2:0] frame_version;
  logic [3:0] range_profile;
  logic [2:0] range_i;
  logic [2:0] range_q;
  logic range_changed;
  logic [2:0] newest_version;
  logic version_issued;

  rxeq_header u_header (
    .clk(clk),
    .rst_n(core_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_mod(hdr_mod),
    .hdr_ver(hdr_ver),
    .frame_start(frame_start),
    .acc_sof_next(acc_sof_next),
    .newest_version(newest_version),
    .hdr_profile(hdr_profile),
    .hdr_version(hdr_version),
    .hdr_accept(hdr_accept),
    .hdr_profile_change(hdr_profile_change),
    .invalid_profile(invalid_profile),
    .frame_profile(frame_profile),
    .frame_version(frame_version),
    .range_profile(range_profile),
    .range_i(range_i),
    .range_q(range_q),
    .range_changed(range_changed)
  );

  // slicer
  logic slc_valid;
  logic slc_sof;
  logic slc_adapt;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [15:0] f_i;
  logic [15:0] f_q;
  logic [4:0] s_i;
  logic [4:0] s_q;
  logic [9:0] v_i;
  logic [9:0] v_q;

  rxeq_slicer u_slicer (
    .clk(clk),
    .rst_n(core_rst_n),
    .acc_valid(acc_valid),
    .acc_sof(acc_sof),
    .acc_adapt(acc_adapt),
    .acc_sum_i(acc_sum_i),
    .acc_carry_i(acc_carry_i),
    .acc_sum_q(acc_sum_q),
    .acc_carry_q(acc_carry_q),
    .range_i(range_i),
    .range_q(range_q),
    .slc_valid(slc_valid),
    .slc_sof(slc_sof),
    .slc_adapt(slc_adapt),
    .y_i(y_i),
    .y_q(y_q),
    .f_i(f_i),
    .f_q(f_q),
    .s_i(s_i),
    .s_q(s_q),
    .v_i(v_i),
    .v_q(v_q)
  );

  // version store: port A written by the handoff controller, port B read by the replica
  logic store_write_enable;
  logic [7:0] store_write_address;
  logic [31:0] store_write_data;
  logic store_read_enable;
  logic [7:0] store_read_address;
  logic [31:0] store_read_data;

  rxeq_sram_dp256x32 u_version_store (
    .clk(clk),
    .write_enable(store_write_enable),
    .write_address(store_write_address),
    .write_data(store_write_data),
    .read_enable(store_read_enable),
    .read_address(store_read_address),
    .read_data(store_read_data)
  );

  // precoder replica
  logic [7:0] version_written;
  logic x_valid;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic [127:0] x_hist_i;
  logic [127:0] x_hist_q;
  logic [2:0] active_version;
  logic active_valid;
  logic set_swapped;
  logic unknown_version;

  rxeq_replica u_replica (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slc_valid(slc_valid),
    .slc_sof(slc_sof),
    .v_i(v_i),
    .v_q(v_q),
    .range_i(range_i),
    .range_q(range_q),
    .symbol_admit(symbol_admit),
    .frame_start(frame_start),
    .adapting(adapting),
    .frame_version(frame_version),
    .hdr_version(hdr_version),
    .newest_version(newest_version),
    .version_issued(version_issued),
    .version_written(version_written),
    .store_read_enable(store_read_enable),
    .store_read_address(store_read_address),
    .store_read_data(store_read_data),
    .x_valid(x_valid),
    .x_i(x_i),
    .x_q(x_q),
    .x_hist_i(x_hist_i),
    .x_hist_q(x_hist_q),
    .active_version(active_version),
    .active_valid(active_valid),
    .set_swapped(set_swapped),
    .unknown_version(unknown_version)
  );

  // feedback estimator
  logic hist_valid;
  logic [2:0] hist_tap;
  logic [31:0] hist_data;
  logic [2:0] fb_tap_index;
  logic [31:0] fb_tap_data;

  rxeq_fb_estimator u_fb_estimator (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slc_adapt(slc_adapt),
    .y_i(y_i),
    .y_q(y_q),
    .x_valid(x_valid),
    .x_i(x_i),
    .x_q(x_q),
    .x_hist_i(x_hist_i),
    .x_hist_q(x_hist_q),
    .adapt_fb_enable(adapt_fb_enable),
    .mu_fb(mu_fb),
    .err_valid(err_valid),
    .err_adapt(err_adapt),
    .err_sign_i(err_sign_i),
    .err_sign_q(err_sign_q),
    .hist_valid(hist_valid),
    .hist_tap(hist_tap),
    .hist_data(hist_data),
    .fb_tap_index(fb_tap_index),
    .fb_tap_data(fb_tap_data)
  );

  // tap history
  logic [FB_TAPS-1:0][15:0] avg_i;
  logic [FB_TAPS-1:0][15:0] avg_q;
  logic avg_update;
  logic [8:0] entry_count;

  rxeq_history u_history (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hist_valid(hist_valid),
    .hist_tap(hist_tap),
    .hist_data(hist_data),
    .avg_i(avg_i),
    .avg_q(avg_q),
    .avg_update(avg_update),
    .entry_count(entry_count)
  );

  // handoff controller
  logic [1:0] state;
  logic window_full_event;
  logic message_in_flight;
  logic resend_strobe;
  logic unconfirmed_predecessor;

  rxeq_handoff u_handoff (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hdr_accept(hdr_accept),
    .hdr_ver(hdr_ver),
    .hdr_profile_change(hdr_profile_change),
    .hdr_profile(hdr_profile),
    .hdr_version(hdr_version),
    .avg_i(avg_i),
    .avg_q(avg_q),
    .avg_update(avg_update),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_last(tap_last),
    .tap_data(tap_data),
    .store_write_enable(store_write_enable),
    .store_write_address(store_write_address),
    .store_write_data(store_write_data),
    .version_written(version_written),
    .newest_version(newest_version),
    .state(state),
    .adapting(adapting),
    .version_issued(version_issued),
    .window_full_event(window_full_event),
    .message_in_flight(message_in_flight),
    .resend_strobe(resend_strobe),
    .unconfirmed_predecessor(unconfirmed_predecessor)
  );

  // capture
  logic capture_rearm;
  logic capture_addr_write;
  logic [7:0] capture_addr;
  logic capture_frozen;
  logic [7:0] capture_wptr;
  logic [63:0] capture_data;

  rxeq_capture u_capture (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slc_valid(slc_valid),
    .y_i(y_i),
    .y_q(y_q),
    .x_valid(x_valid),
    .x_i(x_i),
    .x_q(x_q),
    .trigger(range_changed | set_swapped),
    .capture_rearm(capture_rearm),
    .capture_addr_write(capture_addr_write),
    .capture_addr(capture_addr),
    .capture_frozen(capture_frozen),
    .capture_wptr(capture_wptr),
    .capture_data(capture_data)
  );

  // decision output
  rxeq_dec_out u_dec_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .slc_valid(slc_valid),
    .slc_sof(slc_sof),
    .s_i(s_i),
    .s_q(s_q),
    .f_i(f_i),
    .f_q(f_q),
    .symbol_admit(symbol_admit),
    .symbol_credit(symbol_credit),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_sof(dec_sof),
    .dec_sym_i(dec_sym_i),
    .dec_sym_q(dec_sym_q),
    .dec_soft_i(dec_soft_i),
    .dec_soft_q(dec_soft_q)
  );

  // register port
  rxeq_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(register_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .adapt_ffe_enable(adapt_ffe_enable),
    .adapt_fb_enable(adapt_fb_enable),
    .mu_ffe(mu_ffe),
    .mu_fb(mu_fb),
    .range_profile(range_profile),
    .active_version(active_version),
    .active_valid(active_valid),
    .newest_version(newest_version),
    .state(state),
    .message_in_flight(message_in_flight),
    .entry_count(entry_count),
    .unknown_version(unknown_version),
    .invalid_profile(invalid_profile),
    .sof_misaligned(sof_misaligned),
    .window_full_event(window_full_event),
    .capture_rearm(capture_rearm),
    .capture_addr_write(capture_addr_write),
    .capture_addr(capture_addr),
    .capture_frozen(capture_frozen),
    .capture_wptr(capture_wptr),
    .capture_data(capture_data),
    .ffe_tap_index(ffe_tap_index),
    .ffe_tap_data(ffe_tap_data),
    .fb_tap_index(fb_tap_index),
    .fb_tap_data(fb_tap_data)
  );

endmodule
