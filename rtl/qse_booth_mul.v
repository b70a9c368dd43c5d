module qse_booth_mul #(
  parameter A_WIDTH = 32,
  parameter B_WIDTH = 17,
  parameter P_WIDTH = 48
) (
  input  wire                 clk,
  input  wire [A_WIDTH-1:0]   a,
  input  wire [B_WIDTH-1:0]   b,
  output reg  [P_WIDTH-1:0]   product
);

  // a is the multiplicand and b is recoded, so b should be the narrower operand

  function integer rows_after;
    input integer rows;
    input integer levels;
    integer step;
    begin
      rows_after = rows;
      for (step = 0; step < levels; step = step + 1)
        rows_after = (rows_after / 3) * 2 + rows_after % 3;
    end
  endfunction

  function integer levels_for;
    input integer rows;
    begin
      levels_for = 0;
      while (rows_after(rows, levels_for) > 2)
        levels_for = levels_for + 1;
    end
  endfunction

  localparam DIGITS = (B_WIDTH + 1) / 2;
  localparam ROWS = DIGITS + 1;
  localparam LEVELS = levels_for(ROWS);
  localparam LOW = P_WIDTH / 2;
  localparam HIGH = P_WIDTH - LOW;
  localparam ROW_BITS = P_WIDTH + A_WIDTH + 2 * DIGITS + 2;

  wire [2*DIGITS:0]  b_ext;
  wire [DIGITS-1:0]  neg;
  wire [A_WIDTH:0]   a_one;
  wire [A_WIDTH:0]   a_two;
  wire [P_WIDTH-1:0] parts [0:ROWS-1];

  assign b_ext = {{(2*DIGITS-B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  assign a_one = {a[A_WIDTH-1], a};
  assign a_two = {a, 1'b0};

  // booth digits and partial products
  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
      wire [2:0]       code;
      wire             one;
      wire             two;
      wire [A_WIDTH:0] part;
      wire             sign;
      wire [ROW_BITS-1:0] row;

      assign code = b_ext[2*digit+2:2*digit];
      assign neg[digit] = code[2] & ~(code[1] & code[0]);
      assign one = code[1] ^ code[0];
      assign two = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
      assign part = (({(A_WIDTH+1){one}} & a_one) | ({(A_WIDTH+1){two}} & a_two)) ^ {(A_WIDTH+1){neg[digit]}};
      assign sign = part[A_WIDTH];

      // sign extension by the constant-one method, the previous digit's negate bit below the row
      if (digit == 0) begin : g_first
        assign row = {{(ROW_BITS-A_WIDTH-3){1'b0}}, ~sign, sign, sign, part[A_WIDTH-1:0]};
      end else begin : g_next
        assign row = {{(ROW_BITS-A_WIDTH-4){1'b0}}, 1'b1, ~sign, part[A_WIDTH-1:0], 1'b0, neg[digit-1]} << (2 * digit - 2);
      end
      assign parts[digit] = row[P_WIDTH-1:0];
    end
  endgenerate

  assign parts[DIGITS] = {{(P_WIDTH-1){1'b0}}, neg[DIGITS-1]} << (2 * DIGITS - 2);

  // carry-save tree of full-width 3:2 rows
  genvar level;
  genvar group;
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
      wire [P_WIDTH-1:0] rows [0:ROWS-1];
      if (level == 0) begin : g_parts
        for (group = 0; group < ROWS; group = group + 1) begin : g_row
          assign rows[group] = parts[group];
        end
      end else begin : g_reduce
        for (group = 0; group < ROWS; group = group + 1) begin : g_row
          if (group < rows_after(ROWS, level - 1) / 3) begin : g_csa
            wire [P_WIDTH-1:0] x;
            wire [P_WIDTH-1:0] y;
            wire [P_WIDTH-1:0] z;
            assign x = g_level[level-1].rows[3*group];
            assign y = g_level[level-1].rows[3*group+1];
            assign z = g_level[level-1].rows[3*group+2];
            assign rows[2*group] = x ^ y ^ z;
            assign rows[2*group+1] = {((x[P_WIDTH-2:0] & y[P_WIDTH-2:0]) | (x[P_WIDTH-2:0] & z[P_WIDTH-2:0]) | (y[P_WIDTH-2:0] & z[P_WIDTH-2:0])), 1'b0};
          end else if (group < rows_after(ROWS, level - 1) / 3 + rows_after(ROWS, level - 1) % 3) begin : g_keep
            assign rows[group + rows_after(ROWS, level - 1) / 3] = g_level[level-1].rows[group + 2 * (rows_after(ROWS, level - 1) / 3)];
          end
        end
        for (group = rows_after(ROWS, level); group < ROWS; group = group + 1) begin : g_unused
          assign rows[group] = {P_WIDTH{1'b0}};
        end
      end
    end
  endgenerate

  // stage 1 register
  reg [P_WIDTH-1:0] sum_q;
  reg [P_WIDTH-1:0] carry_q;

  always @(posedge clk) begin
    sum_q <= g_level[LEVELS].rows[0];
    carry_q <= g_level[LEVELS].rows[1];
  end

  // stage 2: split prefix adder
  wire [LOW-1:0]  low_sum;
  wire            low_carry;
  wire [HIGH-1:0] high_sum;

  qse_prefix_adder #(.WIDTH(LOW)) u_low (
    .a    (sum_q[LOW-1:0]),
    .b    (carry_q[LOW-1:0]),
    .cin  (1'b0),
    .sum  (low_sum),
    .cout (low_carry)
  );

  qse_prefix_adder #(.WIDTH(HIGH)) u_high (
    .a    (sum_q[P_WIDTH-1:LOW]),
    .b    (carry_q[P_WIDTH-1:LOW]),
    .cin  (low_carry),
    .sum  (high_sum),
    .cout ()
  );

  always @(posedge clk) begin
    product <= {high_sum, low_sum};
  end

endmodule
