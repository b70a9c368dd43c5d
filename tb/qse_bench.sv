`timescale 1ns/1ps

module qse_bench
  import qse_model_pkg::*;
  import qse_scoreboard_pkg::*;
  import qse_ring_pkg::*;
(
  output logic         clk,
  output logic         rst_n,
  output logic         ring_clk,
  output logic         ring_rst_n,
  output logic         prc_valid,
  output logic [127:0] prc_data,
  input  wire          prc_ready,
  input  wire          gw_valid,
  input  wire  [111:0] gw_data,
  output logic         gw_ready,
  input  wire          mon_first,
  input  wire  [4:0]   mon_class,
  input  wire          mon_last,
  output logic [7:0]   ring_in,
  input  wire  [7:0]   ring_out,
  output logic         scan_en,
  output logic         test_mode,
  output logic [3:0]   scan_in,
  input  wire  [3:0]   scan_out
);

  // cycles from a reset pin edge until every port shows it (two synchronizer flops, one output flop)
  localparam int RESET_MARGIN = 4;
  localparam int RING_MARGIN = 4;
  localparam int WALKER_CYCLES = 256;
  // ring_in stays idle for four ring_clk edges after a reset pin rises; counted from the last edge seen in
  // reset, five cycles put the first header on the first or second edge that may carry one
  localparam int RING_GAP_AFTER_RESET = 5;
  localparam int IDLE_LATENCY_LIMIT = 28;
  // handshake to gw_valid of the first quote that reflects it: spine entry by cycle 8 (cycle 2 when idle), then
  // 23 cycles from the spine register to the east port
  localparam int SPINE_TO_EAST_CYCLES = 23;
  localparam int BUSY_SPINE_CYCLE = 8;
  localparam int IDLE_SPINE_CYCLE = 2;
  // quotes that can be past the merge when a stalled east port resumes
  localparam int GRANTED_AHEAD = 4;

  localparam int OPERATION_WRITE = 1;
  localparam int OPERATION_READ = 2;

  qse_model model;
  qse_scoreboard board;
`ifdef QSE_PROBES
  qse_probe_check_pkg::probe_checker probes;
`endif

  string test_name;
  int seed;
  int max_errors;
  bit verbose;
  bit noise;
  real clk_period;
  real ring_period;
  real ring_phase;
  int ring_offset_ppm;
  longint watchdog_cycles;
  longint unsigned random_state;

  longint cycle;
  longint ring_cycle;
  bit started;
  bit checks_on;

  // random numbers, the same in every simulator
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int random_sign(int magnitude_low, int magnitude_high);
    int value;
    value = random_range(magnitude_low, magnitude_high);
    return (random32() & 1) ? -value : value;
  endfunction

  task automatic fail_now(string reason);
    report_error(reason);
    finish_run();
  endtask

  task automatic finish_run();
    if (error_count > 0) begin
      $display("BENCH FAIL %s", first_error);
      $error("bench failed: %0d mismatches", error_count);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // clocks
  initial begin
    clk = 0;
    ring_clk = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

`ifdef QSE_PROBES
  always @(posedge clk)
    qse_probe_pkg::label <= cycle + 2;

  // probe samples of the cycle just ended
  always @(posedge clk)
    if (started)
      probes.step(cycle + 1);
`endif

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  // west driver
  typedef struct {
    bit [127:0] data;
    int delay;
  } west_item_t;

  west_item_t west_queue[$];

  typedef struct {
    longint cycle;
    bit [127:0] data;
  } handshake_t;

  handshake_t handshake_log[$];
  bit west_presenting;
  bit west_accepted;
  bit west_enable;
  longint last_handshake_cycle;

  function automatic bit [127:0] noise_bits();
    bit [127:0] value;
    value = '0;
    if (noise)
      value = {random32(), random32(), random32(), random32()};
    return value;
  endfunction

  function automatic void west_push(bit [127:0] data, int delay);
    west_item_t item;
    item.data = data;
    item.delay = delay;
    west_queue.push_back(item);
  endfunction

  always @(posedge clk) begin
    #(clk_period / 4.0);
    if (west_accepted) begin
      west_accepted = 0;
      west_presenting = 0;
      prc_valid = 0;
      prc_data = noise_bits();
    end
    if (!west_presenting && west_enable && west_queue.size() > 0) begin
      if (west_queue[0].delay > 0) begin
        west_queue[0].delay--;
      end else begin
        prc_data = west_queue[0].data;
        prc_valid = 1;
        west_presenting = 1;
        void'(west_queue.pop_front());
      end
    end
  end

  // east ready driver
  int gw_mode;
  int gw_percent;

  always @(posedge clk) begin
    #(clk_period / 4.0);
    case (gw_mode)
      0: gw_ready = 1;
      1: gw_ready = random_range(0, 99) < gw_percent;
      default: gw_ready = 0;
    endcase
  end

  // reset and port monitor
  int core_reset_low;
  longint release_cycle;
  bit walker_pending;
  longint walker_done_cycle;
  bit reset_port_error;
  longint ready_cycles[$];
  longint last_valid_cycle;
  longint window_start;
  longint last_idle_cycle;

  always @(negedge clk) begin
    if (started) begin
      if (rst_n !== 1'b1) begin
        core_reset_low++;
        if (core_reset_low == RESET_MARGIN)
          checks_on = 1;
        if (core_reset_low >= RESET_MARGIN && !reset_port_error) begin
          if (prc_ready !== 1'b0 || gw_valid !== 1'b0) begin
            reset_port_error = 1;
            report_error($sformatf("cycle %0d: prc_ready %b gw_valid %b while rst_n is low (Interface, Resets)", cycle,
                                   prc_ready, gw_valid));
          end
        end
      end else if (core_reset_low > 0) begin
        core_reset_low = 0;
        reset_port_error = 0;
        if (checks_on) begin
          release_cycle = cycle;
          walker_pending = 1;
          model.core_reset();
          board.reset(cycle);
          monitor_reset(cycle);
`ifdef QSE_PROBES
          // the cleared tables do not describe the reads still in the probe window
          probes.table_busy_until = cycle + 2;
