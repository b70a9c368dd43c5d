    // Class 3 holds one strike in lane 0, its head lane, and 24 in lane 1. A fill on the head strike starts the
    // class's pass in lane 1, and a second fill is broadcast while that pass runs. The pass strike issued in the
    // cycle in which the second broadcast is at the lane pins reads the exposure in the cycle of the class input
    // register, so its quote must use the new exposure (Specification, Requote scheduling and quote order, rule 12).
    // The bench accepts a quote of any exposure in the window and the pending pass corrects it later, so the quotes
    // of every strike of the class are judged here as they leave the east port.
    task automatic test_expo_forward();
      localparam int CLASS = 3;
      localparam int COUNT = 24;
      longint firsts[$];
      longint lasts[$];
      bit [31:0] sent[$];
      bit [31:0] expected[$];
      bit [31:0] quote_old;
      bit [31:0] quote_new;
      bit [31:0] quote_base;
      bit known;
      int exposures;
      int delta_old;
      int vega_old;
      int delta_new;
      int vega_new;
      int strike;
      int boundary;
      string sent_text;
      string expected_text;
      start_up();

      // flat curves and a full vega width term without ticks, so that every exposure step moves every quote
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 2 * CLASS, make_curve(2)));
      void'(ring_post_write(TARGET_CURVE, ALL_NODES, 2 * CLASS + 1, make_curve(2)));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 2 * CLASS, {228'd0, make_fee(1)}));
      void'(ring_post_write(TARGET_FEE, ALL_NODES, 2 * CLASS + 1, {228'd0, make_fee(1)}));
      for (int lane = 0; lane < model.lanes; lane++)
        void'(ring_post_write(TARGET_RANGE, lane, CLASS, (lane == 0) ? range_value(1, 0, 1, 0, 1)
                                                       : (lane == 1) ? range_value(1, 0, COUNT, COUNT - 1)
                                                                     : range_value(0, 0, 0, 0)));
      ring_flush();

      // theo rows, vega on the head strike only
      west_push(theo_data(0, CLASS, 30000, 0, 20000), 0);
      for (int index = 0; index < COUNT; index++)
        west_push(theo_data(index * model.lanes + 1, CLASS, random_range(25000, 35000), random_sign(0, 4000),
                            random_sign(0, 4000)), 0);
      wait_quiet(20000);
      wait_cycles(100);

      // two fills on the head strike, the second while lane 1's pass runs
      board.quote_log.delete();
      west_push(fill_data(0, 20000), 0);
      west_push(fill_data(0, 20000), 8);
      for (int step = 0; step < 300; step++) begin
        @(negedge clk);
        if (mon_first === 1'b1)
          firsts.push_back(cycle + 1 - MONITOR_DELAY);
        if (mon_last === 1'b1)
          lasts.push_back(cycle + 1 - MONITOR_DELAY);
      end
      west_drain(100);
      final_book("expo_forward");

      // preempting strikes in B + 9, end of lane 1's first pass in B + 24 + 8
      if (firsts.size() != 2 || lasts.size() != 2) begin
        report_error($sformatf("expo_forward: %0d mon_first and %0d mon_last pulses after the fills, expected 2 and 2 (Interface, Monitor)",
                               firsts.size(), lasts.size()));
        return;
      end
      if (lasts[0] != firsts[0] + COUNT - 1)
        report_error($sformatf("expo_forward: lane 1's first pass ended in compare cycle %0d, expected %0d, one strike per cycle from B + 1 (Specification, Requote scheduling and quote order)",
                               lasts[0], firsts[0] + COUNT - 1));

      // pass strike issued with the second broadcast at the lane pins
      boundary = int'(firsts[1] - firsts[0]) - 1;
      $display("expo_forward: broadcasts %0d cycles apart, pass strike %0d of lane 1 issued with the second at the lane pins",
               firsts[1] - firsts[0], boundary);
      if (boundary < 1 || boundary > COUNT - 2) begin
        report_error($sformatf("expo_forward: second broadcast %0d cycles after the first, outside lane 1's pass of %0d strikes",
                               firsts[1] - firsts[0], COUNT));
        return;
      end

      // exposures before and after the second fill
      exposures = board.exposure_history[CLASS].size();
      delta_old = board.exposure_history[CLASS][exposures - 2].delta;
      vega_old = board.exposure_history[CLASS][exposures - 2].vega;
      delta_new = board.exposure_history[CLASS][exposures - 1].delta;
      vega_new = board.exposure_history[CLASS][exposures - 1].vega;

      // quotes sent per strike
      for (int index = -1; index < COUNT; index++) begin
        strike = (index < 0) ? 0 : index * model.lanes + 1;
        quote_base = model.strike_quote(strike, CLASS, model.row_theo[strike], board.exposure_history[CLASS][exposures - 3].delta,
                                        board.exposure_history[CLASS][exposures - 3].vega, known);
        quote_old = model.strike_quote(strike, CLASS, model.row_theo[strike], delta_old, vega_old, known);
        quote_new = model.strike_quote(strike, CLASS, model.row_theo[strike], delta_new, vega_new, known);
        if (quote_base == quote_old || quote_old == quote_new) begin
          report_error($sformatf("expo_forward: strike %0d has equal quotes for two exposures, the case does not hold", strike));
          continue;
        end
        sent.delete();
        expected.delete();
        foreach (board.quote_log[entry])
          if (board.quote_log[entry].strike == strike)
            sent.push_back(board.quote_log[entry].quote);
        if (index < boundary)
          expected.push_back(quote_old);
        expected.push_back(quote_new);
        if (sent != expected) begin
          sent_text = "";
          expected_text = "";
          foreach (sent[entry])
            sent_text = {sent_text, $sformatf(" %0d/%0d", sent[entry][31:16], sent[entry][15:0])};
          foreach (expected[entry])
            expected_text = {expected_text, $sformatf(" %0d/%0d", expected[entry][31:16], expected[entry][15:0])};
          report_error($sformatf("expo_forward: strike %0d, %s, sent bid/ask%s, expected%s; old exposure %0d/%0d, new %0d/%0d (Specification, Requote scheduling and quote order)",
                                 strike, (index < 0) ? "head strike"
                                         : $sformatf("pass strike issued at B + %0d of the second broadcast", index - boundary),
                                 sent_text, expected_text, delta_old, vega_old, delta_new, vega_new));
        end
      end
    endtask
