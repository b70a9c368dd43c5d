module qse_strike_divider #(
  parameter LANES = 8
) (
  input  wire [10:0] strike,
  output wire [2:0]  lane,
  output wire [7:0]  index
);

  generate
    if (LANES == 6) begin : g_six
      // strike div 6 = (strike >> 1) div 3, exact below 1536 with 683 / 2048
      wire [9:0]  half;
      wire [20:0] product;
      wire [3:0]  digit_sum;
      wire [2:0]  folded;
      wire [1:0]  half_mod3;

      assign half = strike[10:1];
      assign product = half * 11'd683;
      assign index = product[18:11];

      // base-4 digit sum, 4 = 1 mod 3
      assign digit_sum = {2'd0, half[1:0]} + {2'd0, half[3:2]} + {2'd0, half[5:4]} + {2'd0, half[7:6]} + {2'd0, half[9:8]};
      assign folded = {1'b0, digit_sum[3:2]} + {1'b0, digit_sum[1:0]};
      assign half_mod3 = (folded >= 3'd6) ? 2'd0 : (folded >= 3'd3) ? folded[1:0] - 2'd3 : folded[1:0];
      assign lane = {half_mod3, strike[0]};
    end else if (LANES == 7) begin : g_seven
      // exact below 1792 with 2341 / 16384
      wire [10:0] value;
      wire [22:0] product;
      wire [4:0]  digit_sum;
      wire [3:0]  folded;

      assign value = strike;
      assign product = value * 12'd2341;
      assign index = product[21:14];

      // octal digit sum, 8 = 1 mod 7
      assign digit_sum = {2'd0, value[2:0]} + {2'd0, value[5:3]} + {2'd0, value[8:6]} + {3'd0, value[10:9]};
      assign folded = {2'd0, digit_sum[4:3]} + {1'b0, digit_sum[2:0]};
      assign lane = (folded >= 4'd7) ? folded[2:0] - 3'd7 : folded[2:0];
    end else begin : g_eight
      assign index = strike[10:3];
      assign lane = strike[2:0];
    end
  endgenerate

endmodule
