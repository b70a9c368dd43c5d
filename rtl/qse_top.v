module qse_top #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         prc_valid,
  input  wire [127:0] prc_data,
  output wire         prc_ready,

  output wire         gw_valid,
  output wire [111:0] gw_data,
  input  wire         gw_ready,

  output reg          mon_first,
  output reg  [4:0]   mon_class,
  output reg          mon_last,

  input  wire [7:0]   ring_in,
  output wire [7:0]   ring_out,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [16:0]  scan_in,
  output wire [16:0]  scan_out
);

  // core reset
  wire core_reset;

  qse_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .reset       (core_reset)
  );

  wire gate_test;

  assign gate_test = scan_en | test_mode;

  // west input and steering
  wire        head_valid;
  wire        head_theo;
  wire        head_refused;
  wire [2:0]  head_lane;
  wire [7:0]  head_index;
  wire [52:0] head_payload;
  wire        head_take;
  wire [8:0]  spine_history;
  wire        lanes_ready;
  wire        lanes_awake;
  wire        lane_rst_n;
  wire        refused_clear;
  wire [15:0] refused_count;

  wire [LANES-1:0] upd_valid;
  wire             upd_theo;
  wire [7:0]       upd_index;
  wire [52:0]      upd_data;
  wire [LANES-1:0] lane_rdy;

  qse_west_input #(
    .LANES (LANES)
  ) u_west_input (
    .clk           (clk),
    .reset         (core_reset),
    .gate_test     (gate_test),
    .lanes_ready   (lanes_ready),
    .spine_history (spine_history),
    .prc_valid     (prc_valid),
    .prc_op        (prc_data[127:126]),
    .prc_strike    (prc_data[125:114]),
    .prc_class     (prc_data[113:109]),
    .prc_theo      (prc_data[79:64]),
    .prc_delta     (prc_data[63:48]),
    .prc_vega      (prc_data[47:32]),
    .prc_quantity  (prc_data[15:0]),
    .prc_ready     (prc_ready),
    .head_valid    (head_valid),
    .head_theo     (head_theo),
    .head_refused  (head_refused),
    .head_lane     (head_lane),
    .head_index    (head_index),
    .head_payload  (head_payload),
    .head_take     (head_take)
  );

  qse_steering #(
    .LANES (LANES)
  ) u_steering (
    .clk           (clk),
    .reset         (core_reset),
    .head_valid    (head_valid),
    .head_theo     (head_theo),
    .head_refused  (head_refused),
    .head_lane     (head_lane),
    .head_index    (head_index),
    .head_payload  (head_payload),
    .head_take     (head_take),
    .spine_history (spine_history),
    .upd_valid     (upd_valid),
    .upd_theo      (upd_theo),
    .upd_index     (upd_index),
    .upd_data      (upd_data),
    .lane_rdy      (lane_rdy),
    .lane_rst_n    (lane_rst_n),
    .lanes_awake   (lanes_awake),
    .lanes_ready   (lanes_ready),
    .refused_clear (refused_clear),
    .refused_count (refused_count)
  );

  // class accumulators and broadcast
  wire [LANES-1:0]    exp_valid;
  wire [LANES*5-1:0]  exp_class;
  wire [LANES*48-1:0] exp_delta;
  wire [LANES*48-1:0] exp_vega;

  wire        snapshot_request;
  wire [4:0]  snapshot_class;
  wire        snapshot_grant;
  wire        snapshot_ready;
  wire [47:0] snapshot_delta;
  wire [47:0] snapshot_vega;
  wire        update_valid;
  wire [4:0]  update_class;
  wire [31:4] update_delta;
  wire [31:0] update_vega;

  wire        cls_valid;
  wire [4:0]  cls_class;
  wire [11:0] cls_delta;
  wire [15:0] cls_vega;

  qse_class_acc #(
    .LANES (LANES)
  ) u_class_acc (
    .clk            (clk),
    .reset          (core_reset),
    .gate_test      (gate_test),
    .exp_valid      (exp_valid),
    .exp_class      (exp_class),
    .exp_delta      (exp_delta),
    .exp_vega       (exp_vega),
    .ring_request   (snapshot_request),
    .ring_class     (snapshot_class),
    .ring_grant     (snapshot_grant),
    .snapshot_ready (snapshot_ready),
    .snapshot_delta (snapshot_delta),
    .snapshot_vega  (snapshot_vega),
    .update_valid   (update_valid),
    .update_class   (update_class),
    .update_delta   (update_delta),
    .update_vega    (update_vega)
  );

  qse_broadcast u_broadcast (
    .clk          (clk),
    .reset        (core_reset),
    .update_valid (update_valid),
    .update_class (update_class),
    .update_delta (update_delta),
    .update_vega  (update_vega),
    .cls_valid    (cls_valid),
    .cls_class    (cls_class),
    .cls_delta    (cls_delta),
    .cls_vega     (cls_vega)
  );

  // quote merge
  wire [LANES-1:0]    qt_valid;
  wire [LANES-1:0]    qt_first;
  wire [LANES*8-1:0]  qt_index;
  wire [LANES*5-1:0]  qt_class;
  wire [LANES*16-1:0] qt_bid;
  wire [LANES*16-1:0] qt_ask;
  wire [LANES-1:0]    qt_ready;
  wire [LANES-1:0]    qt_urgent;

  qse_quote_merge #(
    .LANES (LANES)
  ) u_quote_merge (
    .clk       (clk),
    .reset     (core_reset),
    .gate_test (gate_test),
    .qt_valid (qt_valid),
    .qt_first (qt_first),
    .qt_index (qt_index),
    .qt_class (qt_class),
    .qt_bid   (qt_bid),
    .qt_ask   (qt_ask),
    .qt_ready (qt_ready),
    .qt_urgent (qt_urgent),
    .gw_valid (gw_valid),
    .gw_data  (gw_data),
    .gw_ready (gw_ready)
  );

  // compare-stage monitor, registered at the east edge
  wire [LANES-1:0]   lane_mon_first;
  wire [LANES*5-1:0] lane_mon_class;
  wire [LANES-1:0]   lane_mon_last;
  reg  [4:0]         mon_class_any;
  integer            mon_lane;

  always @(*) begin
    mon_class_any = 5'd0;
    for (mon_lane = 0; mon_lane < LANES; mon_lane = mon_lane + 1)
      mon_class_any = mon_class_any | lane_mon_class[mon_lane*5 +: 5];
  end

  always @(posedge clk) begin
    if (core_reset) begin
      mon_first <= 1'b0;
      mon_class <= 5'd0;
      mon_last <= 1'b0;
    end else begin
      mon_first <= |lane_mon_first;
      mon_class <= mon_class_any;
      mon_last <= |lane_mon_last;
    end
  end

  // ring head and master
  wire       head_reset;
  wire       inbound_valid;
  wire [8:0] inbound_data;
  wire       inbound_pop;
  wire       return_push;
  wire [8:0] return_data;
  wire [3:0] return_level;

  wire [(LANES+1)*10-1:0] ring_chain;

  qse_ring_head u_ring_head (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .core_reset    (core_reset),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .head_reset    (head_reset),
    .inbound_valid (inbound_valid),
    .inbound_data  (inbound_data),
    .inbound_pop   (inbound_pop),
    .return_push   (return_push),
    .return_data   (return_data),
    .return_level  (return_level)
  );

  qse_ring_master #(
    .LANES (LANES)
  ) u_ring_master (
    .clk              (clk),
    .reset            (head_reset),
    .lanes_awake      (lanes_awake),
    .inbound_valid    (inbound_valid),
    .inbound_data     (inbound_data),
    .inbound_pop      (inbound_pop),
    .return_push      (return_push),
    .return_data      (return_data),
    .return_level     (return_level),
    .ring_to_lanes    (ring_chain[9:0]),
    .ring_from_lanes  (ring_chain[LANES*10 +: 10]),
    .refused_count    (refused_count),
    .lanes_ready      (lanes_ready),
    .refused_clear    (refused_clear),
    .snapshot_request (snapshot_request),
    .snapshot_class   (snapshot_class),
    .snapshot_grant   (snapshot_grant),
    .snapshot_ready   (snapshot_ready),
    .snapshot_delta   (snapshot_delta),
    .snapshot_vega    (snapshot_vega)
  );

  // lanes
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam [2:0] LANE_ID = lane;

      qse_lane u_lane (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .lane_id   (LANE_ID),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (2'b00),
        .scan_out  (),
        .upd_valid (upd_valid[lane]),
        .upd_theo  (upd_theo),
        .upd_index (upd_index),
        .upd_data  (upd_data),
        .exp_valid (exp_valid[lane]),
        .exp_class (exp_class[lane*5 +: 5]),
        .exp_delta (exp_delta[lane*48 +: 48]),
        .exp_vega  (exp_vega[lane*48 +: 48]),
        .cls_valid (cls_valid),
        .cls_class (cls_class),
        .cls_delta (cls_delta),
        .cls_vega  (cls_vega),
        .qt_valid  (qt_valid[lane]),
        .qt_first  (qt_first[lane]),
        .qt_index  (qt_index[lane*8 +: 8]),
        .qt_class  (qt_class[lane*5 +: 5]),
        .qt_bid    (qt_bid[lane*16 +: 16]),
        .qt_ask    (qt_ask[lane*16 +: 16]),
        .qt_ready  (qt_ready[lane]),
        .qt_urgent (qt_urgent[lane]),
        .mon_first (lane_mon_first[lane]),
        .mon_class (lane_mon_class[lane*5 +: 5]),
        .mon_last  (lane_mon_last[lane]),
        .rn_in     (ring_chain[lane*10 +: 10]),
        .rn_out    (ring_chain[(lane+1)*10 +: 10]),
        .lane_rdy  (lane_rdy[lane])
      );
    end
  endgenerate

  // chains are stitched after synthesis
  assign scan_out = 17'd0;

endmodule
