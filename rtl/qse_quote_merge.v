module qse_quote_merge #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                gate_test,

  input  wire [LANES-1:0]    qt_valid,
  input  wire [LANES-1:0]    qt_first,
  input  wire [LANES*8-1:0]  qt_index,
  input  wire [LANES*5-1:0]  qt_class,
  input  wire [LANES*16-1:0] qt_bid,
  input  wire [LANES*16-1:0] qt_ask,
  output wire [LANES-1:0]    qt_ready,
  input  wire [LANES-1:0]    qt_urgent,

  output reg                 gw_valid,
  output wire [111:0]        gw_data,
  input  wire                gw_ready
);

  localparam [31:0] LANE_TOTAL = LANES;
  localparam [10:0] LANE_COUNT = LANE_TOTAL[10:0];

  // payload: first, local index, class, bid, ask
  wire [LANES-1:0]    main_valid_bits;
  wire [LANES-1:0]    main_first_bits;
  wire [LANES-1:0]    hold_first_bits;
  wire [LANES-1:0]    urgent_bits;
  wire [LANES*46-1:0] main_payloads;
  wire [LANES-1:0]    lane_pop;

  // per-lane spine registers, main and skid
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg        main_valid;
      reg [45:0] main_payload;
      reg        skid_valid;
      reg [45:0] skid_payload;
      reg        ready;
      reg        urgent;

      wire        transfer;
      wire        main_free;
      wire [45:0] incoming;
      wire        main_valid_next;
      wire        skid_valid_next;

      assign transfer = qt_valid[lane] & ready;
      assign main_free = lane_pop[lane] | ~main_valid;
      assign incoming = {qt_first[lane], qt_index[lane*8 +: 8], qt_class[lane*5 +: 5], qt_bid[lane*16 +: 16], qt_ask[lane*16 +: 16]};
      assign main_valid_next = main_free ? (skid_valid | transfer) : 1'b1;
      assign skid_valid_next = main_free ? (skid_valid & transfer) : (skid_valid | transfer);

      always @(posedge clk) begin
        if (reset) begin
          main_valid <= 1'b0;
          skid_valid <= 1'b0;
          ready <= 1'b0;
        end else begin
          main_valid <= main_valid_next;
          skid_valid <= skid_valid_next;
          ready <= ~(main_valid_next & skid_valid_next);
        end
      end

      // a first quote in the lane's output register is in neither spine entry
      always @(posedge clk) begin
        if (reset)
          urgent <= 1'b0;
        else
          urgent <= qt_urgent[lane] | (qt_valid[lane] & qt_first[lane]);
      end

      wire main_clk;
      wire skid_clk;

      qse_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_free & (skid_valid | transfer)),
        .test_enable (gate_test),
        .gated_clk   (main_clk)
      );

      qse_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (transfer),
        .test_enable (gate_test),
        .gated_clk   (skid_clk)
      );

      always @(posedge main_clk) begin
        main_payload <= skid_valid ? skid_payload : incoming;
      end

      always @(posedge skid_clk) begin
        skid_payload <= incoming;
      end

      assign qt_ready[lane] = ready;
      assign main_valid_bits[lane] = main_valid;
      assign main_first_bits[lane] = main_payload[45];
      assign hold_first_bits[lane] = main_payload[45] | (skid_valid & skid_payload[45]);
      assign urgent_bits[lane] = urgent;
      assign main_payloads[lane*46 +: 46] = main_payload;
    end
  endgenerate

  // first quotes at the head, then lanes holding or expecting one, then any lane
  // round robin within the group after the last grant, lane 0 first after reset
  reg  [LANES-2:0] last_grant;
  wire [LANES-1:0] first_requests;
  wire [LANES-1:0] urgent_requests;
  wire [LANES-1:0] candidates;
  wire [LANES-1:0] after_last;
  wire [LANES-1:0] masked;
  wire [LANES-1:0] masked_lower;
  wire [LANES-1:0] candidates_lower;
  wire [LANES-1:0] pick;

  assign first_requests = main_valid_bits & main_first_bits;
  assign urgent_requests = main_valid_bits & (hold_first_bits | urgent_bits);
  assign candidates = (|first_requests) ? first_requests : (|urgent_requests) ? urgent_requests : main_valid_bits;

  assign after_last[0] = 1'b0;
  assign masked_lower[0] = 1'b0;
  assign candidates_lower[0] = 1'b0;

  genvar position;
  generate
    for (position = 1; position < LANES; position = position + 1) begin : g_scan
      assign after_last[position] = after_last[position - 1] | last_grant[position - 1];
      assign masked_lower[position] = masked_lower[position - 1] | masked[position - 1];
      assign candidates_lower[position] = candidates_lower[position - 1] | candidates[position - 1];
    end
  endgenerate

  assign masked = candidates & after_last;
  assign pick = (|masked) ? (masked & ~masked_lower) : (candidates & ~candidates_lower);

  // east entries: payload, lane, sequence number
  reg [64:0] entry0;
  reg [64:0] entry1;
  reg [1:0]  entry_valid;
  reg        write_pointer;
  reg        read_pointer;
  reg [15:0] sequence_number;
  reg [64:0] out_entry;

  reg [45:0] selected;
  reg [2:0]  selected_lane;
  integer source;

  always @* begin
    selected = 46'd0;
    selected_lane = 3'd0;
    for (source = 0; source < LANES; source = source + 1) begin
      selected = selected | (main_payloads[source*46 +: 46] & {46{pick[source]}});
      selected_lane = selected_lane | (source[2:0] & {3{pick[source]}});
    end
  end

  wire        fill;
  wire        take;
  wire        head_valid;
  wire [64:0] head_entry;

  assign fill = (|candidates) & ~entry_valid[write_pointer];
  assign lane_pop = fill ? pick : {LANES{1'b0}};
  assign head_valid = entry_valid[read_pointer];
  assign head_entry = read_pointer ? entry1 : entry0;
  assign take = gw_ready | ~gw_valid;

  always @(posedge clk) begin
    if (reset) begin
      last_grant <= {(LANES-1){1'b0}};
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      sequence_number <= 16'd0;
      gw_valid <= 1'b0;
    end else begin
      if (fill) begin
        last_grant <= pick[LANES-2:0];
        write_pointer <= ~write_pointer;
        sequence_number <= sequence_number + 16'd1;
      end
      if (take & head_valid) begin
        read_pointer <= ~read_pointer;
      end
      entry_valid[0] <= (fill & ~write_pointer) | (entry_valid[0] & ~(take & ~read_pointer));
      entry_valid[1] <= (fill & write_pointer) | (entry_valid[1] & ~(take & read_pointer));
      if (take) begin
        gw_valid <= head_valid;
      end
    end
  end

  wire entry0_clk;
  wire entry1_clk;

  qse_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (fill & ~write_pointer),
    .test_enable (gate_test),
    .gated_clk   (entry0_clk)
  );

  qse_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (fill & write_pointer),
    .test_enable (gate_test),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= {selected, selected_lane, sequence_number};
  end

  always @(posedge entry1_clk) begin
    entry1 <= {selected, selected_lane, sequence_number};
  end

  // gw_ready reaches the output register only through the gate enable
  wire out_clk;

  qse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (gate_test),
    .gated_clk   (out_clk)
  );

  // global strike = local index * LANES + lane, below 2048 for every lane count
  wire [10:0] head_strike;

  assign head_strike = {3'd0, head_entry[63:56]} * LANE_COUNT + {8'd0, head_entry[18:16]};

  always @(posedge out_clk) begin
    out_entry <= {head_entry[64], head_strike, head_entry[55:19], head_entry[15:0]};
  end

  // strike, class, first, bid, ask, sequence, reserved
  assign gw_data = {1'b0, out_entry[63:53], out_entry[52:48], out_entry[64], out_entry[47:16], out_entry[15:0], 46'd0};

endmodule
