// ============================================================================
// fes_top_adder.sv : parallel-prefix adder for one-cycle accumulation
// ============================================================================

module fes_top_adder #(
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Kogge-Stone prefix over WIDTH + 1 positions, position 0 being the carry
  // in, so every carry is ready after LEVELS stages of AND-OR.
  logic [WIDTH:0] generate_bits [LEVELS+1];
  logic [WIDTH:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum          = a ^ b;
  assign generate_bits[0]  = {a & b, carry_in};
  assign propagate_bits[0] = {half_sum, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index <= WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign generate_bits[level+1][bit_index]  = generate_bits[level][bit_index] |
                                                    (propagate_bits[level][bit_index] & generate_bits[level][bit_index-SPAN]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] &
                                                    propagate_bits[level][bit_index-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][bit_index]  = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  assign sum = half_sum ^ generate_bits[LEVELS][WIDTH-1:0];

endmodule
