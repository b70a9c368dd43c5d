--- a/tb/qse_model.sv
+++ b/tb/qse_model.sv
@@ -124,6 +124,61 @@
     return {bid_field, ask_field};
   endfunction
 
+  // one reconciliation count: the clock edges that count an event since the last clear, and the edge of that clear
+  class count_history;
+    longint edges[$];
+    longint cleared;
+    bit known;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      edges.delete();
+      cleared = -1;
+      known = 1;
+    endfunction
+
+    function void add(longint edge_cycle);
+      int position_index;
+      position_index = edges.size();
+      while (position_index > 0 && edges[position_index - 1] > edge_cycle)
+        position_index--;
+      if (position_index == edges.size())
+        edges.push_back(edge_cycle);
+      else
+        edges.insert(position_index, edge_cycle);
+    endfunction
+
+    // the clear wins over an event that the same edge counts
+    function void clear(longint edge_cycle);
+      cleared = edge_cycle;
+      known = 1;
+      while (edges.size() > 0 && edges[0] <= edge_cycle)
+        void'(edges.pop_front());
+    endfunction
+
+    // the count as it stands after an edge
+    function bit [31:0] value(longint edge_cycle);
+      int low;
+      int high;
+      int middle;
+      low = 0;
+      high = edges.size();
+      while (low < high) begin
+        middle = (low + high) / 2;
+        if (edges[middle] <= edge_cycle)
+          low = middle + 1;
+        else
+          high = middle;
+      end
+      if (longint'(low) > 64'hFFFF_FFFF)
+        return 32'hFFFF_FFFF;
+      return 32'(low);
+    endfunction
+  endclass
+
   // expected reply of one ring frame
   class ring_expectation;
     int data[$];
@@ -150,6 +205,9 @@
     int refused;
     bit lanes_ready;
 
+    // reconciliation counts: fills, theo updates, quotes
+    count_history counts[3];
+
     // lane tables
     bit [255:0] curve[MAX_LANES][64];
     bit curve_known[MAX_LANES][64];
@@ -168,6 +226,8 @@
 
     function new();
       lanes = MAX_LANES;
+      for (int index = 0; index < 3; index++)
+        counts[index] = new();
       for (int lane = 0; lane < MAX_LANES; lane++) begin
         for (int row = 0; row < 64; row++) begin
           curve_known[lane][row] = 0;
@@ -200,6 +260,8 @@
       snapshot_known = 1;
       refused = 0;
       lanes_ready = 0;
+      for (int index = 0; index < 3; index++)
+        counts[index].reset();
       for (int lane = 0; lane < MAX_LANES; lane++)
         for (int cls = 0; cls < CLASSES; cls++) begin
           range_valid[lane][cls] = 0;
@@ -302,6 +364,14 @@
       return 1;
     endfunction
 
+    function void count_event(int index, longint edge_cycle);
+      counts[index].add(edge_cycle);
+    endfunction
+
+    function bit [31:0] count_value(int index, longint edge_cycle);
+      return counts[index].value(edge_cycle);
+    endfunction
+
     function int class_delta(int cls);
       return broadcast_value(accumulated_delta[cls]);
     endfunction
@@ -322,8 +392,9 @@
       return quote_of(theo, delta_value, vega_value, curve[lane][row], fee[lane][row]);
     endfunction
 
-    // ring read data of a node, or the unchanged frame
-    function void read_reply(int node, int target, int address, int sent[$], ring_expectation expectation);
+    // ring read data of a node, or the unchanged frame; counted is the last edge whose counts the read holds
+    function void read_reply(int node, int target, int address, int sent[$], ring_expectation expectation,
+                             longint counted = 0);
       bit [255:0] value;
       bit known;
       int length;
@@ -354,14 +425,17 @@
           end
           default: value = {253'd0, 3'(node)};
         endcase
