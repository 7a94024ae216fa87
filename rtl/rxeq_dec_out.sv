module rxeq_dec_out
  import rxeq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // sliced symbols
  input  logic                 slc_valid,
  input  logic                 slc_sof,
  input  logic [SYM_BITS-1:0]  s_i,
  input  logic [SYM_BITS-1:0]  s_q,
  input  logic [SOFT_BITS-1:0] f_i,
  input  logic [SOFT_BITS-1:0] f_q,

  // admission
  input  logic                 symbol_admit,
  output logic                 symbol_credit,

  // decision port
  output logic                 dec_valid,
  input  logic                 dec_ready,
  output logic                 dec_sof,
  output logic [SYM_BITS-1:0]  dec_sym_i,
  output logic [SYM_BITS-1:0]  dec_sym_q,
  output logic [SOFT_BITS-1:0] dec_soft_i,
  output logic [SOFT_BITS-1:0] dec_soft_q
);

  // the output register is the head entry, so the array holds seven and
  // the fifo eight in all
  localparam int DEPTH = 8;
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int ENTRY_BITS = 1 + 2 * SYM_BITS + 2 * SOFT_BITS;

  typedef logic [ENTRY_BITS-1:0] entry_t;

  entry_t       store [STORE_DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   store_count;
  logic [3:0]   reserved;

  entry_t       incoming;
  entry_t       head;
  logic         pop;
  logic         load_head;
  logic         bypass;
  logic         store_write;
  logic         store_read;
  logic [3:0]   reserved_next;
  logic [2:0]   write_pointer_next;
  logic [2:0]   read_pointer_next;

  // entry handling
  always_comb begin
    incoming = {slc_sof, s_i, s_q, f_i, f_q};
    pop = dec_valid && dec_ready;
    load_head = !dec_valid || pop;
    bypass = load_head && (store_count == 3'd0) && slc_valid;
    store_read = load_head && (store_count != 3'd0);
    store_write = slc_valid && !bypass;
  end

  // pointers wrap at seven
  always_comb begin
    if (write_pointer == 3'(STORE_DEPTH - 1)) begin
      write_pointer_next = 3'd0;
    end else begin
      write_pointer_next = write_pointer + 3'd1;
    end
    if (read_pointer == 3'(STORE_DEPTH - 1)) begin
      read_pointer_next = 3'd0;
    end else begin
      read_pointer_next = read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      store_count <= 3'd0;
    end else begin
      if (store_write) begin
        write_pointer <= write_pointer_next;
      end
      if (store_read) begin
        read_pointer <= read_pointer_next;
      end
      if (store_write && !store_read) begin
        store_count <= store_count + 3'd1;
      end else if (store_read && !store_write) begin
        store_count <= store_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STORE_DEPTH; index++) begin
        store[index] <= '0;
      end
    end else if (store_write) begin
      store[write_pointer] <= incoming;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      head <= '0;
    end else if (load_head) begin
      if (store_read) begin
        dec_valid <= 1'b1;
        head <= store[read_pointer];
      end else if (bypass) begin
        dec_valid <= 1'b1;
        head <= incoming;
      end else begin
        dec_valid <= 1'b0;
      end
    end
  end

  assign {dec_sof, dec_sym_i, dec_sym_q, dec_soft_i, dec_soft_q} = head;

  // credits
  // an admitted symbol holds its place from the admit to the pop, so one
  // count covers the entries and the symbols still in the pipeline
  always_comb begin
    reserved_next = reserved;
    if (symbol_admit && !pop) begin
      reserved_next = reserved + 4'd1;
    end else if (pop && !symbol_admit) begin
      reserved_next = reserved - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      symbol_credit <= 1'b0;
    end else begin
      reserved <= reserved_next;
      symbol_credit <= (reserved_next != 4'(DEPTH));
    end
  end

endmodule
