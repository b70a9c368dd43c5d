`timescale 1ns/1ps

package qse_scoreboard_pkg;

  import qse_model_pkg::*;

  // compare stage to gw_valid of a priority quote (compare left at B + 9, gw_valid at B + 14)
  localparam int COMPARE_TO_EAST_CYCLES = 5;
  localparam int FILL_TO_QUOTE_LIMIT = 28;

  typedef struct {
    longint cycle;
    int delta;
    int vega;
  } exposure_version_t;

  typedef struct {
    longint cycle;
    int theo;
  } theo_version_t;

  typedef struct {
    longint cycle;
    int version;
    bit counted;
  } pending_transaction_t;

  typedef struct {
    longint cycle;
    int strike;
    int cls;
    bit first;
    bit [31:0] quote;
    int newest_version;
  } quote_record_t;

  class qse_scoreboard;
    qse_model model;

    // freshness window of the east port, and the lag of a handshake behind the accumulator
    int window;
    int slack;
    bit strict_window;
    int late_quotes;
    int late_oldest;

    exposure_version_t exposure_history[CLASSES][$];
    theo_version_t theo_history[STRIKES][$];

    bit sent_valid[STRIKES];
    bit [31:0] sent_quote[STRIKES];
    int low_theo[STRIKES];
    int low_exposure[STRIKES];
    bit [31:0] expect_quote[STRIKES];
    bit settled[STRIKES];
    int unsettled[CLASSES];
    bit class_live[MAX_LANES][CLASSES];
    int class_strike_list[CLASSES][$];

    int next_sequence;
    longint quotes_seen;
    longint transactions_seen;
    longint first_repeats;

    pending_transaction_t pending[CLASSES][$];
    int fill_to_quote_worst;
    longint fill_to_quote_worst_cycle;
    int fill_to_quote_count;
    int fill_to_quote_over;

    bit log_enabled;
    quote_record_t quote_log[$];
    // cycles from each measured handshake to its first reflecting quote, by handshake cycle
    int reflect_latency[longint];

    function new(qse_model model_handle);
      model = model_handle;
      window = 128;
      slack = 40;
      strict_window = 0;
      late_quotes = 0;
      late_oldest = 0;
      log_enabled = 1;
      fill_to_quote_worst = 0;
      fill_to_quote_worst_cycle = 0;
      fill_to_quote_count = 0;
      fill_to_quote_over = 0;
      quotes_seen = 0;
      transactions_seen = 0;
      first_repeats = 0;
      reset(0);
    endfunction

    // after rst_n: walker state, no quote sent, sequence restarts
    function void reset(longint cycle);
      exposure_version_t exposure_version;
      theo_version_t theo_version;
      exposure_version.cycle = cycle;
      exposure_version.delta = 0;
      exposure_version.vega = 0;
      theo_version.cycle = cycle;
      theo_version.theo = 0;
      for (int cls = 0; cls < CLASSES; cls++) begin
        exposure_history[cls].delete();
        exposure_history[cls].push_back(exposure_version);
        pending[cls].delete();
        unsettled[cls] = 0;
        for (int lane = 0; lane < MAX_LANES; lane++)
          class_live[lane][cls] = 0;
      end
      for (int strike = 0; strike < STRIKES; strike++) begin
        theo_history[strike].delete();
        theo_history[strike].push_back(theo_version);
        sent_valid[strike] = 0;
        sent_quote[strike] = INVALID_QUOTE;
        low_theo[strike] = 0;
        low_exposure[strike] = 0;
        expect_quote[strike] = INVALID_QUOTE;
        settled[strike] = 1;
      end
      next_sequence = 0;
      refresh_classes();
    endfunction

    // after range writes
    function void refresh_classes();
      for (int cls = 0; cls < CLASSES; cls++) begin
        model.class_strikes(cls, class_strike_list[cls]);
        update_expectations(cls);
      end
    endfunction

    // a rewritten range has not been requoted yet
    function void range_written(int lane, int cls);
      if (lane < MAX_LANES && cls < CLASSES)
        class_live[lane][cls] = 0;
    endfunction

    function bit strike_live(int strike, int cls);
      return class_live[model.lane_of(strike)][cls];
    endfunction

    function bit [31:0] current_quote(int strike, int cls);
      bit known;
      return model.strike_quote(strike, cls, model.row_theo[strike], model.class_delta(cls),
                                model.class_vega(cls), known);
    endfunction

    function void settle_strike(int strike, int cls);
      bit now_settled;
      now_settled = !strike_live(strike, cls) || (sent_valid[strike] && sent_quote[strike] == expect_quote[strike]);
      if (settled[strike] && !now_settled)
        unsettled[cls]++;
      if (!settled[strike] && now_settled)
        unsettled[cls]--;
      settled[strike] = now_settled;
    endfunction

    function void update_expectations(int cls);
      int strike;
      unsettled[cls] = 0;
      for (int position_index = 0; position_index < class_strike_list[cls].size(); position_index++) begin
        strike = class_strike_list[cls][position_index];
        expect_quote[strike] = current_quote(strike, cls);
        settled[strike] = 1;
        settle_strike(strike, cls);
      end
    endfunction

    function bit all_settled();
      for (int cls = 0; cls < CLASSES; cls++)
        if (unsettled[cls] != 0)
          return 0;
      return 1;
    endfunction

    // west handshake
    function void west(longint cycle, bit [127:0] data);
      int cls;
      int strike;
      int lane;
      bit counted;
      bit [31:0] first_before[MAX_LANES];
      exposure_version_t exposure_version;
      theo_version_t theo_version;
      pending_transaction_t transaction;

      transactions_seen++;
      strike = int'(data[125:114]);
      if (!model.is_refused(data)) begin
        cls = (data[127:126] == 1) ? model.row_class[strike] : int'(data[113:109]);
        for (lane = 0; lane < model.lanes; lane++)
          if (model.range_valid[lane][cls] && model.range_fields_known[lane][cls] && class_live[lane][cls])
            first_before[lane] = expect_quote[model.range_first[lane][cls] * model.lanes + lane];
      end
      if (!model.apply(data, cls))
        return;

      exposure_version.cycle = cycle;
      exposure_version.delta = model.class_delta(cls);
      exposure_version.vega = model.class_vega(cls);
      exposure_history[cls].push_back(exposure_version);
      if (data[127:126] == 0) begin
        theo_version.cycle = cycle;
        theo_version.theo = model.row_theo[strike];
        theo_history[strike].push_back(theo_version);
      end

      // a broadcast requotes the class in every lane holding a valid range
      // only the head lane sends a first quote, so only a move of its first strike is timed
      counted = 0;
      for (lane = 0; lane < model.lanes; lane++) begin
        if (!(model.range_valid[lane][cls] && model.range_fields_known[lane][cls]))
          continue;
        if (model.range_head[lane][cls]) begin
          if (!class_live[lane][cls]
              || current_quote(model.range_first[lane][cls] * model.lanes + lane, cls) != first_before[lane])
            counted = 1;
        end
        class_live[lane][cls] = 1;
      end
      update_expectations(cls);

      transaction.cycle = cycle;
      transaction.version = exposure_history[cls].size() - 1;
      transaction.counted = counted;
      pending[cls].push_back(transaction);
    endfunction

    // east transfer
    // window_start: 128 cycles of gw_ready back; fifo_start: 128 cycles before the east port was last idle
    function void quote(longint cycle, bit [111:0] data, longint window_start, longint fifo_start);
      int strike;
      int cls;
      bit first;
      bit [31:0] got;
      int sequence_number;
      int lane;
      int index;
      int exposure_count;
      int theo_count;
      bit exposure_in_window;
      bit exposure_in_fifo;
      bit matched_fifo;
      longint fifo_replaced;
      bit theo_in_window;
      bit in_order;
      bit matched;
      bit matched_late;
      longint late_replaced;
      bit matched_out_of_order;
      int min_theo;
      int min_exposure;
      int max_exposure;
      bit [31:0] candidate;
      bit known;
      bit [31:0] latest;
      quote_record_t record;
      string where;

      quotes_seen++;
      strike = int'(data[111:100]);
      cls = int'(data[99:95]);
      first = data[94];
      got = data[93:62];
      sequence_number = int'(data[61:46]);
      where = $sformatf("cycle %0d strike %0d class %0d first %0d bid %0d ask %0d", cycle, strike, cls, first,
                        got[31:16], got[15:0]);

      if (data[45:0] != 0)
        report_error($sformatf("%s: reserved bits %h not 0 (Interface, East quotes)", where, data[45:0]));
      if (sequence_number != next_sequence)
        report_error($sformatf("%s: sequence number %0d, expected %0d (Interface, East quotes)", where, sequence_number, next_sequence));
      next_sequence = (sequence_number + 1) & 16'hFFFF;

      if (strike >= 256 * model.lanes) begin
        report_error($sformatf("%s: strike beyond %0d (Interface, East quotes)", where, 256 * model.lanes));
        return;
      end
      lane = model.lane_of(strike);
      index = model.index_of(strike);
      if (!model.range_valid[lane][cls] || !model.range_fields_known[lane][cls]
          || index < model.range_first[lane][cls] || index > model.range_last[lane][cls]) begin
        report_error($sformatf("%s: strike not in the class range of lane %0d (Specification, Requote scheduling and quote order)", where, lane));
        return;
      end
      if (first && !model.range_head[lane][cls])
        report_error($sformatf("%s: first set in lane %0d, which does not hold the class's first strike (Specification, Requote scheduling and quote order)",
                               where, lane));
      if (first && index != model.range_first[lane][cls])
        report_error($sformatf("%s: first set on local index %0d, class first is %0d (Interface, East quotes)", where, index,
                               model.range_first[lane][cls]));
      if (!class_live[lane][cls])
        report_error($sformatf("%s: quote of a class with no broadcast since reset (Specification, Requote scheduling and quote order)", where));
      // a kept first quote removes older FIFO quotes of its strike, which had already changed the last quote,
      // so it alone may equal the quote sent before them
      if (sent_valid[strike] && sent_quote[strike] == got) begin
        if (first)
          first_repeats++;
        else
          report_error($sformatf("%s: repeats the previous quote of the strike with first 0 (Interface, Requote)", where));
      end

      // candidate theo and exposure values held in the window
      matched = 0;
      matched_late = 0;
      late_replaced = 0;
      matched_fifo = 0;
      fifo_replaced = 0;
      matched_out_of_order = 0;
      min_theo = 1 << 30;
      min_exposure = 1 << 30;
      max_exposure = -1;
      exposure_count = exposure_history[cls].size();
      theo_count = theo_history[strike].size();
      for (int exposure_index = exposure_count - 1; exposure_index >= 0; exposure_index--) begin
        if (exposure_history[cls][exposure_index].cycle > cycle)
          continue;
        exposure_in_window = exposure_index == exposure_count - 1
                             || exposure_history[cls][exposure_index+1].cycle + slack >= window_start;
        exposure_in_fifo = exposure_in_window
                           || exposure_history[cls][exposure_index+1].cycle + slack >= fifo_start;
        if (!exposure_in_fifo && exposure_index < low_exposure[strike])
          break;
        for (int theo_index = theo_count - 1; theo_index >= 0; theo_index--) begin
          if (theo_history[strike][theo_index].cycle > cycle)
            continue;
          // the theo value has no freshness rule, only the order rule
          theo_in_window = 1;
          if (theo_index < low_theo[strike])
            break;
          candidate = model.strike_quote(strike, cls, theo_history[strike][theo_index].theo,
                                         exposure_history[cls][exposure_index].delta,
                                         exposure_history[cls][exposure_index].vega, known);
          if (candidate != got)
            continue;
          in_order = theo_index >= low_theo[strike] && exposure_index >= low_exposure[strike];
          if (in_order && exposure_in_fifo) begin
            if (exposure_in_window)
              matched = 1;
            matched_fifo = 1;
            if (theo_index < min_theo)
              min_theo = theo_index;
            if (exposure_index < min_exposure)
              min_exposure = exposure_index;
            if (exposure_index > max_exposure)
              max_exposure = exposure_index;
            if (!exposure_in_window && exposure_history[cls][exposure_index+1].cycle > fifo_replaced)
              fifo_replaced = exposure_history[cls][exposure_index+1].cycle;
          end else if (in_order) begin
            matched_late = 1;
            if (exposure_history[cls][exposure_index+1].cycle > late_replaced)
              late_replaced = exposure_history[cls][exposure_index+1].cycle;
          end else begin
            matched_out_of_order = 1;
          end
        end
      end

      // older than the window, but computed after the east port was last idle
      if (!matched && matched_fifo) begin
        matched = 1;
        late_quotes++;
        if (cycle - fifo_replaced > late_oldest)
          late_oldest = int'(cycle - fifo_replaced);
        if (strict_window)
          report_error($sformatf("%s: uses a class exposure replaced by the handshake at cycle %0d, %0d cycles before (window %0d east cycles, Interface, Requote)",
                                 where, fifo_replaced, cycle - fifo_replaced, window));
      end

      if (!matched) begin
        latest = current_quote(strike, cls);
        if (matched_late)
          report_error($sformatf("%s: matches only a class exposure replaced by the handshake at cycle %0d, %0d cycles before, older than the window and than the last idle east cycle allows (Interface, Requote); newest expected bid %0d ask %0d",
                                 where, late_replaced, cycle - late_replaced, latest[31:16], latest[15:0]));
        else if (matched_out_of_order)
          report_error($sformatf("%s: older than the previous quote of the strike (Specification, Requote scheduling and quote order)", where));
        else
          report_error($sformatf("%s: no exposure in the window gives it; newest expected bid %0d ask %0d (theo %0d, Ds %0d, Vs %0d) (Interface, Requote)",
                                 where, latest[31:16], latest[15:0], model.row_theo[strike], model.class_delta(cls),
                                 model.class_vega(cls)));
      end else begin
        low_theo[strike] = min_theo;
        low_exposure[strike] = min_exposure;
      end

      sent_valid[strike] = 1;
      sent_quote[strike] = got;
      settle_strike(strike, cls);

      // first quote that reflects a transaction
      while (matched && pending[cls].size() > 0 && pending[cls][0].version <= max_exposure) begin
        if (pending[cls][0].counted) begin
          if (log_enabled)
            reflect_latency[pending[cls][0].cycle] = int'(cycle - pending[cls][0].cycle);
          fill_to_quote_count++;
          if (cycle - pending[cls][0].cycle - COMPARE_TO_EAST_CYCLES > FILL_TO_QUOTE_LIMIT)
            fill_to_quote_over++;
          if (cycle - pending[cls][0].cycle > fill_to_quote_worst) begin
            fill_to_quote_worst = int'(cycle - pending[cls][0].cycle);
            fill_to_quote_worst_cycle = pending[cls][0].cycle;
          end
        end
        void'(pending[cls].pop_front());
      end

      if (log_enabled) begin
        record.cycle = cycle;
        record.strike = strike;
        record.cls = cls;
        record.first = first;
        record.quote = got;
        record.newest_version = max_exposure;
        quote_log.push_back(record);
      end
    endfunction

    // every strike of every requoted class holds the model's final quote
    function int final_check(string label);
      int failures;
      int strike;
      failures = 0;
      for (int cls = 0; cls < CLASSES; cls++) begin
        for (int position_index = 0; position_index < class_strike_list[cls].size(); position_index++) begin
          strike = class_strike_list[cls][position_index];
          expect_quote[strike] = current_quote(strike, cls);
          if (!strike_live(strike, cls))
            continue;
          if (!sent_valid[strike] || sent_quote[strike] != expect_quote[strike]) begin
            failures++;
            if (failures <= 8)
              report_error($sformatf("%s: final book, strike %0d class %0d: last quote %s bid %0d ask %0d, expected bid %0d ask %0d (Interface, Requote)",
                                     label, strike, cls, sent_valid[strike] ? "sent" : "none",
                                     sent_quote[strike][31:16], sent_quote[strike][15:0],
                                     expect_quote[strike][31:16], expect_quote[strike][15:0]));
          end
        end
      end
      if (failures > 8)
        report_error($sformatf("%s: final book, %0d strikes differ in all", label, failures));
      return failures;
    endfunction

    function int live_strikes();
      int count;
      count = 0;
      for (int cls = 0; cls < CLASSES; cls++)
        for (int position_index = 0; position_index < class_strike_list[cls].size(); position_index++)
          if (strike_live(class_strike_list[cls][position_index], cls))
            count++;
      return count;
    endfunction
  endclass

endpackage
