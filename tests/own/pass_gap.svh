    task automatic test_pass_gap();
      longint pulses[$];
      longint pass_end;
      int cls;
      int base;
      string offsets;
      bit gap;
      start_up();

      // flat curves and no vega term, so that no quote moves
      for (int row = 0; row < 34; row++) begin
        void'(ring_post_write(TARGET_CURVE, ALL_NODES, row, make_curve(2)));
        void'(ring_post_write(TARGET_FEE, ALL_NODES, row, {228'd0, make_fee(2)}));
      end

      // class 0 at local indices 0 to 99 of lanes 1 and up, head lane 1; classes 1 to 16 at local index 99 + k of
      // every lane, head lane 0
      for (int lane = 0; lane < model.lanes; lane++) begin
        void'(ring_post_write(TARGET_RANGE, lane, 0, (lane == 0) ? range_value(0, 0, 0, 0)
                                                                 : range_value(1, 0, 50, 99, lane == 1)));
        for (cls = 1; cls < 17; cls++)
          void'(ring_post_write(TARGET_RANGE, lane, cls, range_value(1, 99 + cls, 99 + cls, 99 + cls, lane == 0)));
      end
      ring_flush();

      // theo rows, every quote sent
      for (int index = 0; index < 116; index++)
        for (int lane = 0; lane < model.lanes; lane++) begin
          cls = (index < 100) ? 0 : index - 99;
          if (cls == 0 && lane == 0)
            continue;
          west_push(theo_data(index * model.lanes + lane, cls, random_range(9000, 56000), random_sign(0, 4000),
                              random_sign(0, 4000)), 0);
        end
      wait_quiet(20000);

      // a pass of class 0 in lanes 1 and up, then 16 one-strike classes that wait pending behind it there
      west_push(fill_data(1, 0), 0);
      for (cls = 1; cls < 17; cls++)
        west_push(fill_data((99 + cls) * model.lanes, 0), 0);
      for (int step = 0; step < 600; step++) begin
        @(negedge clk);
        if (mon_last === 1'b1)
          pulses.push_back(cycle + 1 - MONITOR_DELAY);
      end
      west_drain(100);

      // Lane 0 issues its one-strike classes by preemption, which gives no mon_last unless it ran out of
      // priority slots, and then only during the burst. The last 17 pulses are therefore class 0's pass end in
      // lanes 1 and up and the 16 pending passes.
      if (pulses.size() < 17) begin
        report_error($sformatf("pass_gap: %0d mon_last pulses after the burst, expected class 0's pass end and 16 one-strike passes (Interface, Monitor)",
                               pulses.size()));
      end else begin
        base = pulses.size() - 17;
        pass_end = pulses[base];
        offsets = "";
        gap = 0;
        for (int step = 1; step <= 16; step++) begin
          offsets = {offsets, $sformatf(" %0d", pulses[base + step] - pass_end)};
          if (pulses[base + step] != pass_end + step)
            gap = 1;
        end
        $display("pass_gap: %0d mon_last pulses, class 0's pass ended in compare cycle %0d, the pending passes at E +%s",
                 pulses.size(), pass_end, offsets);
        if (gap)
          report_error($sformatf("pass_gap: one-strike passes pending behind the pass that ended in compare cycle %0d ended at E +%s, expected E + 1 to E + 16, one strike per cycle (Specification, Requote scheduling and quote order)",
                                 pass_end, offsets));
      end
      final_book("pass_gap");
    endtask