-      end else if (node == TOP_NODE && target == TARGET_REGISTER && (address <= 2 || address >= 8'h80)) begin
+      end else if (node == TOP_NODE && target == TARGET_REGISTER && (address <= 5 || address >= 8'h80)) begin
         handled = 1;
         if (address == 0) begin
-          value = {224'd0, 8'd0, 8'(lanes), 16'h0001};
+          value = {224'd0, 8'd0, 8'(lanes), 16'h0002};
         end else if (address == 1) begin
           value = {224'd0, 16'd0, 16'(refused)};
         end else if (address == 2) begin
           value = {255'd0, lanes_ready};
+        end else if (address <= 5) begin
+          known = counts[address - 3].known;
+          value = {224'd0, counts[address - 3].value(counted)};
         end else begin
           cls = (address - 8'h80) / 4;
           register_index = (address - 8'h80) % 4;
@@ -392,8 +466,8 @@
       end
     endfunction
 
-    // state change of a frame that came back
-    function void frame_effect(int header, int address, int sent[$]);
+    // state change of a frame that came back; cleared is the edge at which a count register clears
+    function void frame_effect(int header, int address, int sent[$], longint cleared = 0);
       int operation;
       int target;
       int node;
@@ -434,6 +508,8 @@
         end
         if (node == TOP_NODE && target == TARGET_REGISTER && address == 1)
           refused = 0;
+        if (node == TOP_NODE && target == TARGET_REGISTER && address >= 3 && address <= 5)
+          counts[address - 3].clear(cleared);
         if (target == TARGET_RANGE)
           rebuild_strike_classes();
       end else if (operation == 2 && node == TOP_NODE && target == TARGET_REGISTER
@@ -453,6 +529,8 @@
       node = header[3:0];
       if (header[7:6] != 1)
         return;
+      if (node == TOP_NODE && target == TARGET_REGISTER && address >= 3 && address <= 5)
+        counts[address - 3].known = 0;
       for (int lane = 0; lane < lanes; lane++) begin
         if (node != lane && node != ALL_NODES)
           continue;
--- a/tb/qse_ring.sv
+++ b/tb/qse_ring.sv
@@ -13,6 +13,8 @@
     bit lost;
     longint sent_cycle;
     longint reply_cycle;
+    // ring_clk edge before the header byte
+    longint sent_ring;
 
     function new(int header_byte, int address_byte, int bytes[$], bit check_reply);
       header = header_byte;
--- a/tb/qse_bench.sv
+++ b/tb/qse_bench.sv
@@ -30,9 +30,6 @@
   localparam int RESET_MARGIN = 4;
   localparam int RING_MARGIN = 4;
   localparam int WALKER_CYCLES = 256;
-  // ring_in stays idle for four ring_clk edges after a reset pin rises; counted from the last edge seen in
-  // reset, five cycles put the first header on the first or second edge that may carry one
-  localparam int RING_GAP_AFTER_RESET = 5;
   localparam int IDLE_LATENCY_LIMIT = 28;
   // handshake to gw_valid of the first quote that reflects it: spine entry by cycle 8 (cycle 2 when idle), then
   // 23 cycles from the spine register to the east port
@@ -123,6 +120,25 @@
   always @(posedge ring_clk)
     ring_cycle <= ring_cycle + 1;
 
+  // times of the recent edges, for the ring crossing and the first ring byte after a reset
+  localparam int EDGES_KEPT = 4096;
+  real clk_time[EDGES_KEPT];
+  real ring_time[EDGES_KEPT];
+  real core_rise_time;
+  real ring_rise_time;
+
+  always @(posedge clk)
+    clk_time[(cycle + 1) % EDGES_KEPT] = $realtime;
+
+  always @(posedge ring_clk)
+    ring_time[(ring_cycle + 1) % EDGES_KEPT] = $realtime;
+
+  always @(posedge rst_n)
+    core_rise_time = $realtime;
+
+  always @(posedge ring_rst_n)
+    ring_rise_time = $realtime;
+
   task automatic run_clocks();
     fork
       forever begin
@@ -193,15 +209,18 @@
     end
   end
 
-  // east ready driver
+  // east ready driver; mode 3 opens the port for the cycles from gw_open to gw_close
   int gw_mode;
   int gw_percent;
+  longint gw_open;
+  longint gw_close;
 
   always @(posedge clk) begin
     #(clk_period / 4.0);
     case (gw_mode)
       0: gw_ready = 1;
       1: gw_ready = random_range(0, 99) < gw_percent;
+      3: gw_ready = cycle + 1 >= gw_open && cycle + 1 <= gw_close;
       default: gw_ready = 0;
     endcase
   end
@@ -239,6 +258,9 @@
           model.core_reset();
           board.reset(cycle);
           monitor_reset(cycle);
+          west_tally = 0;
+          balance_offset = 0;
+          balance_known = 1;
 `ifdef QSE_PROBES
           // the cleared tables do not describe the reads still in the probe window
           probes.table_busy_until = cycle + 2;
@@ -282,6 +304,8 @@
         last_valid_cycle = cycle + 1;
         if (gw_ready) begin
           board.quote(cycle + 1, gw_data, window_start, last_idle_cycle - board.window);
+          // the quote count registers the handshake first
+          model.count_event(2, cycle + 2);
         end
       end
 
@@ -520,6 +544,10 @@
   bit west_on;
   bit west_allowed;
   int west_reports;
+  // handshakes since rst_n, and the part of them that the counts no longer hold after a clear
+  longint west_tally;
+  longint balance_offset;
+  bit balance_known;
 
   function automatic longint spine_slot(longint earliest, bit theo, int lane);
     longint slot;
@@ -593,12 +621,15 @@
             earliest = now + 2;
             if (west_known.size() > 0 && west_known[$].entry + 1 > earliest)
               earliest = west_known[$].entry + 1;
-            // a refused transaction takes the steering head for one cycle and enters nothing
+            // a refused transaction takes the steering head for one cycle and enters nothing; the others are
+            // counted by the edge that ends their spine cycle
+            west_tally++;
             if (model.is_refused(prc_data)) begin
               item.entry = earliest;
             end else begin
               item.entry = spine_slot(earliest, theo, item.lane);
               spine_record[item.entry] = theo ? 8 + item.lane : item.lane;
+              model.count_event(theo ? 1 : 0, item.entry);
             end
             west_known.push_back(item);
             if (west_known.size() > 16)
@@ -647,7 +678,6 @@
   ring_frame ring_current;
   int ring_byte_index;
   int ring_idle_count;
-  longint ring_resume_cycle;
   bit ring_enable;
   int ring_gap;
   bit ring_classes_dirty;
@@ -658,13 +688,19 @@
       bytes.push_back(int'(value[8*index +: 8]));
   endfunction
 
+  // after a reset the first header can be the byte sampled at the second ring_clk edge after the later pin rose
+  function automatic bit ring_may_start();
+    real release_time;
+    release_time = (core_rise_time > ring_rise_time) ? core_rise_time : ring_rise_time;
+    return ring_time[ring_cycle % EDGES_KEPT] > release_time + 0.0005;
+  endfunction
+
   always @(posedge ring_clk) begin
     #(ring_period / 4.0);
     if (ring_rst_n !== 1'b1 || rst_n !== 1'b1) begin
       ring_in = 8'h00;
       ring_current = null;
       ring_idle_count = ring_gap;
-      ring_resume_cycle = ring_cycle + RING_GAP_AFTER_RESET;
     end else if (ring_current != null) begin
       if (ring_byte_index == 0)
         ring_in = 8'(ring_current.address);
@@ -675,10 +711,13 @@
         ring_current = null;
         ring_idle_count = 0;
       end
-    end else if (ring_enable && ring_cycle >= ring_resume_cycle && ring_idle_count >= ring_gap && ring_queue.size() > 0) begin
+    end else if (ring_enable && ring_may_start() && ring_idle_count >= ring_gap && ring_queue.size() > 0
+                 && (!count_frame(ring_queue[0]) || ring_outstanding.size() == 0)) begin
+      // a count frame waits for every earlier echo, so that the master is idle when it arrives
       ring_current = ring_queue.pop_front();
       ring_in = 8'(ring_current.header);
       ring_current.sent_cycle = cycle;
+      ring_current.sent_ring = ring_cycle;
       ring_byte_index = 0;
       if (ring_current.stray) begin
         ring_current.done = 1;
@@ -705,6 +744,91 @@
     return 0;
   endfunction
 
+  // top count frames
+  function automatic ring_frame post_top(int operation, int address, bit [31:0] value);
+    ring_frame frame;
+    int bytes[$];
+    value_bytes({224'd0, value}, 4, bytes);
+    frame = new((operation << 6) | (TARGET_REGISTER << 4) | TOP_NODE, address, bytes, 1);
+    ring_queue.push_back(frame);
+    return frame;
+  endfunction
+
+  function automatic bit ring_idle();
+    return ring_queue.size() == 0 && ring_current == null && ring_outstanding.size() == 0;
+  endfunction
+
+  function automatic bit count_frame(ring_frame frame);
+    return frame != null && frame.node() == TOP_NODE && frame.target() == TARGET_REGISTER && frame.address >= 3
+           && frame.address <= 5;
+  endfunction
+
+  // the first clk edge after a time; an edge in the same picosecond may or may not see it
+  function automatic longint clk_edge_after(real time_ns, bit early, inout bit tie);
+    longint label;
+    label = cycle;
+    while (label > 1 && label > cycle - EDGES_KEPT + 2 && clk_time[(label - 1) % EDGES_KEPT] > time_ns - 0.0005)
+      label--;
+    if (clk_time[label % EDGES_KEPT] > time_ns - 0.0005 && clk_time[label % EDGES_KEPT] < time_ns + 0.0005) begin
+      tie = 1;
+      if (!early)
+        label++;
+    end
+    return label;
+  endfunction
+
+  // the master's first slot after a reset carries the abort: two synchronizer flops, and after rst_n also the
+  // lanes' reset register and two more cycles
+  function automatic longint abort_cycle(bit early, inout bit tie);
+    longint ring_part;
+    longint core_part;
+    ring_part = 0;
+    core_part = 0;
+    if ($realtime - ring_rise_time < 200.0 * clk_period)
+      ring_part = clk_edge_after(ring_rise_time, early, tie) + 2;
+    if ($realtime - core_rise_time < 200.0 * clk_period)
+      core_part = clk_edge_after(core_rise_time, early, tie) + 5;
+    return (ring_part > core_part) ? ring_part : core_part;
+  endfunction
+
+  // cycles of a frame that starts on an idle ring: byte k is sampled at ring edge sent_ring + k + 1 and written
+  // to the inbound FIFO at the next one; the master sends it in the second cycle after the first clk edge that
+  // follows, the address 4 cycles after the header, the first data byte 16 after the address and the others 4
+  // apart; the lanes and the return register add lanes + 2 cycles
+  function automatic void frame_cycles(ring_frame frame, bit early, output longint address_cycle,
+                                       output longint last_cycle, inout bit tie);
+    longint send;
+    longint ready;
+    send = abort_cycle(early, tie);
+    address_cycle = 0;
+    for (int index = 0; index < 2 + frame.data.size(); index++) begin
+      ready = clk_edge_after(ring_time[(frame.sent_ring + index + 2) % EDGES_KEPT], early, tie) + 2;
+      send += (index == 2) ? 16 : 4;
+      if (ready > send)
+        send = ready;
+      if (index == 1)
+        address_cycle = send + model.lanes + 2;
+    end
+    last_cycle = send + model.lanes + 2;
+  endfunction
+
+  // count reads whenever the ring is idle
+  localparam int COUNT_READ_SPACING = 150;
+  bit count_watch;
+  int count_watch_next;
+  longint count_watch_last;
+  int count_reads;
+  int count_ties;
+
+  always @(negedge ring_clk) begin
+    if (count_watch && ring_enable && rst_n === 1'b1 && ring_rst_n === 1'b1 && ring_idle()
+        && cycle - count_watch_last > COUNT_READ_SPACING) begin
+      void'(post_top(OPERATION_READ, 3 + count_watch_next, 0));
+      count_watch_next = (count_watch_next + 1) % 3;
+      count_watch_last = cycle;
+    end
+  end
+
   // ring monitor
   int ring_reset_low;
   int ring_state;
@@ -725,10 +849,25 @@
     ring_bytes.delete();
   endfunction
 
+  function automatic int reply_mismatch(int bytes[$], ring_expectation expectation);
+    foreach (bytes[index])
+      if (expectation.care[index] && bytes[index] != expectation.data[index])
+        return index;
+    return -1;
+  endfunction
+
   function automatic void ring_reply(int header, int address, int bytes[$]);
     ring_frame frame;
     ring_expectation expectation;
     string where;
+    bit counts;
+    bit tie;
+    longint address_cycle;
+    longint last_cycle;
+    longint early_address;
+    longint early_last;
+    int mismatch;
+    bit uncertain;
     if (ring_outstanding.size() == 0) begin
       report_error($sformatf("cycle %0d: ring_out frame header %h address %0d with no frame outstanding (Interface, Resets)",
                              cycle, header, address));
@@ -743,6 +882,25 @@
     end
     frame.reply = bytes;
     frame.reply_cycle = cycle;
+
+    // a read holds the counts up to the edge before its address byte returns to the master, a write clears at
+    // the edge after its last data byte does
+    counts = count_frame(frame);
+    tie = 0;
+    address_cycle = 0;
+    last_cycle = 0;
+    if (counts) begin
+      frame_cycles(frame, 0, address_cycle, last_cycle, tie);
+      early_address = address_cycle;
+      early_last = last_cycle;
+      if (tie) begin
+        count_ties++;
+        frame_cycles(frame, 1, early_address, early_last, tie);
+      end
+      if (verbose)
+        $display("cycle %0d: ring %s, address byte back in cycle %0d, last byte in cycle %0d%s", cycle,
+                 frame.describe(), address_cycle, last_cycle, tie ? " (crossing tie)" : "");
+    end
     if (frame.check) begin
       expectation = new();
       if (frame.operation() == OPERATION_WRITE) begin
@@ -750,16 +908,27 @@
         foreach (frame.data[index])
           expectation.care.push_back(1);
       end else begin
-        model.read_reply(frame.node(), frame.target(), frame.address, frame.data, expectation);
-      end
-      foreach (bytes[index])
-        if (expectation.care[index] && bytes[index] != expectation.data[index]) begin
-          report_error($sformatf("%s: data byte %0d is %h, expected %h (Interface, Ring)", where, index, bytes[index],
-                                 expectation.data[index]));
-          break;
-        end
+        model.read_reply(frame.node(), frame.target(), frame.address, frame.data, expectation, address_cycle - 1);
+        // a crossing in the same picosecond as a clk edge allows either cycle
+        if (tie && reply_mismatch(bytes, expectation) >= 0)
+          model.read_reply(frame.node(), frame.target(), frame.address, frame.data, expectation, early_address - 1);
+        if (counts)
+          count_reads++;
+      end
+      mismatch = reply_mismatch(bytes, expectation);
+      if (mismatch >= 0)
+        report_error($sformatf("%s: data byte %0d is %h, expected %h (Interface, Ring)", where, mismatch, bytes[mismatch],
+                               expectation.data[mismatch]));
     end
-    model.frame_effect(frame.header, frame.address, frame.data);
+    // a clear whose edge the tie leaves open is not followed when an event falls between the two
+    uncertain = counts && frame.operation() == OPERATION_WRITE && early_last != last_cycle
+                && model.count_value(frame.address - 3, early_last) != model.count_value(frame.address - 3, last_cycle + 1);
+    model.frame_effect(frame.header, frame.address, frame.data, last_cycle + 1);
+    if (uncertain)
+      model.counts[frame.address - 3].known = 0;
+    if (frame.operation() == OPERATION_WRITE && frame.node() == TOP_NODE && frame.target() == TARGET_REGISTER
+        && (frame.address == 1 || frame.address == 3 || frame.address == 4))
+      balance_known = 0;
     if (frame.operation() == OPERATION_WRITE && frame.target() == TARGET_RANGE) begin
       for (int lane = 0; lane < model.lanes; lane++)
         if (frame.node() == lane || frame.node() == ALL_NODES)
@@ -1095,6 +1264,49 @@
       if (cycle - last_valid_cycle < 100)
         report_error($sformatf("cycle %0d: quotes still leaving on a settled book (Interface, Requote)", cycle));
       void'(board.final_check(label));
+      count_balance(label);
+    endtask
+
+    // one top count frame alone on the ring, with the count reads held off
+    task automatic count_access(int operation, int address, bit [31:0] value, output ring_frame frame);
+      bit watching;
+      watching = count_watch;
+      count_watch = 0;
+      ring_flush();
+      frame = post_top(operation, address, value);
+      ring_wait(frame);
+      count_watch = watching;
+    endtask
+
+    // every accepted west transaction is counted in exactly one of 0x01, 0x03 and 0x04 until one saturates;
+    // after a clear the sum is taken as the new base
+    task automatic count_balance(string label);
+      ring_frame frame;
+      longint total;
+      longint values[3];
+      int addresses[3];
+      addresses = '{1, 3, 4};
+      west_drain(4000);
+      while (cycle - last_handshake_cycle < 16)
+        @(negedge clk);
+      total = 0;
+      foreach (addresses[index]) begin
+        count_access(OPERATION_READ, addresses[index], 0, frame);
+        values[index] = reply_value(frame);
+        total += values[index];
+      end
+      if (values[0] == 16'hFFFF || values[1] == 32'hFFFF_FFFF || values[2] == 32'hFFFF_FFFF)
+        return;
+      if (!balance_known) begin
+        balance_offset = west_tally - total;
+        balance_known = 1;
+      end else if (total != west_tally - balance_offset) begin
+        report_error($sformatf("%s: %0d refused, %0d fills and %0d theo updates counted, %0d transactions accepted at the west port (Interface, Top registers)",
+                               label, values[0], values[1], values[2], west_tally - balance_offset));
+      end
+      if (verbose)
+        $display("%s: %0d refused, %0d fills, %0d theo updates, %0d accepted", label, values[0], values[1], values[2],
+                 west_tally - balance_offset);
     endtask
 
     // start-up: both resets, walker, lane count
@@ -1103,15 +1315,16 @@
       rst_n = 0;
       ring_rst_n = 0;
       wait_cycles(40);
+      ring_enable = 1;
+      count_after_reset();
       @(posedge clk);
       #(clk_period / 4.0);
       rst_n = 1;
       ring_rst_n = 1;
       wait_walker();
-      ring_enable = 1;
       ring_read(TARGET_REGISTER, TOP_NODE, 0, value);
-      if (value[31:24] != 0 || value[15:0] != 16'h0001 || value[23:16] < 6 || value[23:16] > 8) begin
-        report_error($sformatf("top register 0 reads %h, expected {0, LANES, 0001} (Interface, Ring)", value));
+      if (value[31:24] != 0 || value[15:0] != 16'h0002 || value[23:16] < 6 || value[23:16] > 8) begin
+        report_error($sformatf("top register 0 reads %h, expected {0, LANES, 0002} (Interface, Ring)", value));
         finish_run();
       end
       model.lanes = int'(value[23:16]);
@@ -1121,10 +1334,21 @@
       ring_read_checked(TARGET_REGISTER, TOP_NODE, 2);
       for (int lane = 0; lane < model.lanes; lane++)
         ring_read_checked(TARGET_REGISTER, lane, 0);
+      count_watch = 1;
       if (verbose)
         $display("cycle %0d: %0d lanes", cycle, model.lanes);
     endtask
 
+    // a count read waits through a reset at the head of the queue, so that its header is the first ring_in byte
+    // that can count
+    function automatic void count_after_reset();
+      ring_frame frame;
+      frame = post_top(OPERATION_READ, 3 + count_watch_next, 0);
+      void'(ring_queue.pop_back());
+      ring_queue.push_front(frame);
+      count_watch_next = (count_watch_next + 1) % 3;
+    endfunction
+
     task automatic wait_walker();
       int waited;
       wait_cycles(2);
@@ -1885,7 +2109,9 @@
       @(posedge clk);
       #(clk_period * 0.37);
       rst_n = 0;
-      #(length);
+      #(length / 2.0);
+      count_after_reset();
+      #(length / 2.0);
       rst_n = 1;
     endtask
 
@@ -1996,14 +2222,15 @@
     endtask
 
     task automatic ring_reset_pulse(real start_delay, bit with_core);
+      real length;
       #(start_delay);
       ring_rst_n = 0;
       if (with_core)
         rst_n = 0;
-      if (with_core)
-        #(core_reset_length());
-      else
-        #(4.0 * ring_period);
+      length = with_core ? core_reset_length() : 4.0 * ring_period;
+      #(length / 2.0);
+      count_after_reset();
+      #(length / 2.0);
       ring_rst_n = 1;
       rst_n = 1;
     endtask
@@ -2084,6 +2311,8 @@
         ring_write(TARGET_CURVE, 0, 62, curve_value);
         ring_read_checked(TARGET_CURVE, 0, 62);
       end
+      for (int index = 0; index < 3; index++)
+        count_clear_cut(index);
       west_drain(20000);
       final_book("ring_reset alone");
 
@@ -2179,6 +2408,125 @@
       expected = model.refused;
       if (expected != 2)
         report_error($sformatf("model refused count %0d, expected 2", expected));
+
+      // each count clear meets an event of its register in the cycle before, its own cycle and the next
+      for (int index = 0; index < 3; index++)
+        count_clear_meets(index);
+      for (int index = 0; index < 3; index++)
+        count_clear_meets(index);
+    endtask
+
+    // a count clear frame whose last data byte is the last byte that the master takes before a ring reset: the
+    // clear is done, its echo is lost, and the counts keep counting through the reset
+    task automatic count_clear_cut(int index);
+      ring_frame frame;
+      longint address_cycle;
+      longint last_cycle;
+      bit tie;
+      for (int step = 0; step < 60; step++)
+        push_random_transaction(20 + step % 3, random_range(0, 2));
+      count_watch = 0;
+      ring_flush();
+      frame = post_top(OPERATION_WRITE, 3 + index, random32());
+      while (frame.sent_cycle == 0)
+        @(negedge clk);
+      while (ring_cycle < frame.sent_ring + 2 + 2 + frame.data.size())
+        @(negedge clk);
+      wait_cycles(4);
+      tie = 0;
+      frame_cycles(frame, 0, address_cycle, last_cycle, tie);
+      if (cycle + 1 > last_cycle - 2)
+        report_error($sformatf("count clear cut: last byte in cycle %0d not known in time at cycle %0d", last_cycle, cycle));
+      if (tie || cycle + 1 > last_cycle - 2) begin
+        ring_wait(frame);
+        count_watch = 1;
+        return;
+      end
+      // head_reset is high from the second cycle after the first clk edge past the pin's fall
+      while (cycle < last_cycle - 2)
+        @(negedge clk);
+      ring_rst_n = 0;
+      #(2.0 * ring_period);
+      count_after_reset();
+      #(2.0 * ring_period);
+      ring_rst_n = 1;
+      ring_wait(frame);
+      if (!frame.lost)
+        report_error("count clear cut: the echo came back through the ring reset");
+      model.counts[index].clear(last_cycle + 1);
+      balance_known = 0;
+      ring_flush();
+      count_watch = 1;
+    endtask
+
+    // fills (0), theo updates (1) or quotes (2) counted by the edges before, at and after the clear edge; only
+    // the last stays counted
+    task automatic count_clear_meets(int index);
+      ring_frame frame;
+      longint address_cycle;
+      longint last_cycle;
+      longint clear;
+      bit tie;
+      int found;
+      string names[3];
+      names = '{"fill", "theo update", "quote"};
+      if (index == 2) begin
+        gw_mode = 2;
+        west_push(fill_data(layout_first[23] + random_range(0, 7), random_sign(5000, 9000)), 0);
+        west_drain(200);
+        wait_cycles(60);
+        if (gw_valid !== 1'b1)
+          report_error("count clear: no quote waiting at the stalled east port");
+      end else begin
+        west_drain(200);
+        wait_cycles(30);
+      end
+      count_watch = 0;
+      ring_flush();
+      frame = post_top(OPERATION_WRITE, 3 + index, random32());
+      while (frame.sent_cycle == 0)
+        @(negedge clk);
+      while (ring_cycle < frame.sent_ring + 2 + 2 + frame.data.size())
+        @(negedge clk);
+      wait_cycles(4);
+      tie = 0;
+      frame_cycles(frame, 0, address_cycle, last_cycle, tie);
+      clear = last_cycle + 1;
+      if (cycle + 5 > clear) begin
+        report_error($sformatf("count clear: clear edge %0d known too late at cycle %0d", clear, cycle));
+        return;
+      end
+      while (cycle < clear - 5)
+        @(negedge clk);
+      // a transfer queued now is presented after the next edge and taken at the one after
+      if (index == 2) begin
+        gw_open = clear - 2;
+        gw_close = clear;
+        gw_mode = 3;
+      end else begin
+        for (int step = 0; step < 3; step++) begin
+          if (index == 0)
+            west_push(fill_data(layout_first[23] + 1 + step, random_sign(100, 900)), 0);
+          else
+            west_push(theo_data(layout_first[23] + 1 + step, 23, random_range(9000, 56000), random_sign(0, 4000),
+                                random_sign(0, 4000)), 0);
+        end
+      end
+      while (cycle < clear + 2)
+        @(negedge clk);
+      found = 0;
+      foreach (model.counts[index].edges[position])
+        if (model.counts[index].edges[position] >= clear - 1 && model.counts[index].edges[position] <= clear + 1)
+          found++;
+      if (found != 3 || tie)
+        report_error($sformatf("count clear: %0d %ss counted by edges %0d to %0d around the clear edge, 3 expected (Interface, Top registers)",
+                               found, names[index], clear - 1, clear + 1));
+      ring_wait(frame);
+      gw_mode = 0;
+      count_access(OPERATION_READ, 3 + index, 0, frame);
+      count_watch = 1;
+      if (verbose)
+        $display("cycle %0d: %s count clear at edge %0d, reads %0d", cycle, names[index], clear, reply_value(frame));
     endtask
 
     task automatic test_ring_access();
@@ -2240,8 +2588,12 @@
       void'(ring_post_write(TARGET_REGISTER, 0, 0, 32'h7));
       // rows, classes and registers past the tables come back unchanged and alias nothing
       void'(ring_post(OPERATION_READ, TARGET_REGISTER, 0, 1, four_bytes, 1));
-      void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 3, four_bytes, 1));
+      void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 6, four_bytes, 1));
+      void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 7, four_bytes, 1));
+      void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, random_range(8, 8'h7E), four_bytes, 1));
       void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 8'h7F, four_bytes, 1));
+      void'(ring_post_write(TARGET_REGISTER, TOP_NODE, 6, 32'hFFFF_FFFF));
+      void'(ring_post_write(TARGET_REGISTER, TOP_NODE, random_range(7, 8'h7F), 32'h0));
       void'(ring_post(OPERATION_READ, TARGET_CURVE, 1, 64, none, 1));
       void'(ring_post(OPERATION_READ, TARGET_FEE, 1, 69, four_bytes, 1));
       void'(ring_post(OPERATION_READ, TARGET_RANGE, 1, 37, four_bytes, 1));
@@ -2606,6 +2958,8 @@
         "workload": test_workload();
         default: fail_now($sformatf("unknown test %s", name));
       endcase
+      count_balance($sformatf("%s end", name));
+      count_watch = 0;
       ring_flush();
       if (ring_outstanding.size() > 0)
         report_error("ring frames without reply at the end");
@@ -2648,12 +3002,21 @@
     ring_enable = 0;
     ring_current = null;
     ring_idle_count = 0;
-    ring_resume_cycle = 0;
+    core_rise_time = 0;
+    ring_rise_time = 0;
+    west_tally = 0;
+    balance_offset = 0;
+    balance_known = 1;
     ring_state = 0;
     ring_reset_low = 0;
     ring_out_error = 0;
     ring_checks_on = 0;
     ring_classes_dirty = 0;
+    count_watch = 0;
+    count_watch_next = 0;
+    count_watch_last = 0;
+    count_reads = 0;
+    count_ties = 0;
     core_reset_low = 0;
     reset_port_error = 0;
     walker_pending = 0;
@@ -2711,6 +3074,8 @@
     $display("probes: %0d lane cycles checked, %0d requote reads, %0d preempting reads", probes.enable_cycles,
              probes.requote_reads, probes.preempt_reads);
 `endif
+    $display("counts: %0d reads judged at the cycle of their address byte, %0d frames with a crossing in the picosecond of a clk edge",
+             count_reads, count_ties);
     if (board.first_repeats > 0)
       $display("NOTE %0d first quotes repeated the previous quote of their strike", board.first_repeats);
     if (board.late_quotes > 0)
