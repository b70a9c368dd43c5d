module qse_quote_fifo (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        fifo_fill,
  input  wire        fifo_commit,
  input  wire        prio_fill,
  input  wire        prio_commit,
  input  wire [44:0] entry,
  output wire        prio_busy,
  output wire        pop,
  output reg         qt_valid,
  output reg         qt_first,
  output reg  [7:0]  qt_index,
  output reg  [4:0]  qt_class,
  output reg  [15:0] qt_bid,
  output reg  [15:0] qt_ask,
  input  wire        qt_ready,
  output wire        qt_urgent
);

  reg [4:0]  write_pointer;
  reg [4:0]  read_pointer;
  reg [31:0] occupied;
  reg [31:0] removed;

  // priority entry
  reg        prio_valid;
  reg [44:0] prio_entry;

  // storage, one gated entry each
  // A pass quote is written into the entry at the write pointer before the compare result is known, and only
  // a moved one advances the pointer. Credits keep that entry free.
  wire [44:0]      storage [0:31];
  wire [31:0]      same_strike;

  genvar slot;
  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
      wire       slot_clk;
      reg [44:0] slot_entry;

      qse_clock_gate u_gate (
        .clk         (clk),
        .enable      (fifo_fill & (write_pointer == slot)),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_entry <= entry;
      end

      assign storage[slot] = slot_entry;
      assign same_strike[slot] = slot_entry[44:37] == prio_entry[44:37];
    end
  endgenerate

  assign prio_busy = prio_valid;
  assign qt_urgent = prio_valid;

  // A kept priority quote removes the older entries of its strike one cycle after its commit, comparing
  // against the priority entry, so the compare stays off the commit path. No live entry can leave in that
  // cycle because the priority entry goes first.
  reg remove_pending;

  always @(posedge clk) begin
    if (reset)
      remove_pending <= 1'b0;
    else
      remove_pending <= prio_commit;
  end

  wire [31:0] strike_removed = remove_pending ? (occupied & same_strike) : 32'd0;

  // output register takes the priority entry first, else the fifo head
  wire        take = ~qt_valid | qt_ready;
  wire        take_prio = take & prio_valid;
  wire [44:0] head = storage[read_pointer];
  wire        head_live = occupied[read_pointer] & ~removed[read_pointer];
  wire        load = take & ~prio_valid & head_live;

  // a removed head leaves without a transfer and returns its credit
  wire        skip = occupied[read_pointer] & removed[read_pointer];
  wire [31:0] head_slot = 32'd1 << read_pointer;

  assign pop = load | skip;

  always @(posedge clk) begin
    if (reset)
      prio_valid <= 1'b0;
    else if (prio_commit)
      prio_valid <= 1'b1;
    else if (take_prio)
      prio_valid <= 1'b0;
    if (prio_fill)
      prio_entry <= entry;
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      occupied <= 32'd0;
      removed <= 32'd0;
    end else begin
      if (fifo_commit) begin
        write_pointer <= write_pointer + 5'd1;
        occupied[write_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
        occupied[read_pointer] <= 1'b0;
      end
      removed <= (removed | strike_removed) & ~(pop ? head_slot : 32'd0);
    end
  end

  always @(posedge clk) begin
    if (reset)
      qt_valid <= 1'b0;
    else if (take)
      qt_valid <= prio_valid | head_live;
  end

  always @(posedge clk) begin
    if (reset)
      qt_first <= 1'b0;
    else if (take)
      qt_first <= prio_valid;
  end

  always @(posedge clk) begin
    if (take_prio)
      {qt_index, qt_class, qt_bid, qt_ask} <= prio_entry;
    else if (load)
      {qt_index, qt_class, qt_bid, qt_ask} <= head;
  end

endmodule
