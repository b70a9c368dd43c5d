module qse_prefix_adder #(
  parameter WIDTH = 24
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             cin,
  output wire [WIDTH-1:0] sum,
  output wire             cout
);

  function integer prefix_levels;
    input integer width;
    integer span;
    begin
      prefix_levels = 0;
      span = 1;
      while (span < width) begin
        span = span * 2;
        prefix_levels = prefix_levels + 1;
      end
    end
  endfunction

  localparam LEVELS = prefix_levels(WIDTH);

  wire [WIDTH-1:0] gen [0:LEVELS];
  wire [WIDTH-1:0] prop [0:LEVELS];
  wire [WIDTH-1:0] half_sum;
  wire [WIDTH:0]   carry;

  assign half_sum = a ^ b;
  assign gen[0] = a & b;
  assign prop[0] = half_sum;

  // sklansky tree over the operand bits, cin enters last
  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (position = 0; position < WIDTH; position = position + 1) begin : g_bit
        if ((position >> level) % 2 == 1) begin : g_merge
          assign gen[level+1][position] = gen[level][position] | (prop[level][position] & gen[level][((position >> level) << level) - 1]);
          assign prop[level+1][position] = prop[level][position] & prop[level][((position >> level) << level) - 1];
        end else begin : g_pass
          assign gen[level+1][position] = gen[level][position];
          assign prop[level+1][position] = prop[level][position];
        end
      end
    end
  endgenerate

  assign carry[0] = cin;
  assign carry[WIDTH:1] = gen[LEVELS] | (prop[LEVELS] & {WIDTH{cin}});
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign cout = carry[WIDTH];

endmodule
