    // the ring driver sends stray bytes back to back once its gap is 0, so a dropped frame goes out as stray
    // bytes with five idle bytes behind it, followed by a checked read of top register 0
    task automatic op3_send(string label, int frame_bytes[$]);
      ring_frame read;
      ring_expectation expectation;
      int none[$];
      int seen[$];
      int expected[$];
      int start;
      int waited;
      int gap;
      string shown;

      ring_flush();
      gap = ring_gap;
      ring_gap = 0;
      foreach (frame_bytes[index])
        ring_post_stray(frame_bytes[index]);
      repeat (5)
        ring_post_stray(8'h00);
      read = ring_post(OPERATION_READ, TARGET_REGISTER, TOP_NODE, 0, none, 1);

      // ring_out from the first byte sent until well after the reply
      waited = 0;
      while (!read.done || waited < 16) begin
        @(negedge ring_clk);
        seen.push_back(int'(ring_out));
        if (read.done)
          waited++;
        if (seen.size() > 400)
          fail_now($sformatf("cycle %0d: %s, no reply to the read of top register 0 behind a frame with op 3 (Interface, Ring)",
                             cycle, label));
      end
      ring_gap = gap;

      expectation = new();
      model.read_reply(TOP_NODE, TARGET_REGISTER, 0, none, expectation);
      expected.push_back(read.header);
      expected.push_back(read.address);
      foreach (expectation.data[index])
        expected.push_back(expectation.data[index]);
      start = -1;
      shown = "";
      foreach (seen[index])
        if (seen[index] != 0 || start >= 0) begin
          if (start < 0)
            start = index;
          if (index < start + 12)
            shown = {shown, $sformatf(" %02h", 8'(seen[index]))};
        end

      if (start < 0 || start + expected.size() > seen.size()) begin
        report_error($sformatf("%s: the read of top register 0 behind a frame with op 3 did not come back whole (Interface, Ring)",
                               label));
        return;
      end
      foreach (expected[index])
        if (seen[start + index] != expected[index]) begin
          report_error($sformatf("%s: ring_out%s after a frame with op 3, expected the reply to the read of top register 0 alone, with byte %0d %02h (Interface, Ring)",
                                 label, shown, index, 8'(expected[index])));
          return;
        end
      for (int index = start + expected.size(); index < seen.size(); index++)
        if (seen[index] != 0) begin
          report_error($sformatf("%s: ring_out%s after a frame with op 3, byte %02h behind the reply, though that frame is neither forwarded nor echoed (Interface, Ring)",
                                 label, shown, 8'(seen[index])));
          return;
        end
      $display("op3_frame: %s, ring_out%s, the reply %0d cycles after the read's header", label, shown,
               read.reply_cycle - read.sent_cycle);
    endtask

    task automatic test_op3_frame();
      int frame_bytes[$];
      bit [255:0] fee_value;
      bit [255:0] range_entry;
      longint value;
      start_up();

      // data bytes B0 00 would read the status register of lane 0
      frame_bytes = '{8'hE0, 8'h1B, 8'hB0, 8'h00, 8'h12, 8'h34};
      op3_send("target 2", frame_bytes);

      // data bytes that would write class range 30 and fee row 42 of every lane, each after an idle byte
      fee_value = {228'd0, 28'h0246_8AC};
      range_entry = range_value(0, 3, 4, 5);
      ring_write(TARGET_FEE, ALL_NODES, 42, fee_value);
      ring_write(TARGET_RANGE, ALL_NODES, 30, range_entry);
      frame_bytes = '{8'hC0, 8'h00,
                      8'h00, 8'h6F, 8'h1E, 8'h03, 8'h0A, 8'h0B, 8'h0C,
                      8'h00, 8'h5F, 8'h2A, 8'h0A, 8'hBC, 8'hDE, 8'hF1};
      while (frame_bytes.size() < 34)
        frame_bytes.push_back(8'h00);
      op3_send("target 0", frame_bytes);

      // tables unchanged in every lane
      for (int lane = 0; lane < model.lanes; lane++) begin
        ring_read(TARGET_FEE, lane, 42, value);
        if (value != fee_value[31:0])
          report_error($sformatf("lane %0d fee row 42 reads %08h after a frame with op 3, written %08h (Interface, Ring)",
                                 lane, 32'(value), fee_value[31:0]));
        ring_read(TARGET_RANGE, lane, 30, value);
        if (value != range_entry[31:0])
          report_error($sformatf("lane %0d class range 30 reads %08h after a frame with op 3, written %08h (Interface, Ring)",
                                 lane, 32'(value), range_entry[31:0]));
      end
    endtask
