module rxeq_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // Kogge-Stone carry tree; every level is kept as a net so that mapping
  // cannot fold it back into a ripple chain
  logic [WIDTH-1:0] half_sum;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] carry_generate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] carry_propagate;

  always_comb begin
    half_sum = a ^ b;
    carry_generate[0] = a & b;
    carry_propagate[0] = half_sum;
    carry_generate[0][0] = carry_generate[0][0] | (half_sum[0] & carry_in);
    for (int level = 1; level <= LEVELS; level++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (position >= (1 << (level - 1))) begin
          carry_generate[level][position] = carry_generate[level - 1][position]
            | (carry_propagate[level - 1][position] & carry_generate[level - 1][position - (1 << (level - 1))]);
          carry_propagate[level][position] = carry_propagate[level - 1][position]
            & carry_propagate[level - 1][position - (1 << (level - 1))];
        end
        else begin
          carry_generate[level][position] = carry_generate[level - 1][position];
          carry_propagate[level][position] = carry_propagate[level - 1][position];
        end
      end
    end
  end

  if (WIDTH > 1) begin : g_wide
    assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};
  end
  else begin : g_narrow
    assign sum = half_sum ^ carry_in;
  end

  assign carry_out = carry_generate[LEVELS][WIDTH-1];

endmodule
