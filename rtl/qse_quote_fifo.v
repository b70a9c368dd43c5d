module qse_quote_fifo (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        fifo_fill,
  input  wire        fifo_commit,
  input  wire        prio_fill,
  input  wire        prio_commit,
  input  wire [44:0] entry,
  output wire        prio_pop,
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

  // priority queue of nine entries, slots reserved by the scheduler
  reg [3:0]  prio_write;
  reg [3:0]  prio_read;
  reg [3:0]  prio_count;
  reg [7:0]  removal_index;
  wire [44:0] prio_storage [0:8];

  genvar prio_slot;
  generate
    for (prio_slot = 0; prio_slot < 9; prio_slot = prio_slot + 1) begin : g_prio
      wire       prio_clk;
      reg [44:0] prio_entry;

      qse_clock_gate u_gate (
        .clk         (clk),
        .enable      (prio_fill & (prio_write == prio_slot)),
        .test_enable (test_enable),
        .gated_clk   (prio_clk)
      );

      always @(posedge prio_clk) begin
        prio_entry <= entry;
      end

      assign prio_storage[prio_slot] = prio_entry;
    end
  endgenerate

  wire        prio_valid = (prio_count != 4'd0);
  wire [44:0] prio_head = prio_storage[prio_read];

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
      assign same_strike[slot] = slot_entry[44:37] == removal_index;
    end
  endgenerate

  assign qt_urgent = prio_valid;

  // A kept priority quote removes the older entries of its strike one cycle after its commit, comparing
  // against a copy of its index, so the compare stays off the commit path. No live entry can leave in that
  // cycle because the priority queue goes first and holds that quote.
  reg remove_pending;

  always @(posedge clk) begin
    if (reset)
      remove_pending <= 1'b0;
    else
      remove_pending <= prio_commit;
    if (prio_commit)
      removal_index <= entry[44:37];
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

  assign prio_pop = take_prio;

  always @(posedge clk) begin
    if (reset) begin
      prio_write <= 4'd0;
      prio_read <= 4'd0;
      prio_count <= 4'd0;
    end else begin
      if (prio_commit)
        prio_write <= (prio_write == 4'd8) ? 4'd0 : prio_write + 4'd1;
      if (take_prio)
        prio_read <= (prio_read == 4'd8) ? 4'd0 : prio_read + 4'd1;
      prio_count <= prio_count + {3'd0, prio_commit} - {3'd0, take_prio};
    end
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
      {qt_index, qt_class, qt_bid, qt_ask} <= prio_head;
    else if (load)
      {qt_index, qt_class, qt_bid, qt_ask} <= head;
  end

endmodule
