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

  // unit instances follow

endmodule