`endif
          ready_cycles.delete();
          last_idle_cycle = cycle;
        end
      end

      if (checks_on && rst_n === 1'b1) begin
        if (prc_ready !== 1'b0 && prc_ready !== 1'b1)
          report_error($sformatf("cycle %0d: prc_ready unknown after reset (Interface, Resets)", cycle));
        if (gw_valid !== 1'b0 && gw_valid !== 1'b1)
          report_error($sformatf("cycle %0d: gw_valid unknown after reset (Interface, Resets)", cycle));
        if (walker_pending) begin
          if (prc_ready === 1'b1) begin
            if (cycle - release_cycle < WALKER_CYCLES)
              report_error($sformatf("cycle %0d: prc_ready rose %0d cycles after rst_n, before the walker could finish (Interface, Resets)",
                                     cycle, cycle - release_cycle));
            walker_pending = 0;
            walker_done_cycle = cycle;
            model.lanes_ready = 1;
          end else if (cycle - release_cycle > 4000) begin
            walker_pending = 0;
            report_error($sformatf("cycle %0d: prc_ready still low 4000 cycles after rst_n (Interface, Resets)", cycle));
          end
        end
      end

      // east transfer at the coming edge
      if (gw_ready) begin
        ready_cycles.push_back(cycle + 1);
        if (ready_cycles.size() > board.window)
          void'(ready_cycles.pop_front());
      end
      window_start = (ready_cycles.size() < board.window) ? -(64'sd1 <<< 40) : ready_cycles[0];
      // every quote leaving after an idle east cycle was computed after it
      if (gw_ready && gw_valid !== 1'b1)
        last_idle_cycle = cycle + 1;
      if (checks_on && rst_n === 1'b1 && core_reset_low == 0 && gw_valid === 1'b1) begin
        last_valid_cycle = cycle + 1;
        if (gw_ready) begin
          board.quote(cycle + 1, gw_data, window_start, last_idle_cycle - board.window);
        end
      end

      // west transfer at the coming edge
      if (prc_valid && prc_ready === 1'b1) begin
        west_accepted = 1;
        if (checks_on && rst_n === 1'b1 && core_reset_low == 0) begin
          if (walker_pending)
            report_error($sformatf("cycle %0d: transfer accepted while the walker runs (Interface, Resets)", cycle + 1));
          board.west(cycle + 1, prc_data);
          if (!model.is_refused(prc_data)) begin
            monitor_accepted(cycle + 1, (prc_data[127:126] == 1) ? model.row_class[int'(prc_data[125:114])]
                                                                  : int'(prc_data[113:109]));
`ifdef QSE_PROBES
            probes.accepted(cycle + 1, (prc_data[127:126] == 1) ? model.row_class[int'(prc_data[125:114])]
                                                                 : int'(prc_data[113:109]));
`endif
          end
          last_handshake_cycle = cycle + 1;
          if (handshake_log.size() < 4096)
            handshake_log.push_back('{cycle + 1, prc_data});
        end
      end

`ifdef QSE_PROBES
      // table writes in flight: requote reads from here on are not priced by the model
      if (table_write_pending())
        probes.table_busy_until = cycle + 2;
`endif

      if (error_count >= max_errors)
        finish_run();
      if (cycle > watchdog_cycles)
        fail_now($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
    end
  end

  // compare-stage monitor: mon_* show an event of the compare stage two cycles later at the east edge
  localparam int MONITOR_DELAY = 2;
  // idle engine: the preempting strike leaves the compare stage in cycle 20 of its transaction
  localparam int FILL_TO_QUOTE_MIN = 20;
  localparam int FILL_TO_QUOTE_LIMIT = 28;
  // compare stage to the east transfer of a first quote when nothing is ahead of it
  localparam int FIRST_QUOTE_DELAY = 5;

  // transactions whose class has a head lane, by class, waiting for mon_first
  bit monitor_on;
  longint monitor_waiting[CLASSES][$];
  // compare cycles of mon_first not yet taken by a first quote at the east port
  longint monitor_firsts[CLASSES][$];
  // east transfers and cycles with gw_ready low, counted up to each cycle from east_base on
  longint east_base;
  int east_transfers[$];
  int east_stalls[$];
  int monitor_reports;
  int fill_to_quote_worst;
  longint fill_to_quote_worst_cycle;
  int fill_to_quote_count;
  int fill_to_quote_misses;
  int east_bound_checked;
  int east_bound_slack;
  bit span_on;
  int span_class;
  longint span_first;
  longint span_last;
  int span_firsts;
  int span_lasts;

  function automatic void monitor_error(string text);
    monitor_reports++;
    if (monitor_reports <= 10)
      report_error(text);
  endfunction

  function automatic void monitor_clear_figures();
    fill_to_quote_worst = 0;
    fill_to_quote_worst_cycle = 0;
    fill_to_quote_count = 0;
    fill_to_quote_misses = 0;
    east_bound_checked = 0;
    east_bound_slack = 1 << 30;
  endfunction

  function automatic void monitor_reset(longint now);
    for (int cls = 0; cls < CLASSES; cls++) begin
      monitor_waiting[cls].delete();
      monitor_firsts[cls].delete();
    end
    east_base = now + 1;
    east_transfers.delete();
    east_stalls.delete();
  endfunction

  function automatic bit has_head_lane(int cls);
    for (int lane = 0; lane < model.lanes; lane++)
      if (model.range_valid[lane][cls] && model.range_fields_known[lane][cls] && model.range_head[lane][cls]
          && model.range_first[lane][cls] <= model.range_last[lane][cls])
        return 1;
    return 0;
  endfunction

  function automatic void monitor_accepted(longint handshake, int cls);
    if (monitor_on && has_head_lane(cls))
      monitor_waiting[cls].push_back(handshake);
  endfunction

  // each mon_first answers the oldest waiting transaction of its class; a broadcast that found no priority slot
  // can share its first requote with a later one, which only makes the later transaction look slower
  function automatic void monitor_first_seen(longint compare, int cls);
    int latency;
    monitor_firsts[cls].push_back(compare);
    if (span_on && cls == span_class) begin
      span_firsts++;
      if (span_first < 0)
        span_first = compare;
    end
    if (!monitor_on)
      return;
    if (monitor_waiting[cls].size() == 0) begin
      monitor_error($sformatf("cycle %0d: mon_first of class %0d from compare stage cycle %0d with no transaction of the class waiting (Interface, Monitor)",
                              compare + MONITOR_DELAY, cls, compare));
      return;
    end
    latency = int'(compare - monitor_waiting[cls].pop_front());
    if (latency < FILL_TO_QUOTE_MIN)
      monitor_error($sformatf("cycle %0d: mon_first of class %0d %0d cycles after its transaction, the idle engine needs %0d (Specification, Latency budget)",
                              compare + MONITOR_DELAY, cls, latency, FILL_TO_QUOTE_MIN));
    fill_to_quote_count++;
    if (latency > fill_to_quote_worst) begin
      fill_to_quote_worst = latency;
      fill_to_quote_worst_cycle = compare - latency;
    end
  endfunction

  function automatic void monitor_unanswered(string label);
    for (int cls = 0; cls < CLASSES; cls++) begin
      if (monitor_waiting[cls].size() > 0)
        monitor_error($sformatf("%s: %0d transactions of class %0d never saw a mon_first (Specification, Latency budget)",
                                label, monitor_waiting[cls].size(), cls));
      monitor_waiting[cls].delete();
    end
  endfunction

  // a transaction still waiting at the limit is a miss
  function automatic void monitor_misses(longint compare);
    for (int cls = 0; cls < CLASSES; cls++)
      while (monitor_waiting[cls].size() > 0 && compare - monitor_waiting[cls][0] > FILL_TO_QUOTE_LIMIT) begin
        fill_to_quote_misses++;
        monitor_error($sformatf("cycle %0d: no mon_first of class %0d within %0d cycles of its transaction at cycle %0d (Specification, Latency budget)",
                                compare + MONITOR_DELAY, cls, FILL_TO_QUOTE_LIMIT, monitor_waiting[cls][0]));
        void'(monitor_waiting[cls].pop_front());
      end
  endfunction

  function automatic int east_count(bit stalls, longint upto);
    int index;
    if (upto < east_base)
      return 0;
    index = int'(upto - east_base);
    if (stalls)
      return east_stalls[index];
    return east_transfers[index];
  endfunction

  // a first quote at the east port needs a mon_first of its class of its own, at least 5 cycles earlier, and
  // leaves by C + 5 + n + s; C is taken as the newest such mon_first, which can only loosen the bound
  function automatic void monitor_east_first(longint transfer, int cls);
    longint newest;
    int ahead;
    int stalls;
    int bound;
    newest = -1;
    for (int index = monitor_firsts[cls].size() - 1; index >= 0; index--)
      if (monitor_firsts[cls][index] + FIRST_QUOTE_DELAY <= transfer) begin
        newest = monitor_firsts[cls][index];
        break;
      end
    if (newest < 0) begin
      monitor_error($sformatf("cycle %0d: first quote of class %0d at the east port with no mon_first of the class left at least %0d cycles earlier (Interface, Monitor)",
                              transfer, cls, FIRST_QUOTE_DELAY));
      return;
    end
    void'(monitor_firsts[cls].pop_front());
    if (newest < east_base)
      return;
    ahead = east_count(0, transfer - 1) - east_count(0, newest);
    stalls = east_count(1, transfer) - east_count(1, newest);
    bound = int'(newest) + FIRST_QUOTE_DELAY + ahead + stalls;
    east_bound_checked++;
    if (bound - int'(transfer) < east_bound_slack)
      east_bound_slack = bound - int'(transfer);
    if (transfer > bound)
      monitor_error($sformatf("cycle %0d: first quote of class %0d left the compare stage in cycle %0d, bound C + 5 + n + s = %0d (n %0d, s %0d) (Specification, Latency budget)",
                              transfer, cls, newest, bound, ahead, stalls));
  endfunction

  always @(negedge clk) begin
    longint now;
    now = cycle + 1;
    if (started && checks_on && rst_n === 1'b1 && core_reset_low == 0) begin
      if ($isunknown({mon_first, mon_class, mon_last}))
        monitor_error($sformatf("cycle %0d: mon_first %b mon_class %b mon_last %b unknown after reset (Interface, Resets)",
                                now, mon_first, mon_class, mon_last));
      if (mon_first !== 1'b1 && mon_class !== 5'd0)
        monitor_error($sformatf("cycle %0d: mon_class %0d without mon_first (Interface, Monitor)", now, mon_class));
      while (east_transfers.size() < now - east_base) begin
        east_transfers.push_back((east_transfers.size() > 0) ? east_transfers[$] : 0);
        east_stalls.push_back((east_stalls.size() > 0) ? east_stalls[$] : 0);
      end
      east_transfers.push_back(((east_transfers.size() > 0) ? east_transfers[$] : 0) + int'(gw_valid === 1'b1 && gw_ready));
      east_stalls.push_back(((east_stalls.size() > 0) ? east_stalls[$] : 0) + int'(!gw_ready));
      if (mon_first === 1'b1)
        monitor_first_seen(now - MONITOR_DELAY, int'(mon_class));
      if (mon_last === 1'b1 && span_on) begin
        span_lasts++;
        span_last = now - MONITOR_DELAY;
      end
      if (monitor_on)
        monitor_misses(now - MONITOR_DELAY);
      if (gw_valid === 1'b1 && gw_ready && gw_data[94])
        monitor_east_first(now, int'(gw_data[99:95]));
    end
  end

  // west rule: the spine entries follow from the handshakes by the steering holds, and prc_ready may be high only
  // if a theo update to the lane ahead, accepted in this cycle or the next, still enters by cycle 8
  typedef struct {
    longint handshake;
    int lane;
    longint entry;
  } west_entry_t;

  west_entry_t west_known[$];
  // theo updates stored as 8 + lane
  int spine_record[longint];
  bit west_on;
  bit west_allowed;
  int west_reports;

  function automatic longint spine_slot(longint earliest, bit theo, int lane);
    longint slot;
    slot = earliest;
    while (spine_record.exists(slot - 9) || (theo && spine_record.exists(slot - 8))
           || (spine_record.exists(slot - 1) && spine_record[slot - 1] == 8 + lane))
      slot++;
    return slot;
  endfunction

  function automatic bit west_rule(longint now, bit ready);
    int queued;
    int lane;
    longint previous;
    longint placed[$];
    bit fits;
    queued = ready;
    foreach (west_known[index])
      if (west_known[index].handshake + 2 <= now && now < west_known[index].entry)
        queued++;
    if (west_known.size() > 0 && west_known[$].handshake == now - 1)
      queued++;
    if (queued > 3)
      return 0;
    lane = (west_known.size() > 0) ? west_known[$].lane : 0;
    previous = (west_known.size() > 0) ? west_known[$].entry : 0;
    fits = 1;
    for (longint handshake = ready ? now : now + 1; handshake <= now + 1; handshake++) begin
      previous = spine_slot((handshake + 2 > previous + 1) ? handshake + 2 : previous + 1, 1, lane);
      if (previous > handshake + BUSY_SPINE_CYCLE)
        fits = 0;
      spine_record[previous] = 8 + lane;
      placed.push_back(previous);
    end
    foreach (placed[index])
      spine_record.delete(placed[index]);
    return fits;
  endfunction

  always @(negedge clk) begin
    longint now;
    longint earliest;
    longint oldest;
    bit ready;
    bit theo;
    int strike;
    west_entry_t item;
    if (started) begin
      now = cycle + 1;
      ready = prc_ready === 1'b1;
      if (!checks_on || rst_n !== 1'b1) begin
        west_on = 0;
        west_known.delete();
        spine_record.delete();
      end else begin
        if (west_on && ready && !west_allowed && west_reports < 3) begin
          west_reports++;
          report_error($sformatf("cycle %0d: prc_ready high, though a theo update to the lane ahead accepted now could miss the spine register by cycle %0d (Specification, Requote scheduling and quote order)",
                                 now, BUSY_SPINE_CYCLE));
        end
        // from the first prc_ready after the walker
        if (ready)
          west_on = 1;
        if (west_on) begin
          west_allowed = west_rule(now, ready);
          if (prc_valid && ready) begin
            strike = int'(prc_data[125:114]);
            theo = prc_data[127:126] == 2'd0;
            item.handshake = now;
            item.lane = strike % model.lanes;
            earliest = now + 2;
            if (west_known.size() > 0 && west_known[$].entry + 1 > earliest)
              earliest = west_known[$].entry + 1;
            // a refused transaction takes the steering head for one cycle and enters nothing
            if (model.is_refused(prc_data)) begin
              item.entry = earliest;
            end else begin
              item.entry = spine_slot(earliest, theo, item.lane);
              spine_record[item.entry] = theo ? 8 + item.lane : item.lane;
            end
            west_known.push_back(item);
            if (west_known.size() > 16)
              void'(west_known.pop_front());
          end
          while (spine_record.first(oldest) && oldest < now - 20)
            spine_record.delete(oldest);
        end
      end
    end
  end

  // port assertions
  property east_hold;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      (gw_valid && !gw_ready) |=> (gw_valid && $stable(gw_data));
  endproperty

  property west_ready_in_reset;
    @(posedge clk) disable iff (!checks_on)
      (core_reset_low >= RESET_MARGIN) |-> !prc_ready;
  endproperty

  property east_valid_in_reset;
    @(posedge clk) disable iff (!checks_on)
      (core_reset_low >= RESET_MARGIN) |-> !gw_valid;
  endproperty

  property west_ready_in_walker;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
      (walker_pending && cycle - release_cycle < WALKER_CYCLES) |-> !prc_ready;
  endproperty

  assert_east_hold: assert property (east_hold)
    else report_error($sformatf("cycle %0d: gw_valid or gw_data changed while gw_ready was low (Interface, East quotes)", cycle));
  assert_west_ready_in_reset: assert property (west_ready_in_reset)
    else report_error($sformatf("cycle %0d: prc_ready high in reset (Interface, Resets)", cycle));
  assert_east_valid_in_reset: assert property (east_valid_in_reset)
    else report_error($sformatf("cycle %0d: gw_valid high in reset (Interface, Resets)", cycle));
  assert_west_ready_in_walker: assert property (west_ready_in_walker)
    else report_error($sformatf("cycle %0d: prc_ready high during the walker (Interface, Resets)", cycle));

  // ring driver
  ring_frame ring_queue[$];
  ring_frame ring_outstanding[$];
  ring_frame ring_current;
  int ring_byte_index;
  int ring_idle_count;
  longint ring_resume_cycle;
  bit ring_enable;
  int ring_gap;
  bit ring_classes_dirty;

  function automatic void value_bytes(bit [255:0] value, int length, ref int bytes[$]);
    bytes.delete();
    for (int index = length - 1; index >= 0; index--)
      bytes.push_back(int'(value[8*index +: 8]));
  endfunction

  always @(posedge ring_clk) begin
    #(ring_period / 4.0);
    if (ring_rst_n !== 1'b1 || rst_n !== 1'b1) begin
      ring_in = 8'h00;
      ring_current = null;
      ring_idle_count = ring_gap;
      ring_resume_cycle = ring_cycle + RING_GAP_AFTER_RESET;
    end else if (ring_current != null) begin
      if (ring_byte_index == 0)
        ring_in = 8'(ring_current.address);
      else
        ring_in = 8'(ring_current.data[ring_byte_index - 1]);
      ring_byte_index++;
      if (ring_byte_index > ring_current.data.size()) begin
        ring_current = null;
        ring_idle_count = 0;
      end
    end else if (ring_enable && ring_cycle >= ring_resume_cycle && ring_idle_count >= ring_gap && ring_queue.size() > 0) begin
      ring_current = ring_queue.pop_front();
      ring_in = 8'(ring_current.header);
      ring_current.sent_cycle = cycle;
      ring_byte_index = 0;
      if (ring_current.stray) begin
        ring_current.done = 1;
        ring_current = null;
        ring_idle_count = 0;
      end else begin
        ring_outstanding.push_back(ring_current);
      end
    end else begin
      ring_in = 8'h00;
      ring_idle_count++;
    end
  end

  function automatic bit table_write_pending();
    if (ring_current != null && ring_current.operation() == OPERATION_WRITE && ring_current.target() != TARGET_REGISTER)
      return 1;
    foreach (ring_queue[index])
      if (ring_queue[index].operation() == OPERATION_WRITE && ring_queue[index].target() != TARGET_REGISTER)
        return 1;
    foreach (ring_outstanding[index])
      if (ring_outstanding[index].operation() == OPERATION_WRITE && ring_outstanding[index].target() != TARGET_REGISTER)
        return 1;
    return 0;
  endfunction

  // ring monitor
  int ring_reset_low;
  int ring_state;
  int ring_header;
  int ring_address;
  int ring_bytes[$];
  bit ring_out_error;
  bit ring_checks_on;

  function automatic void ring_drop_outstanding();
    foreach (ring_outstanding[index]) begin
      ring_outstanding[index].lost = 1;
      ring_outstanding[index].done = 1;
      model.frame_uncertain(ring_outstanding[index].header, ring_outstanding[index].address);
    end
    ring_outstanding.delete();
    ring_state = 0;
    ring_bytes.delete();
  endfunction

  function automatic void ring_reply(int header, int address, int bytes[$]);
    ring_frame frame;
    ring_expectation expectation;
    string where;
    if (ring_outstanding.size() == 0) begin
      report_error($sformatf("cycle %0d: ring_out frame header %h address %0d with no frame outstanding (Interface, Resets)",
                             cycle, header, address));
      return;
    end
    frame = ring_outstanding.pop_front();
    where = $sformatf("cycle %0d: ring %s", cycle, frame.describe());
    if (header != frame.header || address != frame.address) begin
      report_error($sformatf("%s: reply header %h address %0d (Interface, Ring)", where, header, address));
      frame.done = 1;
      return;
    end
    frame.reply = bytes;
    frame.reply_cycle = cycle;
    if (frame.check) begin
      expectation = new();
      if (frame.operation() == OPERATION_WRITE) begin
        expectation.data = frame.data;
        foreach (frame.data[index])
          expectation.care.push_back(1);
      end else begin
        model.read_reply(frame.node(), frame.target(), frame.address, frame.data, expectation);
      end
      foreach (bytes[index])
        if (expectation.care[index] && bytes[index] != expectation.data[index]) begin
          report_error($sformatf("%s: data byte %0d is %h, expected %h (Interface, Ring)", where, index, bytes[index],
                                 expectation.data[index]));
          break;
        end
    end
    model.frame_effect(frame.header, frame.address, frame.data);
    if (frame.operation() == OPERATION_WRITE && frame.target() == TARGET_RANGE) begin
      for (int lane = 0; lane < model.lanes; lane++)
        if (frame.node() == lane || frame.node() == ALL_NODES)
          board.range_written(lane, frame.address);
      ring_classes_dirty = 1;
    end
    frame.done = 1;
  endfunction

  always @(negedge ring_clk) begin
    if (started) begin
      if (ring_rst_n !== 1'b1 || rst_n !== 1'b1) begin
        // a frame cut by a reset is lost, whatever part of it came back
        ring_reset_low++;
        if (ring_reset_low == 1)
          ring_drop_outstanding();
        if (ring_reset_low == RING_MARGIN)
          ring_checks_on = 1;
      end else begin
        ring_reset_low = 0;
        ring_out_error = 0;
      end
      if (!ring_checks_on || ring_reset_low > 0)
        ring_state = 0;
      if (ring_checks_on && ring_reset_low >= RING_MARGIN) begin
        if (ring_out !== 8'h00 && !ring_out_error) begin
          ring_out_error = 1;
          report_error($sformatf("cycle %0d: ring_out %h during a reset (Interface, Resets)", cycle, ring_out));
        end
      end else if (ring_checks_on && ring_reset_low == 0) begin
        // data bytes of a row never written are unknown in four states
        if ((^ring_out) === 1'bx && ring_state != 2) begin
          if (!ring_out_error)
            report_error($sformatf("cycle %0d: ring_out unknown outside frame data (Interface, Resets)", cycle));
          ring_out_error = 1;
        end else begin
          case (ring_state)
            0: if (ring_out != 8'h00) begin
              if (ring_out[7:6] == 2'd1 || ring_out[7:6] == 2'd2) begin
                ring_header = ring_out;
                ring_state = 1;
              end else begin
                report_error($sformatf("cycle %0d: ring_out byte %h is neither idle nor a header (Interface, Ring)", cycle, ring_out));
              end
            end
            1: begin
              ring_address = ring_out;
              ring_bytes.delete();
              ring_state = 2;
            end
            default: begin
              ring_bytes.push_back(int'(ring_out));
              if (ring_bytes.size() == frame_length((ring_header >> 4) & 3)) begin
                ring_reply(ring_header, ring_address, ring_bytes);
                ring_state = 0;
              end
            end
          endcase
        end
      end
    end
  end

  // tables
  int layout_first[CLASSES];
  int layout_count[CLASSES];
  int layout_split[CLASSES];
  bit layout_used[CLASSES];

  // test flow
  class bench_runner;

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_ring_cycles(int count);
      repeat (count) @(negedge ring_clk);
    endtask

    function automatic bit [127:0] fill_data(int strike, int quantity);
      bit [127:0] data;
      data = noise_bits();
      data[127:126] = 2'd1;
      data[125:114] = 12'(strike);
      data[15:0] = 16'(quantity);
      return data;
    endfunction

    function automatic bit [127:0] theo_data(int strike, int cls, int theo, int delta, int vega);
      bit [127:0] data;
      data = noise_bits();
      data[127:126] = 2'd0;
      data[125:114] = 12'(strike);
      data[113:109] = 5'(cls);
      data[79:64] = 16'(theo);
      data[63:48] = 16'(delta);
      data[47:32] = 16'(vega);
      return data;
    endfunction

    function automatic bit [127:0] reserved_data(int operation, int strike);
      bit [127:0] data;
      data = {random32(), random32(), random32(), random32()};
      data[127:126] = 2'(operation);
      data[125:114] = 12'(strike);
      return data;
    endfunction

    function automatic bit west_idle();
      return west_queue.size() == 0 && !west_presenting;
    endfunction

    task automatic west_drain(int limit);
      int waited;
      waited = 0;
      while (!west_idle()) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail_now($sformatf("cycle %0d: west queue not drained after %0d cycles, prc_ready %b (Specification, Requote scheduling and quote order)",
                             cycle, limit, prc_ready));
        end
      end
    endtask

    function automatic ring_frame ring_post(int operation, int target, int node, int address, int bytes[$], bit check);
      ring_frame frame;
      int data[$];
      data = bytes;
      while (data.size() < frame_length(target))
        data.push_back(0);
      frame = new((operation << 6) | (target << 4) | node, address, data, check);
      ring_queue.push_back(frame);
      return frame;
    endfunction

    function automatic void ring_post_stray(int value);
      ring_frame frame;
      int none[$];
      frame = new(value, 0, none, 0);
      frame.stray = 1;
      ring_queue.push_back(frame);
    endfunction

    function automatic longint reply_value(ring_frame frame);
      longint value;
      value = 0;
      foreach (frame.reply[index])
        value = (value << 8) | frame.reply[index];
      return value;
    endfunction

    task automatic ring_wait(ring_frame frame);
      int waited;
      waited = 0;
      while (!frame.done) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 3000)
          fail_now($sformatf("cycle %0d: no reply to ring %s (Interface, Ring)", cycle, frame.describe()));
      end
    endtask

    task automatic ring_flush();
      int waited;
      waited = 0;
      while (ring_queue.size() > 0 || ring_current != null || ring_outstanding.size() > 0) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 20000)
          fail_now($sformatf("cycle %0d: ring frames still outstanding (Interface, Ring)", cycle));
      end
      if (ring_classes_dirty) begin
        ring_classes_dirty = 0;
        board.refresh_classes();
      end
    endtask

    task automatic ring_read(int target, int node, int address, output longint value);
      ring_frame frame;
      int none[$];
      frame = ring_post(OPERATION_READ, target, node, address, none, 0);
      ring_wait(frame);
      value = reply_value(frame);
    endtask

    task automatic ring_read_checked(int target, int node, int address);
      ring_frame frame;
      int none[$];
      frame = ring_post(OPERATION_READ, target, node, address, none, 1);
      ring_wait(frame);
    endtask

    task automatic ring_write(int target, int node, int address, bit [255:0] value);
      ring_frame frame;
      int bytes[$];
      value_bytes(value, frame_length(target), bytes);
      frame = ring_post(OPERATION_WRITE, target, node, address, bytes, 1);
      ring_wait(frame);
    endtask

    function automatic ring_frame ring_post_write(int target, int node, int address, bit [255:0] value);
      int bytes[$];
      value_bytes(value, frame_length(target), bytes);
      return ring_post(OPERATION_WRITE, target, node, address, bytes, 1);
    endfunction

    // class exposure through the top registers
    task automatic check_exposure(int cls);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * cls);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * cls + 1);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * cls + 2);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * cls + 3);
    endtask

    function automatic bit [31:0] segment_bits(int breakpoint, int base, int slope);
      return {12'(breakpoint), 10'(base), 10'(slope)};
    endfunction

    // kinds: 0 sorted random, 1 steep (every exposure step moves), 2 flat, 3 unsorted random
    function automatic bit [255:0] make_curve(int kind);
      bit [255:0] curve;
      int breakpoint;
      for (int segment = 0; segment < 8; segment++) begin
        case (kind)
          0: curve[32*segment +: 32] = segment_bits(-1800 + 450 * segment + random_range(-150, 150),
                                                    random_range(-512, 511), random_range(-512, 511));
          1: curve[32*segment +: 32] = segment_bits(-2048 + 512 * segment, random_range(-100, 100),
                                                    (segment % 2 == 0) ? random_range(300, 500) : -random_range(300, 500));
          2: curve[32*segment +: 32] = 32'd0;
          default: curve[32*segment +: 32] = random32();
        endcase
      end
      return curve;
    endfunction

    // kinds: 0 random, 1 steep (full width coefficient, no tick), 2 flat (no vega term)
    function automatic bit [27:0] make_fee(int kind);
      bit [27:0] fee;
      fee = 28'(random32());
      case (kind)
        1: begin
          fee[15:10] = 6'd63;
          fee[3:0] = 4'd0;
        end
        2: fee[15:10] = 6'd0;
        default: ;
      endcase
      return fee;
    endfunction

    function automatic bit [255:0] range_value(bit valid, int first, int split, int last, bit head = 0);
      return {224'd0, 6'd0, head, valid, 8'(first), 8'(split), 8'(last)};
    endfunction

    // posts the writes; ring_flush completes them
    function automatic void post_class(int cls, int first, int count, int split, int curve_kind, int fee_kind);
      int local_first;
      int local_split;
      int local_last;
      bit valid;
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 2 * cls, make_curve(curve_kind)));
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 2 * cls + 1, make_curve(curve_kind)));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 2 * cls, {228'd0, make_fee(fee_kind)}));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 2 * cls + 1, {228'd0, make_fee(fee_kind)}));
      post_ranges(cls, first, count, split);
    endfunction

    function automatic void post_ranges(int cls, int first, int count, int split);
      int local_first;
      int local_split;
      int local_last;
      bit valid;
      for (int lane = 0; lane < model.lanes; lane++) begin
        valid = model.lane_range(first, count, split, lane, local_first, local_split, local_last);
        if (!valid)
          void'(ring_post_write(TARGET_RANGE, lane, cls, range_value(0, 0, 0, 0)));
        else
          void'(ring_post_write(TARGET_RANGE, lane, cls, range_value(1, local_first, local_split, local_last,
                                                                      lane == model.lane_of(first))));
      end
      layout_first[cls] = first;
      layout_count[cls] = count;
      layout_split[cls] = split;
      layout_used[cls] = 1;
    endfunction

    task automatic configure_class(int cls, int first, int count, int split, int curve_kind, int fee_kind);
      post_class(cls, first, count, split, curve_kind, fee_kind);
      ring_flush();
    endtask

    function automatic int class_strike(int cls);
      return layout_first[cls] + random_range(0, layout_count[cls] - 1);
    endfunction

    function automatic void push_theo_load(int cls);
      for (int strike = layout_first[cls]; strike < layout_first[cls] + layout_count[cls]; strike++)
        west_push(theo_data(strike, cls, random_range(9000, 56000), random_sign(0, 4000), random_sign(0, 4000)), 0);
    endfunction

    function automatic void push_random_transaction(int cls, int delay);
      int strike;
      strike = class_strike(cls);
      if (random_range(0, 99) < 60)
        west_push(fill_data(strike, random_sign(200, 9000)), delay);
      else
        west_push(theo_data(strike, cls, random_range(9000, 56000), random_sign(0, 6000), random_sign(0, 6000)), delay);
    endfunction

    // idle engine: nothing queued, book settled, east port quiet
    task automatic wait_quiet(int limit);
      int waited;
      west_drain(limit);
      waited = 0;
      while (!(board.all_settled() && cycle - last_valid_cycle > 48 && cycle - last_handshake_cycle > 48)) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          report_error($sformatf("cycle %0d: book not settled %0d cycles after the last transaction (Specification, Requote scheduling and quote order)", cycle,
                                 limit));
          void'(board.final_check("settle"));
          finish_run();
        end
      end
    endtask

    task automatic final_book(string label);
      gw_mode = 0;
      wait_quiet(6000);
      wait_cycles(100);
      if (cycle - last_valid_cycle < 100)
        report_error($sformatf("cycle %0d: quotes still leaving on a settled book (Interface, Requote)", cycle));
      void'(board.final_check(label));
    endtask

    // start-up: both resets, walker, lane count
    task automatic start_up();
      longint value;
      rst_n = 0;
      ring_rst_n = 0;
      wait_cycles(40);
      @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1;
      ring_rst_n = 1;
      wait_walker();
      ring_enable = 1;
      ring_read(TARGET_REGISTER, TOP_NODE, 0, value);
      if (value[31:24] != 0 || value[15:0] != 16'h0001 || value[23:16] < 6 || value[23:16] > 8) begin
        report_error($sformatf("top register 0 reads %h, expected {0, LANES, 0001} (Interface, Ring)", value));
        finish_run();
      end
      model.lanes = int'(value[23:16]);
      model.rebuild_strike_classes();
      board.refresh_classes();
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 1);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 2);
      for (int lane = 0; lane < model.lanes; lane++)
        ring_read_checked(TARGET_REGISTER, lane, 0);
      if (verbose)
        $display("cycle %0d: %0d lanes", cycle, model.lanes);
    endtask

    task automatic wait_walker();
      int waited;
      wait_cycles(2);
      waited = 0;
      while (walker_pending) begin
        @(negedge clk);
        waited++;
        if (waited > 5000)
          fail_now("walker never finished (Interface, Resets)");
      end
      wait_cycles(2);
    endtask

    // idle-engine latency of the first quote of a class
    task automatic first_quote_latency(bit [127:0] data, int cls, output int latency, output longint handshake);
      int waited;
      int start;
      board.quote_log.delete();
      west_push(data, 0);
      west_drain(200);
      handshake = last_handshake_cycle;
      latency = -1;
      waited = 0;
      while (latency < 0 && waited < 400) begin
        @(negedge clk);
        waited++;
        foreach (board.quote_log[index])
          if (board.quote_log[index].cls == cls) begin
            latency = int'(board.quote_log[index].cycle - handshake);
            break;
          end
      end
    endtask

    task automatic test_smoke();
      start_up();
      post_class(1, 0, 256, 128, 0, 0);
      post_class(2, 256, 16, 264, 0, 0);
      post_class(3, 277, 40, 300, 3, 0);
      ring_flush();
      push_theo_load(1);
      push_theo_load(2);
      push_theo_load(3);
      wait_quiet(4000);
      for (int step = 0; step < 90; step++)
        push_random_transaction(random_range(1, 3), random_range(0, 6));
      west_drain(4000);
      final_book("smoke");
      for (int cls = 0; cls < 4; cls++)
        check_exposure(cls);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 1);
    endtask

    task automatic test_r1_busy();
      int strikes[5];
      int kinds[3];
      int picks[3];
      start_up();
      post_class(4, 0, 64, 32, 0, 0);
      post_class(5, 64, 64, 96, 0, 0);
      ring_flush();
      push_theo_load(4);
      push_theo_load(5);
      // lane 0 and lane 1 strikes of both classes
      strikes[0] = 0;
      strikes[1] = model.lanes * 3;
      strikes[2] = 1;
      strikes[3] = 64 + ((model.lanes - 64 % model.lanes) % model.lanes);
      strikes[4] = strikes[3] + 1;
      for (int index = 0; index < 5; index++)
        west_push(fill_data(strikes[index], random_sign(3000, 20000)), 2);
      wait_quiet(4000);
      check_exposure(4);
      check_exposure(5);

      // theo update to lane 0, then fills to lane 0 and lane 1 in the next two cycles
      for (int sequence_index = 0; sequence_index < 24; sequence_index++) begin
        case (sequence_index)
          0: begin kinds = '{0, 1, 1}; picks = '{0, 1, 2}; end
          1: begin kinds = '{0, 1, 1}; picks = '{0, 3, 4}; end
          2: begin kinds = '{0, 0, 1}; picks = '{0, 0, 2}; end
          3: begin kinds = '{1, 1, 0}; picks = '{0, 0, 0}; end
          4: begin kinds = '{0, 1, 1}; picks = '{0, 0, 0}; end
          5: begin kinds = '{0, 0, 1}; picks = '{3, 0, 2}; end
          6: begin kinds = '{0, 0, 0}; picks = '{0, 1, 2}; end
          7: begin kinds = '{1, 0, 1}; picks = '{2, 0, 1}; end
          default: begin
            for (int index = 0; index < 3; index++) begin
              kinds[index] = random_range(0, 1);
              picks[index] = random_range(0, 4);
            end
          end
        endcase
        for (int index = 0; index < 3; index++) begin
          if (kinds[index] == 0)
            west_push(theo_data(strikes[picks[index]], (picks[index] >= 3) ? 5 : 4, random_range(9000, 56000),
                                random_sign(0, 30000), random_sign(0, 30000)), 0);
          else
            west_push(fill_data(strikes[picks[index]], random_sign(1, 32768)), 0);
        end
        west_drain(400);
        wait_cycles(24);
        check_exposure(4);
        check_exposure(5);
      end

      // class exposure beyond the broadcast range
      for (int index = 0; index < 4; index++)
        west_push(fill_data(strikes[1], 32767), 0);
      west_push(theo_data(strikes[1], 4, 30000, 32767, -32768), 0);
      for (int index = 0; index < 4; index++)
        west_push(fill_data(strikes[1], 32767), 0);
      west_drain(400);
      wait_cycles(24);
      check_exposure(4);
      final_book("r1_busy");
      check_exposure(4);
      check_exposure(5);
    endtask

    task automatic test_small_class();
      int classes[5];
      start_up();
      classes = '{6, 7, 8, 9, 10};
      post_class(6, 0, 16, 8, 1, 1);
      post_class(7, 16, 8, 20, 1, 1);
      post_class(8, 29, 3, 30, 1, 1);
      post_class(9, 40, 1, 40, 1, 1);
      post_class(10, 48, 2 * model.lanes, 48 + model.lanes, 1, 1);
      ring_flush();
      for (int index = 0; index < 5; index++)
        push_theo_load(classes[index]);
      wait_quiet(4000);
      for (int index = 0; index < 5; index++)
        west_push(fill_data(layout_first[classes[index]], random_sign(2000, 4000)), 0);
      wait_quiet(4000);

      // back-to-back updates on one small class
      for (int round = 0; round < 10; round++) begin
        int cls;
        cls = classes[round % 5];
        for (int step = 0; step < 20; step++) begin
          if (step % 5 == 4)
            west_push(theo_data(class_strike(cls), cls, random_range(9000, 56000), random_sign(0, 6000),
                                random_sign(0, 6000)), 0);
          else
            west_push(fill_data(class_strike(cls), random_sign(4000, 30000)), 0);
        end
        if (round == 5) begin
          gw_mode = 1;
          gw_percent = 60;
        end
        west_drain(2000);
        wait_cycles(random_range(0, 40));
      end
      gw_mode = 0;
      final_book("small_class");
    endtask

    // theo updates of one strike from a cycle on: latency of the first quote of each update's value
    task automatic priority_latencies(int cls, int strike, longint from, int theos[$], int limit, string label);
      longint stream[$];
      bit [31:0] expected;
      bit known;
      int latency;
      int worst;
      int failures;
      int by_pass;
      bit first;
      by_pass = 0;
      foreach (handshake_log[index])
        if (handshake_log[index].data[127:126] == 0 && int'(handshake_log[index].data[125:114]) == strike)
          stream.push_back(handshake_log[index].cycle);
      worst = 0;
      failures = 0;
      foreach (stream[step]) begin
        expected = model.strike_quote(strike, cls, theos[step], model.class_delta(cls), model.class_vega(cls),
                                      known);
        // a pass strike issued just ahead of the preempting read may carry the new value instead
        latency = -1;
        first = 0;
        foreach (board.quote_log[index])
          if (board.quote_log[index].cycle > stream[step] && board.quote_log[index].strike == strike
              && board.quote_log[index].quote == expected) begin
            latency = int'(board.quote_log[index].cycle - stream[step]);
            first = board.quote_log[index].first;
            break;
          end
        if (!first)
          by_pass++;
        if (verbose)
          $display("preempt: %s update %0d at cycle %0d, quoted after %0d cycles, first %0d", label, step,
                   stream[step], latency, first);
        if (stream[step] < from)
          continue;
        if (latency > worst)
          worst = latency;
        if (latency < 0 || latency > limit) begin
          failures++;
          if (failures <= 3)
            report_error($sformatf("%s: class %0d update at cycle %0d, quote of strike %0d %s (Specification, Requote scheduling and quote order, Latency budget)",
                                   label, cls, stream[step], strike,
                                   (latency < 0) ? "never sent" : $sformatf("after %0d cycles, limit %0d", latency, limit)));
        end
      end
      $display("preempt: %s, %0d updates of class %0d, quoted after at most %0d cycles from cycle %0d on (%0d by a pass), %0d over %0d",
               label, stream.size(), cls, worst, from, by_pass, failures, limit);
    endtask

    task automatic test_preempt();
      int class_b;
      int class_a;
      int class_c;
      int class_d;
      int strike_a;
      longint handshake_b;
      longint handshake_c;
      longint settle_b;
      longint settle_c;
      int theos[$];
      start_up();
      class_b = 11;
      class_a = 12;
      class_c = 13;
      class_d = 14;
      post_class(class_b, 0, 256, 128, 1, 1);
      post_class(class_a, 256, 32, 272, 2, 2);
      post_class(class_c, 288, 64, 320, 1, 1);
      post_class(class_d, 512, 256, 640, 2, 2);
      ring_flush();
      push_theo_load(class_b);
      push_theo_load(class_a);
      push_theo_load(class_c);
      push_theo_load(class_d);
      wait_quiet(8000);
      west_push(fill_data(layout_first[class_b] + 5, 20000), 0);
      west_push(fill_data(layout_first[class_c] + 5, 20000), 0);
      wait_quiet(6000);
      strike_a = layout_first[class_a];

      // fills keep passes of class D running, none of its quotes moves; every theo update of A's first strike
      // preempts them and its quote goes out as on an idle engine
      handshake_log.delete();
      board.quote_log.delete();
      for (int step = 0; step < 30; step++) begin
        theos.push_back(20000 + 1000 * (step % 2) + 16 * step);
        west_push(fill_data(class_strike(class_d), random_sign(1000, 9000)), (step == 0) ? 0 : 9);
        west_push(theo_data(strike_a, class_a, theos[step], 100, 100), 9);
      end
      west_drain(4000);
      wait_cycles(60);
      priority_latencies(class_a, strike_a, 0, theos, IDLE_LATENCY_LIMIT, "passes of a quiet class");
      wait_quiet(4000);

      // every quote of B and C moves, A updates every 20 cycles, and a second update of B while its pass runs
      // gives B another full pass
      handshake_log.delete();
      board.quote_log.delete();
      theos.delete();
      west_push(fill_data(layout_first[class_b] + 5, -20000), 0);
      west_push(fill_data(layout_first[class_c] + 5, -20000), 2);
      for (int step = 0; step < 60; step++) begin
        theos.push_back(24000 + 1000 * (step % 2) + 16 * step);
        west_push(theo_data(strike_a, class_a, theos[step], 100, 100), (step == 0) ? 0 : 19);
        if (step == 2)
          west_push(fill_data(layout_first[class_b] + 7, 25000), 0);
      end
      settle_b = -1;
      settle_c = -1;
      while (!west_idle()) begin
        @(negedge clk);
        if (handshake_log.size() >= 6) begin
          if (settle_b < 0 && board.unsettled[class_b] == 0)
            settle_b = cycle;
          if (settle_c < 0 && board.unsettled[class_c] == 0)
            settle_c = cycle;
        end
      end
      wait_cycles(60);
      handshake_b = handshake_log[0].cycle;
      handshake_c = handshake_log[1].cycle;
      $display("preempt: class B settled %0d cycles after its update, class C %0d cycles after its update, stream ended at cycle %0d",
               settle_b - handshake_b, settle_c - handshake_c, last_handshake_cycle);
      if (settle_c < 0)
        report_error($sformatf("class %0d pending since cycle %0d not finished by cycle %0d while class %0d streams (Specification, Requote scheduling and quote order)",
                               class_c, handshake_c, cycle, class_a));
      if (settle_b < 0)
        report_error($sformatf("class %0d pending since cycle %0d not finished by cycle %0d while class %0d streams (Specification, Requote scheduling and quote order)",
                               class_b, handshake_b, cycle, class_a));
      // while B and C fill the FIFOs, the priority entry can still be occupied and the preempting quote is
      // dropped; once they have drained every update is quoted as on an idle engine
      if (settle_b >= 0 && settle_c >= 0)
        priority_latencies(class_a, strike_a, ((settle_b > settle_c) ? settle_b : settle_c) + 64, theos,
                           IDLE_LATENCY_LIMIT, "passes of moving classes");
      final_book("preempt");

      // B is updated while D's passes run: B's head lane preempts them, and the other lanes start B's pass from
      // pending at its first strike, which is no first requote, so B shows one mon_first
      monitor_on = 1;
      west_push(fill_data(class_strike(class_d), 5000), 0);
      west_push(fill_data(layout_first[class_b] + 3, 9000), 2);
      west_drain(400);
      wait_quiet(4000);
      wait_cycles(2 * FILL_TO_QUOTE_LIMIT);
      monitor_on = 0;
      monitor_unanswered("preempt behind passes");
      final_book("preempt behind passes");
    endtask

    // after a long east stall a lane whose queue head is a first quote is served ahead of every non-first quote;
    // quotes granted before the release can still sit past the merge, so lanes with one among them are not judged
    function automatic int release_order(string label);
      int head[MAX_LANES];
      int plain;
      int lane;
      int judged;
      for (lane = 0; lane < MAX_LANES; lane++)
        head[lane] = -1;
      plain = -1;
      foreach (board.quote_log[index]) begin
        lane = model.lane_of(board.quote_log[index].strike);
        if (index < GRANTED_AHEAD) begin
          head[lane] = -2;
          continue;
        end
        if (head[lane] == -1)
          head[lane] = index;
        if (plain < 0 && !board.quote_log[index].first)
          plain = index;
      end
      if (verbose)
        foreach (board.quote_log[index])
          if (index < 40)
            $display("%s: release quote %0d cycle %0d lane %0d strike %0d class %0d first %0d", label, index,
                     board.quote_log[index].cycle, model.lane_of(board.quote_log[index].strike),
                     board.quote_log[index].strike, board.quote_log[index].cls, board.quote_log[index].first);
      judged = 0;
      for (lane = 0; lane < model.lanes; lane++) begin
        if (head[lane] < 0 || !board.quote_log[head[lane]].first)
          continue;
        judged++;
        if (plain >= 0 && head[lane] > plain)
          report_error($sformatf("%s: first quote of strike %0d at the head of lane %0d when the east port resumed left at cycle %0d, after the quote of strike %0d with first 0 at cycle %0d (Specification, Requote scheduling and quote order)",
                                 label, board.quote_log[head[lane]].strike, lane, board.quote_log[head[lane]].cycle,
                                 board.quote_log[plain].strike, board.quote_log[plain].cycle));
      end
      return judged;
    endfunction

    function automatic int steepest_strike(int cls);
      int best;
      best = layout_first[cls];
      for (int strike = layout_first[cls]; strike < layout_first[cls] + layout_count[cls]; strike++)
        if ((model.row_delta[strike] < 0 ? -model.row_delta[strike] : model.row_delta[strike])
            > (model.row_delta[best] < 0 ? -model.row_delta[best] : model.row_delta[best]))
          best = strike;
      return best;
    endfunction

    // a second update of class A finds the priority entries held by class B, so the pass queues its first strikes
    // in the FIFO; a short east opening empties the priority entries, and the kept first quotes of a third update
    // remove the queued ones
    task automatic fifo_removal(int class_a, int class_b);
      bit [31:0] values[3][MAX_LANES];
      longint handshakes[3];
      int fill_a;
      int first_a;
      int first_b;
      int ahead;
      int judged;
      bit opened;
      bit kept;
      fill_a = steepest_strike(class_a);
      board.quote_log.delete();
      gw_mode = 2;
      wait_cycles(4);
      for (int update = 0; update < 3; update++) begin
        if (update == 1) begin
          west_push(fill_data(steepest_strike(class_b), 9000), 0);
          west_drain(400);
          wait_cycles(40);
        end
        if (update == 2) begin
          wait_cycles(110);
          gw_mode = 0;
          wait_cycles(30);
          gw_mode = 2;
          wait_cycles(20);
        end
        west_push(fill_data(fill_a, 9000), 0);
        west_drain(400);
        handshakes[update] = last_handshake_cycle;
        for (int lane = 0; lane < model.lanes; lane++)
          values[update][lane] = board.current_quote(model.range_first[lane][class_a] * model.lanes + lane, class_a);
        wait_cycles(40);
      end
      wait_cycles(160);
      gw_mode = 0;
      wait_quiet(6000);

      // judged only where the class B quote left before the third update and the three values differ; the lane
      // output register, the spine buffer and the quotes past the merge hold the quotes outside the FIFO
      judged = 0;
      for (int lane = 0; lane < model.lanes; lane++) begin
        first_a = model.range_first[lane][class_a] * model.lanes + lane;
        first_b = model.range_first[lane][class_b] * model.lanes + lane;
        opened = 0;
        foreach (board.quote_log[index])
          if (board.quote_log[index].strike == first_b && board.quote_log[index].first
              && board.quote_log[index].cycle < handshakes[2])
            opened = 1;
        if (!opened || values[1][lane] == values[0][lane] || values[1][lane] == values[2][lane])
          continue;
        judged++;
        ahead = 0;
        kept = 0;
        foreach (board.quote_log[index]) begin
          if (board.quote_log[index].cycle <= handshakes[2] || model.lane_of(board.quote_log[index].strike) != lane)
            continue;
          if (board.quote_log[index].strike == first_a && board.quote_log[index].quote == values[1][lane]
              && ahead >= 3 + GRANTED_AHEAD)
            report_error($sformatf("cycle %0d: quote bid %0d ask %0d of strike %0d sent, though it waited in the FIFO when the update at cycle %0d moved the first quote (Specification, Requote scheduling and quote order)",
                                   board.quote_log[index].cycle, values[1][lane][31:16], values[1][lane][15:0], first_a,
                                   handshakes[2]));
          if (board.quote_log[index].strike == first_a && board.quote_log[index].quote == values[2][lane]
              && board.quote_log[index].first)
            kept = 1;
          ahead++;
        end
        if (!kept)
          report_error($sformatf("strike %0d: no first quote for the update at cycle %0d, though the priority entry had been emptied (Specification, Requote scheduling and quote order)",
                                 first_a, handshakes[2]));
      end
      $display("priority_overflow: FIFO removal judged in %0d lanes", judged);
      if (judged == 0)
        report_error("priority_overflow: no lane set up for the FIFO removal check, which was not run");
    endtask

    task automatic test_priority_overflow();
      int classes[4];
      int release_index;
      int stride;
      int class19_lane;
      int behind_judged;
      start_up();
      classes = '{14, 15, 16, 17};
      // each class starts in lane 0 at any lane count, 64 strikes apart at eight lanes
      stride = model.lanes * ((64 + model.lanes - 1) / model.lanes);
      for (int index = 0; index < 4; index++)
        post_class(classes[index], stride * index, 64, stride * index + 32, 1, 1);
      ring_flush();
      for (int index = 0; index < 4; index++)
        push_theo_load(classes[index]);
      for (int index = 0; index < 4; index++)
        west_push(fill_data(layout_first[classes[index]], 20000), 0);
      wait_quiet(6000);

      for (int round = 0; round < 4; round++) begin
        gw_mode = 2;
        wait_cycles(4);
        for (int index = 0; index < 4; index++)
          west_push(fill_data(layout_first[classes[index]] + random_range(0, 63), (round % 2 == 0) ? -15000 : 15000), 0);
        if (round == 1)
          for (int index = 0; index < 4; index++)
            west_push(fill_data(layout_first[classes[(index + 1) % 4]] + random_range(0, 63), 7000), 0);
        west_drain(400);
        wait_cycles(300);
        board.quote_log.delete();
        if (round == 3) begin
          gw_mode = 1;
          gw_percent = 30;
        end else begin
          gw_mode = 0;
        end
        wait_cycles(40);
        // the priority entries hold the first class broadcast
        if (board.quote_log.size() == 0 || !board.quote_log[0].first || board.quote_log[0].cls != classes[0])
          report_error($sformatf("cycle %0d: first quote after the east stall is not the priority quote of class %0d (Specification, Requote scheduling and quote order)",
                                 cycle, classes[0]));
        wait_quiet(6000);
        void'(release_order($sformatf("priority_overflow round %0d", round)));
        void'(board.final_check($sformatf("priority_overflow round %0d", round)));
      end

      // class 18 lives in all lanes but the last three, with its head in lane 0 and its first strikes on a flat
      // row, so a fill queues only pass quotes there, ahead of the first quote of class 14 in lane 0; classes 19 to
      // 21 live in the last three lanes alone (5 to 7 at eight lanes), one each, and are updated before class 14,
      // so that their first quotes head those lanes
      class19_lane = model.lanes - 3;
      for (int lane = 0; lane < model.lanes; lane++)
        void'(ring_post_write(TARGET_RANGE, lane, 18, (lane < class19_lane) ? range_value(1, 100, 101, 107, lane == 0) : range_value(0, 0, 0, 0)));
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 36, make_curve(2)));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 36, {228'd0, make_fee(2)}));
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 37, make_curve(1)));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 37, {228'd0, make_fee(1)}));
      for (int cls = 19; cls < 22; cls++) begin
        for (int lane = 0; lane < model.lanes; lane++)
          void'(ring_post_write(TARGET_RANGE, lane, cls, (lane == class19_lane + cls - 19) ? range_value(1, 150, 152, 153, 1)
                                                                                           : range_value(0, 0, 0, 0)));
        for (int row = 2 * cls; row < 2 * cls + 2; row++) begin
          void'(ring_post_write(TARGET_CURVE, ALL_NODES, row, make_curve(1)));
          void'(ring_post_write(TARGET_FEE, ALL_NODES, row, {228'd0, make_fee(1)}));
        end
      end
      ring_flush();
      for (int lane = 0; lane < class19_lane; lane++)
        for (int index = 100; index < 108; index++)
          west_push(theo_data(index * model.lanes + lane, 18, random_range(20000, 40000), 3000, random_sign(0, 4000)), 0);
      for (int cls = 19; cls < 22; cls++) begin
        for (int index = 150; index < 154; index++)
          west_push(theo_data(index * model.lanes + class19_lane + cls - 19, cls, random_range(20000, 40000), random_sign(500, 4000),
                              random_sign(0, 4000)), 0);
        west_push(fill_data(150 * model.lanes + class19_lane + cls - 19, 20000), 0);
      end
      wait_quiet(6000);
      gw_mode = 2;
      wait_cycles(4);
      west_push(fill_data(100 * model.lanes + 1, 15000), 0);
      west_drain(400);
      wait_cycles(40);
      for (int cls = 19; cls < 22; cls++)
        west_push(fill_data(random_range(151, 153) * model.lanes + class19_lane + cls - 19, 15000), 0);
      west_push(fill_data(layout_first[classes[0]] + random_range(0, 63), 15000), 0);
      west_drain(400);
      wait_cycles(300);
      board.quote_log.delete();
      gw_mode = 0;
      wait_quiet(6000);
      behind_judged = release_order("priority_overflow behind passes");
      $display("priority_overflow: behind passes judged in %0d lanes", behind_judged);
      if (behind_judged == 0)
        report_error("priority_overflow behind passes: no lane held a first quote at its head when the east port resumed, the order was not checked");
      fifo_removal(classes[0], classes[1]);
      final_book("priority_overflow");
    endtask

    task automatic test_lane_burst();
      int cls;
      int strike;
      int latency;
      longint handshake;
      start_up();
      cls = 18;
      post_class(cls, 0, 64, 32, 1, 1);
      post_class(19, 64, 64, 96, 0, 0);
      ring_flush();
      push_theo_load(cls);
      push_theo_load(19);
      wait_quiet(4000);
      strike = 0;
      west_push(fill_data(strike, 20000), 0);
      wait_quiet(4000);

      // first quote on an idle engine
      first_quote_latency(fill_data(strike, -12000), cls, latency, handshake);
      $display("lane_burst: idle engine first quote at the east port %0d cycles after the handshake", latency);
      if (latency < 0 || latency > IDLE_LATENCY_LIMIT)
        report_error($sformatf("cycle %0d: first quote of class %0d %0d cycles after the handshake at %0d, limit %0d (Specification, Latency budget)",
                               cycle, cls, latency, handshake, IDLE_LATENCY_LIMIT));
      wait_quiet(4000);

      // 40 back-to-back fills on one strike of lane 0
      for (int step = 0; step < 40; step++)
        west_push(fill_data(strike, (step % 2 == 0) ? 9000 : -8000), 0);
      west_drain(2000);
      wait_quiet(6000);
      check_exposure(cls);

      // back-to-back theo updates on lane 0 between fills on other lanes
      for (int step = 0; step < 30; step++) begin
        if (step % 3 == 2)
          west_push(fill_data(64 + random_range(0, 63), random_sign(1000, 9000)), 0);
        else
          west_push(theo_data(model.lanes * random_range(0, 7), cls, random_range(9000, 56000), random_sign(0, 6000),
                              random_sign(0, 6000)), 0);
      end
      west_drain(2000);
      final_book("lane_burst");
      check_exposure(cls);
      check_exposure(19);
      $display("lane_burst: worst handshake to first reflecting quote %0d cycles over %0d transactions",
               board.fill_to_quote_worst, board.fill_to_quote_count);
      west_bound();
    endtask

    // skew is 4 X on every segment, so every step of the class exposure moves the quote
    function automatic bit [255:0] linear_curve();
      bit [255:0] curve;
      for (int segment = 0; segment < 8; segment++)
        curve[32*segment +: 32] = segment_bits(-2048 + 512 * segment, -512 + 128 * segment, 256);
      return curve;
    endfunction

    // block strikes back to delta 1000 and position 20000, class exposure to X = -1900
    task automatic bound_book(int cls, int strikes[$], int balance);
      int position;
      int quantity;
      longint need;
      foreach (strikes[index]) begin
        if (model.row_delta[strikes[index]] != 1000 || model.row_class[strikes[index]] != cls)
          west_push(theo_data(strikes[index], cls, 30000, 1000, 0), 0);
        position = model.position[strikes[index]];
        while (position != 20000) begin
          quantity = 20000 - position;
          if (quantity > 30000)
            quantity = 30000;
          if (quantity < -30000)
            quantity = -30000;
          west_push(fill_data(strikes[index], quantity), 0);
          position += quantity;
        end
      end
      west_drain(4000);
      for (int step = 0; step < 8; step++) begin
        need = (-64'sd1900 <<< 20) - model.accumulated_delta[cls];
        need = need / model.row_delta[balance];
        if (need == 0)
          break;
        quantity = int'(clamp(need, -32768, 32767));
        west_push(fill_data(balance, quantity), 0);
        west_drain(200);
      end
      wait_quiet(6000);
    endtask

    // kinds: 0 fills to the quoted strike, 1 fills to the block, 2 theo updates to random lanes, 3 theo updates
    // to lane 0, 4 theo updates to lane 5, 5 theo updates and fills to the block, 6 and up the repeated pattern of
    // theo updates (T) and fills (F) to the lanes given
    task automatic bound_burst(int cls, int kind, int count, int strikes[$], string label, string pattern,
                               output longint accepted[$]);
      int delta[$];
      int pick;
      bit theo;
      int latency;
      int limit;
      int worst;
      int failures;
      int lanes;
      lanes = model.lanes;
      foreach (strikes[index])
        delta.push_back(model.row_delta[strikes[index]]);
      handshake_log.delete();
      board.reflect_latency.delete();
      for (int step = 0; step < count; step++) begin
        case (kind)
          0: begin pick = 0; theo = 0; end
          1: begin pick = random_range(0, strikes.size() - 1); theo = 0; end
          2: begin pick = random_range(0, strikes.size() - 1); theo = 1; end
          3: begin pick = lanes * random_range(0, 3); theo = 1; end
          4: begin pick = 5 + lanes * random_range(0, 3); theo = 1; end
          5: begin pick = random_range(0, strikes.size() - 1); theo = random_range(0, 1); end
          default: begin
            theo = pattern[2 * (step % (pattern.len() / 2))] == "T";
            pick = (pattern[2 * (step % (pattern.len() / 2)) + 1] - "0") % lanes + lanes * random_range(0, 3);
          end
        endcase
        if (theo) begin
          delta[pick] += 60;
          west_push(theo_data(strikes[pick], cls, 30000, delta[pick], 0), 0);
        end else begin
          west_push(fill_data(strikes[pick], 1100), 0);
        end
      end
      west_drain(count * 20);
      wait_quiet(6000);
      if ((model.class_delta(cls) >>> 4) >= 2047)
        report_error($sformatf("lane_burst %s: class exposure reached the top of the broadcast, later transactions moved no quote", label));

      accepted.delete();
      worst = 0;
      failures = 0;
      foreach (handshake_log[index]) begin
        accepted.push_back(handshake_log[index].cycle);
        limit = ((index == 0) ? IDLE_SPINE_CYCLE : BUSY_SPINE_CYCLE) + SPINE_TO_EAST_CYCLES;
        latency = board.reflect_latency.exists(handshake_log[index].cycle) ? board.reflect_latency[handshake_log[index].cycle] : -1;
        if (latency > worst)
          worst = latency;
        if (latency < 0 || latency > limit) begin
          failures++;
          if (failures <= 3)
            report_error($sformatf("lane_burst %s: transaction %0d of the burst, accepted at cycle %0d, %s (Specification, Latency budget)",
                                   label, index, handshake_log[index].cycle,
                                   (latency < 0) ? "moved no quote" : $sformatf("first reflected at the east port after %0d cycles, limit %0d", latency, limit)));
        end
      end
      if (accepted.size() != count)
        report_error($sformatf("lane_burst %s: %0d of %0d transactions accepted", label, accepted.size(), count));
      if (accepted.size() > 1)
        $display("lane_burst: %s, %0d accepted at %0.2f per 18 cycles, first reflecting quote after at most %0d cycles, %0d over the bound",
                 label, accepted.size(), 18.0 * (accepted.size() - 1) / real'(accepted[accepted.size() - 1] - accepted[0]),
                 worst, failures);
    endtask

    function automatic void steady_rate(longint accepted[$], int skip, int count, int cycles, int kind);
      int failures;
      failures = 0;
      for (int index = skip; index + count < accepted.size(); index++)
        if (accepted[index + count] - accepted[index] != cycles) begin
          failures++;
          if (failures <= 2)
            report_error($sformatf("lane_burst kind %0d: transactions %0d and %0d of the burst accepted at cycles %0d and %0d, expected %0d in every %0d cycles at full offered load (Specification, Latency budget)",
                                   kind, index, index + count, accepted[index], accepted[index + count], count, cycles));
        end
    endfunction

    task automatic west_bound();
      int cls;
      int strikes[$];
      int balance;
      longint accepted[$];
      string gaps;
      // class 27 quotes one strike of lane 0 alone, while a block of strikes in every lane books to it; every
      // transaction of a burst raises X by at least one step (fills of 1100 at delta 1000 and up, theo updates
      // raising delta by 60 at position 20000 and up), so each moves that quote, and the east port never queues
      cls = 27;
      for (int index = 0; index < 4 * model.lanes; index++)
        strikes.push_back(200 * model.lanes + index);
      balance = 204 * model.lanes;
      for (int lane = 0; lane < model.lanes; lane++)
        void'(ring_post_write(TARGET_RANGE, lane, cls, (lane == 0) ? range_value(1, 200, 200, 200, 1) : range_value(0, 0, 0, 0)));
      for (int row = 2 * cls; row < 2 * cls + 2; row++) begin
        void'(ring_post_write(TARGET_CURVE, ALL_NODES, row, linear_curve()));
        void'(ring_post_write(TARGET_FEE, ALL_NODES, row, {228'd0, 6'd5, 6'd10, 16'd0}));
      end
      ring_flush();
      west_push(theo_data(balance, cls, 30000, 32000, 0), 0);

      for (int kind = 0; kind < 9; kind++) begin
        bound_book(cls, strikes, balance);
        case (kind)
          0: bound_burst(cls, kind, 200, strikes, "fills to the quoted strike", "", accepted);
          1: bound_burst(cls, kind, 120, strikes, "fills to every lane", "", accepted);
          2: bound_burst(cls, kind, 120, strikes, "theo updates to random lanes", "", accepted);
          3: bound_burst(cls, kind, 120, strikes, "theo updates to lane 0", "", accepted);
          4: bound_burst(cls, kind, 120, strikes, "theo updates to lane 5", "", accepted);
          5: bound_burst(cls, kind, 160, strikes, "theo updates and fills", "", accepted);
          6: bound_burst(cls, kind, 120, strikes, "pattern T2F3", "T2F3", accepted);
          7: bound_burst(cls, kind, 160, strikes, "pattern T2F0F1F7", "T2F0F1F7", accepted);
          default: bound_burst(cls, kind, 180, strikes, "pattern T0F3F3F3T2F0", "T0F3F3F3T2F0", accepted);
        endcase
        if (verbose) begin
          gaps = "";
          for (int index = 1; index < accepted.size() && index < 60; index++)
            gaps = {gaps, $sformatf(" %0d", accepted[index] - accepted[index - 1])};
          $display("lane_burst: handshake gaps%s", gaps);
        end
        // full offered load once steady: fills 8 in every 17 cycles, theo updates to one lane 4 in every 16
        case (kind)
          0, 1: steady_rate(accepted, 16, 8, 17, kind);
          3, 4: steady_rate(accepted, 8, 4, 16, kind);
          default: ;
        endcase
      end
      final_book("lane_burst bound");
    endtask

    task automatic core_reset_pulse(real length);
      @(posedge clk);
      #(clk_period * 0.37);
      rst_n = 0;
      #(length);
      rst_n = 1;
    endtask

    function automatic real core_reset_length();
      real by_core;
      real by_ring;
      by_core = 16.0 * clk_period;
      by_ring = 4.0 * ring_period;
      return (by_core > by_ring) ? by_core : by_ring;
    endfunction

    task automatic configure_reset_classes();
      post_class(20, 0, 256, 100, 0, 0);
      post_class(21, 300, 48, 320, 1, 1);
      post_class(22, 400, 16, 405, 0, 0);
      ring_flush();
    endtask

    task automatic test_core_reset();
      longint value;
      longint accepted;
      ring_frame frame;
      int none[$];
      start_up();
      configure_reset_classes();
      push_theo_load(20);
      push_theo_load(21);
      push_theo_load(22);
      wait_quiet(6000);

      for (int round = 0; round < 2; round++) begin
        // every class holds an exposure before the second reset
        if (round == 1) begin
          for (int cls = 0; cls < CLASSES; cls++)
            west_push(theo_data(1024 + cls, cls, random_range(9000, 56000), random_sign(1000, 30000),
                                random_sign(1000, 30000)), 0);
          for (int cls = 0; cls < CLASSES; cls++)
            west_push(fill_data(1024 + cls, random_sign(1000, 30000)), 0);
          west_drain(1000);
        end

        // traffic, with the east port stalled in the second round
        for (int step = 0; step < 120; step++)
          push_random_transaction(20 + random_range(0, 2), random_range(0, 3));
        if (round == 1) begin
          gw_mode = 1;
          gw_percent = 20;
        end
        wait_cycles(150 + 37 * round);

        // minimum reset mid-traffic; in the first round a transfer is presented from inside the reset on
        west_enable = 0;
        west_queue.delete();
        while (west_presenting)
          @(negedge clk);
        fork
          core_reset_pulse(core_reset_length());
        join_none
        wait_cycles(RESET_MARGIN + 2);
        if (round == 0)
          west_push(fill_data(300, 5000), 0);
        west_enable = 1;
        @(posedge rst_n);
        frame = ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 2, none, 0);

        // second round: every class exposure register reads 0 before any traffic, the snapshot first
        if (round == 1) begin
          ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * 31 + 1);
          ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * 31 + 2);
          for (int cls = 0; cls < CLASSES; cls++)
            check_exposure(cls);
          if (last_handshake_cycle > release_cycle)
            report_error("core_reset: traffic accepted before the class exposure registers were read");
          west_push(fill_data(300, 5000), 0);
        end
        wait_walker();
        west_drain(200);
        accepted = last_handshake_cycle;
        if (round == 0)
          $display("core_reset: transfer presented at release accepted %0d cycles after rst_n rose", accepted - release_cycle);
        ring_wait(frame);
        if (frame.lost)
          report_error("ring read of top register 2 during the walker was lost (Interface, Resets)");
        else if (reply_value(frame) != 0 && frame.reply_cycle < release_cycle + WALKER_CYCLES)
          report_error($sformatf("top register 2 reads %0d at cycle %0d during the walker (Interface, Ring)", reply_value(frame),
                                 frame.reply_cycle));
        ring_read_checked(TARGET_REGISTER, TOP_NODE, 2);
        ring_read_checked(TARGET_REGISTER, TOP_NODE, 1);
        check_exposure(0);
        for (int cls = 20; cls < 23; cls++)
          check_exposure(cls);
        ring_read_checked(TARGET_RANGE, 0, 20);
        ring_read_checked(TARGET_RANGE, model.lanes - 1, 21);
        gw_mode = 0;

        // the first fill found no valid range; tables back, theo again, traffic
        configure_reset_classes();
        push_theo_load(20);
        push_theo_load(21);
        push_theo_load(22);
        for (int step = 0; step < 60; step++)
          push_random_transaction(20 + random_range(0, 2), random_range(0, 4));
        west_drain(6000);
        final_book($sformatf("core_reset round %0d", round));
        for (int cls = 20; cls < 23; cls++)
          check_exposure(cls);
      end
    endtask

    task automatic ring_reset_pulse(real start_delay, bit with_core);
      #(start_delay);
      ring_rst_n = 0;
      if (with_core)
        rst_n = 0;
      if (with_core)
        #(core_reset_length());
      else
        #(4.0 * ring_period);
      ring_rst_n = 1;
      rst_n = 1;
    endtask

    // core reset at its minimum length in every cycle of a class range write to every lane, from its header on
    // ring_in until its echo is back; after each, the entry reads 0 in every lane
    task automatic range_reset_sweep();
      ring_frame frame;
      int none[$];
      int cls;
      longint span;
      cls = 29;
      frame = ring_post_write(TARGET_RANGE, ALL_NODES, cls, range_value(1, 10, 12, 20));
      ring_wait(frame);
      span = frame.reply_cycle - frame.sent_cycle;
      for (longint offset = 0; offset <= span + 4; offset++) begin
        @(posedge ring_clk);
        frame = ring_post_write(TARGET_RANGE, ALL_NODES, cls, range_value(1, 10 + offset % 7, 12, 20 + offset % 5));
        while (frame.sent_cycle == 0 && !frame.done)
          @(posedge ring_clk);
        while (cycle < frame.sent_cycle + offset)
          @(negedge clk);
        core_reset_pulse(core_reset_length());
        ring_wait(frame);
        for (int lane = 0; lane < model.lanes; lane++)
          void'(ring_post(OPERATION_READ, TARGET_RANGE, lane, cls, none, 1));
        ring_flush();
      end
      wait_walker();
      $display("ring_reset: core reset in each of %0d cycles of a class range write", span + 5);
    endtask

    task automatic test_ring_reset();
      ring_frame frame;
      bit [27:0] fee_value;
      bit [255:0] curve_value;
      int sweep_length;
      start_up();
      configure_reset_classes();
      push_theo_load(20);
      push_theo_load(21);
      push_theo_load(22);
      wait_quiet(6000);
      for (int step = 0; step < 200; step++)
        push_random_transaction(20 + random_range(0, 2), random_range(8, 30));

      // ring reset alone at its minimum length, started in every ring cycle of a frame and its reply
      sweep_length = 40;
      for (int offset = 0; offset < sweep_length; offset++) begin
        fee_value = 28'(random32());
        @(posedge ring_clk);
        frame = ring_post_write(TARGET_FEE, (offset % 3 == 2) ? ALL_NODES : model.lanes - 1, 63, {228'd0, fee_value});
        while (frame.sent_cycle == 0 && !frame.done)
          @(posedge ring_clk);
        wait_ring_cycles(offset);
        if (verbose)
          $display("cycle %0d: ring reset %0d ring cycles into a frame that started at cycle %0d", cycle, offset,
                   frame.sent_cycle);
        ring_reset_pulse(ring_period * (0.1 + 0.8 * (offset % 5) / 5.0), 0);
        ring_wait(frame);
        // the next access is correct and nothing stale comes back
        ring_read_checked(TARGET_FEE, model.lanes - 1, 63);
        ring_write(TARGET_FEE, model.lanes - 1, 63, {228'd0, fee_value});
        ring_read_checked(TARGET_FEE, model.lanes - 1, 63);
        ring_read_checked(TARGET_REGISTER, TOP_NODE, 0);
      end

      // a long frame cut in its middle
      for (int offset = 3; offset < 40; offset += 6) begin
        curve_value = make_curve(3);
        @(posedge ring_clk);
        frame = ring_post_write(TARGET_CURVE, 0, 62, curve_value);
        while (frame.sent_cycle == 0 && !frame.done)
          @(posedge ring_clk);
        wait_ring_cycles(offset);
        ring_reset_pulse(ring_period * 0.3, 0);
        ring_wait(frame);
        ring_write(TARGET_CURVE, 0, 62, curve_value);
        ring_read_checked(TARGET_CURVE, 0, 62);
      end
      west_drain(20000);
      final_book("ring_reset alone");

      // both resets together
      for (int offset = 0; offset < 24; offset += 8) begin
        fee_value = 28'(random32());
        @(posedge ring_clk);
        frame = ring_post_write(TARGET_FEE, model.lanes - 1, 63, {228'd0, fee_value});
        while (frame.sent_cycle == 0 && !frame.done)
          @(posedge ring_clk);
        wait_ring_cycles(offset);
        ring_reset_pulse(ring_period * 0.55, 1);
        ring_wait(frame);
        wait_walker();
        ring_read_checked(TARGET_FEE, model.lanes - 1, 63);
        ring_write(TARGET_FEE, model.lanes - 1, 63, {228'd0, fee_value});
        ring_read_checked(TARGET_FEE, model.lanes - 1, 63);
        ring_read_checked(TARGET_RANGE, 0, 20);
      end

      // core reset alone during a frame
      fee_value = 28'(random32());
      @(posedge ring_clk);
      frame = ring_post_write(TARGET_FEE, model.lanes - 1, 63, {228'd0, fee_value});
      while (frame.sent_cycle == 0 && !frame.done)
        @(posedge ring_clk);
      wait_ring_cycles(3);
      core_reset_pulse(core_reset_length());
      ring_wait(frame);
      wait_walker();
      ring_write(TARGET_FEE, model.lanes - 1, 63, {228'd0, fee_value});
      ring_read_checked(TARGET_FEE, model.lanes - 1, 63);
      range_reset_sweep();

      configure_reset_classes();
      push_theo_load(20);
      push_theo_load(22);
      for (int step = 0; step < 40; step++)
        push_random_transaction((random32() & 1) ? 20 : 22, random_range(0, 8));
      final_book("ring_reset after core reset");
    endtask

    task automatic test_refuse();
      int limit;
      int expected;
      longint value;
      start_up();
      limit = 256 * model.lanes;
      post_class(23, 0, 64, 32, 1, 1);
      post_class(24, limit - 40, 40, limit - 20, 0, 0);
      ring_flush();
      push_theo_load(23);
      push_theo_load(24);
      west_push(fill_data(0, 9000), 0);
      west_push(fill_data(limit - 1, 9000), 0);
      wait_quiet(4000);
      check_exposure(23);

      // strikes past the last lane, and reserved operations, between accepted traffic
      west_push(fill_data(limit, 12000), 0);
      west_push(theo_data(limit, 23, 1000, 32767, 32767), 0);
      west_push(fill_data(limit + model.lanes, 12000), 0);
      west_push(fill_data(4095, -12000), 0);
      west_push(theo_data(limit + 1, 24, 1000, 32767, 32767), 0);
      west_push(reserved_data(2, 0), 0);
      west_push(reserved_data(3, 1), 0);
      west_push(fill_data(limit - 1, 3000), 0);
      for (int step = 0; step < 40; step++) begin
        case (random_range(0, 3))
          0: west_push(fill_data(random_range(limit, 4095), random_sign(1, 30000)), random_range(0, 3));
          1: west_push(reserved_data(random_range(2, 3), random_range(0, 4095)), random_range(0, 3));
          2: push_random_transaction(23, random_range(0, 3));
          default: push_random_transaction(24, random_range(0, 3));
        endcase
      end
      west_drain(4000);
      final_book("refuse");
      check_exposure(23);
      check_exposure(24);
      check_exposure(0);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 1);
      ring_read(TARGET_REGISTER, TOP_NODE, 1, value);
      if (value == 0)
        report_error("refused count is 0 after refused transactions (Interface, West transactions)");
      // a write clears the count
      ring_write(TARGET_REGISTER, TOP_NODE, 1, 0);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 1);
      west_push(reserved_data(2, 5), 0);
      west_push(fill_data(limit + 3, 1), 0);
      west_drain(200);
      wait_cycles(20);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 1);
      expected = model.refused;
      if (expected != 2)
        report_error($sformatf("model refused count %0d, expected 2", expected));
    endtask

    task automatic test_ring_access();
      int none[$];
      int four_bytes[$];
      four_bytes = '{8'h11, 8'h22, 8'h33, 8'h44};
      start_up();

      // every lane table, lane by lane and by broadcast
      for (int lane = 0; lane < model.lanes; lane++) begin
        for (int step = 0; step < 3; step++) begin
          int row;
          row = (step == 0) ? 0 : ((step == 1) ? 63 : random_range(1, 62));
          void'(ring_post_write(TARGET_CURVE, lane, row, make_curve(3)));
          void'(ring_post_write(TARGET_FEE, lane, row, {228'd0, make_fee(0)}));
        end
        void'(ring_post_write(TARGET_RANGE, lane, 31, range_value(1, random_range(0, 100), 120, random_range(130, 255))));
        void'(ring_post_write(TARGET_RANGE, lane, 0, range_value(0, 7, 9, 11)));
      end
      ring_flush();
      for (int lane = 0; lane < model.lanes; lane++) begin
        ring_read_checked(TARGET_CURVE, lane, 0);
        ring_read_checked(TARGET_CURVE, lane, 63);
        ring_read_checked(TARGET_FEE, lane, 0);
        ring_read_checked(TARGET_FEE, lane, 63);
        ring_read_checked(TARGET_RANGE, lane, 31);
        ring_read_checked(TARGET_RANGE, lane, 0);
        ring_read_checked(TARGET_REGISTER, lane, 0);
      end
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 40, {228'd0, 28'hFFF_FFFF}));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 41, {224'd0, 32'hF000_0001}));
      void'(ring_post_write(TARGET_RANGE, ALL_NODES, 30, range_value(1, 3, 4, 5)));
      ring_flush();
      for (int lane = 0; lane < model.lanes; lane++) begin
        ring_read_checked(TARGET_FEE, lane, 40);
        ring_read_checked(TARGET_FEE, lane, 41);
        ring_read_checked(TARGET_RANGE, lane, 30);
      end

      // frames to no node, reserved targets, broadcast reads, read-only registers
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 5, {228'd0, 28'hABCDEF0}));
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 5, make_curve(3)));
      for (int node = model.lanes; node < 15; node++) begin
        if (node == TOP_NODE)
          continue;
        void'(ring_post(OPERATION_READ, random_range(0, 3), node, random_range(0, 31), four_bytes, 1));
        void'(ring_post_write(TARGET_FEE, node, 5, {228'd0, 28'h1234567}));
        void'(ring_post_write(TARGET_CURVE, node, 5, make_curve(3)));
      end
      void'(ring_post(OPERATION_READ, TARGET_CURVE, ALL_NODES, 3, none, 1));
      void'(ring_post(OPERATION_READ, TARGET_FEE, ALL_NODES, 3, four_bytes, 1));
      void'(ring_post(OPERATION_READ, TARGET_CURVE, TOP_NODE, 3, none, 1));
      void'(ring_post(OPERATION_READ, TARGET_FEE, TOP_NODE, 3, four_bytes, 1));
      void'(ring_post(OPERATION_READ, TARGET_RANGE, TOP_NODE, 3, four_bytes, 1));
      void'(ring_post_write(TARGET_FEE, TOP_NODE, 5, {228'd0, 28'h7654321}));
      void'(ring_post_write(TARGET_RANGE, TOP_NODE, 5, range_value(1, 1, 2, 3)));
      void'(ring_post_write(TARGET_REGISTER, TOP_NODE, 0, 32'h12345678));
      void'(ring_post_write(TARGET_REGISTER, TOP_NODE, 2, 32'h0));
      void'(ring_post_write(TARGET_REGISTER, 0, 0, 32'h7));
      // rows, classes and registers past the tables come back unchanged and alias nothing
      void'(ring_post(OPERATION_READ, TARGET_REGISTER, 0, 1, four_bytes, 1));
      void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 3, four_bytes, 1));
      void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 8'h7F, four_bytes, 1));
      void'(ring_post(OPERATION_READ, TARGET_CURVE, 1, 64, none, 1));
      void'(ring_post(OPERATION_READ, TARGET_FEE, 1, 69, four_bytes, 1));
      void'(ring_post(OPERATION_READ, TARGET_RANGE, 1, 37, four_bytes, 1));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 64 + 5, {228'd0, 28'h5555555}));
      void'(ring_post_write(TARGET_CURVE, model.lanes - 1, 128 + 5, make_curve(3)));
      void'(ring_post_write(TARGET_RANGE, 0, 32 + 5, range_value(1, 1, 2, 3)));
      void'(ring_post_write(TARGET_RANGE, ALL_NODES, 160 + 5, range_value(1, 4, 5, 6)));
      // a frame with op 3 changes nothing and is not echoed; its zero address and data keep it one whether
      // the header is read as an idle byte or as the start of a dropped frame
      ring_post_stray(8'h05);
      ring_post_stray(8'hC5);
      for (int index = 0; index < 33; index++)
        ring_post_stray(8'h00);
      ring_post_stray(8'hF8);
      for (int index = 0; index < 5; index++)
        ring_post_stray(8'h00);
      ring_flush();
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 0);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 2);
      ring_read_checked(TARGET_REGISTER, 0, 0);
      for (int lane = 0; lane < model.lanes; lane++) begin
        ring_read_checked(TARGET_FEE, lane, 5);
        ring_read_checked(TARGET_CURVE, lane, 5);
        ring_read_checked(TARGET_RANGE, lane, 5);
      end

      // lane tables steer the quotes: each lane its own curve
      post_ranges(25, 512, 128, 560);
      for (int lane = 0; lane < model.lanes; lane++) begin
        void'(ring_post_write(TARGET_CURVE, lane, 50, make_curve(lane % 2)));
        void'(ring_post_write(TARGET_CURVE, lane, 51, make_curve(3)));
        void'(ring_post_write(TARGET_FEE, lane, 50, {228'd0, make_fee(0)}));
        void'(ring_post_write(TARGET_FEE, lane, 51, {228'd0, make_fee(0)}));
      end
      post_ranges(26, 700, 40, 710);
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 52, make_curve(1)));
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 53, make_curve(0)));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 52, {228'd0, make_fee(1)}));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 53, {228'd0, make_fee(0)}));
      ring_flush();
      push_theo_load(25);
      push_theo_load(26);
      for (int step = 0; step < 40; step++)
        push_random_transaction(25 + step % 2, random_range(0, 5));
      final_book("ring_access tables");

      // class exposure registers: snapshot on k = 0, held through later changes
      check_exposure(25);
      check_exposure(26);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * 25);
      west_push(fill_data(layout_first[25] + 2, 31000), 0);
      west_drain(100);
      wait_cycles(30);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * 26 + 1);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * 25 + 2);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 8'h80 + 4 * 7 + 3);
      check_exposure(25);

      // a table rewritten while idle moves the quotes on the next update
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 50, make_curve(1)));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 50, {228'd0, make_fee(1)}));
      post_ranges(26, 700, 24, 700);
      ring_flush();
      west_push(fill_data(layout_first[25], 4000), 0);
      west_push(fill_data(layout_first[26], 4000), 0);
      final_book("ring_access rewritten");
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 1);

      // frames at the minimum spacing
      if (!$value$plusargs("ring_minimum_gap=%d", ring_gap))
        ring_gap = 5;
      for (int step = 0; step < 6; step++) begin
        void'(ring_post_write(TARGET_FEE, ALL_NODES, 44 + step, {228'd0, make_fee(0)}));
        void'(ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 0, none, 1));
        void'(ring_post(OPERATION_READ, TARGET_REGISTER, step % model.lanes, 0, none, 1));
      end
      for (int step = 0; step < 4; step++)
        void'(ring_post_write(TARGET_CURVE, step % model.lanes, 44 + step, make_curve(3)));
      for (int step = 0; step < 4; step++)
        void'(ring_post(OPERATION_READ, TARGET_CURVE, step % model.lanes, 44 + step, none, 1));
      ring_flush();
    endtask

    task automatic test_random();
      int classes[$];
      int first;
      int count;
      start_up();
      first = 0;
      for (int cls = 0; cls < CLASSES && first < 256 * model.lanes - 8; cls++) begin
        if (random_range(0, 3) == 0)
          continue;
        count = random_range(1, 200);
        if (first + count > 256 * model.lanes)
          count = 256 * model.lanes - first;
        post_class(cls, first, count, first + random_range(0, count - 1), random_range(0, 3), random_range(0, 2));
        classes.push_back(cls);
        first += count + random_range(0, 30);
        if (classes.size() >= 9)
          break;
      end
      ring_flush();
      foreach (classes[index])
        push_theo_load(classes[index]);
      wait_quiet(12000);
      for (int phase = 0; phase < 6; phase++) begin
        gw_mode = (phase % 2 == 0) ? 1 : 0;
        gw_percent = random_range(20, 95);
        for (int step = 0; step < 60; step++) begin
          int pick;
          pick = random_range(0, 99);
          if (pick < 3)
            west_push(reserved_data(random_range(2, 3), random_range(0, 4095)), random_range(0, 10));
          else if (pick < 6)
            west_push(fill_data(random_range(256 * model.lanes, 4095), random_sign(0, 32768)), random_range(0, 10));
          else if (pick < 10)
            west_push(fill_data(random_range(0, 256 * model.lanes - 1), random_sign(0, 32768)), random_range(0, 10));
          else
            push_random_transaction(classes[random_range(0, classes.size() - 1)],
                                    (random_range(0, 3) == 0) ? 0 : random_range(0, 30));
        end
        west_drain(20000);
        if (phase == 3)
          for (int index = 0; index < 3; index++)
            check_exposure(classes[random_range(0, classes.size() - 1)]);
      end
      final_book("random");
      foreach (classes[index])
        if (index < 4)
          check_exposure(classes[index]);
      ring_read_checked(TARGET_REGISTER, TOP_NODE, 1);
    endtask

    task automatic test_workload();
      int classes[10];
      int sizes[10];
      int first;
      int latency;
      int requote;
      int moved_span;
      longint handshake;
      longint first_arrival;
      longint last_arrival;
      int quote_count;
      int lane_last;
      longint load_start;
      longint quotes_before;
      int lane_first;
      int lane_split;
      int lane_end;
      int spacing_low;
      int spacing_high;
      start_up();
      $display("FIGURE lanes %0d", model.lanes);
      monitor_clear_figures();
      monitor_on = 1;

      // requote span: a 256-strike class whose lanes each hold one second-expiry strike at their end, every
      // other strike on a flat row, so that only the preempting strike and the last strike of each lane move
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 0, make_curve(2)));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 0, {228'd0, make_fee(2)}));
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 1, make_curve(1)));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 1, {228'd0, make_fee(1)}));
      for (int lane = 0; lane < model.lanes; lane++) begin
        void'(model.lane_range(0, 256, 256, lane, lane_first, lane_split, lane_end));
        void'(ring_post_write(TARGET_RANGE, lane, 0, range_value(1, lane_first, lane_end, lane_end, lane == 0)));
      end
      layout_first[0] = 0;
      layout_count[0] = 256;
      layout_used[0] = 1;
      ring_flush();
      push_theo_load(0);
      west_push(fill_data(0, 30000), 0);
      wait_quiet(6000);
      board.quote_log.delete();
      span_on = 1;
      span_class = 0;
      span_first = -1;
      span_last = -1;
      span_firsts = 0;
      span_lasts = 0;
      west_push(theo_data(0, 0, model.row_theo[0] + 3000, model.row_delta[0] + 2500, model.row_vega[0]), 0);
      west_drain(100);
      handshake = last_handshake_cycle;
`ifdef QSE_PROBES
      probes.span_start(0);
`endif
      wait_quiet(2000);
      wait_cycles(40);
      span_on = 0;
      // from the mon_first of the class to the last mon_last, both at the same distance from the compare stage
      requote = -1;
      if (span_firsts != 1 || span_lasts == 0)
        report_error($sformatf("requote span: %0d mon_first of class 0 and %0d mon_last, expected 1 and at least 1 (Interface, Monitor)",
                               span_firsts, span_lasts));
      else
        requote = int'(span_last - span_first + 1);
`ifdef QSE_PROBES
      probes.span_on = 0;
      if (probes.span_reads.size() == 0 || probes.span_first_offer < 0) begin
        report_error("requote span: no requote read or no quote of class 0 seen by the probes");
      end else begin
        // compare stage from the requote reads at the theo RAM pins (R + 7 for both ends), and at the quote port
        // from the first and last moved quote offered (R + 9 for both ends when the lane holds nothing else)
        $display("probes: requote span %0d cycles at the theo RAM pins, %0d at the quote ports, %0d requote reads",
                 probes.span_reads[$] - probes.span_reads[0] + 1, probes.span_last_offer - probes.span_first_offer + 1,
                 probes.span_reads.size());
        if (probes.span_reads[$] - probes.span_reads[0] + 1 != requote
            || probes.span_last_offer - probes.span_first_offer + 1 != requote)
          report_error($sformatf("requote span: %0d cycles at the monitor port, %0d from the theo RAM reads, %0d at the quote ports (Interface, Figures)",
                                 requote, probes.span_reads[$] - probes.span_reads[0] + 1,
                                 probes.span_last_offer - probes.span_first_offer + 1));
        if (probes.span_reads.size() != 256)
          report_error($sformatf("requote span: %0d requote reads of the class, expected 256 (Specification, Requote scheduling and quote order)",
                                 probes.span_reads.size()));
      end
`endif
      first_arrival = -1;
      foreach (board.quote_log[index])
        if (board.quote_log[index].strike == 0 && first_arrival < 0)
          first_arrival = board.quote_log[index].cycle;
      latency = int'(first_arrival - handshake);
      $display("workload: idle engine first quote at the east port %0d cycles after the handshake", latency);
      if (first_arrival < 0 || latency > IDLE_LATENCY_LIMIT)
        report_error($sformatf("idle engine first quote %0d cycles after the handshake, limit %0d (Specification, Latency budget)", latency,
                               IDLE_LATENCY_LIMIT));

      // every quote of a 256-strike class moves: the east port drains it one per cycle
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 0, make_curve(1)));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 0, {228'd0, make_fee(1)}));
      post_ranges(0, 0, 256, 128);
      ring_flush();
      west_push(theo_data(3, 0, 30000, 4000, 4000), 0);
      west_push(fill_data(3, 20000), 0);
      wait_quiet(6000);
      board.quote_log.delete();
      span_on = 1;
      span_class = 0;
      span_first = -1;
      span_last = -1;
      span_firsts = 0;
      span_lasts = 0;
      west_push(fill_data(3, -25000), 0);
      west_drain(100);
      handshake = last_handshake_cycle;
      wait_quiet(4000);
      wait_cycles(40);
      span_on = 0;
      // the span counts for this class as well, since every one of its quotes moves and takes a FIFO credit
      moved_span = -1;
      if (span_firsts != 1 || span_lasts == 0)
        report_error($sformatf("requote span of moved quotes: %0d mon_first of class 0 and %0d mon_last, expected 1 and at least 1 (Interface, Monitor)",
                               span_firsts, span_lasts));
      else
        moved_span = int'(span_last - span_first + 1);
      $display("workload: requote span %0d cycles with unmoved quotes, %0d with every quote moved", requote, moved_span);
      if (requote < 0 || moved_span < 0)
        requote = -1;
      else if (moved_span > requote)
        requote = moved_span;
      $display("FIGURE requote_span_cycles %0d", requote);
      quote_count = board.quote_log.size();
      if (quote_count > 0)
        $display("workload: %0d quotes of a full class update left in %0d cycles, first %0d cycles after the handshake",
                 quote_count, board.quote_log[quote_count - 1].cycle - board.quote_log[0].cycle + 1,
                 board.quote_log[0].cycle - handshake);
      if (quote_count != 256)
        report_error($sformatf("full class update sent %0d quotes, expected 256 (Interface, Requote)", quote_count));

      // sustained traffic over ten classes
      classes = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
      sizes = '{256, 160, 128, 64, 48, 32, 16, 16, 8, 3};
      first = 256;
      for (int index = 0; index < 10; index++) begin
        post_class(classes[index], first, sizes[index], first + sizes[index] / 2, random_range(0, 1), random_range(0, 2));
        first += sizes[index] + random_range(0, 9);
      end
      ring_flush();
      for (int index = 0; index < 10; index++)
        push_theo_load(classes[index]);
      wait_quiet(12000);
      board.log_enabled = 0;
      load_start = cycle;
      quotes_before = board.quotes_seen;
      gw_mode = 1;
      gw_percent = 95;
      // cycles between transactions; 4 to 24 saturates the east port
      if (!$value$plusargs("spacing_low=%d", spacing_low))
        spacing_low = 20;
      if (!$value$plusargs("spacing_high=%d", spacing_high))
        spacing_high = 60;
      for (int step = 0; step < 500; step++) begin
        int cls;
        cls = classes[random_range(0, 9)];
        if (random_range(0, 99) < 70)
          west_push(fill_data(class_strike(cls), random_sign(50, 3000)), random_range(spacing_low, spacing_high));
        else
          west_push(theo_data(class_strike(cls), cls, random_range(9000, 56000), random_sign(0, 6000),
                              random_sign(0, 6000)), random_range(spacing_low, spacing_high));
      end
      west_drain(40000);
      $display("workload: 500 transactions and %0d quotes in %0d cycles, %0.2f quotes per cycle at the east port",
               board.quotes_seen - quotes_before, cycle - load_start,
               real'(board.quotes_seen - quotes_before) / real'(cycle - load_start));

      // full rate: fills back to back over every class, so that the priority quotes of many classes meet
      load_start = cycle;
      quotes_before = board.quotes_seen;
      handshake = board.transactions_seen;
      for (int step = 0; step < 400; step++)
        west_push(fill_data(class_strike(classes[random_range(0, 9)]), random_sign(50, 3000)), 0);
      west_drain(40000);
      $display("workload: full rate, %0d transactions in %0d cycles (%0.2f per 17), %0d quotes",
               board.transactions_seen - handshake, last_handshake_cycle - load_start,
               17.0 * real'(board.transactions_seen - handshake) / real'(last_handshake_cycle - load_start),
               board.quotes_seen - quotes_before);
      final_book("workload");
      wait_cycles(2 * FILL_TO_QUOTE_LIMIT);
      monitor_on = 0;
      monitor_unanswered("workload");

      // first kept requote of each transaction's class at the monitor port, less its distance from the compare stage
      if (fill_to_quote_count == 0)
        report_error("workload: no mon_first seen, fill_to_quote_cycles not measured");
      $display("FIGURE fill_to_quote_cycles %0d", fill_to_quote_worst);
      $display("workload: fill_to_quote_cycles worst at the transaction of cycle %0d, %0d transactions, %0d misses",
               fill_to_quote_worst_cycle, fill_to_quote_count, fill_to_quote_misses);
      $display("workload: east bound C + 5 + n + s checked on %0d first quotes, least slack %0d", east_bound_checked,
               east_bound_slack);
`ifdef QSE_PROBES
      probes.final_check(cycle);
      $display("probes: fill_to_quote_cycles %0d, worst at the transaction of cycle %0d, %0d of %0d transactions over 28",
               probes.fill_to_quote_worst, probes.fill_to_quote_worst_cycle, probes.fill_to_quote_over,
               probes.fill_to_quote_count);
      if (probes.fill_to_quote_worst != fill_to_quote_worst)
        report_error($sformatf("workload: fill_to_quote_cycles %0d at the monitor port, %0d from the probes (Interface, Figures)",
                               fill_to_quote_worst, probes.fill_to_quote_worst));
`endif
      // east pin: first quote of the class that reflects a transaction which moved the class's first quote
      if (board.fill_to_quote_count == 0)
        report_error("workload: no transaction moved the first quote of its class, east_first_quote_cycles not measured");
      $display("FIGURE east_first_quote_cycles %0d", board.fill_to_quote_worst);
      $display("workload: east_first_quote_cycles worst at the transaction of cycle %0d, over %0d transactions",
               board.fill_to_quote_worst_cycle, board.fill_to_quote_count);
      for (int index = 0; index < 4; index++)
        check_exposure(classes[index]);
    endtask

    task automatic run(string name);
      case (name)
        "smoke": test_smoke();
        "r1_busy": test_r1_busy();
        "small_class": test_small_class();
        "preempt": test_preempt();
        "priority_overflow": test_priority_overflow();
        "lane_burst": test_lane_burst();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "refuse": test_refuse();
        "ring_access": test_ring_access();
        "random": test_random();
        "workload": test_workload();
        default: fail_now($sformatf("unknown test %s", name));
      endcase
      ring_flush();
      if (ring_outstanding.size() > 0)
        report_error("ring frames without reply at the end");
    endtask

  endclass

  bench_runner runner;

  // run
  initial begin
    model = new();
    board = new(model);
`ifdef QSE_PROBES
    probes = new(model);
`endif
    monitor_on = 0;
    span_on = 0;
    monitor_reports = 0;
    monitor_clear_figures();
    monitor_reset(0);
    cycle = 0;
    ring_cycle = 0;
    started = 0;
    checks_on = 0;
    rst_n = 0;
    ring_rst_n = 0;
    prc_valid = 0;
    prc_data = '0;
    gw_ready = 1;
    gw_mode = 0;
    gw_percent = 100;
    ring_in = 8'h00;
    scan_en = 0;
    test_mode = 0;
    scan_in = 4'd0;
    west_presenting = 0;
    west_accepted = 0;
    west_enable = 1;
    ring_enable = 0;
    ring_current = null;
    ring_idle_count = 0;
    ring_resume_cycle = 0;
    ring_state = 0;
    ring_reset_low = 0;
    ring_out_error = 0;
    ring_checks_on = 0;
    ring_classes_dirty = 0;
    core_reset_low = 0;
    reset_port_error = 0;
    walker_pending = 0;
    last_handshake_cycle = 0;
    last_valid_cycle = 0;
    last_idle_cycle = 0;
    west_on = 0;
    west_allowed = 0;
    west_reports = 0;
    for (int cls = 0; cls < CLASSES; cls++)
      layout_used[cls] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 5;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    verbose = $test$plusargs("verbose");
    board.strict_window = $test$plusargs("strict_window");
    noise = !$test$plusargs("quiet_fields");
    case (test_name)
      "ring_reset": ring_offset_ppm = 3100;
      "random": ring_offset_ppm = -1700;
      default: ring_offset_ppm = 0;
    endcase
    void'($value$plusargs("ring_offset_ppm=%d", ring_offset_ppm));
    ring_period = 4.0 * clk_period * (1.0 + ring_offset_ppm * 1.0e-6);
    ring_phase = 1.37 * clk_period;
    // idle bytes after every frame
    if (!$value$plusargs("ring_gap=%d", ring_gap))
      ring_gap = 5;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 1;
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.4f ns", test_name, seed, clk_period, ring_period);

    run_clocks();
    started = 1;
`ifdef QSE_PROBES
    // probes from inside the first reset, so that the walker is checked too
    repeat (8) @(negedge clk);
    probes.start(cycle + 1);
`endif
    runner = new();
    runner.run(test_name);
    $display("test %s: %0d transactions, %0d quotes, %0d cycles", test_name, board.transactions_seen,
             board.quotes_seen, cycle);
`ifdef QSE_PROBES
    probes.final_check(cycle);
    $display("probes: %0d lane cycles checked, %0d requote reads, %0d preempting reads", probes.enable_cycles,
             probes.requote_reads, probes.preempt_reads);
`endif
    if (board.first_repeats > 0)
      $display("NOTE %0d first quotes repeated the previous quote of their strike", board.first_repeats);
    if (board.late_quotes > 0)
      $display("NOTE %0d quotes used a class exposure older than the %0d-cycle window, the oldest replaced %0d cycles before, all behind a busy east port",
               board.late_quotes, board.window, board.late_oldest);
    finish_run();
  end

endmodule
