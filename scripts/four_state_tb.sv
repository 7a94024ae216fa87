`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 7.272;
  localparam real REG_CLK_PERIOD = 20.0;
  localparam real RESET_TIME = 200.0;
  localparam int CLK_CYCLES = 600;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic        smp_valid = 1'b0;
  logic        smp_sof = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        dec_ready = 1'b1;
  logic        hdr_valid = 1'b0;
  logic [3:0]  hdr_mod = '0;
  logic [2:0]  hdr_ver = '0;
  logic        tap_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  logic        smp_ready;
  logic        dec_valid;
  logic        dec_sof;
  logic [4:0]  dec_sym_i;
  logic [4:0]  dec_sym_q;
  logic [15:0] dec_soft_i;
  logic [15:0] dec_soft_q;
  logic        hdr_ready;
  logic        tap_valid;
  logic        tap_last;
  logic [31:0] tap_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_out;

  rxeq dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  int checks = 0;
  int failures = 0;
  bit checking = 1'b0;
  bit reg_checking = 1'b0;

  task automatic expect_known(string name, logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $display("%t  %s is unknown (%h)", $realtime, name, value);
    end
  endtask

  // sampled mid-cycle, away from both edges
  always @(negedge clk) if (checking) begin
    expect_known("smp_ready", smp_ready);
    expect_known("dec_valid", dec_valid);
    expect_known("hdr_ready", hdr_ready);
    expect_known("tap_valid", tap_valid);
    expect_known("dec_sof", dec_sof);
    expect_known("tap_last", tap_last);
    if (dec_valid === 1'b1) begin
      expect_known("dec_sym_i", dec_sym_i);
      expect_known("dec_sym_q", dec_sym_q);
      expect_known("dec_soft_i", dec_soft_i);
      expect_known("dec_soft_q", dec_soft_q);
    end
    if (tap_valid === 1'b1) expect_known("tap_data", tap_data);
  end

  always @(negedge reg_clk) if (reg_checking) begin
    expect_known("reg_ack", reg_ack);
    if (reg_ack === 1'b1) expect_known("reg_rdata", reg_rdata);
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    #(RESET_TIME);
    @(negedge clk) rst_n = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;
    @(negedge reg_clk);
    reg_checking = 1'b1;

    repeat (CLK_CYCLES) @(posedge clk);

    $display("four-state: %0d checks over %0d clk cycles, %0d unknown", checks, CLK_CYCLES, failures);
    if (failures != 0 || checks == 0) $fatal(1, "four-state: fail");
    $display("four-state: pass");
    $finish;
  end

endmodule
