module qse_class_adder #(
  parameter WIDTH = 48
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  output wire [WIDTH-1:0] sum,
  output wire             carry_msb
);

  // kogge-stone tree, no carry in
  localparam LEVELS = (WIDTH <= 2) ? 1 : (WIDTH <= 4) ? 2 : (WIDTH <= 8) ? 3 : (WIDTH <= 16) ? 4 : (WIDTH <= 32) ? 5 : (WIDTH <= 64) ? 6 : 7;

  wire [WIDTH-1:0] generate_bits [0:LEVELS];
  wire [WIDTH-1:0] propagate_bits [0:LEVELS];
  wire [WIDTH-1:0] half_sum;
  wire [WIDTH-1:0] carry;

  assign half_sum = a ^ b;
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = half_sum;

  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (position = 0; position < WIDTH; position = position + 1) begin : g_bit
        if (position >= (1 << level)) begin : g_merge
          assign generate_bits[level+1][position] = generate_bits[level][position] | (propagate_bits[level][position] & generate_bits[level][position - (1 << level)]);
          assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][position - (1 << level)];
        end else begin : g_pass
          assign generate_bits[level+1][position] = generate_bits[level][position];
          assign propagate_bits[level+1][position] = propagate_bits[level][position];
        end
      end
    end
  endgenerate

  assign carry = {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = half_sum ^ carry;
  assign carry_msb = carry[WIDTH-1];

endmodule
