module rxeq_header (
  input  logic       clk,
  input  logic       rst_n,

  // frame header port
  input  logic       hdr_valid,
  output logic       hdr_ready,
  input  logic [3:0] hdr_mod,
  input  logic [2:0] hdr_ver,

  // frame events
  input  logic       frame_start,
  input  logic       acc_sof_next,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] newest_version,
  /* verilator lint_on UNUSEDSIGNAL */

  // header register
  output logic [3:0] hdr_profile,
  output logic [2:0] hdr_version,
  output logic       hdr_accept,
  output logic       hdr_profile_change,
  output logic       invalid_profile,

  // frame rank
  output logic [3:0] frame_profile,
  output logic [2:0] frame_version,

  // range register
  output logic [3:0] range_profile,
  output logic [2:0] range_i,
  output logic [2:0] range_q,
  output logic       range_changed
);

  localparam logic [3:0] RESET_PROFILE = 4'd2;

  logic valid_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= 1'b1;
    end
  end

  // header register
  assign hdr_accept = hdr_valid & hdr_ready;
  assign valid_code = (hdr_mod >= 4'd2) & (hdr_mod <= 4'd10);
  assign hdr_profile_change = hdr_accept & valid_code & (hdr_mod != hdr_profile);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_profile <= RESET_PROFILE;
      hdr_version <= '0;
      invalid_profile <= 1'b0;
    end else begin
      if (hdr_accept) begin
        hdr_version <= hdr_ver;
      end
      if (hdr_accept & valid_code) begin
        hdr_profile <= hdr_mod;
      end
      invalid_profile <= hdr_accept & ~valid_code;
    end
  end

  // frame rank, from the header register as it was before this cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_profile <= RESET_PROFILE;
      frame_version <= '0;
    end else if (frame_start) begin
      frame_profile <= hdr_profile;
      frame_version <= hdr_version;
    end
  end

  // range register
  // The load comes one cycle ahead of the flagged symbol's acc_valid, so the
  // slicer uses the new range in that symbol's cycle without a bypass mux.
  // newest_version has no load yet. It is brought in beside frame_version
  // so that a metal change can add (frame_version == newest_version) to
  // range_load_enable from spare gates, which is why the net is kept.
  (* keep *) logic range_load_enable;

  assign range_load_enable = acc_sof_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_profile <= RESET_PROFILE;
      range_i <= 3'(RESET_PROFILE / 2);
      range_q <= 3'(RESET_PROFILE / 2);
      range_changed <= 1'b0;
    end else begin
      if (range_load_enable) begin
        range_profile <= frame_profile;
        range_i <= 3'((frame_profile + 4'd1) >> 1);
        range_q <= 3'(frame_profile >> 1);
      end
      range_changed <= range_load_enable & (frame_profile != range_profile);
    end
  end

endmodule
