`timescale 1ns/1ps

module eco1_counts_tb;

  logic        clk;
  logic        reset;
  logic        spine_valid;
  logic        spine_theo;
  logic        gw_valid;
  logic        gw_ready;
  logic [2:0]  clear;
  wire  [31:0] fill_count;
  wire  [31:0] theo_count;
  wire  [31:0] quote_count;

  qse_recon_counts u_recon_counts (
    .clk         (clk),
    .reset       (reset),
    .gate_test   (1'b0),
    .spine_valid (spine_valid),
    .spine_theo  (spine_theo),
    .gw_valid    (gw_valid),
    .gw_ready    (gw_ready),
    .clear       (clear),
    .fill_count  (fill_count),
    .theo_count  (theo_count),
    .quote_count (quote_count)
  );

  int errors;
  int cycle;

  // expected counts: a fill or theo update counts at the edge that ends its cycle, a quote at the next edge
  logic [31:0] expected[3];
  logic        quote_seen;

  function automatic logic [31:0] step(logic [31:0] value, bit event_now, bit clear_now);
    if (reset || clear_now)
      return 32'd0;
    if (event_now && value != 32'hFFFF_FFFF)
      return value + 32'd1;
    return value;
  endfunction

  always @(posedge clk) begin
    expected[0] <= step(expected[0], spine_valid & ~spine_theo, clear[0]);
    expected[1] <= step(expected[1], spine_valid & spine_theo, clear[1]);
    expected[2] <= step(expected[2], quote_seen, clear[2]);
    quote_seen <= gw_valid & gw_ready;
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!reset && {fill_count, theo_count, quote_count} !== {expected[0], expected[1], expected[2]}) begin
      errors++;
      if (errors <= 5)
        $display("cycle %0d: counts %h %h %h, expected %h %h %h", cycle, fill_count, theo_count, quote_count,
                 expected[0], expected[1], expected[2]);
    end
  end

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic events(bit fill, bit theo, bit quote, logic [2:0] clear_bits);
    spine_valid = fill | theo;
    spine_theo = theo;
    gw_valid = quote;
    gw_ready = quote;
    clear = clear_bits;
    @(negedge clk);
    spine_valid = 0;
    spine_theo = 0;
    gw_valid = 0;
    gw_ready = 0;
    clear = 3'd0;
  endtask

  // load every count and the expectation between two edges
  task automatic preload(logic [31:0] fill, logic [31:0] theo, logic [31:0] quote);
    u_recon_counts.fill_count = fill;
    u_recon_counts.theo_count = theo;
    u_recon_counts.quote_count = quote;
    expected[0] = fill;
    expected[1] = theo;
    expected[2] = quote;
  endtask

  task automatic expect_counts(string label, logic [31:0] fill, logic [31:0] theo, logic [31:0] quote);
    if ({fill_count, theo_count, quote_count} !== {fill, theo, quote}) begin
      errors++;
      $display("%s: counts %h %h %h, expected %h %h %h", label, fill_count, theo_count, quote_count, fill, theo,
               quote);
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    reset = 1;
    spine_valid = 0;
    spine_theo = 0;
    gw_valid = 0;
    gw_ready = 0;
    clear = 3'd0;
    quote_seen = 0;
    cycles(4);
    expect_counts("after reset", 0, 0, 0);
    reset = 0;
    cycles(2);

    // up to saturation and held there
    preload(32'hFFFF_FFFC, 32'hFFFF_FFFD, 32'hFFFF_FFFE);
    cycles(1);
    for (int index = 0; index < 6; index++)
      events(1, 0, 1, 3'd0);
    for (int index = 0; index < 4; index++)
      events(0, 1, 1, 3'd0);
    cycles(2);
    expect_counts("saturated", 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);

    // a clear wins over an event in its own cycle, also at saturation
    events(1, 0, 0, 3'b001);
    expect_counts("fill clear", 0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    events(1, 0, 0, 3'd0);
    events(0, 1, 0, 3'b010);
    events(0, 0, 1, 3'd0);
    events(0, 0, 0, 3'b100);
    cycles(2);
    expect_counts("each clear", 1, 0, 0);

    // one below saturation, then a wrap would show
    preload(32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'hFFFF_FFFE);
    cycles(1);
    for (int index = 0; index < 3; index++) begin
      events(1, 0, 1, 3'd0);
      events(0, 1, 0, 3'd0);
    end
    cycles(2);
    expect_counts("no wrap", 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);

    // every bit of the saturation compare: a count with that bit alone low still counts
    for (int position = 0; position < 32; position++) begin
      preload(~(32'd1 << position), ~(32'd1 << position), ~(32'd1 << position));
      cycles(1);
      events(1, 0, 1, 3'd0);
      events(0, 1, 0, 3'd0);
      cycles(2);
      expect_counts($sformatf("bit %0d", position), ~(32'd1 << position) + 32'd1, ~(32'd1 << position) + 32'd1,
                    ~(32'd1 << position) + 32'd1);
    end

    // reset clears a saturated count
    reset = 1;
    cycles(2);
    reset = 0;
    cycles(1);
    expect_counts("reset", 0, 0, 0);

    if (errors > 0)
      $display("COUNTS FAIL %0d mismatches", errors);
    else
      $display("COUNTS PASS");
    $finish;
  end

endmodule
