    // Lane 0 alone holds the strikes and heads every class. A pass of class 0 runs while classes 1 to 8, of one
    // strike each, are requoted by their preempting strikes and class 9 waits pending behind it. With
    // unusable = 1, classes 1 to 3 hold ten strikes and a ring write makes their ranges unusable while class 0's
    // pass runs. No quote moves. Class 9's pass must follow class 0's at one strike per cycle.
    task automatic pending_behind_pass(string label, bit unusable);
      longint pulses[$];
      int first[10];
      int last[10];
      int local_count;
      int owed;
      int cls;
      int expected;
      longint ring_done;
      ring_done = -1;
      start_up();

      // flat curves and no vega term, so that no quote moves
      for (int row = 0; row < 34; row++) begin
        void'(ring_post_write(TARGET_CURVE, ALL_NODES, row, make_curve(2)));
        void'(ring_post_write(TARGET_FEE, ALL_NODES, row, {228'd0, make_fee(2)}));
      end

      // class ranges in lane 0 (local indices); classes 4 to 8 are left out in the unusable case
      if (!unusable) begin
        first[0] = 0;
        last[0] = 99;
        for (cls = 1; cls < 9; cls++) begin
          first[cls] = 99 + cls;
          last[cls] = 99 + cls;
        end
        first[9] = 110;
        last[9] = 159;
      end else begin
        first[0] = 0;
        last[0] = 199;
        for (cls = 1; cls < 4; cls++) begin
          first[cls] = 190 + 10 * cls;
          last[cls] = 199 + 10 * cls;
        end
        for (cls = 4; cls < 9; cls++) begin
          first[cls] = -1;
          last[cls] = -1;
        end
        first[9] = 230;
        last[9] = 239;
      end
      local_count = last[9] + 1;
      for (cls = 0; cls < 10; cls++)
        for (int lane = 0; lane < model.lanes; lane++)
          void'(ring_post_write(TARGET_RANGE, lane, cls, (lane == 0 && first[cls] >= 0)
                                                         ? range_value(1, first[cls], first[cls], last[cls], 1)
                                                         : range_value(0, 0, 0, 0)));
      ring_flush();

      // theo rows of lane 0, every quote sent
      for (int index = 0; index < local_count; index++) begin
        cls = -1;
        for (int scan = 0; scan < 10; scan++)
          if (first[scan] >= 0 && index >= first[scan] && index <= last[scan])
            cls = scan;
        if (cls < 0)
          continue;
        west_push(theo_data(index * model.lanes, cls, random_range(9000, 56000), random_sign(0, 4000),
                            random_sign(0, 4000)), 0);
      end
      wait_quiet(20000);
      // passes of unmoved quotes send nothing, so the loads' last passes may still run on a quiet port
      wait_cycles(400);

      // a fill on a class 0 strike other than its first, then one on each other class, as fast as the port takes them
      west_push(fill_data(5 * model.lanes, 0), 0);
      for (cls = 1; cls < 10; cls++)
        if (first[cls] >= 0)
          west_push(fill_data(((cls == 9) ? first[9] + 5 : first[cls]) * model.lanes, 0), 0);
      if (unusable) begin
        for (cls = 1; cls < 4; cls++)
          void'(ring_post_write(TARGET_RANGE, 0, cls, range_value(0, 0, 0, 0)));
      end
      for (int step = 0; step < 800; step++) begin
        @(negedge clk);
        if (mon_last === 1'b1)
          pulses.push_back(cycle + 1 - MONITOR_DELAY);
        if (ring_done < 0 && ring_queue.size() == 0 && ring_current == null && ring_outstanding.size() == 0)
          ring_done = cycle + 1 - MONITOR_DELAY;
      end
      west_drain(100);
      ring_flush();
      // the case holds only if the ring writes were answered before class 0's pass ended
      if (unusable && pulses.size() > 0 && !(ring_done >= 0 && ring_done < pulses[0]))
        report_error($sformatf("%s: the ring writes were answered in compare cycle %0d, not before class 0's pass ended in %0d",
                               label, ring_done, pulses[0]));

      // class 9's preempting strike prices its first strike, so its pass owes the rest
      owed = last[9] - first[9];
      foreach (pulses[index])
        $display("%s: mon_last in compare cycle %0d", label, pulses[index]);
      if (pulses.size() != 2) begin
        report_error($sformatf("%s: %0d mon_last pulses after the fills, expected class 0's pass end and class 9's (Interface, Monitor)",
                               label, pulses.size()));
      end else begin
        $display("%s: class 0's pass ended in compare cycle %0d, class 9's at E + %0d", label, pulses[0],
                 pulses[1] - pulses[0]);
        expected = owed;
        if (pulses[1] - pulses[0] != expected)
          report_error($sformatf("%s: class 9's pass of %0d strikes ended at E + %0d after class 0's pass ended in compare cycle %0d, expected E + %0d, one strike per cycle (Specification, Requote scheduling and quote order)",
                                 label, owed, pulses[1] - pulses[0], pulses[0], expected));
      end
      final_book(label);
    endtask

    task automatic test_pending_one_strike();
      pending_behind_pass("pending_one_strike", 0);
    endtask

    task automatic test_pending_unusable();
      pending_behind_pass("pending_unusable", 1);
    endtask
