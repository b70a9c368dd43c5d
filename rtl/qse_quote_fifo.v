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
  output wire        holds_index,
  output wire        pop,
  output reg         qt_valid,
  output reg         qt_first,
  output reg  [7:0]  qt_index,
  output reg  [4:0]  qt_class,
  output reg  [15:0] qt_bid,
  output reg  [15:0] qt_ask,
  input  wire        qt_ready
);

  reg [4:0]  write_pointer;
  reg [4:0]  read_pointer;
  reg [31:0] occupied;

  // storage, one gated entry each
  // A pass quote is written into the entry at the write pointer before the compare result is known, and only
  // a moved one advances the pointer. Credits keep that entry free.
  wire [44:0]      storage [0:31];
  wire [31:0]      same_index;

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
      assign same_index[slot] = occupied[slot] & (slot_entry[44:37] == entry[44:37]);
    end
  endgenerate

  assign holds_index = |same_index;

  // priority entry
  reg        prio_valid;
  reg [44:0] prio_entry;

  assign prio_busy = prio_valid;

  // output register takes the priority entry first, else the fifo head
  wire        take = ~qt_valid | qt_ready;
  wire        take_prio = take & prio_valid;
  wire [44:0] head = storage[read_pointer];

  assign pop = take & ~prio_valid & occupied[read_pointer];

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
    end else begin
      if (fifo_commit) begin
        write_pointer <= write_pointer + 5'd1;
        occupied[write_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
        occupied[read_pointer] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (reset)
      qt_valid <= 1'b0;
    else if (take)
      qt_valid <= prio_valid | occupied[read_pointer];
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
    else if (pop)
      {qt_index, qt_class, qt_bid, qt_ask} <= head;
  end

endmodule
