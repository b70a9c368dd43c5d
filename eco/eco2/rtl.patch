--- a/rtl/qse_quote_merge.v
+++ b/rtl/qse_quote_merge.v
@@ -16,7 +16,8 @@
 
   output reg                 gw_valid,
   output wire [111:0]        gw_data,
-  input  wire                gw_ready
+  input  wire                gw_ready,
+  input  wire                hold
 );
 
   localparam [31:0] LANE_TOTAL = LANES;
@@ -147,6 +148,8 @@
   reg        read_pointer;
   reg [15:0] sequence_number;
   reg [64:0] out_entry;
+  // a quote loaded under the hold, waiting unoffered in the output register
+  reg        held;
 
   reg [45:0] selected;
   reg [2:0]  selected_lane;
@@ -170,7 +173,7 @@
   assign lane_pop = fill ? pick : {LANES{1'b0}};
   assign head_valid = entry_valid[read_pointer];
   assign head_entry = read_pointer ? entry1 : entry0;
-  assign take = gw_ready | ~gw_valid;
+  assign take = (gw_ready | ~gw_valid) & ~held;
 
   always @(posedge clk) begin
     if (reset) begin
@@ -180,6 +183,7 @@
       read_pointer <= 1'b0;
       sequence_number <= 16'd0;
       gw_valid <= 1'b0;
+      held <= 1'b0;
     end else begin
       if (fill) begin
         last_grant <= pick[LANES-2:0];
@@ -192,7 +196,14 @@
       entry_valid[0] <= (fill & ~write_pointer) | (entry_valid[0] & ~(take & ~read_pointer));
       entry_valid[1] <= (fill & write_pointer) | (entry_valid[1] & ~(take & read_pointer));
       if (take) begin
-        gw_valid <= head_valid;
+        gw_valid <= head_valid & ~hold;
+      end else if (held & ~hold) begin
+        gw_valid <= 1'b1;
+      end
+      if (take) begin
+        held <= head_valid & hold;
+      end else begin
+        held <= held & hold;
       end
     end
   end
--- a/rtl/qse_ring_master.v
+++ b/rtl/qse_ring_master.v
@@ -3,6 +3,7 @@
 ) (
   input  wire        clk,
   input  wire        reset,
+  input  wire        hold_reset,
   input  wire        lanes_awake,
 
   input  wire        inbound_valid,
@@ -24,6 +25,9 @@
   input  wire [31:0] quote_count,
   output reg  [2:0]  count_clear,
 
+  input  wire        gw_valid,
+  output reg         quote_hold,
+
   output reg         snapshot_request,
   output wire [4:0]  snapshot_class,
   input  wire        snapshot_grant,
@@ -139,7 +143,7 @@
   // node 8, status registers
   assign top_target = (frame_node == 4'd8) & (frame_target == 2'd3);
   assign top_read = top_target & (frame_op == 2'd2);
-  assign known_register = (value <= 8'd5) | value[7];
+  assign known_register = (value <= 8'd6) | value[7];
   assign exposure_first = value[7] & (value[1:0] == 2'd0);
 
   // read data replaces the returning data bytes, late when the snapshot is still pending
@@ -170,8 +174,10 @@
       register_value = theo_count;
     end else if (value == 8'd5) begin
       register_value = quote_count;
+    end else if (value == 8'd6) begin
+      register_value = {30'd0, quote_hold & ~gw_valid, quote_hold};
     end else if (value[1:0] == 2'd0) begin
-      register_value = {8'd0, LANE_COUNT, 16'h0002};
+      register_value = {8'd0, LANE_COUNT, 16'h0003};
     end else if (value[1:0] == 2'd1) begin
       register_value = {16'd0, refused_count};
     end else begin
@@ -231,6 +237,15 @@
     end
   end
 
+  // east quote hold, kept through a ring reset
+  always @(posedge clk) begin
+    if (hold_reset) begin
+      quote_hold <= 1'b0;
+    end else if (data_byte & top_target & (frame_op == 2'd1) & (frame_address == 8'd6) & (body_count == 6'd4)) begin
+      quote_hold <= value[0];
+    end
+  end
+
   always @(posedge clk) begin
     if (header) begin
       frame_op <= value[7:6];
--- a/rtl/qse_top.v
+++ b/rtl/qse_top.v
@@ -170,6 +170,7 @@
   );
 
   // quote merge
+  wire                quote_hold;
   wire [LANES-1:0]    qt_valid;
   wire [LANES-1:0]    qt_first;
   wire [LANES*8-1:0]  qt_index;
@@ -195,7 +196,8 @@
     .qt_urgent (qt_urgent),
     .gw_valid (gw_valid),
     .gw_data  (gw_data),
-    .gw_ready (gw_ready)
+    .gw_ready (gw_ready),
+    .hold     (quote_hold)
   );
 
   // compare-stage monitor, registered at the east edge
@@ -261,6 +263,7 @@
   ) u_ring_master (
     .clk              (clk),
     .reset            (head_reset),
+    .hold_reset       (core_reset),
     .lanes_awake      (lanes_awake),
     .inbound_valid    (inbound_valid),
     .inbound_data     (inbound_data),
@@ -277,6 +280,8 @@
     .theo_count       (theo_count),
     .quote_count      (quote_count),
     .count_clear      (count_clear),
+    .gw_valid         (gw_valid),
+    .quote_hold       (quote_hold),
     .snapshot_request (snapshot_request),
     .snapshot_class   (snapshot_class),
     .snapshot_grant   (snapshot_grant),
