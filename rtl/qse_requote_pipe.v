module qse_requote_pipe (
  input  wire         clk,
  input  wire         reset,
  input  wire         issue_valid,
  input  wire         issue_first,
  input  wire [7:0]   issue_index,
  input  wire [4:0]   issue_class,
  input  wire         issue_mon_first,
  input  wire         issue_mon_last,
  output wire [4:0]   expo_class,
  input  wire [11:0]  expo_x,
  input  wire [14:0]  expo_a,
  input  wire [15:0]  theo_value,
  input  wire [255:0] curve_rdata,
  input  wire [27:0]  fee_rdata,
  output wire         quote_ren,
  output wire [6:0]   quote_raddr,
  input  wire [63:0]  quote_rdata,
  output wire         quote_wen,
  output wire [7:0]   quote_windex,
  output wire [31:0]  quote_wdata,
  output wire         fifo_fill,
  output wire         fifo_commit,
  output wire         prio_fill,
  output wire         prio_commit,
  output wire [44:0]  entry,
  output wire         pass_unmoved,
  output wire         first_unmoved,
  output reg          mon_first,
  output reg  [4:0]   mon_class,
  output reg          mon_last
);

  // strike control through the stages
  reg [7:1] valid;
  reg [7:0] first_flag;
  reg [7:0] mon_first_flag;
  reg [7:0] mon_last_flag;
  reg [7:0] index [1:8];
  reg [4:0] class_id [1:8];
  reg       valid_compare;

  always @(posedge clk) begin
    if (reset) begin
      valid <= 7'd0;
      valid_compare <= 1'b0;
    end else begin
      valid <= {valid[6:1], issue_valid};
      valid_compare <= valid[7];
    end
    first_flag <= {first_flag[6:0], issue_first};
    mon_first_flag <= {mon_first_flag[6:0], issue_mon_first};
    mon_last_flag <= {mon_last_flag[6:0], issue_mon_last};
  end

  always @(posedge clk) begin
    index[1] <= issue_index;
    class_id[1] <= issue_class;
    index[2] <= index[1];
    class_id[2] <= class_id[1];
    index[3] <= index[2];
    class_id[3] <= class_id[2];
    index[4] <= index[3];
    class_id[4] <= class_id[3];
    index[5] <= index[4];
    class_id[5] <= class_id[4];
    index[6] <= index[5];
    class_id[6] <= class_id[5];
    index[7] <= index[6];
    class_id[7] <= class_id[6];
    index[8] <= index[7];
    class_id[8] <= class_id[7];
  end

  // ram access stage: class exposure read
  reg [11:0] x2;
  reg [14:0] a2;

  assign expo_class = class_id[1];

  always @(posedge clk) begin
    x2 <= expo_x;
    a2 <= expo_a;
  end

  // read stage: segment select
  wire [12:0] offset_all [0:7];
  wire [19:0] shape [0:7];
  wire [7:0]  at_or_above;

  genvar segment;
  generate
    for (segment = 0; segment < 8; segment = segment + 1) begin : g_segment
      assign offset_all[segment] = {x2[11], x2} - {curve_rdata[32*segment+31], curve_rdata[32*segment+20 +: 12]};
      assign at_or_above[segment] = ~offset_all[segment][12];
      assign shape[segment] = curve_rdata[32*segment +: 20];
    end
  endgenerate

  reg [2:0] chosen;
  integer   upper;

  // highest segment whose breakpoint is at or below x
  always @(*) begin
    chosen = 3'd0;
    for (upper = 1; upper < 8; upper = upper + 1) begin
      if (at_or_above[upper])
        chosen = upper[2:0];
    end
  end

  wire [19:0] chosen_segment = shape[chosen];

  reg [12:0] offset3;
  reg [9:0]  slope3;
  reg [9:0]  base3;
  reg [15:0] theo3;
  reg [15:0] a3;
  reg [6:0]  w1_3;
  reg [5:0]  fee3;
  reg [5:0]  w0_3;
  reg [5:0]  band3;
  reg [1:0]  tick_lo3;
  reg [1:0]  tick_hi3;

  always @(posedge clk) begin
    offset3 <= offset_all[chosen];
    slope3 <= chosen_segment[9:0];
    base3 <= chosen_segment[19:10];
    theo3 <= theo_value;
    a3 <= {1'b0, a2};
    w1_3 <= {1'b0, fee_rdata[15:10]};
    fee3 <= fee_rdata[27:22];
    w0_3 <= fee_rdata[21:16];
    band3 <= fee_rdata[9:4];
    tick_lo3 <= fee_rdata[3:2];
    tick_hi3 <= fee_rdata[1:0];
  end

  // slope and width multipliers
  wire [22:0] slope_product;
  wire [20:0] width_product;

  qse_booth_mul #(
    .A_WIDTH (13),
    .B_WIDTH (10),
    .P_WIDTH (23)
  ) u_mul_slope (
    .clk     (clk),
    .a       (offset3),
    .b       (slope3),
    .product (slope_product)
  );

  qse_booth_mul #(
    .A_WIDTH (16),
    .B_WIDTH (7),
    .P_WIDTH (21)
  ) u_mul_width (
    .clk     (clk),
    .a       (a3),
    .b       (w1_3),
    .product (width_product)
  );

  reg [9:0]  base4;
  reg [9:0]  base5;
  reg [15:0] theo4;
  reg [15:0] theo5;
  reg [11:0] fixed4;
  reg [11:0] fixed5;
  reg [9:0]  round4;
  reg [9:0]  round5;

  always @(posedge clk) begin
    base4 <= base3;
    base5 <= base4;
    theo4 <= theo3;
    theo5 <= theo4;
    fixed4 <= {6'd0, w0_3} + {6'd0, fee3};
    fixed5 <= fixed4;
    round4 <= {band3, tick_lo3, tick_hi3};
    round5 <= round4;
  end

  // skew and half width plus fee
  wire [17:0] skew_sum = {{4{base5[9]}}, base5, 4'd0} + {slope_product[22], slope_product[22:6]};
  wire [15:0] skew = (skew_sum[17:15] == 3'b000) || (skew_sum[17:15] == 3'b111) ? skew_sum[15:0] : {skew_sum[17], {15{~skew_sum[17]}}};
  wire [11:0] spread = fixed5 + {1'b0, width_product[20:10]};

  reg [15:0] skew6;
  reg [11:0] spread6;
  reg [15:0] theo6;
  reg [9:0]  round6;

  always @(posedge clk) begin
    skew6 <= skew;
    spread6 <= spread;
    theo6 <= theo5;
    round6 <= round5;
  end

  // raw bid and ask
  wire [19:0] center = {4'd0, theo6} - {{4{skew6[15]}}, skew6};
  wire [19:0] bid_raw = center - {8'd0, spread6};
  wire [19:0] ask_raw = center + {8'd0, spread6};

  assign quote_ren = valid[6];
  assign quote_raddr = index[6][7:1];

  reg [19:0] bid7;
  reg [19:0] ask7;
  reg [9:0]  round7;

  always @(posedge clk) begin
    bid7 <= bid_raw;
    ask7 <= ask_raw;
    round7 <= round6;
  end

  // tick rounding, bid down and ask up, both tick sizes at once
  wire [5:0]  band = round7[9:4];
  wire [1:0]  tick_lo = round7[3:2];
  wire [1:0]  tick_hi = round7[1:0];
  wire [19:0] band_level = {4'd0, band, 10'd0};
  wire        bid_high = ~bid7[19] & (bid7 >= band_level);
  wire        ask_high = ~ask7[19] & (ask7 >= band_level);
  wire [19:0] mask_lo = {20{1'b1}} << tick_lo;
  wire [19:0] mask_hi = {20{1'b1}} << tick_hi;
  wire [19:0] bid_lo = bid7 & mask_lo;
  wire [19:0] bid_hi = bid7 & mask_hi;
  wire [19:0] ask_lo = (ask7 + ~mask_lo) & mask_lo;
  wire [19:0] ask_hi = (ask7 + ~mask_hi) & mask_hi;
  wire [19:0] bid_rounded = bid_high ? bid_hi : bid_lo;
  wire [19:0] ask_rounded = ask_high ? ask_hi : ask_lo;
  wire [15:0] bid_clamped = bid_rounded[19] ? 16'd0 : (|bid_rounded[18:16]) ? 16'hffff : bid_rounded[15:0];
  wire [15:0] ask_clamped = ask_rounded[19] ? 16'd0 : (|ask_rounded[18:16]) ? 16'hffff : ask_rounded[15:0];

  reg [31:0] quote8;

  always @(posedge clk) begin
    quote8 <= {bid_clamped, ask_clamped};
  end

  // compare stage: newest last quote from the register file or the two decisions it has not seen yet
  reg        recent1_valid;
  reg [7:0]  recent1_index;
  reg [31:0] recent1_quote;
  reg        recent2_valid;
  reg [7:0]  recent2_index;
  reg [31:0] recent2_quote;

  wire [31:0] stored = index[8][0] ? quote_rdata[63:32] : quote_rdata[31:0];
  wire        hit1 = recent1_valid & (recent1_index == index[8]);
  wire        hit2 = recent2_valid & (recent2_index == index[8]);
  wire [31:0] last_quote = hit1 ? recent1_quote : hit2 ? recent2_quote : stored;
  wire        moved = (quote8 != last_quote);
  wire        pass_strike = valid_compare & ~first_flag[7];
  wire        first_strike = valid_compare & first_flag[7];

  // the scheduler reserved a priority slot for every first strike, so a moved first quote is always kept
  assign fifo_fill = pass_strike;
  assign fifo_commit = pass_strike & moved;
  assign prio_fill = first_strike;
  assign prio_commit = first_strike & moved;
  assign pass_unmoved = pass_strike & ~moved;
  assign first_unmoved = first_strike & ~moved;
  assign entry = {index[8], class_id[8], quote8};

  wire written = fifo_commit | prio_commit;

  assign quote_wen = written;
  assign quote_windex = index[8];
  assign quote_wdata = quote8;

  always @(posedge clk) begin
    if (reset) begin
      recent1_valid <= 1'b0;
      recent2_valid <= 1'b0;
    end else begin
      recent1_valid <= written;
      recent2_valid <= recent1_valid;
    end
    recent1_index <= index[8];
    recent1_quote <= quote8;
    recent2_index <= recent1_index;
    recent2_quote <= recent1_quote;
  end

  // monitor outputs, one cycle after the compare stage
  wire compare_first = valid_compare & mon_first_flag[7];

  always @(posedge clk) begin
    if (reset) begin
      mon_first <= 1'b0;
      mon_class <= 5'd0;
      mon_last <= 1'b0;
    end else begin
      mon_first <= compare_first;
      mon_class <= compare_first ? class_id[8] : 5'd0;
      mon_last <= valid_compare & mon_last_flag[7];
    end
  end

endmodule
