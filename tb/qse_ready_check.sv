`timescale 1ns/1ps

module qse_ready_check #(
  parameter LANES = 8
) (
  input wire         clk,
  input wire         rst_n,
  input wire         prc_valid,
  input wire [127:0] prc_data,
  input wire         prc_ready
);

  // rising edges with rst_n high, up to the one two edges back, before prc_ready may be high
  localparam int WAKE_EDGES = 260;
  localparam int SPINE_LIMIT = 8;
  localparam int SKID_LIMIT = 3;

  typedef struct {
    longint handshake;
    int lane;
    bit theo;
    bit refused;
    // spine register cycle, or for a refused transaction the cycle after it leaves the steering head
    longint entry;
  } transaction_t;

  transaction_t accepted[$];
  // spine register cycle to 2 x lane + theo
  int spine[longint];

  longint now;
  bit [2:0] reset_samples;
  int low_run;
  int high_run;
  bit armed;
  bit expected;
  bit failed;

  function automatic longint spine_slot(longint earliest, bit theo, int lane);
    longint slot;
    slot = earliest;
    while (spine.exists(slot - 9) || (theo && spine.exists(slot - 8))
           || (spine.exists(slot - 1) && spine[slot - 1] == 2 * lane + 1))
      slot++;
    return slot;
  endfunction

  function automatic longint earliest_entry(longint handshake, longint previous);
    return (previous + 1 > handshake + 2) ? previous + 1 : handshake + 2;
  endfunction

  // prc_ready of the next cycle, from the transactions accepted before this one and prc_ready now
  function automatic bit ready_rule(longint cycle, bit ready_now, int high_edges);
    int queued;
    int lane;
    longint previous;
    longint in_flight;
    longint next;

    if (high_edges < WAKE_EDGES)
      return 0;

    queued = int'(ready_now);
    foreach (accepted[index]) begin
      if (accepted[index].handshake == cycle - 1)
        queued++;
      else if (accepted[index].entry - 1 >= cycle)
        queued++;
    end
    if (queued > SKID_LIMIT)
      return 0;

    // unknown transactions are taken as theo updates to the lane of the one ahead
    lane = (accepted.size() > 0) ? accepted[$].lane : 0;
    previous = (accepted.size() > 0) ? accepted[$].entry : cycle - 16;
    if (ready_now) begin
      in_flight = spine_slot(earliest_entry(cycle, previous), 1, lane);
      if (in_flight > cycle + SPINE_LIMIT)
        return 0;
      spine[in_flight] = 2 * lane + 1;
      previous = in_flight;
    end
    next = spine_slot(earliest_entry(cycle + 1, previous), 1, lane);
    if (ready_now)
      spine.delete(in_flight);
    return next <= cycle + 1 + SPINE_LIMIT;
  endfunction

  function automatic void report(string text);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (Interface, West transactions)", text);
      $error("prc_ready differs from the west rule");
    end
  endfunction

  initial begin
    now = 0;
    reset_samples = '0;
    low_run = 0;
    high_run = 0;
    armed = 0;
    expected = 0;
    failed = 0;
  end

  always @(posedge clk) begin
    longint cycle;
    longint oldest;
    transaction_t item;
    bit [11:0] strike;

    // cycle just ended
    cycle = now;
    now = now + 1;

    if (armed && prc_ready !== expected)
      report($sformatf("cycle %0d: prc_ready %b, the west rule gives %b", cycle, prc_ready, expected));

    reset_samples = {reset_samples[1:0], rst_n === 1'b1};
    // checks start once a reset has reached the port
    if (rst_n === 1'b0) begin
      low_run++;
      if (low_run >= 3)
        armed = 1;
    end else begin
      low_run = 0;
    end
    // rst_n sampled two edges ago is the synchronized reset of the cycle just ended
    if (!reset_samples[2]) begin
      high_run = 0;
      accepted.delete();
      spine.delete();
    end else if (high_run < WAKE_EDGES) begin
      high_run++;
    end

    if (reset_samples[2]) begin
      expected = ready_rule(cycle, prc_ready === 1'b1, high_run);

      if (prc_valid === 1'b1 && prc_ready === 1'b1) begin
        strike = prc_data[125:114];
        item.handshake = cycle;
        item.lane = int'(strike) % LANES;
        item.theo = prc_data[127:126] == 2'd0;
        item.refused = prc_data[127] || int'(strike) >= 256 * LANES;
        item.entry = earliest_entry(cycle, (accepted.size() > 0) ? accepted[$].entry : cycle - 16);
        if (!item.refused) begin
          item.entry = spine_slot(item.entry, item.theo, item.lane);
          spine[item.entry] = 2 * item.lane + (item.theo ? 1 : 0);
          if (armed && item.entry > cycle + SPINE_LIMIT)
            report($sformatf("cycle %0d: accepted transaction reaches the spine register in cycle %0d", cycle,
                             item.entry));
        end
        accepted.push_back(item);
      end

      while (accepted.size() > 1 && accepted[0].entry < cycle - 2)
        void'(accepted.pop_front());
      while (spine.first(oldest) && oldest < cycle - 12)
        spine.delete(oldest);
    end else begin
      expected = 0;
    end
  end

endmodule
