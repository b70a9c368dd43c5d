module qse_steering #(
  parameter LANES = 8
) (
  input  wire             clk,
  input  wire             reset,

  input  wire             head_valid,
  input  wire [1:0]       head_op,
  input  wire [11:0]      head_strike,
  input  wire [52:0]      head_payload,
  output wire             head_take,

  output reg  [LANES-1:0] upd_valid,
  output reg              upd_theo,
  output reg  [7:0]       upd_index,
  output reg  [52:0]      upd_data,

  input  wire [LANES-1:0] lane_rdy,
  output reg              lane_rst_n,
  output reg              lanes_awake,
  output reg              lanes_ready,

  input  wire             refused_clear,
  output reg  [15:0]      refused_count
);

  localparam [31:0] STRIKE_LIMIT = 256 * LANES;
  localparam [11:0] STRIKES = STRIKE_LIMIT[11:0];

  // strike to lane and local index
  wire [2:0] lane;
  wire [7:0] index;

  qse_strike_divider #(
    .LANES (LANES)
  ) u_divider (
    .strike (head_strike[10:0]),
    .lane   (lane),
    .index  (index)
  );

  wire             theo;
  wire             refused;
  wire [LANES-1:0] lane_select;

  assign theo = (head_op == 2'd0);
  assign refused = head_op[1] | (head_strike >= STRIKES);

  genvar select_bit;
  generate
    for (select_bit = 0; select_bit < LANES; select_bit = select_bit + 1) begin : g_select
      assign lane_select[select_bit] = (lane == select_bit);
    end
  endgenerate

  // theo ram slot rules
  reg [8:1]       entered;
  reg [LANES-1:0] lane_busy;
  reg             spine_valid;

  wire hold;
  wire issue;

  // entered[k] is set when the spine register held a transaction k cycles ago
  assign hold = entered[8] | (theo & entered[7]) | (|(lane_busy & lane_select));
  assign issue = head_valid & ~refused & ~hold;
  assign head_take = head_valid & (refused | ~hold);

  always @(posedge clk) begin
    if (reset) begin
      spine_valid <= 1'b0;
      entered <= 8'd0;
      upd_valid <= {LANES{1'b0}};
      lane_busy <= {LANES{1'b0}};
    end else begin
      spine_valid <= issue;
      entered <= {entered[7:1], spine_valid};
      upd_valid <= issue ? lane_select : {LANES{1'b0}};
      lane_busy <= (issue & theo) ? lane_select : {LANES{1'b0}};
    end
  end

  // spine data, loaded in every cycle
  always @(posedge clk) begin
    upd_theo <= theo;
    upd_index <= index;
    upd_data <= head_payload;
  end

  // refused transactions
  always @(posedge clk) begin
    if (reset | refused_clear) begin
      refused_count <= 16'd0;
    end else if (head_valid & refused & (refused_count != 16'hffff)) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // lane reset and walker status
  reg lane_rst_n_delayed;

  always @(posedge clk) begin
    lane_rst_n <= ~reset;
    lane_rst_n_delayed <= lane_rst_n;
    lanes_awake <= lane_rst_n_delayed & lane_rst_n;
  end

  always @(posedge clk) begin
    if (reset) begin
      lanes_ready <= 1'b0;
    end else begin
      lanes_ready <= &lane_rdy;
    end
  end

endmodule
