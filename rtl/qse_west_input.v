module qse_west_input #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        gate_test,
  input  wire        lanes_ready,
  input  wire [8:0]  spine_history,

  input  wire        prc_valid,
  input  wire [1:0]  prc_op,
  input  wire [11:0] prc_strike,
  input  wire [4:0]  prc_class,
  input  wire [15:0] prc_theo,
  input  wire [15:0] prc_delta,
  input  wire [15:0] prc_vega,
  input  wire [15:0] prc_quantity,
  output reg         prc_ready,

  output wire        head_valid,
  output wire        head_theo,
  output wire        head_refused,
  output wire [2:0]  head_lane,
  output wire [7:0]  head_index,
  output wire [52:0] head_payload,
  input  wire        head_take
);

  localparam WIDTH = 66;
  localparam [31:0] STRIKE_LIMIT = 256 * LANES;
  localparam [11:0] STRIKES = STRIKE_LIMIT[11:0];

  // port flops
  reg        port_valid;
  reg [1:0]  port_op;
  reg [11:0] port_strike;
  reg [4:0]  port_class;
  reg [15:0] port_theo;
  reg [15:0] port_delta;
  reg [15:0] port_vega;
  reg [15:0] port_quantity;
  reg        ready_delayed;

  always @(posedge clk) begin
    port_valid <= prc_valid;
    port_op <= prc_op;
    port_strike <= prc_strike;
    port_class <= prc_class;
    port_theo <= prc_theo;
    port_delta <= prc_delta;
    port_vega <= prc_vega;
    port_quantity <= prc_quantity;
  end

  always @(posedge clk) begin
    if (reset) begin
      ready_delayed <= 1'b0;
    end else begin
      ready_delayed <= prc_ready;
    end
  end

  // strike to lane and local index
  wire [2:0] port_lane;
  wire [7:0] port_index;

  qse_strike_divider #(
    .LANES (LANES)
  ) u_divider (
    .strike (port_strike[10:0]),
    .lane   (port_lane),
    .index  (port_index)
  );

  wire accepted;
  wire port_is_theo;
  wire port_refused;
  wire [52:0] port_payload;
  wire [WIDTH-1:0] port_entry;

  assign accepted = port_valid & ready_delayed;
  assign port_is_theo = (port_op == 2'd0);
  assign port_refused = port_op[1] | (port_strike >= STRIKES);
  assign port_payload = port_is_theo ? {port_class, port_theo, port_delta, port_vega} : {37'd0, port_quantity};
  assign port_entry = {port_is_theo, port_refused, port_lane, port_index, port_payload};

  // skid fifo
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;
  reg [WIDTH-1:0] entry2;
  reg [WIDTH-1:0] entry3;
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [2:0]       count;

  wire             fifo_empty;
  wire             push;
  wire             pop;
  wire [WIDTH-1:0] fifo_head;
  wire [WIDTH-1:0] head_entry;

  assign fifo_empty = (count == 3'd0);
  assign pop = head_take & ~fifo_empty;
  assign push = accepted & ~(head_take & fifo_empty);

  assign fifo_head = (read_pointer == 2'd0) ? entry0 :
                     (read_pointer == 2'd1) ? entry1 :
                     (read_pointer == 2'd2) ? entry2 : entry3;

  wire [3:0] entry_clk;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      qse_clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (write_pointer == slot)),
        .test_enable (gate_test),
        .gated_clk   (entry_clk[slot])
      );
    end
  endgenerate

  always @(posedge entry_clk[0]) begin
    entry0 <= port_entry;
  end

  always @(posedge entry_clk[1]) begin
    entry1 <= port_entry;
  end

  always @(posedge entry_clk[2]) begin
    entry2 <= port_entry;
  end

  always @(posedge entry_clk[3]) begin
    entry3 <= port_entry;
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push & ~pop) begin
        count <= count + 3'd1;
      end else if (pop & ~push) begin
        count <= count - 3'd1;
      end
    end
  end

  assign head_entry = fifo_empty ? port_entry : fifo_head;
  assign head_valid = ~fifo_empty | accepted;
  assign head_theo = head_entry[65];
  assign head_refused = head_entry[64];
  assign head_lane = head_entry[63:61];
  assign head_index = head_entry[60:53];
  assign head_payload = head_entry[52:0];

  // free spine slots
  // bit k of these vectors is the slot k cycles ahead, bit i of the history an entry i cycles back
  wire [9:0] fill_free;
  wire [9:0] theo_free;

  assign fill_free[0] = 1'b0;
  assign theo_free[0] = 1'b0;

  genvar ahead;
  generate
    for (ahead = 1; ahead < 10; ahead = ahead + 1) begin : g_free
      assign fill_free[ahead] = ~spine_history[9 - ahead];
    end
    for (ahead = 1; ahead < 9; ahead = ahead + 1) begin : g_theo_free
      assign theo_free[ahead] = fill_free[ahead] & ~spine_history[8 - ahead];
    end
  endgenerate

  // slot 9 is taken as free here and closed at the ready flop if the steering issues its head now
  assign theo_free[9] = fill_free[9];

  // slots later than the first candidate
  function [9:0] later_than;
    input [9:0] candidates;
    integer k;
    begin
      later_than[0] = 1'b0;
      for (k = 1; k < 10; k = k + 1) begin
        later_than[k] = later_than[k - 1] | candidates[k - 1];
      end
    end
  endfunction

  // room for the transfer in flight and one more
  // both are taken as theo updates to the lane of the transaction ahead, since their type is not known yet
  // bit 1 with theo slot 9 closed by an entry next cycle, bit 0 with it free
  function [1:0] fits;
    input [9:0] after_last;
    input       last_theo;
    input       in_flight;
    input [9:0] free;
    reg   [9:0] start;
    reg         flight_placed;
    reg         fits_after_flight;
    reg         fits_alone;
    integer k;
    begin
      start = last_theo ? {after_last[8:0], 1'b0} : after_last;
      flight_placed = 1'b0;
      fits_after_flight = 1'b0;
      for (k = 4; k < 9; k = k + 1) begin
        flight_placed = flight_placed | (start[k - 2] & free[k - 2]);
        fits_after_flight = fits_after_flight | (flight_placed & free[k]);
      end
      flight_placed = flight_placed | (start[7] & free[7]);
      fits_alone = 1'b0;
      for (k = 3; k < 9; k = k + 1) begin
        fits_alone = fits_alone | (start[k] & free[k]);
      end
      fits[1] = in_flight ? fits_after_flight : fits_alone;
      fits[0] = fits[1] | (free[9] & (in_flight ? flight_placed : start[9]));
    end
  endfunction

  // slots after the last transaction seen at the port
  reg [8:0] after_tail;
  reg       tail_theo;
  reg [2:0] tail_lane;

  wire [9:0] after_last;

  assign after_last = {1'b1, after_tail};

  wire [9:0] after_refused;
  wire [9:0] after_fill;
  wire [9:0] after_fill_held;
  wire [9:0] after_theo;
  wire [9:0] after_theo_held;

  assign after_refused = later_than({after_last[9:1], 1'b0});
  assign after_fill = later_than({after_last[9:1], 1'b0} & fill_free);
  assign after_fill_held = later_than({after_last[8:0], 1'b0} & fill_free);
  assign after_theo = later_than({after_last[9:1], 1'b0} & theo_free);
  assign after_theo_held = later_than({after_last[8:0], 1'b0} & theo_free);

  wire [1:0] fits_idle;
  wire [1:0] fits_refused;
  wire [1:0] fits_fill;
  wire [1:0] fits_fill_held;
  wire [1:0] fits_theo;
  wire [1:0] fits_theo_held;

  assign fits_idle = fits(after_last, tail_theo, prc_ready, theo_free);
  assign fits_refused = fits(after_refused, 1'b0, prc_ready, theo_free);
  assign fits_fill = fits(after_fill, 1'b0, prc_ready, theo_free);
  assign fits_fill_held = fits(after_fill_held, 1'b0, prc_ready, theo_free);
  assign fits_theo = fits(after_theo, 1'b1, prc_ready, theo_free);
  assign fits_theo_held = fits(after_theo_held, 1'b1, prc_ready, theo_free);

  // both outcomes of the lane-busy rule are formed first because the port lane arrives late
  wire [1:0] port_fits_free;
  wire [1:0] port_fits_held;
  wire [9:1] after_port_free;
  wire [9:1] after_port_held;

  assign port_fits_free = port_refused ? fits_refused : (port_is_theo ? fits_theo : fits_fill);
  assign port_fits_held = port_refused ? fits_refused : (port_is_theo ? fits_theo_held : fits_fill_held);
  assign after_port_free = port_refused ? after_refused[9:1] : (port_is_theo ? after_theo[9:1] : after_fill[9:1]);
  assign after_port_held = port_refused ? after_refused[9:1] : (port_is_theo ? after_theo_held[9:1] : after_fill_held[9:1]);

  // ready assumes a transfer in every cycle with ready high
  wire [2:0] committed;
  wire       room;
  wire [1:0] ready_free;
  wire [1:0] ready_held;
  wire [9:1] after_free;
  wire [9:1] after_held;
  wire       port_held;
  wire       head_enters;

  assign committed = count + {2'd0, accepted} + {2'd0, prc_ready};
  assign room = lanes_ready & (committed <= 3'd3);
  assign ready_free = {2{room}} & (accepted ? port_fits_free : fits_idle);
  assign ready_held = {2{room}} & (accepted ? port_fits_held : fits_idle);
  assign after_free = accepted ? after_port_free : after_last[9:1];
  assign after_held = accepted ? after_port_held : after_last[9:1];
  assign port_held = tail_theo & (tail_lane == port_lane);

  // the head enters the spine register next cycle
  assign head_enters = head_take & ~head_refused;

  always @(posedge clk) begin
    if (reset) begin
      prc_ready <= 1'b0;
      after_tail <= 9'h1ff;
      tail_theo <= 1'b0;
    end else begin
      prc_ready <= port_held ? ready_held[head_enters] : ready_free[head_enters];
      after_tail <= port_held ? after_held : after_free;
      if (accepted) begin
        tail_theo <= port_is_theo & ~port_refused;
      end
    end
  end

  always @(posedge clk) begin
    if (accepted) begin
      tail_lane <= port_lane;
    end
  end

endmodule
