module qse_requote_sched (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        ready,
  input  wire        cls_valid,
  input  wire [4:0]  cls_class,
  input  wire [11:0] cls_delta,
  input  wire [15:0] cls_vega,
  input  wire [4:0]  expo_class,
  output wire [11:0] expo_x,
  output wire [14:0] expo_a,
  input  wire        range_we,
  input  wire [4:0]  range_addr,
  input  wire [25:0] range_wdata,
  output wire [25:0] range_rdata,
  input  wire        theo_busy,
  input  wire        ring_req,
  output wire        ring_grant,
  input  wire        fifo_pop,
  input  wire        pass_unmoved,
  input  wire        prio_pop,
  input  wire        first_unmoved,
  output wire        issue_valid,
  output wire        issue_first,
  output wire [7:0]  issue_index,
  output wire [4:0]  issue_class,
  output wire        issue_expiry,
  output wire        issue_mon_first,
  output wire        issue_mon_last
);

  // class input register
  reg        cin_valid;
  reg [4:0]  cin_class;
  reg [11:0] cin_x;
  reg [15:0] cin_vega;

  always @(posedge clk) begin
    if (reset)
      cin_valid <= 1'b0;
    else
      cin_valid <= cls_valid;
    cin_class <= cls_class;
    cin_x <= cls_delta;
    cin_vega <= cls_vega;
  end

  // |vs| clamped to 32767
  wire [15:0] vega_magnitude = cin_vega[15] ? (16'd0 - cin_vega) : cin_vega;
  wire [14:0] cin_a = vega_magnitude[15] ? 15'h7fff : vega_magnitude[14:0];

  // class exposure table, one gated entry per class, reset loads zero
  wire [26:0]     expo_load = reset ? 27'd0 : {cin_x, cin_a};
  wire [26:0]     expo_table [0:31];

  // class range table: usable (first <= last), first strike in expiry 1, head, valid, first, split, last
  // head marks the lane that holds the class's first strike in global order, the only one that preempts
  wire [7:0]       write_first = range_wdata[23:16];
  wire [7:0]       write_split = range_wdata[15:8];
  wire [7:0]       write_last = range_wdata[7:0];
  wire             write_valid = range_wdata[24];
  wire [27:0]      range_load = reset ? 28'd0 : {write_valid & (write_first <= write_last), write_first >= write_split, range_wdata};
  wire [27:0]      range_table [0:31];
  wire [31:0]      usable_bits;
  wire [31:0]      head_bits;

  genvar class_index;
  generate
    for (class_index = 0; class_index < 32; class_index = class_index + 1) begin : g_class
      wire       expo_clk;
      wire       range_clk;
      reg [26:0] expo_entry;
      reg [27:0] range_entry;

      qse_clock_gate u_expo_gate (
        .clk         (clk),
        .enable      (reset | (cin_valid & (cin_class == class_index))),
        .test_enable (test_enable),
        .gated_clk   (expo_clk)
      );

      always @(posedge expo_clk) begin
        expo_entry <= expo_load;
      end

      qse_clock_gate u_range_gate (
        .clk         (clk),
        .enable      (reset | (range_we & (range_addr == class_index))),
        .test_enable (test_enable),
        .gated_clk   (range_clk)
      );

      always @(posedge range_clk) begin
        range_entry <= range_load;
      end

      assign expo_table[class_index] = expo_entry;
      assign range_table[class_index] = range_entry;
      assign usable_bits[class_index] = range_entry[27];
      assign head_bits[class_index] = range_entry[25];
    end
  endgenerate

  // exposure read for the requote pipe, with the broadcast of this cycle forwarded
  wire        expo_forward = cin_valid & (cin_class == expo_class);
  wire [26:0] expo_entry_read = expo_table[expo_class];
  wire [27:0] ring_entry = range_table[range_addr];

  assign range_rdata = ring_entry[25:0];

  assign expo_x = expo_forward ? cin_x : expo_entry_read[26:15];
  assign expo_a = expo_forward ? cin_a : expo_entry_read[14:0];

  // pass state
  reg        pass_active;
  reg [4:0]  pass_class;
  reg [7:0]  pass_index;
  reg [7:0]  pass_end;
  reg [7:0]  pass_split;
  reg [31:0] pending;
  reg [31:0] fresh;
  reg [4:0]  last_served;
  reg [5:0]  credit;
  reg [3:0]  prio_credit;

  // round robin: first pending class after the last one served
  wire [31:0] above_last = pending & ~((32'd2 << last_served) - 32'd1);
  wire [31:0] candidates = (|above_last) ? above_last : pending;
  reg  [4:0]  winner;
  integer     scan;

  always @(*) begin
    winner = 5'd0;
    for (scan = 31; scan >= 0; scan = scan - 1) begin
      if (candidates[scan])
        winner = scan[4:0];
    end
  end

  // one range read gives the indices of the broadcast class or of the next pass
  wire [4:0]  select_class = cin_valid ? cin_class : winner;
  wire [27:0] select_entry = range_table[select_class];
  wire        select_usable = select_entry[27];
  wire        select_expiry = select_entry[26];
  wire [7:0]  select_first = select_entry[23:16];
  wire [7:0]  select_split = select_entry[15:8];
  wire [7:0]  select_last = select_entry[7:0];
  wire        select_single = (select_first == select_last);

  // the broadcast decisions read their own two bits, so the round robin stays off the issue control
  wire broadcast = cin_valid & usable_bits[cin_class];
  wire idle = ~pass_active & ~(|pending);
  wire preempt = broadcast & head_bits[cin_class] & (prio_credit != 4'd0);
  wire start_now = broadcast & idle;
  wire start_issue = start_now & ~preempt & (credit != 6'd0) & ready & ~theo_busy;
  wire broadcast_issue = preempt | start_issue;

  // ring accesses take the curve and fee rams in cycles without a broadcast
  assign ring_grant = ring_req & ~cin_valid;

  // a pending pass starts in the cycle of the last strike before it, so that it issues in the next
  wire pass_issue = pass_active & (credit != 6'd0) & ready & ~theo_busy & ~preempt & ~ring_grant;
  wire pass_done = pass_issue & (pass_index == pass_end);
  wire start_next = ~cin_valid & (~pass_active | pass_done) & (|pending);
  wire skip_first = fresh[winner];

  // No pending bit for a class that its preempting strike has requoted in full (one strike in the head lane), and
  // none for a class whose range a ring write makes unusable, so that every pass that starts has a strike to issue.
  wire preempt_whole = preempt & select_single;

  always @(posedge clk) begin
    if (reset) begin
      pending <= 32'd0;
    end else begin
      if (start_next)
        pending[winner] <= 1'b0;
      if (broadcast & ~idle)
        pending[cin_class] <= ~preempt_whole;
      if (range_we & ~range_load[27])
        pending[range_addr] <= 1'b0;
    end
  end

  // A pass may skip its first strike while the last preempting read of the class saw the newest exposure.
  always @(posedge clk) begin
    if (reset) begin
      fresh <= 32'd0;
    end else begin
      if (cin_valid)
        fresh[cin_class] <= preempt;
      if (range_we)
        fresh[range_addr] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      pass_active <= 1'b0;
      last_served <= 5'd31;
    end else if (start_now) begin
      pass_active <= ~(broadcast_issue & select_single);
      last_served <= cin_class;
    end else if (start_next) begin
      pass_active <= select_usable & ~(skip_first & select_single);
      last_served <= winner;
    end else if (pass_done) begin
      pass_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start_now | start_next) begin
      pass_class <= select_class;
      pass_end <= select_last;
      pass_split <= select_split;
    end
    if (start_now)
      pass_index <= select_first + {7'd0, broadcast_issue};
    else if (start_next)
      pass_index <= select_first + {7'd0, skip_first};
    else if (pass_issue)
      pass_index <= pass_index + 8'd1;
  end

  // fifo credits: free entries minus pass strikes in flight
  wire pass_taken = pass_issue | start_issue;

  always @(posedge clk) begin
    if (reset)
      credit <= 6'd32;
    else
      credit <= credit - {5'd0, pass_taken} + {5'd0, fifo_pop} + {5'd0, pass_unmoved};
  end

  // priority slots: free queue entries minus preempting strikes in flight
  // an unmoved first quote returns its slot a cycle late, which keeps the compare off this path
  reg unmoved_return;

  always @(posedge clk) begin
    if (reset) begin
      unmoved_return <= 1'b0;
      prio_credit <= 4'd9;
    end else begin
      unmoved_return <= first_unmoved;
      prio_credit <= prio_credit - {3'd0, preempt} + {3'd0, prio_pop} + {3'd0, unmoved_return};
    end
  end

  // monitor: the first requote of a head-lane class after its broadcast, and the last strike of a pass
  // a blocked broadcast leaves its class due until a pass requotes the first strike, which reads the newest exposure
  reg [31:0] first_due;
  reg        pass_at_first;

  wire blocked_head = broadcast & head_bits[cin_class] & ~broadcast_issue;
  wire pass_mon = pass_issue & pass_at_first & (first_due[pass_class] | (blocked_head & (cin_class == pass_class)));

  always @(posedge clk) begin
    if (reset) begin
      first_due <= 32'd0;
    end else begin
      if (cin_valid)
        first_due[cin_class] <= blocked_head;
      if (pass_mon)
        first_due[pass_class] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start_now)
      pass_at_first <= ~broadcast_issue;
    else if (start_next)
      pass_at_first <= ~skip_first;
    else if (pass_issue)
      pass_at_first <= 1'b0;
  end

  assign issue_mon_first = preempt | (start_issue & head_bits[cin_class]) | pass_mon;
  assign issue_mon_last = pass_done | (start_issue & select_single);

  assign issue_valid = broadcast_issue | pass_issue;
  assign issue_first = preempt;
  assign issue_index = broadcast_issue ? select_first : pass_index;
  assign issue_class = broadcast_issue ? cin_class : pass_class;
  assign issue_expiry = broadcast_issue ? select_expiry : (pass_index >= pass_split);

endmodule
