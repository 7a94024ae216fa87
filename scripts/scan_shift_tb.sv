`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real CLK_PERIOD = 7.272;
  localparam real REG_CLK_PERIOD = 20.0;
  localparam int MARGIN = 200;

  logic       clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  rxeq dut (
    .clk(clk), .rst_n(1'b1), .reg_clk(reg_clk), .reg_rst_n(1'b1),
    .smp_valid(1'b0), .smp_ready(), .smp_sof(1'b0), .smp_i(12'd0), .smp_q(12'd0),
    .dec_valid(), .dec_ready(1'b1), .dec_sof(), .dec_sym_i(), .dec_sym_q(), .dec_soft_i(), .dec_soft_q(),
    .hdr_valid(1'b0), .hdr_ready(), .hdr_mod(4'd0), .hdr_ver(3'd0),
    .tap_valid(), .tap_ready(1'b1), .tap_last(), .tap_data(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  int compared [CHAINS];
  int mismatches [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clk = CHAIN_ON_REG_CLK[chain] ? reg_clk : clk;
    logic [31:0] lfsr = 32'h1234_5678 ^ (32'(chain) * 32'h9e37_79b9);
    bit captured [$];

    always @(posedge shift_clk) begin
      captured.push_back(scan_in[chain]);
      if (captured.size() > CHAIN_LENGTH[chain]) void'(captured.pop_front());
    end

    // scan_out is compared and scan_in changed away from the capturing edge
    always @(negedge shift_clk) begin
      if (captured.size() == CHAIN_LENGTH[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== captured[0]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 5)
            $display("chain %0d: scan_out %b, expected %b, %0d bits after the first", chain, scan_out[chain], captured[0], compared[chain] - 1);
        end
      end
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      scan_in[chain] = lfsr[0];
    end
  end

  function automatic bit all_compared();
    for (int chain = 0; chain < CHAINS; chain++)
      if (compared[chain] < MARGIN) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int failed = 0;
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end

    while (!all_compared() && $realtime < (longest + 2 * MARGIN) * REG_CLK_PERIOD) #(REG_CLK_PERIOD);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %-7s length %5d  compared %5d  mismatches %0d", chain,
               CHAIN_ON_REG_CLK[chain] ? "reg_clk" : "clk", CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (compared[chain] < MARGIN || mismatches[chain] != 0) failed++;
    end
    if (failed != 0) $fatal(1, "scan-shift: fail on %0d chains", failed);
    $display("scan-shift: pass");
    $finish;
  end

endmodule
