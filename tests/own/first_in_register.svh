    // head lane of a class, -1 if none
    function automatic int head_lane(int cls);
      for (int lane = 0; lane < model.lanes; lane++)
        if (model.range_valid[lane][cls] && model.range_head[lane][cls])
          return lane;
      return -1;
    endfunction

    task automatic test_first_in_register();
      int classes[10];
      int sizes[10];
      int first;
      longint compare[$];
      int compare_class[$];
      int lane_compares[MAX_LANES][$];
      int lane_plain[MAX_LANES][$];
      int unknown_class;
      bit exempt[];
      int total;
      int lane;
      int cls;
      int next;
      int earliest;
      int position;
      int counted;
      int newest;
      int start;
      int reach;
      int worst;
      int checked;
      int failures;
      int own_ahead;
      start_up();

      // ten classes on disjoint strike ranges
      classes = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10};
      sizes = '{256, 160, 128, 64, 48, 32, 16, 16, 8, 3};
      first = 0;
      for (int index = 0; index < 10; index++) begin
        post_class(classes[index], first, sizes[index], first + sizes[index] / 2, random_range(0, 1), random_range(0, 2));
        first += sizes[index] + random_range(0, 9);
      end
      ring_flush();
      for (int index = 0; index < 10; index++)
        push_theo_load(classes[index]);
      wait_quiet(12000);

      // back-to-back traffic with gw_ready high, mon_first recorded until the book settles
      gw_mode = 0;
      board.quote_log.delete();
      unknown_class = 0;
      for (int step = 0; step < 1500; step++)
        push_random_transaction(classes[random_range(0, 9)], 0);
      for (int waited = 0; !(west_idle() && board.all_settled() && cycle - last_valid_cycle > 48); waited++) begin
        @(negedge clk);
        // mon_class is the OR of two classes when requotes of two lanes meet, and a class without a head lane is
        // skipped
        if (mon_first === 1'b1) begin
          lane = head_lane(int'(mon_class));
          if (lane < 0) begin
            unknown_class++;
          end else begin
            lane_compares[lane].push_back(compare.size());
            compare.push_back(cycle + 1 - MONITOR_DELAY);
            compare_class.push_back(int'(mon_class));
          end
        end
        if (waited > 40000)
          fail_now($sformatf("cycle %0d: book not settled after the burst (Specification, Requote scheduling and quote order)", cycle));
      end
      total = board.quote_log.size();
      exempt = new[total];
      for (int index = 0; index < total; index++)
        if (!board.quote_log[index].first)
          lane_plain[model.lane_of(board.quote_log[index].strike)].push_back(index);

      // A lane holds a first quote from its mon_first until the quote leaves. The first quotes of a lane leave in
      // the order of their mon_first, but one that did not move never leaves, so each is given the earliest
      // mon_first of its class that the order allows, and every mon_first of the class from there on holds the
      // lane until the quote leaves. At most seven quotes with first 0 of the lane itself can leave after the
      // compare stage and before the first quote (east entries, spine buffer, output register, one FIFO load).
      own_ahead = 7;
      for (lane = 0; lane < model.lanes; lane++) begin
        next = 0;
        for (int index = 0; index < total; index++) begin
          if (!board.quote_log[index].first || model.lane_of(board.quote_log[index].strike) != lane)
            continue;
          cls = board.quote_log[index].cls;
          while (next < lane_compares[lane].size() && compare_class[lane_compares[lane][next]] != cls)
            next++;
          if (next >= lane_compares[lane].size())
            break;
          earliest = next;
          next++;
          for (int held = earliest; held < lane_compares[lane].size(); held++) begin
            if (compare[lane_compares[lane][held]] + FIRST_QUOTE_DELAY > board.quote_log[index].cycle)
              break;
            if (compare_class[lane_compares[lane][held]] != cls)
              continue;
            counted = 0;
            foreach (lane_plain[lane][plain]) begin
              position = lane_plain[lane][plain];
              if (position > index || counted >= own_ahead)
                break;
              if (board.quote_log[position].cycle > compare[lane_compares[lane][held]]) begin
                exempt[position] = 1;
                counted++;
              end
            end
          end
        end
      end

      // After C + 5, where C is the compare stage of a first quote, a quote of another lane may leave ahead of it
      // only while that lane holds a first quote. The merge ranks the lane from C + 2 on, and quotes granted
      // before that have left by C + 4. The newest mon_first of the class is taken for C, which can only shorten
      // the span.
      newest = -1;
      worst = 0;
      checked = 0;
      failures = 0;
      for (int index = 0; index < total; index++) begin
        if (!board.quote_log[index].first)
          continue;
        while (newest + 1 < compare.size() && compare[newest + 1] + FIRST_QUOTE_DELAY <= board.quote_log[index].cycle)
          newest++;
        start = -1;
        for (int candidate = newest; candidate >= 0; candidate--)
          if (compare_class[candidate] == board.quote_log[index].cls) begin
            start = candidate;
            break;
          end
        if (start < 0)
          continue;
        lane = model.lane_of(board.quote_log[index].strike);
        checked++;
        reach = 0;
        for (position = index - 1; position >= 0 && board.quote_log[position].cycle > compare[start]; position--) begin
          if (board.quote_log[position].first || exempt[position]
              || model.lane_of(board.quote_log[position].strike) == lane)
            continue;
          if (board.quote_log[position].cycle - compare[start] > reach)
            reach = int'(board.quote_log[position].cycle - compare[start]);
          if (board.quote_log[position].cycle > compare[start] + FIRST_QUOTE_DELAY) begin
            failures++;
            if (failures <= 3)
              report_error($sformatf("cycle %0d: quote of strike %0d from lane %0d, which held no first quote, left ahead of the first quote of strike %0d from lane %0d (compare stage in cycle %0d, east port in cycle %0d) (Specification, Requote scheduling and quote order)",
                                     board.quote_log[position].cycle, board.quote_log[position].strike,
                                     model.lane_of(board.quote_log[position].strike), board.quote_log[index].strike,
                                     lane, compare[start], board.quote_log[index].cycle));
          end
        end
        if (reach > worst)
          worst = reach;
      end
      $display("first_in_register: %0d quotes, %0d mon_first (%0d of no known class), %0d first quotes checked, %0d quotes of other lanes ahead of them, latest %0d cycles after the compare stage",
               total, compare.size(), unknown_class, checked, failures, worst);
      if (checked < 100)
        report_error($sformatf("first_in_register: only %0d first quotes checked", checked));
      if (failures > 3)
        report_error($sformatf("first_in_register: %0d quotes of lanes without a first quote left ahead of a first quote (Specification, Requote scheduling and quote order)",
                               failures));
      final_book("first_in_register");
    endtask
