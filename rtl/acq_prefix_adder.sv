// Kogge-Stone adder for the correlator and the accumulator

module acq_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 16) ? 5 : (WIDTH > 8) ? 4 : (WIDTH > 4) ? 3 : (WIDTH > 2) ? 2 : 1;

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  assign generate_bits[0] = (a & b) | {{(WIDTH-1){1'b0}}, (a[0] ^ b[0]) & carry_in};
  assign propagate_bits[0] = a ^ b;

  // Prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index] | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-SPAN]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule
