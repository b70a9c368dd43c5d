`timescale 1ns/1ps

module eco2_twin_tb;

  localparam int LANES = 8;
  localparam int SOLO = LANES - 1;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         prc_valid;
  logic [127:0] prc_data;
  logic         ready;
  logic [7:0]   held_ring_in;
  logic [7:0]   stalled_ring_in;

  wire          held_prc_ready;
  wire          stalled_prc_ready;
  wire          held_gw_valid;
  wire          stalled_gw_valid;
  wire [111:0]  held_gw_data;
  wire [111:0]  stalled_gw_data;
  wire          stalled_gw_ready;
  wire [7:0]    held_ring_out;
  wire [7:0]    stalled_ring_out;
  wire          hold;

  qse_top held (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .prc_valid  (prc_valid),
    .prc_data   (prc_data),
    .prc_ready  (held_prc_ready),
    .gw_valid   (held_gw_valid),
    .gw_data    (held_gw_data),
    .gw_ready   (ready),
    .mon_first  (),
    .mon_class  (),
    .mon_last   (),
    .ring_in    (held_ring_in),
    .ring_out   (held_ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   ()
  );

  qse_top stalled (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .prc_valid  (prc_valid),
    .prc_data   (prc_data),
    .prc_ready  (stalled_prc_ready),
    .gw_valid   (stalled_gw_valid),
    .gw_data    (stalled_gw_data),
    .gw_ready   (stalled_gw_ready),
    .mon_first  (),
    .mon_class  (),
    .mon_last   (),
    .ring_in    (stalled_ring_in),
    .ring_out   (stalled_ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   ()
  );

  // Both tops see the same stimulus, but only held takes the hold writes. stalled sees gw_ready low in every cycle
  // in which held's hold is set, and in the first cycle after it while held offers no quote, since a quote loaded
  // under the hold is offered only in the cycle after that one. Their east transfers are compared in order,
  // sequence numbers included.
  logic hold_last;

  assign hold = held.u_ring_master.quote_hold;
  assign stalled_gw_ready = ready & ~hold & ~(hold_last & ~held_gw_valid);

  always @(posedge clk)
    hold_last <= hold;

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int random_sign(int low, int high);
    int value;
    value = random_range(low, high);
    return (random32() & 1) ? -value : value;
  endfunction

  // clocks
  longint cycle;

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // gw_ready: 0 high, 1 random, 2 low; release_ready >= 0 forces the first cycle after the hold
  int ready_mode;
  int ready_percent;
  int release_ready;
  bit hold_before;
  longint hold_start;
  bit hold_start_valid;
  longint release_cycle;
  logic release_valid;
  logic release_next_valid;

  always @(posedge clk) begin
    #0.25;
    if (hold_before && !hold && release_ready >= 0)
      ready = release_ready[0];
    else if (ready_mode == 0)
      ready = 1;
    else if (ready_mode == 1)
      ready = random_range(0, 99) < ready_percent;
    else
      ready = 0;
    if (hold && !hold_before) begin
      hold_start = cycle;
      hold_start_valid = held_gw_valid;
    end
    if (hold_before && !hold) begin
      release_cycle = cycle;
      release_valid = held_gw_valid;
    end
    if (cycle == release_cycle + 1)
      release_next_valid = held_gw_valid;
    hold_before = hold;
  end

  // transfers of both tops, and the west port, which the hold must not touch
  logic [111:0] held_quotes[$];
  logic [111:0] stalled_quotes[$];
  int held_under_hold;
  int errors;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (held_gw_valid === 1'b1 && ready)
        held_quotes.push_back(held_gw_data);
      if (held_gw_valid === 1'b1 && ready && hold)
        held_under_hold++;
      if (stalled_gw_valid === 1'b1 && stalled_gw_ready)
        stalled_quotes.push_back(stalled_gw_data);
      if (held_prc_ready !== stalled_prc_ready && errors < 5) begin
        errors++;
        $display("TWIN FAIL cycle %0d: prc_ready %b and %b", cycle, held_prc_ready, stalled_prc_ready);
      end
    end
  end

  // ring frames, the same bytes to both tops except the data of the hold writes
  task automatic ring_send(int header, int address, bit [7:0] held_bytes[$], bit [7:0] stalled_bytes[$]);
    @(posedge ring_clk);
    #1.0;
    held_ring_in = 8'(header);
    stalled_ring_in = 8'(header);
    @(posedge ring_clk);
    #1.0;
    held_ring_in = 8'(address);
    stalled_ring_in = 8'(address);
    foreach (held_bytes[index]) begin
      @(posedge ring_clk);
      #1.0;
      held_ring_in = held_bytes[index];
      stalled_ring_in = stalled_bytes[index];
    end
    repeat (8) begin
      @(posedge ring_clk);
      #1.0;
      held_ring_in = 8'h00;
      stalled_ring_in = 8'h00;
    end
  endtask

  task automatic ring_write(int target, int node, int address, bit [255:0] value);
    bit [7:0] bytes[$];
    for (int index = ((target == 0) ? 32 : 4) - 1; index >= 0; index--)
      bytes.push_back(value[8*index +: 8]);
    ring_send((1 << 6) | (target << 4) | node, address, bytes, bytes);
  endtask

  task automatic hold_write(bit value);
    bit [7:0] held_bytes[$];
    bit [7:0] stalled_bytes[$];
    held_bytes = '{8'h00, 8'h00, 8'h00, {7'd0, value}};
    stalled_bytes = '{8'h00, 8'h00, 8'h00, 8'h00};
    ring_send((1 << 6) | (3 << 4) | 8, 6, held_bytes, stalled_bytes);
  endtask

  function automatic bit [31:0] range_value(bit valid, int first, int split, int last, bit head);
    return {6'd0, head, valid, 8'(first), 8'(split), 8'(last)};
  endfunction

  // every exposure step moves the quote, as the bench's steep curve does
  function automatic bit [255:0] steep_curve();
    bit [255:0] curve;
    for (int segment = 0; segment < 8; segment++)
      curve[32*segment +: 32] = {12'(-2048 + 512 * segment), 10'(random_range(-100, 100)),
                                 10'((segment % 2 == 0) ? random_range(300, 500) : -random_range(300, 500))};
    return curve;
  endfunction

  function automatic bit [27:0] steep_fee();
    bit [27:0] fee;
    fee = 28'(random32());
    fee[15:10] = 6'd63;
    fee[3:0] = 4'd0;
    return fee;
  endfunction

  // west transactions
  task automatic west(bit [127:0] data, int delay);
    repeat (delay) @(negedge clk);
    @(negedge clk);
    prc_valid = 1;
    prc_data = data;
    while (held_prc_ready !== 1'b1)
      @(negedge clk);
    @(posedge clk);
    #0.1;
    prc_valid = 0;
  endtask

  function automatic bit [127:0] fill_data(int strike, int quantity);
    bit [127:0] data;
    data = '0;
    data[127:126] = 2'd1;
    data[125:114] = 12'(strike);
    data[15:0] = 16'(quantity);
    return data;
  endfunction

  function automatic bit [127:0] theo_data(int strike, int cls, int theo, int delta, int vega);
    bit [127:0] data;
    data = '0;
    data[125:114] = 12'(strike);
    data[113:109] = 5'(cls);
    data[79:64] = 16'(theo);
    data[63:48] = 16'(delta);
    data[47:32] = 16'(vega);
    return data;
  endfunction

  // classes 28 and 30 in lanes 0 to 6, class 31 in lane 7 alone, as in the bench's hold tests
  function automatic int strike_of(int cls);
    case (cls)
      28: return random_range(128, 143) * LANES + random_range(0, SOLO - 1);
      30: return random_range(150, 157) * LANES + random_range(0, SOLO - 1);
      default: return random_range(200, 203) * LANES + SOLO;
    endcase
  endfunction

  task automatic traffic(int count, int spacing);
    int pick;
    for (int step = 0; step < count; step++) begin
      pick = random_range(0, 9);
      if (pick < 6)
        west(fill_data(strike_of(28), random_sign(200, 9000)), random_range(0, spacing));
      else if (pick < 9)
        west(theo_data(strike_of(30), 30, random_range(9000, 56000), random_sign(500, 6000), random_sign(0, 6000)),
             random_range(0, spacing));
      else
        west(fill_data(strike_of(31), random_sign(2000, 9000)), random_range(0, spacing));
    end
  endtask

  task automatic start(bit tables);
    rst_n = 0;
    ring_rst_n = 0;
    repeat (40) @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    while (held_prc_ready !== 1'b1)
      @(negedge clk);
    repeat (10) @(posedge ring_clk);
    if (tables)
      for (int row = 56; row < 64; row++) begin
        ring_write(0, 15, row, steep_curve());
        ring_write(1, 15, row, {228'd0, steep_fee()});
      end
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(2, lane, 28, (lane != SOLO) ? range_value(1, 128, 136, 143, lane == 0) : range_value(0, 0, 0, 0, 0));
      ring_write(2, lane, 30, (lane != SOLO) ? range_value(1, 150, 150, 157, lane == SOLO - 1) : range_value(0, 0, 0, 0, 0));
      ring_write(2, lane, 31, (lane == SOLO) ? range_value(1, 200, 202, 203, 1) : range_value(0, 0, 0, 0, 0));
    end
    repeat (200) @(negedge clk);
    for (int lane = 0; lane < SOLO; lane++) begin
      for (int index = 128; index < 144; index++)
        west(theo_data(index * LANES + lane, 28, random_range(9000, 56000), random_sign(500, 4000), random_sign(0, 4000)), 0);
      for (int index = 150; index < 158; index++)
        west(theo_data(index * LANES + lane, 30, random_range(9000, 56000), random_sign(500, 4000), random_sign(0, 4000)), 0);
    end
    for (int index = 200; index < 204; index++)
      west(theo_data(index * LANES + SOLO, 31, random_range(9000, 56000), random_sign(500, 4000), random_sign(0, 4000)), 0);
    repeat (1500) @(negedge clk);
  endtask

  // Kinds 0 and 1: a quote offered when the hold is set, gw_ready low under the hold, and gw_ready high (0) or low
  // (1) in the first cycle after it. Kinds 2 and 3: the port quiet when the hold is set, quotes arriving under it,
  // and gw_ready high (2) or low (3) in the first cycle after it. Kind 4: a quote offered when the hold is set and
  // transferred under it, which gw_ready low would have kept, so the order after the release can differ.
  localparam int KINDS = 5;
  localparam int FREE_KIND = 4;

  task automatic episode(int number, int kind, output bit same);
    int first_difference;
    bit quiet;
    bit shaped;
    string verdict;
    start(number == 0);
    held_quotes.delete();
    stalled_quotes.delete();
    release_ready = -1;
    quiet = kind == 2 || kind == 3;
    if (quiet) begin
      ready_mode = 0;
      repeat (400) @(negedge clk);
    end else begin
      ready_mode = 2;
      west(fill_data(strike_of(28), random_sign(3000, 9000)), 0);
      repeat (80) @(negedge clk);
    end
    held_under_hold = 0;
    hold_write(1);
    while (!hold)
      @(negedge clk);
    ready_mode = (kind == 0 || kind == 1) ? 2 : 1;
    ready_percent = 50;
    traffic(40, 20);
    repeat (300) @(negedge clk);
    release_ready = (kind == 1 || kind == 3) ? 0 : 1;
    hold_write(0);
    while (hold)
      @(negedge clk);
    ready_percent = 70;
    traffic(40, 20);
    ready_mode = 0;
    repeat (3000) @(negedge clk);

    first_difference = -1;
    for (int index = 0; index < held_quotes.size() || index < stalled_quotes.size(); index++)
      if (index >= held_quotes.size() || index >= stalled_quotes.size() || held_quotes[index] !== stalled_quotes[index]) begin
        first_difference = index;
        break;
      end
    same = first_difference < 0;
    if (same)
      verdict = "the same";
    else
      verdict = $sformatf("first difference at quote %0d", first_difference);
    if (kind == FREE_KIND)
      verdict = {verdict, " (not judged)"};
    $display("TWIN episode %0d kind %0d: hold from cycle %0d with gw_valid %b, %0d transferred under it, gw_valid %b %b in the two cycles after it, %0d and %0d quotes, %s",
             number, kind, hold_start, hold_start_valid, held_under_hold, release_valid, release_next_valid,
             held_quotes.size(), stalled_quotes.size(), verdict);
    if (!same && first_difference < held_quotes.size() && first_difference < stalled_quotes.size())
      $display("TWIN   held strike %0d first %0d bid %0d ask %0d sequence %0d, stalled strike %0d first %0d bid %0d ask %0d sequence %0d",
               held_quotes[first_difference][111:100], held_quotes[first_difference][94],
               held_quotes[first_difference][93:78], held_quotes[first_difference][77:62],
               held_quotes[first_difference][61:46], stalled_quotes[first_difference][111:100],
               stalled_quotes[first_difference][94], stalled_quotes[first_difference][93:78],
               stalled_quotes[first_difference][77:62], stalled_quotes[first_difference][61:46]);
    if (held_quotes.size() < 100) begin
      errors++;
      $display("TWIN FAIL episode %0d sent only %0d quotes", number, held_quotes.size());
    end

    // the episode must have the shape of its kind, or it judges nothing
    if (quiet)
      shaped = hold_start_valid === 1'b0 && held_under_hold == 0 && release_valid === 1'b0 && release_next_valid === 1'b1;
    else if (kind == FREE_KIND)
      shaped = hold_start_valid === 1'b1 && held_under_hold == 1 && release_valid === 1'b0 && release_next_valid === 1'b1;
    else
      shaped = hold_start_valid === 1'b1 && held_under_hold == 0 && release_valid === 1'b1;
    if (!shaped) begin
      errors++;
      $display("TWIN FAIL episode %0d is not of kind %0d", number, kind);
    end
    if (!same && kind != FREE_KIND) begin
      errors++;
      $display("TWIN FAIL episode %0d kind %0d differs, though the hold must act as gw_ready low there", number, kind);
    end
  endtask

  initial begin
    int seed;
    int episodes;
    bit same;
    int judged;
    int judged_same;
    int free;
    int free_same;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("episodes=%d", episodes))
      episodes = 4 * KINDS;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    cycle = 0;
    errors = 0;
    rst_n = 0;
    ring_rst_n = 0;
    prc_valid = 0;
    prc_data = '0;
    ready = 1;
    ready_mode = 0;
    ready_percent = 100;
    release_ready = -1;
    hold_before = 0;
    hold_last = 0;
    release_cycle = -10;
    held_ring_in = 8'h00;
    stalled_ring_in = 8'h00;
    judged = 0;
    judged_same = 0;
    free = 0;
    free_same = 0;
    $display("TWIN kinds 0 to 3 must be the same; kind %0d, a quote offered when the hold is set and transferred under it, is not judged",
             FREE_KIND);
    for (int number = 0; number < episodes; number++) begin
      episode(number, number % KINDS, same);
      if (number % KINDS == FREE_KIND) begin
        free++;
        free_same += same;
      end else begin
        judged++;
        judged_same += same;
      end
    end
    $display("TWIN %0d of %0d episodes of kinds 0 to 3 the same; %0d of %0d of kind %0d the same", judged_same, judged,
             free_same, free, FREE_KIND);
    if (errors > 0)
      $display("TWIN FAIL");
    else
      $display("TWIN PASS");
    $finish;
  end

endmodule
