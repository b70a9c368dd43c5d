module qse_steering #(
  parameter LANES = 8
) (
  input  wire             clk,
  input  wire             reset,

  input  wire             head_valid,
  input  wire             head_theo,
  input  wire             head_refused,
  input  wire [2:0]       head_lane,
  input  wire [7:0]       head_index,
  input  wire [52:0]      head_payload,
  output wire             head_take,
  output wire [8:0]       spine_history,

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

  wire [LANES-1:0] lane_select;

  genvar select_bit;
  generate
    for (select_bit = 0; select_bit < LANES; select_bit = select_bit + 1) begin : g_select
      assign lane_select[select_bit] = (head_lane == select_bit);
    end
  endgenerate

  // theo ram slot rules
  reg [8:1]       entered;
  reg [LANES-1:0] lane_busy;
  reg             spine_valid;

  wire hold;
  wire issue;

  // entered[k] is set when the spine register held a transaction k cycles ago
  assign hold = entered[8] | (head_theo & entered[7]) | (|(lane_busy & lane_select));
  assign issue = head_valid & ~head_refused & ~hold;
  assign head_take = head_valid & (head_refused | ~hold);
  assign spine_history = {entered, spine_valid};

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
      lane_busy <= (issue & head_theo) ? lane_select : {LANES{1'b0}};
    end
  end

  // spine data, loaded in every cycle
  always @(posedge clk) begin
    upd_theo <= head_theo;
    upd_index <= head_index;
    upd_data <= head_payload;
  end

  // refused transactions
  always @(posedge clk) begin
    if (reset | refused_clear) begin
      refused_count <= 16'd0;
    end else if (head_valid & head_refused & (refused_count != 16'hffff)) begin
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
