    // handshakes by class not yet answered by a mon_first, and the watch counts
    longint pair_waiting[CLASSES][$];
    int pair_taken;
    int pair_singles;
    int pair_count;

    // classes 4k + 1 have their head in lane 1 and classes 4k + 2 in lane 5, so the OR of two classes with
    // different head lanes ends in binary 11 and is never a class of the test
    function automatic bit pair_class(int cls);
      return cls % 4 == 1 || cls % 4 == 2;
    endfunction

    function automatic bit pair_due(int cls, longint compare);
      return pair_class(cls) && pair_waiting[cls].size() > 0 && pair_waiting[cls][0] + FILL_TO_QUOTE_MIN <= compare;
    endfunction

    // a first requote answers the oldest waiting transaction of its class and also every one whose broadcast
    // the lanes held by its issue cycle, which is the case from 26 cycles before its compare cycle on
    function automatic void pair_answer(int cls, longint compare);
      void'(pair_waiting[cls].pop_front());
      while (pair_waiting[cls].size() > 0
             && pair_waiting[cls][0] + FILL_TO_QUOTE_MIN + BUSY_SPINE_CYCLE - IDLE_SPINE_CYCLE <= compare)
        void'(pair_waiting[cls].pop_front());
    endfunction

    // samples the monitor port as the bench does, until the west queue is empty and some cycles more
    task automatic pair_watch(int cycles_after);
      int idle_cycles;
      int value;
      int found;
      int found_a;
      int found_b;
      int strike;
      longint compare;
      idle_cycles = 0;
      while (!west_idle() || idle_cycles < cycles_after) begin
        @(negedge clk);
        if (west_idle())
          idle_cycles++;
        while (pair_taken < handshake_log.size()) begin
          strike = int'(handshake_log[pair_taken].data[125:114]);
          if (handshake_log[pair_taken].data[127:126] == 2'd1)
            pair_waiting[model.row_class[strike]].push_back(handshake_log[pair_taken].cycle);
          else
            pair_waiting[int'(handshake_log[pair_taken].data[113:109])].push_back(handshake_log[pair_taken].cycle);
          pair_taken++;
        end
        if (mon_first !== 1'b1)
          continue;

        compare = cycle + 1 - MONITOR_DELAY;
        value = int'(mon_class);
        if (pair_due(value, compare)) begin
          pair_singles++;
          pair_answer(value, compare);
          continue;
        end
        found = 0;
        for (int class_a = 1; class_a < CLASSES; class_a += 4)
          for (int class_b = 2; class_b < CLASSES; class_b += 4)
            if ((class_a | class_b) == value && pair_due(class_a, compare) && pair_due(class_b, compare)) begin
              found++;
              found_a = class_a;
              found_b = class_b;
            end
        if (found == 0) begin
          report_error($sformatf("cycle %0d: mon_first with mon_class %0d, which is neither a class due for its first requote nor the OR of two such classes with different head lanes (Interface, Monitor)",
                                 cycle + 1, value));
          continue;
        end
        pair_count++;
        if (verbose)
          $display("cycle %0d: mon_class %0d, the OR of %0d pairs of due classes", cycle + 1, value, found);
        // an OR that several pairs give leaves their classes waiting, which only loosens later checks
        if (found == 1) begin
          pair_answer(found_a, compare);
          pair_answer(found_b, compare);
        end
      end
    endtask

    task automatic test_mon_first_pair();
      int classes[$];
      int first_strike[CLASSES];
      int strike;
      start_up();

      // two strikes in every lane, the head in lane 1 or lane 5
      for (int cls = 1; cls < CLASSES; cls++)
        if (pair_class(cls)) begin
          first_strike[cls] = 3 * model.lanes * classes.size() + ((cls % 4 == 1) ? 1 : 5);
          post_class(cls, first_strike[cls], 2 * model.lanes, first_strike[cls] + model.lanes, 1, 1);
          classes.push_back(cls);
        end
      ring_flush();
      foreach (classes[index])
        push_theo_load(classes[index]);
      wait_quiet(8000);

      // east port stalled: two theo updates per class move every first strike, more than the nine priority slots
      // of a head lane and the three places past its queue can hold
      gw_mode = 2;
      wait_cycles(4);
      handshake_log.delete();
      for (int cls = 0; cls < CLASSES; cls++)
        pair_waiting[cls].delete();
      pair_taken = 0;
      pair_singles = 0;
      pair_count = 0;
      for (int round = 1; round <= 2; round++)
        foreach (classes[index]) begin
          strike = first_strike[classes[index]];
          west_push(theo_data(strike, classes[index], model.row_theo[strike] + 1500 * round, model.row_delta[strike],
                              model.row_vega[strike]), 0);
        end
      pair_watch(100);

      // fills of quantity 0 find no slot, so both head lanes requote first strikes from their passes, which the
      // theo RAM accesses of the fills push apart
      for (int step = 0; step < 60; step++)
        west_push(fill_data(first_strike[classes[random_range(0, classes.size() - 1)]], 0), 0);
      pair_watch(400);
      $display("mon_first_pair: %0d cycles with first requotes of both head lanes, %0d of one", pair_count,
               pair_singles);
      if (pair_count == 0)
        report_error("mon_first_pair: no cycle with first requotes of both head lanes, so the OR of their classes was not checked (Interface, Monitor)");

      gw_mode = 0;
      final_book("mon_first_pair");
    endtask
