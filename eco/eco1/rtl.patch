--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/qse_quote_merge.v",
     "rtl/qse_ring_head.v",
     "rtl/qse_ring_master.v",
+    "rtl/qse_recon_counts.v",
     "rtl/qse_async_fifo.v",
     "rtl/qse_sync.v",
     "rtl/qse_reset_sync.v",
--- a/rtl/qse_recon_counts.v
+++ b/rtl/qse_recon_counts.v
@@ -0,0 +1,84 @@
+module qse_recon_counts (
+  input  wire        clk,
+  input  wire        reset,
+  input  wire        gate_test,
+
+  input  wire        spine_valid,
+  input  wire        spine_theo,
+  input  wire        gw_valid,
+  input  wire        gw_ready,
+
+  input  wire [2:0]  clear,
+  output reg  [31:0] fill_count,
+  output reg  [31:0] theo_count,
+  output reg  [31:0] quote_count
+);
+
+  // east handshake, registered before any logic because gw_ready arrives late in the cycle
+  reg valid_seen;
+  reg ready_seen;
+
+  always @(posedge clk) begin
+    valid_seen <= gw_valid;
+    ready_seen <= gw_ready;
+  end
+
+  wire fill_seen;
+  wire theo_seen;
+  wire quote_seen;
+
+  assign fill_seen = spine_valid & ~spine_theo;
+  assign theo_seen = spine_valid & spine_theo;
+  assign quote_seen = valid_seen & ready_seen;
+
+  // counts, each behind its own clock gate
+  wire fill_clk;
+  wire theo_clk;
+  wire quote_clk;
+
+  qse_clock_gate u_fill_gate (
+    .clk         (clk),
+    .enable      (fill_seen | clear[0] | reset),
+    .test_enable (gate_test),
+    .gated_clk   (fill_clk)
+  );
+
+  qse_clock_gate u_theo_gate (
+    .clk         (clk),
+    .enable      (theo_seen | clear[1] | reset),
+    .test_enable (gate_test),
+    .gated_clk   (theo_clk)
+  );
+
+  qse_clock_gate u_quote_gate (
+    .clk         (clk),
+    .enable      (quote_seen | clear[2] | reset),
+    .test_enable (gate_test),
+    .gated_clk   (quote_clk)
+  );
+
+  always @(posedge fill_clk) begin
+    if (reset | clear[0]) begin
+      fill_count <= 32'd0;
+    end else if (fill_seen & (fill_count != 32'hffffffff)) begin
+      fill_count <= fill_count + 32'd1;
+    end
+  end
+
+  always @(posedge theo_clk) begin
+    if (reset | clear[1]) begin
+      theo_count <= 32'd0;
+    end else if (theo_seen & (theo_count != 32'hffffffff)) begin
+      theo_count <= theo_count + 32'd1;
+    end
+  end
+
+  always @(posedge quote_clk) begin
+    if (reset | clear[2]) begin
+      quote_count <= 32'd0;
+    end else if (quote_seen & (quote_count != 32'hffffffff)) begin
+      quote_count <= quote_count + 32'd1;
+    end
+  end
+
+endmodule
--- a/rtl/qse_ring_master.v
+++ b/rtl/qse_ring_master.v
@@ -19,6 +19,11 @@
   input  wire        lanes_ready,
   output reg         refused_clear,
 
+  input  wire [31:0] fill_count,
+  input  wire [31:0] theo_count,
+  input  wire [31:0] quote_count,
+  output reg  [2:0]  count_clear,
+
   output reg         snapshot_request,
   output wire [4:0]  snapshot_class,
   input  wire        snapshot_grant,
@@ -134,7 +139,7 @@
   // node 8, status registers
   assign top_target = (frame_node == 4'd8) & (frame_target == 2'd3);
   assign top_read = top_target & (frame_op == 2'd2);
-  assign known_register = (value <= 8'd2) | value[7];
+  assign known_register = (value <= 8'd5) | value[7];
   assign exposure_first = value[7] & (value[1:0] == 2'd0);
 
   // read data replaces the returning data bytes, late when the snapshot is still pending
@@ -159,8 +164,14 @@
       end else begin
         register_value = {27'd0, value[6:2]};
       end
+    end else if (value == 8'd3) begin
+      register_value = fill_count;
+    end else if (value == 8'd4) begin
+      register_value = theo_count;
+    end else if (value == 8'd5) begin
+      register_value = quote_count;
     end else if (value[1:0] == 2'd0) begin
-      register_value = {8'd0, LANE_COUNT, 16'h0001};
+      register_value = {8'd0, LANE_COUNT, 16'h0002};
     end else if (value[1:0] == 2'd1) begin
       register_value = {16'd0, refused_count};
     end else begin
@@ -178,6 +189,7 @@
       owed <= 3'd0;
       body_count <= 6'd0;
       refused_clear <= 1'b0;
+      count_clear <= 3'd0;
     end else begin
       if (abort_back) begin
         abort_wait <= 1'b0;
@@ -213,6 +225,9 @@
         owed <= owed_total - {2'd0, emit};
       end
       refused_clear <= data_byte & top_target & (frame_op == 2'd1) & (frame_address == 8'd1) & (body_count == 6'd4);
+      count_clear[0] <= data_byte & top_target & (frame_op == 2'd1) & (frame_address == 8'd3) & (body_count == 6'd4);
+      count_clear[1] <= data_byte & top_target & (frame_op == 2'd1) & (frame_address == 8'd4) & (body_count == 6'd4);
+      count_clear[2] <= data_byte & top_target & (frame_op == 2'd1) & (frame_address == 8'd5) & (body_count == 6'd4);
     end
   end
 
--- a/rtl/qse_top.v
+++ b/rtl/qse_top.v
@@ -232,6 +232,11 @@
   wire [8:0] return_data;
   wire [3:0] return_level;
 
+  wire [2:0]  count_clear;
+  wire [31:0] fill_count;
+  wire [31:0] theo_count;
+  wire [31:0] quote_count;
+
   wire [(LANES+1)*10-1:0] ring_chain;
 
   qse_ring_head u_ring_head (
@@ -268,6 +273,10 @@
     .refused_count    (refused_count),
     .lanes_ready      (lanes_ready),
     .refused_clear    (refused_clear),
+    .fill_count       (fill_count),
+    .theo_count       (theo_count),
+    .quote_count      (quote_count),
+    .count_clear      (count_clear),
     .snapshot_request (snapshot_request),
     .snapshot_class   (snapshot_class),
     .snapshot_grant   (snapshot_grant),
@@ -276,6 +285,21 @@
     .snapshot_vega    (snapshot_vega)
   );
 
+  // reconciliation counts, read through the ring master
+  qse_recon_counts u_recon_counts (
+    .clk         (clk),
+    .reset       (core_reset),
+    .gate_test   (gate_test),
+    .spine_valid (spine_history[0]),
+    .spine_theo  (upd_theo),
+    .gw_valid    (gw_valid),
+    .gw_ready    (gw_ready),
+    .clear       (count_clear),
+    .fill_count  (fill_count),
+    .theo_count  (theo_count),
+    .quote_count (quote_count)
+  );
+
   // lanes
   genvar lane;
   generate
