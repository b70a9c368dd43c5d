module qse_exposure_update (
  input  wire        clk,
  input  wire        reset,
  input  wire        upd_valid,
  input  wire        upd_theo,
  input  wire [7:0]  upd_index,
  input  wire [52:0] upd_data,
  output wire        theo_req,
  output wire        theo_we,
  output wire [7:0]  theo_addr,
  output wire [52:0] theo_wdata,
  input  wire [36:0] theo_rdata,
  output wire        pos_ren,
  output wire [6:0]  pos_raddr,
  input  wire [63:0] pos_rdata,
  output wire        pos_wen,
  output wire [7:0]  pos_windex,
  output wire [31:0] pos_wdata,
  output reg         exp_valid,
  output reg  [4:0]  exp_class,
  output wire [47:0] exp_delta,
  output wire [47:0] exp_vega
);

  // lane input register
  reg        in_valid;
  reg        in_theo;
  reg [7:0]  in_index;
  reg [52:0] in_data;

  always @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= upd_valid;
    in_theo <= upd_theo;
    in_index <= upd_index;
    in_data <= upd_data;
  end

  // theo ram and position reads
  reg        acc_valid;
  reg        acc_theo;
  reg [7:0]  acc_index;
  reg [52:0] acc_data;

  always @(posedge clk) begin
    if (reset)
      acc_valid <= 1'b0;
    else
      acc_valid <= in_valid;
    acc_theo <= in_theo;
    acc_index <= in_index;
    acc_data <= in_data;
  end

  // a theo update writes its new row one cycle after its read
  wire acc_write = acc_valid & acc_theo;

  assign theo_req = in_valid | acc_write;
  assign theo_we = acc_write;
  assign theo_addr = acc_write ? acc_index : in_index;
  assign theo_wdata = {acc_data[47:32], acc_data[31:16], acc_data[15:0], acc_data[52:48]};
  assign pos_ren = in_valid;
  assign pos_raddr = in_index[7:1];

  // read data stage
  reg        rd_valid;
  reg        rd_theo;
  reg [7:0]  rd_index;
  reg [4:0]  rd_class;
  reg [15:0] rd_delta;
  reg [15:0] rd_vega;

  always @(posedge clk) begin
    if (reset)
      rd_valid <= 1'b0;
    else
      rd_valid <= acc_valid;
    rd_theo <= acc_theo;
    rd_index <= acc_index;
    rd_class <= acc_data[52:48];
    rd_delta <= acc_data[31:16];
    rd_vega <= acc_data[15:0];
  end

  wire [15:0] row_delta = theo_rdata[36:21];
  wire [15:0] row_vega = theo_rdata[20:5];
  wire [4:0]  row_class = theo_rdata[4:0];
  wire [31:0] pos_read = rd_index[0] ? pos_rdata[63:32] : pos_rdata[31:0];

  // position add stage
  reg        add_valid;
  reg        add_fill;
  reg [7:0]  add_index;
  reg [31:0] add_pos;
  reg [15:0] add_qty;
  reg [4:0]  add_class;
  wire [32:0] add_sum;
  wire [31:0] add_new;

  assign add_sum = {add_pos[31], add_pos} + {{17{add_qty[15]}}, add_qty};
  assign add_new = (add_sum[32] == add_sum[31]) ? add_sum[31:0] : {add_sum[32], {31{~add_sum[32]}}};

  // positions not yet in the register file
  reg        hist1_valid;
  reg [7:0]  hist1_index;
  reg [31:0] hist1_pos;
  reg        hist2_valid;
  reg [7:0]  hist2_index;
  reg [31:0] hist2_pos;

  always @(posedge clk) begin
    if (reset) begin
      hist1_valid <= 1'b0;
      hist2_valid <= 1'b0;
    end else begin
      hist1_valid <= add_valid & add_fill;
      hist2_valid <= hist1_valid;
    end
    hist1_index <= add_index;
    hist1_pos <= add_new;
    hist2_index <= hist1_index;
    hist2_pos <= hist1_pos;
  end

  // newest position of the strike, forwarded from fills still in flight
  wire        hit_add = add_valid & add_fill & (add_index == rd_index);
  wire        hit_hist1 = hist1_valid & (hist1_index == rd_index);
  wire        hit_hist2 = hist2_valid & (hist2_index == rd_index);
  wire [31:0] position = hit_add ? add_new : hit_hist1 ? hist1_pos : hit_hist2 ? hist2_pos : pos_read;

  assign pos_wen = add_valid & add_fill;
  assign pos_windex = add_index;
  assign pos_wdata = add_new;

  // multiplier operands
  // A fill multiplies its quantity (in the vega field) by the stored greeks, a theo update multiplies the
  // position by the change of each greek.
  wire [31:0] mul_a = rd_theo ? position : {{16{rd_vega[15]}}, rd_vega};
  wire [16:0] mul_delta = rd_theo ? ({rd_delta[15], rd_delta} - {row_delta[15], row_delta}) : {row_delta[15], row_delta};
  wire [16:0] mul_vega = rd_theo ? ({rd_vega[15], rd_vega} - {row_vega[15], row_vega}) : {row_vega[15], row_vega};

  reg [31:0] op_a;
  reg [16:0] op_delta;
  reg [16:0] op_vega;

  always @(posedge clk) begin
    if (reset)
      add_valid <= 1'b0;
    else
      add_valid <= rd_valid;
    add_fill <= ~rd_theo;
    add_index <= rd_index;
    add_pos <= position;
    add_qty <= rd_vega;
    add_class <= rd_theo ? rd_class : row_class;
    op_a <= mul_a;
    op_delta <= mul_delta;
    op_vega <= mul_vega;
  end

  // two-stage multipliers, their product registers are the exposure outputs
  qse_booth_mul #(
    .A_WIDTH (32),
    .B_WIDTH (17),
    .P_WIDTH (48)
  ) u_mul_delta (
    .clk     (clk),
    .a       (op_a),
    .b       (op_delta),
    .product (exp_delta)
  );

  qse_booth_mul #(
    .A_WIDTH (32),
    .B_WIDTH (17),
    .P_WIDTH (48)
  ) u_mul_vega (
    .clk     (clk),
    .a       (op_a),
    .b       (op_vega),
    .product (exp_vega)
  );

  reg       mul_valid;
  reg [4:0] mul_class;

  always @(posedge clk) begin
    if (reset) begin
      mul_valid <= 1'b0;
      exp_valid <= 1'b0;
    end else begin
      mul_valid <= add_valid;
      exp_valid <= mul_valid;
    end
    mul_class <= add_class;
    exp_class <= mul_class;
  end

endmodule
