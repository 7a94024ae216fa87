`timescale 1ns / 1ps

module rxeq_reg_master
  import rxeq_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_up,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int IDLE = 0;
  localparam int WAIT_ACK = 1;
  localparam int HOLD = 2;
  localparam int WAIT_LOW = 3;

  bit armed = 0;
  int accesses = 0;
  int aborted = 0;
  int ack_timeout = 200;
  realtime ack_time = 0;
  bit hold_through_reset = 0;
  bit busy = 0;

  // the access that a task asks for; the port itself is driven from the clocked block below, because a task
  // resumed by a clock edge may already see the block's outputs of that edge in Verilator
  bit start = 0;
  bit start_write = 0;
  logic [7:0] start_address = 0;
  logic [31:0] start_data = 0;
  bit start_immediate = 0;
  bit finished = 0;
  bit result_ok = 0;
  logic [31:0] result_data = 0;

  int state = IDLE;
  int wait_cycles = 0;
  int hold_cycles = 0;
  bit ack_before = 0;
  logic [31:0] held_rdata = '0;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  always @(posedge reg_clk) begin
    // handshake rules
    if (armed) begin
      if (!reg_up) begin
        `RXEQ_CHECK(!reg_ack, "reg_ack high while the register domain is in reset")
      end else begin
        if (reg_ack && !ack_before)
          `RXEQ_CHECK(reg_req, "reg_ack rose with no request")
        if (ack_before && reg_req)
          `RXEQ_CHECK(reg_ack, "reg_ack fell while reg_req was high")
        if (ack_before && reg_ack && reg_req && !reg_we)
          `RXEQ_CHECK(reg_rdata == held_rdata, $sformatf("reg_rdata changed from %h to %h while reg_ack was high",
                                                         held_rdata, reg_rdata))
        if (reg_ack && !ack_before) held_rdata = reg_rdata;
      end
      ack_before = reg_up && reg_ack;
    end

    // four-phase sequence
    case (state)
      IDLE: begin
        if (start && (start_immediate || (reg_up && !reg_ack))) begin
          start = 0;
          reg_req <= 1;
          reg_we <= start_write;
          reg_addr <= start_address;
          reg_wdata <= start_data;
          wait_cycles = 0;
          state = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        wait_cycles++;
        if (!reg_rst_n && !hold_through_reset) begin
          reg_req <= 0;
          aborted++;
          result_ok = 0;
          finished = 1;
          state = IDLE;
        end else if (reg_ack) begin
          ack_time = $realtime;
          result_data = reg_rdata;
          result_ok = 1;
          // the request is held a little past the acknowledge now and then
          hold_cycles = random_range(0, 3) == 0 ? random_range(1, 3) : 0;
          if (hold_cycles == 0) reg_req <= 0;
          wait_cycles = 0;
          state = hold_cycles > 0 ? HOLD : WAIT_LOW;
        end else `RXEQ_CHECK(wait_cycles < ack_timeout, $sformatf("no reg_ack for the access to %h", reg_addr))
      end
      HOLD: begin
        hold_cycles--;
        if (!reg_rst_n) begin
          reg_req <= 0;
          finished = 1;
          state = IDLE;
        end else begin
          `RXEQ_CHECK(reg_ack, "reg_ack fell while the request was held")
          if (hold_cycles == 0) begin
            reg_req <= 0;
            state = WAIT_LOW;
          end
        end
      end
      default: begin
        wait_cycles++;
        if (!reg_ack || !reg_rst_n) begin
          accesses++;
          finished = 1;
          state = IDLE;
        end else `RXEQ_CHECK(wait_cycles < ack_timeout, $sformatf("reg_ack stays high after the access to %h",
                                                                 reg_addr))
      end
    endcase
  end

  // one four-phase access; ok is low when a register reset ended it
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit ok, input bit immediate = 0);
    // the test and the profile controller share the port: one access at a time, up to the result's read
    while (busy) @(negedge reg_clk);
    busy = 1;
    while (start || state != IDLE) @(negedge reg_clk);
    start_write = write;
    start_address = address;
    start_data = data;
    start_immediate = immediate;
    finished = 0;
    start = 1;
    while (!finished) @(negedge reg_clk);
    read_data = result_data;
    ok = result_ok;
    busy = 0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit ok;
    access(0, address, '0, data, ok);
    `RXEQ_CHECK(ok, $sformatf("read of %h ended by a register reset", address))
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    access(1, address, data, unused, ok);
    `RXEQ_CHECK(ok, $sformatf("write of %h ended by a register reset", address))
  endtask

endmodule
