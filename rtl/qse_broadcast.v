module qse_broadcast (
  input  wire        clk,
  input  wire        reset,

  input  wire        update_valid,
  input  wire [4:0]  update_class,
  input  wire [31:4] update_delta,
  input  wire [31:0] update_vega,

  output reg         cls_valid,
  output reg  [4:0]  cls_class,
  output reg  [11:0] cls_delta,
  output reg  [15:0] cls_vega
);

  // broadcast register, class value bits 47:20 of delta and 47:16 of vega
  reg        broadcast_valid;
  reg [4:0]  broadcast_class;
  reg [31:4] broadcast_delta;
  reg [31:0] broadcast_vega;

  always @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= update_valid;
    end
  end

  always @(posedge clk) begin
    broadcast_class <= update_class;
    broadcast_delta <= update_delta;
    broadcast_vega <= update_vega;
  end

  // clamp to 16 bits; the lanes take delta at 12 bits (Ds >>> 4)
  wire        delta_in_range;
  wire        vega_in_range;
  wire [11:0] delta_clamped;
  wire [15:0] vega_clamped;

  assign delta_in_range = (broadcast_delta[31:15] == {17{1'b0}}) | (broadcast_delta[31:15] == {17{1'b1}});
  assign vega_in_range = (broadcast_vega[31:15] == {17{1'b0}}) | (broadcast_vega[31:15] == {17{1'b1}});
  assign delta_clamped = delta_in_range ? broadcast_delta[15:4] : {broadcast_delta[31], {11{~broadcast_delta[31]}}};
  assign vega_clamped = vega_in_range ? broadcast_vega[15:0] : {broadcast_vega[31], {15{~broadcast_vega[31]}}};

  // fan-out register at the lane pins
  always @(posedge clk) begin
    if (reset) begin
      cls_valid <= 1'b0;
    end else begin
      cls_valid <= broadcast_valid;
    end
  end

  always @(posedge clk) begin
    cls_class <= broadcast_class;
    cls_delta <= delta_clamped;
    cls_vega <= vega_clamped;
  end

endmodule
