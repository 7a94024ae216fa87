module rxeq_capture
  import rxeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // decided symbols
  input  logic                 slc_valid,
  input  logic [SOFT_BITS-1:0] y_i,
  input  logic [SOFT_BITS-1:0] y_q,
  input  logic                 x_valid,
  input  logic [SOFT_BITS-1:0] x_i,
  input  logic [SOFT_BITS-1:0] x_q,
  input  logic                 trigger,

  // register side
  input  logic                 capture_rearm,
  input  logic                 capture_addr_write,
  input  logic [7:0]           capture_addr,
  output logic                 capture_frozen,
  output logic [7:0]           capture_wptr,
  output logic [63:0]          capture_data
);

  localparam int CAPTURE_LENGTH = 128;

  logic                 y_clk;
  logic                 data_clk;
  logic                 memory_clk;
  logic [SOFT_BITS-1:0] y_hold_i;
  logic [SOFT_BITS-1:0] y_hold_q;

  logic                 counting;
  logic [6:0]           written;
  logic                 read_pending;
  logic                 read_done;

  logic                 memory_write;
  logic                 memory_read;
  logic                 memory_enable;
  logic [7:0]           memory_address;
  logic [63:0]          memory_write_data;
  logic [63:0]          memory_read_data;

  logic                 counting_base;
  logic [6:0]           written_base;
  logic                 start;
  logic                 last_write;

  // y waits one cycle for its x
  rxeq_clock_gate u_y_gate (
    .clk(clk),
    .enable(slc_valid),
    .scan_en(scan_en),
    .gated_clk(y_clk)
  );

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_hold_i <= '0;
      y_hold_q <= '0;
    end else begin
      y_hold_i <= y_i;
      y_hold_q <= y_q;
    end
  end

  // memory access, a write goes first
  always_comb begin
    memory_write = x_valid && !capture_frozen;
    memory_read = read_pending && !memory_write;
    memory_enable = memory_write || memory_read;
    if (memory_write) begin
      memory_address = capture_wptr;
    end else begin
      memory_address = capture_addr;
    end
    memory_write_data = {y_hold_i, y_hold_q, x_i, x_q};
  end

  rxeq_clock_gate u_memory_gate (
    .clk(clk),
    .enable(memory_enable),
    .scan_en(scan_en),
    .gated_clk(memory_clk)
  );

  rxeq_sram_sp256x64 u_sram (
    .clk(memory_clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending <= capture_addr_write || (read_pending && !memory_read);
      read_done <= memory_read;
    end
  end

  // the macro output goes straight into this register, which is loaded
  // through its own gate to keep a hold multiplexer out of the 0.9 ns left
  // after the macro's clock-to-output
  rxeq_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= memory_read_data;
    end
  end

  // trigger and freeze
  // a re-arm clears the countdown first, so a trigger in the same cycle
  // starts a new one, and a write in the trigger cycle is the first counted
  always_comb begin
    counting_base = counting && !capture_rearm;
    if (capture_rearm) begin
      written_base = 7'd0;
    end else begin
      written_base = written;
    end
    start = trigger && !counting_base && (!capture_frozen || capture_rearm);
    last_write = memory_write && (counting_base || start) && (written_base == 7'(CAPTURE_LENGTH - 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_frozen <= 1'b0;
      counting <= 1'b0;
      written <= 7'd0;
    end else begin
      if (last_write) begin
        capture_frozen <= 1'b1;
      end else if (capture_rearm) begin
        capture_frozen <= 1'b0;
      end
      counting <= (counting_base || start) && !last_write;
      if (memory_write && (counting_base || start)) begin
        written <= written_base + 7'd1;
      end else begin
        written <= written_base;
      end
    end
  end

  // ring pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_wptr <= 8'd0;
    end else if (memory_write) begin
      capture_wptr <= capture_wptr + 8'd1;
    end
  end

endmodule
