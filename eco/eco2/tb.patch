--- a/design.json
+++ b/design.json
@@ -78,7 +78,7 @@
       "+test=lane_burst",
       "+test=core_reset",
       "+test=ring_reset",
-      "+test=refuse",
+      "+test=refuse +hold",
       "+test=ring_access",
       "+test=random",
       "+test=workload"
--- a/tb/qse_bench.sv
+++ b/tb/qse_bench.sv
@@ -36,8 +36,10 @@
   localparam int SPINE_TO_EAST_CYCLES = 23;
   localparam int BUSY_SPINE_CYCLE = 8;
   localparam int IDLE_SPINE_CYCLE = 2;
-  // quotes that can be past the merge when a stalled east port resumes
+  // quotes that can be past the merge when a stalled east port resumes, and when the hold is cleared (the output
+  // register and the two east entries)
   localparam int GRANTED_AHEAD = 4;
+  localparam int HOLD_AHEAD = 3;
 
   localparam int OPERATION_WRITE = 1;
   localparam int OPERATION_READ = 2;
@@ -225,8 +227,19 @@
     endcase
   end
 
+  // A cycle with the hold set or not known counts as a cycle with gw_ready low, and so does the first cycle after
+  // it while gw_valid is low, since a quote loaded under the hold is offered only in the cycle after that one.
+  function automatic bit hold_near(longint label, logic valid);
+    return model.hold.value(label) != 0 || (model.hold.value(label - 1) != 0 && valid !== 1'b1);
+  endfunction
+
   // reset and port monitor
   int core_reset_low;
+  bit east_checked;
+  bit east_valid_before;
+  bit east_ready_before;
+  bit east_held;
+  int hold_reports;
   longint release_cycle;
   bit walker_pending;
   longint walker_done_cycle;
@@ -239,6 +252,7 @@
   always @(negedge clk) begin
     if (started) begin
       if (rst_n !== 1'b1) begin
+        model.hold.add(cycle + 1, cycle + 1, 0, 1);
         core_reset_low++;
         if (core_reset_low == RESET_MARGIN)
           checks_on = 1;
@@ -290,15 +304,27 @@
         end
       end
 
-      // east transfer at the coming edge
-      if (gw_ready) begin
+      // while the hold is set no new quote is offered, and one transferred under it is not offered again
+      model.east_seen(cycle, gw_valid);
+      if (checks_on && rst_n === 1'b1 && core_reset_low == 0 && east_checked && model.hold.value(cycle - 1) == 1
+          && gw_valid === 1'b1 && !(east_valid_before && !east_ready_before) && hold_reports < 3) begin
+        hold_reports++;
+        report_error($sformatf("cycle %0d: quote offered while the east quote hold was set (Interface, Registers)", cycle));
+      end
+      east_checked = checks_on && rst_n === 1'b1 && core_reset_low == 0;
+      east_valid_before = gw_valid === 1'b1;
+      east_ready_before = gw_ready;
+
+      // east transfer at the coming edge; the hold's cycles count as cycles with gw_ready low
+      east_held = hold_near(cycle, gw_valid);
+      if (gw_ready && !east_held) begin
         ready_cycles.push_back(cycle + 1);
         if (ready_cycles.size() > board.window)
           void'(ready_cycles.pop_front());
       end
       window_start = (ready_cycles.size() < board.window) ? -(64'sd1 <<< 40) : ready_cycles[0];
       // every quote leaving after an idle east cycle was computed after it
-      if (gw_ready && gw_valid !== 1'b1)
+      if (gw_ready && gw_valid !== 1'b1 && !east_held)
         last_idle_cycle = cycle + 1;
       if (checks_on && rst_n === 1'b1 && core_reset_low == 0 && gw_valid === 1'b1) begin
         last_valid_cycle = cycle + 1;
@@ -516,7 +542,7 @@
         east_stalls.push_back((east_stalls.size() > 0) ? east_stalls[$] : 0);
       end
       east_transfers.push_back(((east_transfers.size() > 0) ? east_transfers[$] : 0) + int'(gw_valid === 1'b1 && gw_ready));
-      east_stalls.push_back(((east_stalls.size() > 0) ? east_stalls[$] : 0) + int'(!gw_ready));
+      east_stalls.push_back(((east_stalls.size() > 0) ? east_stalls[$] : 0) + int'(!gw_ready || hold_near(cycle, gw_valid)));
       if (mon_first === 1'b1)
         monitor_first_seen(now - MONITOR_DELAY, int'(mon_class));
       if (mon_last === 1'b1 && span_on) begin
@@ -712,8 +738,8 @@
         ring_idle_count = 0;
       end
     end else if (ring_enable && ring_may_start() && ring_idle_count >= ring_gap && ring_queue.size() > 0
-                 && (!count_frame(ring_queue[0]) || ring_outstanding.size() == 0)) begin
-      // a count frame waits for every earlier echo, so that the master is idle when it arrives
+                 && (!timed_frame(ring_queue[0]) || ring_outstanding.size() == 0)) begin
+      // a count or hold frame waits for every earlier echo, so that the master is idle when it arrives
       ring_current = ring_queue.pop_front();
       ring_in = 8'(ring_current.header);
       ring_current.sent_cycle = cycle;
@@ -763,6 +789,14 @@
            && frame.address <= 5;
   endfunction
 
+  function automatic bit hold_frame(ring_frame frame);
+    return frame != null && frame.node() == TOP_NODE && frame.target() == TARGET_REGISTER && frame.address == 6;
+  endfunction
+
+  function automatic bit timed_frame(ring_frame frame);
+    return count_frame(frame) || hold_frame(frame);
+  endfunction
+
   // the first clk edge after a time; an edge in the same picosecond may or may not see it
   function automatic longint clk_edge_after(real time_ns, bit early, inout bit tie);
     longint label;
@@ -812,6 +846,52 @@
     last_cycle = send + model.lanes + 2;
   endfunction
 
+  // the cycle of a frame's address byte alone, known once that byte has crossed into clk
+  function automatic longint address_cycle_of(ring_frame frame, bit early, inout bit tie);
+    longint send;
+    longint ready;
+    send = abort_cycle(early, tie);
+    for (int index = 0; index < 2; index++) begin
+      ready = clk_edge_after(ring_time[(frame.sent_ring + index + 2) % EDGES_KEPT], early, tie) + 2;
+      send += 4;
+      if (ready > send)
+        send = ready;
+    end
+    return send + model.lanes + 2;
+  endfunction
+
+  // a hold write loads at the edge after the cycle in which its last data byte returns to the master, which is
+  // known once that byte has crossed into clk, some cycles ahead
+  int hold_ties;
+  int hold_reads;
+
+  always @(negedge clk) begin
+    longint address_cycle;
+    longint last_cycle;
+    longint early_address;
+    longint early_last;
+    bit tie;
+    if (started)
+      foreach (ring_outstanding[index])
+        if (hold_frame(ring_outstanding[index]) && ring_outstanding[index].operation() == OPERATION_WRITE
+            && !ring_outstanding[index].scheduled
+            && ring_cycle >= ring_outstanding[index].sent_ring + 4 + ring_outstanding[index].data.size()) begin
+          tie = 0;
+          frame_cycles(ring_outstanding[index], 0, address_cycle, last_cycle, tie);
+          early_last = last_cycle;
+          if (tie) begin
+            hold_ties++;
+            frame_cycles(ring_outstanding[index], 1, early_address, early_last, tie);
+          end
+          if (early_last <= cycle + 1)
+            report_error($sformatf("cycle %0d: hold write taking effect in cycle %0d is known too late", cycle, early_last));
+          ring_outstanding[index].scheduled = 1;
+          ring_outstanding[index].hold_cycle = last_cycle;
+          ring_outstanding[index].hold_early = early_last;
+          model.hold.add(last_cycle, early_last, ring_outstanding[index].data[3] & 1, 1);
+        end
+  end
+
   // count reads whenever the ring is idle
   localparam int COUNT_READ_SPACING = 150;
   bit count_watch;
@@ -824,7 +904,7 @@
     if (count_watch && ring_enable && rst_n === 1'b1 && ring_rst_n === 1'b1 && ring_idle()
         && cycle - count_watch_last > COUNT_READ_SPACING) begin
       void'(post_top(OPERATION_READ, 3 + count_watch_next, 0));
-      count_watch_next = (count_watch_next + 1) % 3;
+      count_watch_next = (count_watch_next + 1) % 4;
       count_watch_last = cycle;
     end
   end
@@ -842,7 +922,8 @@
     foreach (ring_outstanding[index]) begin
       ring_outstanding[index].lost = 1;
       ring_outstanding[index].done = 1;
-      model.frame_uncertain(ring_outstanding[index].header, ring_outstanding[index].address);
+      model.frame_uncertain(ring_outstanding[index].header, ring_outstanding[index].address,
+                            ring_outstanding[index].data, cycle);
     end
     ring_outstanding.delete();
     ring_state = 0;
@@ -883,13 +964,13 @@
     frame.reply = bytes;
     frame.reply_cycle = cycle;
 
-    // a read holds the counts up to the edge before its address byte returns to the master, a write clears at
-    // the edge after its last data byte does
+    // a read holds the counts and the hold up to the edge before its address byte returns to the master, a write
+    // clears at the edge after its last data byte does
     counts = count_frame(frame);
     tie = 0;
     address_cycle = 0;
     last_cycle = 0;
-    if (counts) begin
+    if (timed_frame(frame)) begin
       frame_cycles(frame, 0, address_cycle, last_cycle, tie);
       early_address = address_cycle;
       early_last = last_cycle;
@@ -914,6 +995,8 @@
           model.read_reply(frame.node(), frame.target(), frame.address, frame.data, expectation, early_address - 1);
         if (counts)
           count_reads++;
+        if (hold_frame(frame))
+          hold_reads++;
       end
       mismatch = reply_mismatch(bytes, expectation);
       if (mismatch >= 0)
@@ -1323,8 +1406,8 @@
       ring_rst_n = 1;
       wait_walker();
       ring_read(TARGET_REGISTER, TOP_NODE, 0, value);
-      if (value[31:24] != 0 || value[15:0] != 16'h0002 || value[23:16] < 6 || value[23:16] > 8) begin
-        report_error($sformatf("top register 0 reads %h, expected {0, LANES, 0002} (Interface, Ring)", value));
+      if (value[31:24] != 0 || value[15:0] != 16'h0003 || value[23:16] < 6 || value[23:16] > 8) begin
+        report_error($sformatf("top register 0 reads %h, expected {0, LANES, 0003} (Interface, Ring)", value));
         finish_run();
       end
       model.lanes = int'(value[23:16]);
@@ -1339,14 +1422,14 @@
         $display("cycle %0d: %0d lanes", cycle, model.lanes);
     endtask
 
-    // a count read waits through a reset at the head of the queue, so that its header is the first ring_in byte
-    // that can count
+    // a count or hold read waits through a reset at the head of the queue, so that its header is the first ring_in
+    // byte that can count
     function automatic void count_after_reset();
       ring_frame frame;
       frame = post_top(OPERATION_READ, 3 + count_watch_next, 0);
       void'(ring_queue.pop_back());
       ring_queue.push_front(frame);
-      count_watch_next = (count_watch_next + 1) % 3;
+      count_watch_next = (count_watch_next + 1) % 4;
     endfunction
 
     task automatic wait_walker();
@@ -1660,7 +1743,7 @@
 
     // after a long east stall a lane whose queue head is a first quote is served ahead of every non-first quote;
     // quotes granted before the release can still sit past the merge, so lanes with one among them are not judged
-    function automatic int release_order(string label);
+    function automatic int release_order(string label, int ahead = GRANTED_AHEAD);
       int head[MAX_LANES];
       int plain;
       int lane;
@@ -1670,7 +1753,7 @@
       plain = -1;
       foreach (board.quote_log[index]) begin
         lane = model.lane_of(board.quote_log[index].strike);
-        if (index < GRANTED_AHEAD) begin
+        if (index < ahead) begin
           head[lane] = -2;
           continue;
         end
@@ -2592,7 +2675,8 @@
       void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 7, four_bytes, 1));
       void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, random_range(8, 8'h7E), four_bytes, 1));
       void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 8'h7F, four_bytes, 1));
-      void'(ring_post_write(TARGET_REGISTER, TOP_NODE, 6, 32'hFFFF_FFFF));
+      void'(ring_post_write(TARGET_REGISTER, TOP_NODE, 6, 32'hFFFF_FFFE));
+      void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 6, four_bytes, 1));
       void'(ring_post_write(TARGET_REGISTER, TOP_NODE, random_range(7, 8'h7F), 32'h0));
       void'(ring_post(OPERATION_READ, TARGET_CURVE, 1, 64, none, 1));
       void'(ring_post(OPERATION_READ, TARGET_FEE, 1, 69, four_bytes, 1));
@@ -2942,6 +3026,424 @@
         check_exposure(classes[index]);
     endtask
 
+    // east quote hold, top register 0x06: classes 28 and 30 in every lane but the last, class 31 in the last alone
+    function automatic int hold_strike(int cls);
+      int solo;
+      solo = model.lanes - 1;
+      case (cls)
+        28: return random_range(128, 143) * model.lanes + random_range(0, solo - 1);
+        30: return random_range(150, 157) * model.lanes + random_range(0, solo - 1);
+        default: return random_range(200, 203) * model.lanes + solo;
+      endcase
+    endfunction
+
+    task automatic hold_layout();
+      int solo;
+      solo = model.lanes - 1;
+      for (int lane = 0; lane < model.lanes; lane++) begin
+        void'(ring_post_write(TARGET_RANGE, lane, 28, (lane != solo) ? range_value(1, 128, 136, 143, lane == 0) : range_value(0, 0, 0, 0)));
+        void'(ring_post_write(TARGET_RANGE, lane, 30, (lane != solo) ? range_value(1, 150, 150, 157, lane == solo - 1) : range_value(0, 0, 0, 0)));
+        void'(ring_post_write(TARGET_RANGE, lane, 31, (lane == solo) ? range_value(1, 200, 202, 203, 1) : range_value(0, 0, 0, 0)));
+      end
+      for (int row = 56; row < 64; row++) begin
+        if (row == 58 || row == 59)
+          continue;
+        void'(ring_post_write(TARGET_CURVE, ALL_NODES, row, make_curve(1)));
+        void'(ring_post_write(TARGET_FEE, ALL_NODES, row, {228'd0, make_fee(1)}));
+      end
+      ring_flush();
+      for (int lane = 0; lane < solo; lane++) begin
+        for (int index = 128; index < 144; index++)
+          west_push(theo_data(index * model.lanes + lane, 28, random_range(9000, 56000), random_sign(500, 4000),
+                              random_sign(0, 4000)), 0);
+        for (int index = 150; index < 158; index++)
+          west_push(theo_data(index * model.lanes + lane, 30, random_range(9000, 56000), random_sign(500, 4000),
+                              random_sign(0, 4000)), 0);
+      end
+      for (int index = 200; index < 204; index++)
+        west_push(theo_data(index * model.lanes + solo, 31, random_range(9000, 56000), random_sign(500, 4000),
+                            random_sign(0, 4000)), 0);
+      wait_quiet(6000);
+    endtask
+
+    task automatic hold_expect(ring_frame frame, bit [31:0] expected, string label);
+      if (frame.lost || reply_value(frame) != expected)
+        report_error($sformatf("cycle %0d: %s: register 0x06 reads %h, expected %h (Interface, Registers)", cycle, label,
+                               reply_value(frame), expected));
+    endtask
+
+    task automatic hold_read(bit [31:0] expected, string label);
+      ring_frame frame;
+      count_access(OPERATION_READ, 6, 0, frame);
+      hold_expect(frame, expected, label);
+    endtask
+
+    // a hold write alone on the ring, returned as soon as the first cycle with the new value is known
+    task automatic hold_write(bit value, output ring_frame frame);
+      int waited;
+      ring_flush();
+      frame = post_top(OPERATION_WRITE, 6, {31'(random32() >> 1), value});
+      waited = 0;
+      while (!frame.scheduled) begin
+        @(negedge clk);
+        waited++;
+        if (waited > 4000 || frame.done)
+          fail_now($sformatf("cycle %0d: hold write never took effect (Interface, Registers)", cycle));
+      end
+    endtask
+
+    task automatic hold_release();
+      ring_frame frame;
+      hold_write(0, frame);
+      ring_wait(frame);
+      gw_mode = 0;
+      wait_quiet(6000);
+    endtask
+
+    // quotes waiting behind a stalled east port
+    task automatic hold_backlog();
+      gw_mode = 2;
+      for (int step = 0; step < 2; step++)
+        west_push(fill_data(hold_strike(28), random_sign(3000, 9000)), 0);
+      west_drain(400);
+      wait_cycles(60);
+      if (gw_valid !== 1'b1)
+        report_error($sformatf("cycle %0d: hold: no quote waiting at the stalled east port", cycle));
+    endtask
+
+    // version, registers past 0x06, and frames whose bit 0 would change the hold if they were decoded as its write
+    task automatic hold_registers(bit held);
+      longint value;
+      int pattern[$];
+      int bytes[$];
+      bit [31:0] data;
+      bit [31:0] own[2];
+      ring_frame unchanged[2];
+      ring_frame frame;
+      ring_read(TARGET_REGISTER, TOP_NODE, 0, value);
+      if (value[15:0] != 16'h0003)
+        report_error($sformatf("top register 0 reads %h, expected version 0003 (Interface, Registers)", value));
+      pattern = '{8'h5A, 8'hA5, 8'h3C, 8'hC3};
+      unchanged[0] = ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 7, pattern, 1);
+      unchanged[1] = ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 8'h7F, pattern, 1);
+      data = held ? 32'hFFFF_FFFE : 32'h0000_0001;
+      void'(ring_post_write(TARGET_REGISTER, TOP_NODE, 7, {224'd0, data}));
+      void'(ring_post_write(TARGET_REGISTER, TOP_NODE, 8'h7F, {224'd0, data}));
+      void'(ring_post_write(TARGET_REGISTER, TOP_NODE, 8'h86, {224'd0, data}));
+      void'(ring_post_write(TARGET_FEE, TOP_NODE, 6, {224'd0, data}));
+      void'(ring_post_write(TARGET_RANGE, TOP_NODE, 6, {224'd0, data}));
+      void'(ring_post_write(TARGET_REGISTER, 0, 6, {224'd0, data}));
+      void'(ring_post_write(TARGET_REGISTER, ALL_NODES, 6, {224'd0, data}));
+      value_bytes({224'd0, data}, 4, bytes);
+      void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 6, bytes, 1));
+      // only bit 0 of the last data byte is taken
+      own = held ? '{32'hFE00_0001, 32'hFFFF_FF01} : '{32'h0100_00FE, 32'hFFFF_FFFE};
+      foreach (own[index])
+        void'(ring_post_write(TARGET_REGISTER, TOP_NODE, 6, {224'd0, own[index]}));
+      ring_flush();
+      foreach (unchanged[index])
+        if (reply_value(unchanged[index]) != 32'h5AA5_3CC3)
+          report_error($sformatf("top register %h reads %h, expected the frame unchanged (Interface, Registers)",
+                                 unchanged[index].address, reply_value(unchanged[index])));
+      count_access(OPERATION_READ, 6, 0, frame);
+      if (frame.lost || (reply_value(frame) & 1) != held)
+        report_error($sformatf("cycle %0d: hold reads %h after frames that must leave it at %0d (Interface, Registers)",
+                               cycle, reply_value(frame), held));
+    endtask
+
+    // hold written while a quote waits with gw_ready low: that quote stays offered and then leaves alone
+    task automatic hold_offered();
+      ring_frame frame;
+      longint start;
+      hold_backlog();
+      board.quote_log.delete();
+      hold_write(1, frame);
+      start = frame.hold_cycle;
+      while (cycle < start + 20)
+        @(negedge clk);
+      if (gw_valid !== 1'b1)
+        report_error($sformatf("cycle %0d: the quote offered when the hold was set was withdrawn (Interface, Registers)", cycle));
+      ring_wait(frame);
+      hold_read(32'h1, "hold set, quote offered");
+      gw_mode = 0;
+      wait_cycles(40);
+      if (board.quote_log.size() != 1 || gw_valid !== 1'b0)
+        report_error($sformatf("cycle %0d: %0d quotes left under the hold and gw_valid is %b, expected the offered quote alone (Interface, Registers)",
+                               cycle, board.quote_log.size(), gw_valid));
+      hold_read(32'h3, "hold set, offered quote taken");
+    endtask
+
+    // gw_ready high in one cycle, at offset from the first cycle of the hold: a transfer before that cycle lets the
+    // next quote be offered, which then holds until its own transfer
+    task automatic hold_transfer(int offset);
+      ring_frame frame;
+      longint start;
+      int expected;
+      hold_backlog();
+      board.quote_log.delete();
+      hold_write(1, frame);
+      start = frame.hold_cycle;
+      if (frame.hold_early != start || cycle + 1 >= start + offset) begin
+        report_error($sformatf("cycle %0d: hold transfer: first hold cycle %0d (earliest %0d) known too late or a crossing tie",
+                               cycle, start, frame.hold_early));
+        ring_wait(frame);
+        hold_release();
+        return;
+      end
+      gw_open = start + offset + 1;
+      gw_close = start + offset + 1;
+      gw_mode = 3;
+      while (cycle < start + 12)
+        @(negedge clk);
+      if (board.quote_log.size() != 1 || board.quote_log[0].cycle != start + offset + 1 || gw_valid !== 1'(offset < 0))
+        report_error($sformatf("cycle %0d: transfer %0d cycles from the first hold cycle %0d: %0d quotes, gw_valid %b after it (Interface, Registers)",
+                               cycle, offset, start, board.quote_log.size(), gw_valid));
+      gw_mode = 0;
+      wait_cycles(30);
+      expected = (offset < 0) ? 2 : 1;
+      if (board.quote_log.size() != expected || gw_valid !== 1'b0)
+        report_error($sformatf("cycle %0d: transfer %0d cycles from the first hold cycle: %0d quotes left under the hold, expected %0d (Interface, Registers)",
+                               cycle, offset, board.quote_log.size(), expected));
+      ring_wait(frame);
+      hold_read(32'h3, "hold set, port quiet");
+      hold_release();
+    endtask
+
+    // the offered quote transferred at offset from the cycle in which a read's address byte returns: bit 1 is set
+    // only when the transfer came before that cycle
+    task automatic hold_drain(int offset);
+      ring_frame frame;
+      longint read_cycle;
+      bit tie;
+      hold_backlog();
+      hold_write(1, frame);
+      ring_wait(frame);
+      board.quote_log.delete();
+      ring_flush();
+      frame = post_top(OPERATION_READ, 6, 0);
+      while (frame.sent_cycle == 0)
+        @(negedge clk);
+      while (ring_cycle < frame.sent_ring + 4)
+        @(negedge clk);
+      tie = 0;
+      read_cycle = address_cycle_of(frame, 0, tie) - 1;
+      if (tie || cycle + 1 >= read_cycle + offset) begin
+        report_error($sformatf("cycle %0d: hold read: address byte cycle %0d known too late or a crossing tie", cycle,
+                               read_cycle));
+      end else begin
+        gw_open = read_cycle + offset + 1;
+        gw_close = read_cycle + offset + 1;
+        gw_mode = 3;
+      end
+      ring_wait(frame);
+      hold_expect(frame, (offset < 0) ? 32'h3 : 32'h1, $sformatf("read with the transfer %0d cycles from its address byte", offset));
+      if (board.quote_log.size() != 1 || board.quote_log[0].cycle != read_cycle + offset + 1)
+        report_error($sformatf("cycle %0d: hold read: %0d quotes, expected one transferred in cycle %0d", cycle,
+                               board.quote_log.size(), read_cycle + offset));
+      hold_release();
+    endtask
+
+    // reads while the offered quote waits for a random gw_ready: bit 1 rises once, after the transfer
+    task automatic hold_poll();
+      ring_frame frame;
+      bit quiet;
+      hold_backlog();
+      hold_write(1, frame);
+      ring_wait(frame);
+      gw_percent = 2;
+      gw_mode = 1;
+      quiet = 0;
+      for (int step = 0; step < 12; step++) begin
+        count_access(OPERATION_READ, 6, 0, frame);
+        if (reply_value(frame) == 3)
+          quiet = 1;
+        else if (reply_value(frame) != 1 || quiet)
+          report_error($sformatf("cycle %0d: hold poll: register 0x06 reads %h after %0s (Interface, Registers)", cycle,
+                                 reply_value(frame), quiet ? "a quiet port" : "the hold was set"));
+      end
+      if (!quiet)
+        report_error("hold poll: the port was never read quiet");
+      hold_release();
+    endtask
+
+    // hold set on a quiet port, quotes queued behind it, then cleared with gw_ready low: the first quote is offered
+    // in the cycle after the first cycle without the hold, and holds there
+    task automatic hold_clear_stalled();
+      ring_frame frame;
+      longint finish;
+      gw_mode = 0;
+      hold_write(1, frame);
+      ring_wait(frame);
+      for (int step = 0; step < 3; step++)
+        west_push(fill_data(hold_strike(28), random_sign(3000, 9000)), 0);
+      west_drain(400);
+      wait_cycles(80);
+      if (gw_valid !== 1'b0)
+        report_error($sformatf("cycle %0d: quote offered under the hold (Interface, Registers)", cycle));
+      hold_read(32'h3, "hold set on a quiet port");
+      gw_mode = 2;
+      wait_cycles(2);
+      hold_write(0, frame);
+      finish = frame.hold_cycle;
+      while (cycle < finish)
+        @(negedge clk);
+      if (gw_valid !== 1'b0)
+        report_error($sformatf("cycle %0d: quote offered in the last cycle of the hold (Interface, Registers)", cycle));
+      @(negedge clk);
+      if (gw_valid !== 1'b1)
+        report_error($sformatf("cycle %0d: no quote offered in the cycle after the hold cleared (Interface, Registers)", cycle));
+      wait_cycles(20);
+      ring_wait(frame);
+      hold_read(32'h0, "hold cleared under back-pressure");
+      gw_mode = 0;
+      wait_quiet(6000);
+    endtask
+
+    // quotes held for many cycles under traffic, then released; the scoreboard checks sequence numbers, order per
+    // strike and content, a first quote of the last lane leaves ahead of plain quotes, and the book ends right
+    task automatic hold_long();
+      ring_frame frame;
+      longint start;
+      int held;
+      int judged;
+      gw_mode = 1;
+      gw_percent = 70;
+      for (int step = 0; step < 240; step++) begin
+        if (step % 3 == 2)
+          west_push(theo_data(hold_strike(30), 30, random_range(9000, 56000), random_sign(500, 6000),
+                              random_sign(0, 6000)), random_range(0, 16));
+        else
+          west_push(fill_data(hold_strike(28), random_sign(200, 9000)), random_range(0, 16));
+      end
+      wait_cycles(200);
+      hold_write(1, frame);
+      start = frame.hold_cycle;
+      board.quote_log.delete();
+      while (cycle < start + 1500)
+        @(negedge clk);
+      west_push(fill_data(hold_strike(31), 20000), 0);
+      west_drain(20000);
+      wait_cycles(100);
+      held = 0;
+      foreach (board.quote_log[index])
+        if (board.quote_log[index].cycle > start)
+          held++;
+      if (held > 1 || gw_valid !== 1'b0)
+        report_error($sformatf("cycle %0d: %0d quotes left in the %0d cycles under the hold (Interface, Registers)", cycle,
+                               held, cycle - start));
+      board.quote_log.delete();
+      hold_write(0, frame);
+      gw_mode = 0;
+      wait_quiet(8000);
+      judged = release_order("hold release", HOLD_AHEAD);
+      $display("hold: %0d quotes released after %0d cycles of hold, first quote order judged in %0d lanes",
+               board.quote_log.size(), frame.hold_cycle - start, judged);
+      if (judged == 0)
+        report_error("hold release: no lane held a first quote at its head when the hold was cleared, the order was not checked");
+      final_book("hold release");
+    endtask
+
+    // ring_rst_n alone keeps the hold, through a cut write of the same value too; rst_n clears it, whatever write
+    // it cuts, and an access first after each reset sees that
+    task automatic hold_resets();
+      ring_frame frame;
+      ring_frame first;
+      ring_frame second;
+      gw_mode = 0;
+      hold_write(1, frame);
+      ring_wait(frame);
+      for (int step = 0; step < 6; step++)
+        west_push(fill_data(hold_strike(28), random_sign(3000, 9000)), random_range(0, 30));
+      for (int offset = 0; offset < 8; offset += 2) begin
+        ring_flush();
+        frame = post_top(OPERATION_WRITE, 6, 32'h1);
+        while (frame.sent_cycle == 0)
+          @(posedge ring_clk);
+        wait_ring_cycles(offset);
+        ring_rst_n = 0;
+        #(2.0 * ring_period);
+        first = post_top(OPERATION_READ, 6, 0);
+        void'(ring_queue.pop_back());
+        ring_queue.push_front(first);
+        #(2.0 * ring_period);
+        ring_rst_n = 1;
+        ring_wait(first);
+        if (first.lost || (reply_value(first) & 1) != 1)
+          report_error($sformatf("cycle %0d: register 0x06 reads %h after ring_rst_n alone, expected the hold kept (Interface, Resets)",
+                                 cycle, reply_value(first)));
+      end
+
+      west_drain(2000);
+      wait_cycles(100);
+      if (gw_valid !== 1'b0)
+        report_error($sformatf("cycle %0d: quote offered under the hold after ring_rst_n alone (Interface, Resets)", cycle));
+
+      // rst_n alone, then with ring_rst_n, cutting a write of 1 at several points; the first access after the
+      // reset is a read, or a write of 1 followed by a read
+      for (int round = 0; round < 4; round++) begin
+        if (round > 0) begin
+          hold_write(1, frame);
+          ring_wait(frame);
+        end
+        ring_flush();
+        frame = post_top(OPERATION_WRITE, 6, 32'h1);
+        while (frame.sent_cycle == 0)
+          @(posedge ring_clk);
+        wait_ring_cycles(3 * round);
+        @(posedge clk);
+        #(clk_period * 0.37);
+        rst_n = 0;
+        if (round == 3)
+          ring_rst_n = 0;
+        #(core_reset_length() / 2.0);
+        first = post_top(OPERATION_READ, 6, 0);
+        void'(ring_queue.pop_back());
+        ring_queue.push_front(first);
+        if (round % 2 == 1) begin
+          second = post_top(OPERATION_WRITE, 6, 32'h1);
+          void'(ring_queue.pop_back());
+          ring_queue.push_front(second);
+        end
+        #(core_reset_length() / 2.0);
+        rst_n = 1;
+        ring_rst_n = 1;
+        wait_walker();
+        ring_wait(first);
+        hold_expect(first, (round % 2 == 1) ? 32'h3 : 32'h0, $sformatf("first access after rst_n, round %0d", round));
+        if (round % 2 == 1) begin
+          if (second.lost)
+            report_error("hold write first after rst_n was lost (Interface, Resets)");
+          hold_write(0, frame);
+          ring_wait(frame);
+        end
+      end
+    endtask
+
+    task automatic test_hold();
+      bit watching;
+      watching = count_watch;
+      count_watch = 0;
+      hold_layout();
+      hold_registers(0);
+      hold_offered();
+      hold_registers(1);
+      hold_release();
+      for (int offset = -2; offset <= 1; offset++)
+        hold_transfer(offset);
+      for (int offset = -1; offset <= 1; offset++)
+        hold_drain(offset);
+      hold_poll();
+      hold_clear_stalled();
+      hold_long();
+      hold_resets();
+      hold_layout();
+      for (int step = 0; step < 60; step++)
+        west_push(fill_data(hold_strike(random_range(0, 2) == 0 ? 31 : 28), random_sign(200, 9000)), random_range(0, 6));
+      west_drain(4000);
+      final_book("hold after resets");
+      count_watch = watching;
+    endtask
+
     task automatic run(string name);
       case (name)
         "smoke": test_smoke();
@@ -2956,8 +3458,15 @@
         "ring_access": test_ring_access();
         "random": test_random();
         "workload": test_workload();
+        "hold": begin
+          start_up();
+          test_hold();
+        end
         default: fail_now($sformatf("unknown test %s", name));
       endcase
+      // +hold adds the hold tests to any run
+      if (name != "hold" && $test$plusargs("hold"))
+        test_hold();
       count_balance($sformatf("%s end", name));
       count_watch = 0;
       ring_flush();
@@ -3017,6 +3526,13 @@
     count_watch_last = 0;
     count_reads = 0;
     count_ties = 0;
+    hold_reads = 0;
+    hold_ties = 0;
+    hold_reports = 0;
+    east_checked = 0;
+    east_valid_before = 0;
+    east_ready_before = 0;
+    east_held = 0;
     core_reset_low = 0;
     reset_port_error = 0;
     walker_pending = 0;
@@ -3076,6 +3592,8 @@
 `endif
     $display("counts: %0d reads judged at the cycle of their address byte, %0d frames with a crossing in the picosecond of a clk edge",
              count_reads, count_ties);
+    $display("hold: %0d reads of 0x06 judged, %0d hold writes with a crossing in the picosecond of a clk edge", hold_reads,
+             hold_ties);
     if (board.first_repeats > 0)
       $display("NOTE %0d first quotes repeated the previous quote of their strike", board.first_repeats);
     if (board.late_quotes > 0)
--- a/tb/qse_model.sv
+++ b/tb/qse_model.sv
@@ -179,6 +179,57 @@
     endfunction
   endclass
 
+  // east quote hold: a change takes effect at the edge given, and a crossing tie leaves the edges from early on open
+  typedef struct {
+    longint edge_cycle;
+    longint early;
+    bit value;
+    bit known;
+  } hold_change_t;
+
+  localparam int HOLD_KEPT = 64;
+  localparam int EAST_KEPT = 4096;
+
+  class hold_history;
+    hold_change_t changes[$];
+
+    function new();
+      add(0, 0, 0, 1);
+    endfunction
+
+    // a change replaces every change listed at the same or a later edge
+    function void add(longint edge_cycle, longint early, bit value, bit known);
+      hold_change_t change;
+      while (changes.size() > 0 && changes[$].edge_cycle >= edge_cycle)
+        void'(changes.pop_back());
+      if (changes.size() > 0 && changes[$].known == known && changes[$].value == value && early == edge_cycle)
+        return;
+      change.edge_cycle = edge_cycle;
+      change.early = early;
+      change.value = value;
+      change.known = known;
+      changes.push_back(change);
+      if (changes.size() > HOLD_KEPT)
+        void'(changes.pop_front());
+    endfunction
+
+    // the hold after an edge: 0, 1, or 2 when it is not known
+    function int value(longint edge_cycle);
+      int result;
+      result = 2;
+      foreach (changes[index]) begin
+        if (changes[index].edge_cycle <= edge_cycle) begin
+          result = changes[index].known ? int'(changes[index].value) : 2;
+        end else begin
+          if (changes[index].early <= edge_cycle && result != int'(changes[index].value))
+            result = 2;
+          break;
+        end
+      end
+      return result;
+    endfunction
+  endclass
+
   // expected reply of one ring frame
   class ring_expectation;
     int data[$];
@@ -208,6 +259,11 @@
     // reconciliation counts: fills, theo updates, quotes
     count_history counts[3];
 
+    // east quote hold, and gw_valid after each recent edge (2 where unknown)
+    hold_history hold;
+    int east_valid[EAST_KEPT];
+    longint east_valid_cycle[EAST_KEPT];
+
     // lane tables
     bit [255:0] curve[MAX_LANES][64];
     bit curve_known[MAX_LANES][64];
@@ -228,6 +284,9 @@
       lanes = MAX_LANES;
       for (int index = 0; index < 3; index++)
         counts[index] = new();
+      hold = new();
+      for (int index = 0; index < EAST_KEPT; index++)
+        east_valid_cycle[index] = -1;
       for (int lane = 0; lane < MAX_LANES; lane++) begin
         for (int row = 0; row < 64; row++) begin
           curve_known[lane][row] = 0;
@@ -372,6 +431,17 @@
       return counts[index].value(edge_cycle);
     endfunction
 
+    function void east_seen(longint edge_cycle, logic valid);
+      east_valid[int'(edge_cycle % EAST_KEPT)] = (valid === 1'b1) ? 1 : ((valid === 1'b0) ? 0 : 2);
+      east_valid_cycle[int'(edge_cycle % EAST_KEPT)] = edge_cycle;
+    endfunction
+
+    function int east_valid_after(longint edge_cycle);
+      if (edge_cycle < 0 || east_valid_cycle[int'(edge_cycle % EAST_KEPT)] != edge_cycle)
+        return 2;
+      return east_valid[int'(edge_cycle % EAST_KEPT)];
+    endfunction
+
     function int class_delta(int cls);
       return broadcast_value(accumulated_delta[cls]);
     endfunction
@@ -392,7 +462,7 @@
       return quote_of(theo, delta_value, vega_value, curve[lane][row], fee[lane][row]);
     endfunction
 
-    // ring read data of a node, or the unchanged frame; counted is the last edge whose counts the read holds
+    // ring read data of a node, or the unchanged frame; counted is the last edge whose counts and hold the read holds
     function void read_reply(int node, int target, int address, int sent[$], ring_expectation expectation,
                              longint counted = 0);
       bit [255:0] value;
@@ -401,6 +471,8 @@
       bit handled;
       int cls;
       int register_index;
+      int held;
+      int quiet;
 
       length = frame_length(target);
       value = '0;
@@ -425,10 +497,10 @@
           end
           default: value = {253'd0, 3'(node)};
         endcase
-      end else if (node == TOP_NODE && target == TARGET_REGISTER && (address <= 5 || address >= 8'h80)) begin
+      end else if (node == TOP_NODE && target == TARGET_REGISTER && (address <= 6 || address >= 8'h80)) begin
         handled = 1;
         if (address == 0) begin
-          value = {224'd0, 8'd0, 8'(lanes), 16'h0002};
+          value = {224'd0, 8'd0, 8'(lanes), 16'h0003};
         end else if (address == 1) begin
           value = {224'd0, 16'd0, 16'(refused)};
         end else if (address == 2) begin
@@ -436,6 +508,12 @@
         end else if (address <= 5) begin
           known = counts[address - 3].known;
           value = {224'd0, counts[address - 3].value(counted)};
+        end else if (address == 6) begin
+          // bit 1: hold set and no quote offered
+          held = hold.value(counted);
+          quiet = (held == 1) ? east_valid_after(counted) : 0;
+          known = held != 2 && quiet != 2;
+          value = {254'd0, held == 1 && quiet == 0, held == 1};
         end else begin
           cls = (address - 8'h80) / 4;
           register_index = (address - 8'h80) % 4;
@@ -521,16 +599,21 @@
       end
     endfunction
 
-    // a write that may or may not have landed
-    function void frame_uncertain(int header, int address);
+    // a write that may or may not have landed; a hold write is known only where it writes the value held now
+    function void frame_uncertain(int header, int address, int sent[$], longint now);
       int target;
       int node;
+      bit value;
       target = header[5:4];
       node = header[3:0];
       if (header[7:6] != 1)
         return;
       if (node == TOP_NODE && target == TARGET_REGISTER && address >= 3 && address <= 5)
         counts[address - 3].known = 0;
+      if (node == TOP_NODE && target == TARGET_REGISTER && address == 6 && sent.size() == 4) begin
+        value = sent[3] & 1;
+        hold.add(now, now, value, hold.value(now) == int'(value));
+      end
       for (int lane = 0; lane < lanes; lane++) begin
         if (node != lane && node != ALL_NODES)
           continue;
--- a/tb/qse_ring.sv
+++ b/tb/qse_ring.sv
@@ -15,6 +15,10 @@
     longint reply_cycle;
     // ring_clk edge before the header byte
     longint sent_ring;
+    // a hold write: the first cycle with the new value, and the earliest that a crossing tie allows
+    bit scheduled;
+    longint hold_cycle;
+    longint hold_early;
 
     function new(int header_byte, int address_byte, int bytes[$], bit check_reply);
       header = header_byte;
@@ -24,6 +28,7 @@
       stray = 0;
       done = 0;
       lost = 0;
+      scheduled = 0;
     endfunction
 
     function int operation();
