`timescale 1ns/1ps

package qse_probe_check_pkg;

  import qse_model_pkg::*;
  import qse_probe_pkg::*;

  // cycles behind the newest probe sample, enough for a requote read to reach the quote port
  localparam int LAG = 14;
  localparam int WALKER_CYCLES = 256;
  localparam int WALKER_DELAY = 2;
  localparam int PRIORITY_SLOTS = 9;
  // macro pins: requote read R, quote read R + 6, compare R + 7, quote write R + 8, lane output register R + 9
  localparam int QUOTE_READ_DELAY = 6;
  localparam int COMPARE_DELAY = 7;
  localparam int QUOTE_WRITE_DELAY = 8;
  localparam int QUOTE_PORT_DELAY = 9;
  // lane pins to macro pins
  localparam int UPDATE_READ_DELAY = 2;
  localparam int UPDATE_WRITE_DELAY = 3;
  localparam int POSITION_WRITE_DELAY = 5;
  localparam int PREEMPT_DELAY = 2;

  typedef struct {
    bit valid;
    bit preempt;
    bit either;
    bit flushed;
    int index;
    int cls;
    bit expiry;
  } read_t;

  typedef struct {
    longint written;
    int index;
    int cls;
    bit [31:0] quote;
    bit first;
    bit either;
    bit removable;
  } sent_t;

  typedef struct {
    longint handshake;
    int cls;
    longint broadcast;
  } transaction_t;

  typedef struct {
    longint cycle;
    bit fee;
    bit write;
    int address;
  } ring_access_t;

  class probe_checker;
    qse_model model;
    bit enabled;
    longint table_busy_until;
    int trace_lane;
    longint trace_from;
    longint trace_to;
    int lanes;
    bit quotes_checked;
    longint processed;
    int reports;

    int slot_of_lane[MAX_LANES];
    bit mapped;

    bit in_reset[MAX_LANES];
    bit armed[MAX_LANES];
    longint released[MAX_LANES];
    longint reset_fall[MAX_LANES];
    int table_x[MAX_LANES][CLASSES];
    int table_v[MAX_LANES][CLASSES];
    bit [31:0] newest[MAX_LANES][256];
    read_t reads[MAX_LANES][DEPTH];
    bit moved_at[MAX_LANES][DEPTH];
    sent_t sent[MAX_LANES][$];
    int priority_count[MAX_LANES];

    int ring_state[MAX_LANES];
    int ring_header[MAX_LANES];
    int ring_address[MAX_LANES];
    int ring_count[MAX_LANES];
    ring_access_t ring_requests[MAX_LANES][$];
    ring_access_t ring_due[MAX_LANES][$];

    transaction_t transactions[$];
    transaction_t awaiting[CLASSES][$];

    // figures
    int fill_to_quote_worst;
    longint fill_to_quote_worst_cycle;
    int fill_to_quote_count;
    int fill_to_quote_over;
    longint requote_reads;
    longint preempt_reads;
    longint enable_cycles;
    // requote reads of one class and the offer cycles at the quote port, for the span
    bit span_on;
    int span_class;
    longint span_reads[$];
    longint span_first_read;
    longint span_first_offer;
    longint span_last_offer;

    function new(qse_model model_handle);
      model = model_handle;
      enabled = 0;
      table_busy_until = -1;
      trace_lane = -1;
      if ($value$plusargs("trace_lane=%d", trace_lane)) begin
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
      end
      lanes = 0;
      quotes_checked = 1;
      processed = -1;
      reports = 0;
      mapped = 0;
      span_on = 0;
      clear_figures();
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        in_reset[lane] = 0;
        armed[lane] = 0;
        clear_lane(lane);
      end
    endfunction

    function void clear_figures();
      fill_to_quote_worst = 0;
      fill_to_quote_worst_cycle = 0;
      fill_to_quote_count = 0;
      fill_to_quote_over = 0;
    endfunction

    function void fail(longint cycle, int lane, string text);
      reports++;
      if (reports <= 20)
        report_error($sformatf("cycle %0d lane %0d: %s", cycle, lane, text));
    endfunction

    function void clear_lane(int lane);
      for (int cls = 0; cls < CLASSES; cls++) begin
        table_x[lane][cls] = 0;
        table_v[lane][cls] = 0;
      end
      for (int row = 0; row < DEPTH; row++) begin
        reads[lane][row] = '{default: '0};
        moved_at[lane][row] = 0;
      end
      sent[lane].delete();
      priority_count[lane] = 0;
      ring_state[lane] = 0;
      ring_requests[lane].delete();
      ring_due[lane].delete();
    endfunction

    // west handshake of a transaction that is not refused
    function void accepted(longint cycle, int cls);
      transaction_t item;
      item.handshake = cycle;
      item.cls = cls;
      item.broadcast = -1;
      transactions.push_back(item);
    endfunction

    function void core_reset();
      transactions.delete();
      for (int cls = 0; cls < CLASSES; cls++)
        awaiting[cls].delete();
    endfunction

    function bit usable(int lane, int cls);
      return model.range_valid[lane][cls] && model.range_fields_known[lane][cls]
             && model.range_first[lane][cls] <= model.range_last[lane][cls];
    endfunction

    function bit head_lane(int lane, int cls);
      return usable(lane, cls) && model.range_head[lane][cls];
    endfunction

    function bit map_lanes();
      int found;
      found = 0;
      for (int lane = 0; lane < MAX_LANES; lane++)
        slot_of_lane[lane] = -1;
      foreach (lane_paths[slot]) begin
        probe_cycle_t entry;
        entry = history[slot][row_of(label - 1)];
        if (!entry.lane_seen)
          return 0;
        slot_of_lane[entry.lane_id] = slot;
        found++;
      end
      return found == lanes;
    endfunction

    // once after start-up: every lane and every macro has a probe
    function void start(longint cycle);
      lanes = lane_paths.size();
      if (lanes < 1 || lanes > MAX_LANES)
        report_error($sformatf("probes: %0d lane probes bound (Interface, Figures)", lanes));
      if (memory_probes != 5 * lanes || unplaced_probes != 0)
        report_error($sformatf("probes: %0d macro probes bound, %0d outside a lane, expected %0d (Interface, Figures)",
                               memory_probes, unplaced_probes, 5 * lanes));
      if (!map_lanes())
        report_error("probes: lane_id of the lane probes does not give every lane once (Interface, Figures)");
      mapped = 1;
      enabled = 1;
      processed = cycle - 2;
    endfunction

    function probe_cycle_t entry_of(int lane, longint cycle);
      return history[slot_of_lane[lane]][row_of(cycle)];
    endfunction

    function bit walker(int lane, longint cycle);
      return armed[lane] && !in_reset[lane] && cycle >= released[lane] + WALKER_DELAY
             && cycle < released[lane] + WALKER_DELAY + WALKER_CYCLES;
    endfunction

    // pipe follow-ups of an access are not owed across a reset
    function bit flushed(int lane, longint cycle, int span);
      return in_reset[lane] || (armed[lane] && reset_fall[lane] >= cycle - span && reset_fall[lane] <= cycle);
    endfunction

    function void step(longint newest_label);
      if (!enabled)
        return;
      while (processed < newest_label - LAG) begin
        processed++;
        for (int lane = 0; lane < lanes; lane++)
          check_lane(lane, processed);
        broadcasts(processed);
      end
    endfunction

    // the n-th broadcast belongs to the n-th transaction that was not refused
    function void broadcasts(longint cycle);
      probe_cycle_t entry;
      transaction_t item;
      entry = entry_of(0, cycle);
      if (!entry.rst_n) begin
        while (transactions.size() > 0 && transactions[0].handshake <= cycle)
          void'(transactions.pop_front());
        for (int cls = 0; cls < CLASSES; cls++)
          while (awaiting[cls].size() > 0 && awaiting[cls][0].broadcast <= cycle)
            void'(awaiting[cls].pop_front());
        return;
      end
      if (!entry.cls_valid)
        return;
      if (transactions.size() == 0) begin
        fail(cycle, 0, $sformatf("broadcast of class %0d with no transaction accepted earlier it (Specification, Latency budget)",
                                 entry.cls_class));
        return;
      end
      item = transactions.pop_front();
      if (item.cls != entry.cls_class)
        fail(cycle, 0, $sformatf("broadcast of class %0d, the transaction of cycle %0d was for class %0d", entry.cls_class,
                                 item.handshake, item.cls));
      item.broadcast = cycle;
      for (int lane = 0; lane < lanes; lane++)
        if (head_lane(lane, item.cls))
          awaiting[item.cls].push_back(item);
    endfunction

    function void resolve(int cls, longint read_cycle);
      int latency;
      while (awaiting[cls].size() > 0 && awaiting[cls][0].broadcast + PREEMPT_DELAY <= read_cycle) begin
        latency = int'(read_cycle + COMPARE_DELAY - awaiting[cls][0].handshake);
        fill_to_quote_count++;
        if (latency > 28)
          fill_to_quote_over++;
        if (latency > fill_to_quote_worst) begin
          fill_to_quote_worst = latency;
          fill_to_quote_worst_cycle = awaiting[cls][0].handshake;
        end
        void'(awaiting[cls].pop_front());
      end
    endfunction

    function void check_lane(int lane, longint cycle);
      probe_cycle_t now;
      probe_cycle_t earlier;
      bit busy;
      bit read_expected;
      bit write_expected;
      int index;
      int row;
      read_t read;
      read_t old;
      bit [31:0] quote;
      bit [31:0] last;
      bit known;
      bit moved;
      bit [63:0] mask;
      int cls;
      int expiry;
      bit steady;

      now = entry_of(lane, cycle);
      steady = table_busy_until < cycle - PREEMPT_DELAY;
      if (now.cycle != cycle || !now.lane_seen || !now.theo_seen || !now.pos_seen || !now.quote_seen
          || !now.curve_seen || !now.fee_seen) begin
        fail(cycle, lane, "a probe gave no sample (Interface, Figures)");
        return;
      end
      row = row_of(cycle);
      enable_cycles++;
      if (lane == trace_lane && cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d lane %0d: rst %b upd %b/%b/%0d cls %b/%0d theo %b%b/%0d curve %b%b/%0d pos %b%b quote %b%b qt %b%b%b/%0d/%0d prio %0d",
                 cycle, lane, now.rst_n, now.upd_valid, now.upd_theo, now.upd_index, now.cls_valid, now.cls_class,
                 now.theo_ce, now.theo_we, now.theo_addr, now.curve_ce, now.curve_we, now.curve_addr, now.pos_ren,
                 now.pos_wen, now.quote_ren, now.quote_wen, now.qt_valid, now.qt_ready, now.qt_first, now.qt_index,
                 now.qt_class, priority_count[lane]);

      // reset at the lane pins
      if (!now.rst_n) begin
        if (!in_reset[lane]) begin
          in_reset[lane] = 1;
          reset_fall[lane] = cycle;
          armed[lane] = 1;
          clear_lane(lane);
        end
      end else if (in_reset[lane]) begin
        in_reset[lane] = 0;
        released[lane] = cycle;
      end
      if (!armed[lane])
        return;
      if (now.unknown_enable && !flushed(lane, cycle, 3))
        fail(cycle, lane, "macro enable unknown (Specification, Memory access schedule)");

      // every enable off in reset, once the pipe has stopped
      if (in_reset[lane] && cycle >= reset_fall[lane] + 3) begin
        if (now.theo_ce || now.pos_ren || now.pos_wen || now.quote_ren || now.quote_wen || now.curve_ce || now.fee_ce)
          fail(cycle, lane, $sformatf("macro enable in reset: theo ce %b, pos ren %b wen %b, quote ren %b wen %b, curve ce %b, fee ce %b (Specification, Memory access schedule)",
                                      now.theo_ce, now.pos_ren, now.pos_wen, now.quote_ren, now.quote_wen, now.curve_ce,
                                      now.fee_ce));
        return;
      end
      if (in_reset[lane] || flushed(lane, cycle, 3))
        return;

      // theo RAM: walker, update read U + 2, theo write U + 3, else requote reads
      read = '{default: '0};
      earlier = entry_of(lane, cycle - UPDATE_WRITE_DELAY);
      if (walker(lane, cycle)) begin
        if (!now.theo_ce || !now.theo_we)
          fail(cycle, lane, "u_theo_ram: walker write missing (Specification, Memory access schedule)");
      end else if (earlier.upd_valid && earlier.upd_theo) begin
        if (!now.theo_ce || !now.theo_we || now.theo_addr != earlier.upd_index)
          fail(cycle, lane, $sformatf("u_theo_ram: theo update write of index %0d missing, ce %b we %b addr %0d (Specification, Memory access schedule)",
                                      earlier.upd_index, now.theo_ce, now.theo_we, now.theo_addr));
      end else if (entry_of(lane, cycle - UPDATE_READ_DELAY).upd_valid) begin
        earlier = entry_of(lane, cycle - UPDATE_READ_DELAY);
        if (!now.theo_ce || now.theo_we || now.theo_addr != earlier.upd_index)
          fail(cycle, lane, $sformatf("u_theo_ram: update read of index %0d missing, ce %b we %b addr %0d (Specification, Memory access schedule)",
                                      earlier.upd_index, now.theo_ce, now.theo_we, now.theo_addr));
      end else if (now.theo_ce) begin
        // a requote read: curve and fee read the class row in the same cycle
        cls = now.curve_addr[5:1];
        expiry = now.curve_addr[0];
        if (now.theo_we || !now.curve_ce || now.curve_we || !now.fee_ce || now.fee_we || now.fee_addr != now.curve_addr)
          fail(cycle, lane, $sformatf("u_theo_ram: ce with no update and no requote read (we %b, curve ce %b we %b, fee ce %b we %b) (Specification, Memory access schedule)",
                                      now.theo_we, now.curve_ce, now.curve_we, now.fee_ce, now.fee_we));
        else if (steady && (!usable(lane, cls) || now.theo_addr < model.range_first[lane][cls]
                 || now.theo_addr > model.range_last[lane][cls]
                 || expiry != (now.theo_addr >= model.range_split[lane][cls])))
          fail(cycle, lane, $sformatf("requote read of index %0d for class %0d expiry %0d outside the class range (Specification, Requote scheduling and quote order)",
                                      now.theo_addr, cls, expiry));
        read.valid = 1;
        read.index = now.theo_addr;
        read.cls = cls;
        read.expiry = expiry;
        requote_reads++;
      end

      // preempting read B + 2 in the head lane while a priority slot is free
      earlier = entry_of(lane, cycle - PREEMPT_DELAY);
      if (earlier.cls_valid && head_lane(lane, earlier.cls_class) && !walker(lane, cycle)) begin
        cls = earlier.cls_class;
        if (read.valid && read.cls == cls && read.index == model.range_first[lane][cls]) begin
          if (priority_count[lane] < PRIORITY_SLOTS && steady)
            read.preempt = 1;
          else
            read.either = 1;
        end else if (priority_count[lane] < PRIORITY_SLOTS && steady) begin
          fail(cycle, lane, $sformatf("no preempting read of class %0d index %0d two cycles after its broadcast, %0d priority quotes held (Specification, Requote scheduling and quote order)",
                                      cls, model.range_first[lane][cls], priority_count[lane]));
        end
      end
      if (read.preempt || read.either) begin
        priority_count[lane]++;
        preempt_reads++;
      end
      reads[lane][row] = read;
      if (span_on && read.valid && read.cls == span_class)
        span_reads.push_back(cycle);

      // position file: read U + 2, fill write U + 5, walker
      earlier = entry_of(lane, cycle - UPDATE_READ_DELAY);
      if (now.pos_ren != earlier.upd_valid || (now.pos_ren && now.pos_raddr != earlier.upd_index[7:1]))
        fail(cycle, lane, $sformatf("u_pos_rf: read enable %b addr %0d, expected %b addr %0d (Specification, Memory access schedule)",
                                    now.pos_ren, now.pos_raddr, earlier.upd_valid, earlier.upd_index[7:1]));
      earlier = entry_of(lane, cycle - POSITION_WRITE_DELAY);
      write_expected = walker(lane, cycle) || (earlier.upd_valid && !earlier.upd_theo);
      if (now.pos_wen != write_expected)
        fail(cycle, lane, $sformatf("u_pos_rf: write enable %b, expected %b (Specification, Memory access schedule)",
                                    now.pos_wen, write_expected));
      else if (now.pos_wen && !walker(lane, cycle)) begin
        mask = earlier.upd_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        if (now.pos_waddr != earlier.upd_index[7:1] || now.pos_wmask != mask)
          fail(cycle, lane, $sformatf("u_pos_rf: fill write addr %0d mask %h, expected index %0d (Specification, Memory access schedule)",
                                      now.pos_waddr, now.pos_wmask, earlier.upd_index));
      end

      // quote file read R + 6
      old = reads[lane][row_of(cycle - QUOTE_READ_DELAY)];
      read_expected = old.valid && !flushed(lane, cycle, QUOTE_READ_DELAY);
      if (now.quote_ren != read_expected && !(old.valid && flushed(lane, cycle, QUOTE_READ_DELAY)))
        fail(cycle, lane, $sformatf("u_quote_rf: read enable %b, expected %b (Specification, Memory access schedule)",
                                    now.quote_ren, read_expected));
      else if (now.quote_ren && read_expected && now.quote_raddr != old.index[7:1])
        fail(cycle, lane, $sformatf("u_quote_rf: read addr %0d, expected index %0d (Specification, Memory access schedule)",
                                    now.quote_raddr, old.index));

      // class exposure table as the read of cycle - 8 saw it, a broadcast in its issue cycle forwarded
      earlier = entry_of(lane, cycle - QUOTE_WRITE_DELAY - 1);
      if (!earlier.rst_n) begin
        for (int table_class = 0; table_class < CLASSES; table_class++) begin
          table_x[lane][table_class] = 0;
          table_v[lane][table_class] = 0;
        end
      end else if (earlier.cls_valid) begin
        table_x[lane][earlier.cls_class] = sign_extend(earlier.cls_delta, 12);
        table_v[lane][earlier.cls_class] = sign_extend(earlier.cls_vega, 16);
      end

      // compare and quote file write R + 8, only for a moved quote
      old = reads[lane][row_of(cycle - QUOTE_WRITE_DELAY)];
      moved = 0;
      known = 0;
      quote = '0;
      if (old.valid && !flushed(lane, cycle, QUOTE_WRITE_DELAY)) begin
        last = newest[lane][old.index];
        earlier = entry_of(lane, cycle - QUOTE_WRITE_DELAY + 1);
        known = quotes_checked && table_busy_until < cycle - QUOTE_WRITE_DELAY - 1 && model.curve_known[lane][2 * old.cls + old.expiry]
                && model.fee_known[lane][2 * old.cls + old.expiry];
        quote = quote_of(int'(earlier.theo_rd[63:48]), table_x[lane][old.cls] * 16, table_v[lane][old.cls],
                         model.curve[lane][2 * old.cls + old.expiry], model.fee[lane][2 * old.cls + old.expiry]);
        moved = known ? quote != last : now.quote_wen;
      end
      write_expected = walker(lane, cycle) || moved;
      if (old.valid && flushed(lane, cycle, QUOTE_WRITE_DELAY)) begin
        // a read cut by a reset may or may not write
      end else if (now.quote_wen != write_expected) begin
        fail(cycle, lane, $sformatf("u_quote_rf: write enable %b, expected %b%s (Specification, Memory access schedule)",
                                    now.quote_wen, write_expected,
                                    old.valid ? $sformatf(" for index %0d class %0d, quote %h, last quote %h", old.index,
                                                          old.cls, quote, newest[lane][old.index]) : ""));
      end else if (now.quote_wen && !walker(lane, cycle)) begin
        mask = old.index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        if (now.quote_waddr != old.index[7:1] || now.quote_wmask != mask
            || (known && (now.quote_wdata & mask) != ({quote, quote} & mask)))
          fail(cycle, lane, $sformatf("u_quote_rf: write addr %0d mask %h data %h, expected index %0d quote %h (Specification, Memory access schedule)",
                                      now.quote_waddr, now.quote_wmask, now.quote_wdata, old.index, quote));
      end
      if (now.quote_wen) begin
        mask = now.quote_wmask;
        for (int half = 0; half < 2; half++)
          if (mask[32 * half])
            newest[lane][2 * now.quote_waddr + half] = now.quote_wdata[32 * half +: 32];
      end
      if (old.valid && !flushed(lane, cycle, QUOTE_WRITE_DELAY)) begin
        if (now.quote_wen) begin
          sent_t item;
          item.written = cycle;
          item.index = old.index;
          item.cls = old.cls;
          item.quote = now.quote_wdata[32 * old.index[0] +: 32];
          item.first = old.preempt;
          item.either = old.either;
          item.removable = 0;
          // a kept first quote removes the older FIFO quotes of its strike
          if (old.preempt || old.either)
            foreach (sent[lane][position])
              if (sent[lane][position].index == old.index && !sent[lane][position].first)
                sent[lane][position].removable = 1;
          sent[lane].push_back(item);
        end else if (old.preempt || old.either) begin
          priority_count[lane]--;
        end
        // the first kept requote of the class's first strike ends fill_to_quote_cycles
        if (head_lane(lane, old.cls) && old.index == model.range_first[lane][old.cls])
          resolve(old.cls, cycle - QUOTE_WRITE_DELAY);
      end

      // curve and fee: requote reads and ring accesses
      check_tables(lane, cycle, now);

      // quotes leaving the lane
      if (span_on && now.qt_valid && now.qt_class == span_class) begin
        earlier = entry_of(lane, cycle - 1);
        if (!earlier.qt_valid || earlier.qt_ready) begin
          if (span_first_offer < 0)
            span_first_offer = cycle;
          span_last_offer = cycle;
        end
      end
      if (now.qt_valid && now.qt_ready)
        check_sent(lane, cycle, now);
    endfunction

    function void check_sent(int lane, longint cycle, probe_cycle_t now);
      bit [31:0] quote;
      int match;
      quote = {now.qt_bid, now.qt_ask};
      match = -1;
      foreach (sent[lane][position]) begin
        if (sent[lane][position].index != now.qt_index || sent[lane][position].quote != quote
            || sent[lane][position].cls != now.qt_class)
          continue;
        if (!sent[lane][position].either && sent[lane][position].first != now.qt_first)
          continue;
        match = position;
        break;
      end
      if (match < 0) begin
        fail(cycle, lane, $sformatf("quote port sends index %0d class %0d first %0d quote %h, which no moved requote wrote (Specification, Requote scheduling and quote order)",
                                    now.qt_index, now.qt_class, now.qt_first, quote));
        return;
      end
      if (cycle < sent[lane][match].written + QUOTE_PORT_DELAY - QUOTE_WRITE_DELAY)
        fail(cycle, lane, "quote at the quote port earlier its compare stage could end (Specification, Latency budget)");
      if (now.qt_first)
        priority_count[lane]--;
      // quotes of the same queue ahead of it must have left, unless removed
      for (int position = 0; position < match; position++)
        if (!sent[lane][position].removable && (sent[lane][position].first || sent[lane][position].either) == now.qt_first
            && !sent[lane][position].either) begin
          fail(cycle, lane, $sformatf("quote of index %0d written at cycle %0d overtaken by index %0d (Specification, Requote scheduling and quote order)",
                                      sent[lane][position].index, sent[lane][position].written, now.qt_index));
          break;
        end
      sent[lane].delete(match);
      // removed quotes older than the head are gone
      while (sent[lane].size() > 0 && sent[lane][0].removable && sent[lane][0].written < cycle - 4000)
        void'(sent[lane].pop_front());
    endfunction

    // a ring frame to this lane's curve or fee RAM is served in the first cycle G from its request with no
    // broadcast at the pins in G - 1, and reaches the macro in G + 1
    function void check_tables(int lane, longint cycle, probe_cycle_t now);
      read_t read;
      ring_access_t access;
      bit curve_due;
      bit fee_due;
      int target;
      int node;
      int length;

      // requests that become grants
      while (ring_requests[lane].size() > 0 && ring_requests[lane][0].cycle <= cycle - 1
             && !entry_of(lane, cycle - 2).cls_valid) begin
        access = ring_requests[lane].pop_front();
        access.cycle = cycle;
        ring_due[lane].push_back(access);
      end
      read = reads[lane][row_of(cycle)];
      curve_due = read.valid;
      fee_due = read.valid;
      if (ring_due[lane].size() > 0 && ring_due[lane][0].cycle == cycle) begin
        access = ring_due[lane].pop_front();
        if (read.valid)
          fail(cycle, lane, "ring access and requote read in one cycle (Specification, Memory access schedule)");
        if (access.fee) begin
          fee_due = 1;
          if (!now.fee_ce || now.fee_we != access.write || now.fee_addr != access.address)
            fail(cycle, lane, $sformatf("u_fee_ram: ring %s of row %0d due, ce %b we %b addr %0d (Specification, Memory access schedule)",
                                        access.write ? "write" : "read", access.address, now.fee_ce, now.fee_we,
                                        now.fee_addr));
        end else begin
          curve_due = 1;
          if (!now.curve_ce || now.curve_we != access.write || now.curve_addr != access.address)
            fail(cycle, lane, $sformatf("u_curve_ram: ring %s of row %0d due, ce %b we %b addr %0d (Specification, Memory access schedule)",
                                        access.write ? "write" : "read", access.address, now.curve_ce, now.curve_we,
                                        now.curve_addr));
        end
      end
      if (now.curve_ce && !curve_due)
        fail(cycle, lane, $sformatf("u_curve_ram: ce with no requote read and no ring access due (we %b addr %0d) (Specification, Memory access schedule)",
                                    now.curve_we, now.curve_addr));
      if (now.fee_ce && !fee_due)
        fail(cycle, lane, $sformatf("u_fee_ram: ce with no requote read and no ring access due (we %b addr %0d) (Specification, Memory access schedule)",
                                    now.fee_we, now.fee_addr));

      // frames on rn_in
      case (now.rn_in[9:8])
        2'd1: begin
          ring_header[lane] = now.rn_in[7:0];
          ring_state[lane] = 1;
        end
        2'd2: begin
          target = (ring_header[lane] >> 4) & 3;
          node = ring_header[lane] & 15;
          length = frame_length(target);
          if (ring_state[lane] == 1) begin
            ring_address[lane] = now.rn_in[7:0];
            ring_count[lane] = 0;
            ring_state[lane] = 2;
            if ((ring_header[lane] >> 6) == 2 && node == lane && target <= 1 && ring_address[lane] < 64) begin
              access.cycle = cycle + 2;
              access.fee = target == 1;
              access.write = 0;
              access.address = ring_address[lane];
              ring_requests[lane].push_back(access);
            end
          end else if (ring_state[lane] == 2) begin
            ring_count[lane]++;
            if (ring_count[lane] == length) begin
              ring_state[lane] = 0;
              if ((ring_header[lane] >> 6) == 1 && (node == lane || node == ALL_NODES) && target <= 1
                  && ring_address[lane] < 64) begin
                access.cycle = cycle + 1;
                access.fee = target == 1;
                access.write = 1;
                access.address = ring_address[lane];
                ring_requests[lane].push_back(access);
              end
            end
          end
        end
        2'd3: ring_state[lane] = 0;
        default: ;
      endcase
    endfunction

    // at the end of a test on an idle engine: every moved first quote has left
    function void final_check(longint cycle);
      for (int lane = 0; lane < lanes; lane++)
        foreach (sent[lane][position])
          if (!sent[lane][position].removable) begin
            fail(cycle, lane, $sformatf("moved %s quote of index %0d class %0d written at cycle %0d never left the quote port (Specification, Requote scheduling and quote order)",
                                        sent[lane][position].first ? "first" : "pass", sent[lane][position].index,
                                        sent[lane][position].cls, sent[lane][position].written));
            break;
          end
    endfunction

    function void span_start(int cls);
      span_on = 1;
      span_class = cls;
      span_reads.delete();
      span_first_offer = -1;
      span_last_offer = -1;
    endfunction
  endclass

endpackage
