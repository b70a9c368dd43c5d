module qse_ring_head (
  input  wire       clk,
  input  wire       ring_clk,
  input  wire       rst_n,
  input  wire       ring_rst_n,
  input  wire       core_reset,

  input  wire [7:0] ring_in,
  output reg  [7:0] ring_out,

  output wire       head_reset,
  output wire       inbound_valid,
  output wire [8:0] inbound_data,
  input  wire       inbound_pop,
  input  wire       return_push,
  input  wire [8:0] return_data,
  output wire [3:0] return_level
);

  // both resets into both domains
  wire ring_reset_ring;
  wire core_reset_ring;
  wire ring_reset_core;
  wire side_reset;

  qse_reset_sync u_ring_reset_ring (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .reset       (ring_reset_ring)
  );

  qse_reset_sync u_core_reset_ring (
    .clk         (ring_clk),
    .rst_async_n (rst_n),
    .reset       (core_reset_ring)
  );

  qse_reset_sync u_ring_reset_core (
    .clk         (clk),
    .rst_async_n (ring_rst_n),
    .reset       (ring_reset_core)
  );

  assign side_reset = ring_reset_ring | core_reset_ring;
  assign head_reset = ring_reset_core | core_reset;

  // fifos, {start of frame, byte}
  wire       inbound_push;
  wire [8:0] inbound_write_data;
  wire [3:0] inbound_write_level;
  wire [3:0] inbound_read_level;
  wire       outbound_pop;
  wire [8:0] outbound_data;
  wire [3:0] outbound_level;

  qse_async_fifo #(
    .WIDTH (9)
  ) u_inbound_fifo (
    .write_clk   (ring_clk),
    .write_reset (side_reset),
    .push        (inbound_push),
    .write_data  (inbound_write_data),
    .write_level (inbound_write_level),
    .read_clk    (clk),
    .read_reset  (head_reset),
    .pop         (inbound_pop),
    .read_data   (inbound_data),
    .read_level  (inbound_read_level)
  );

  qse_async_fifo #(
    .WIDTH (9)
  ) u_return_fifo (
    .write_clk   (clk),
    .write_reset (head_reset),
    .push        (return_push),
    .write_data  (return_data),
    .write_level (return_level),
    .read_clk    (ring_clk),
    .read_reset  (side_reset),
    .pop         (outbound_pop),
    .read_data   (outbound_data),
    .read_level  (outbound_level)
  );

  assign inbound_valid = (inbound_read_level != 4'd0);

  // framing of ring_in
  reg [7:0] ring_in_port;
  reg       previous_idle;
  reg       frame_active;
  reg       frame_dropped;
  reg [5:0] frame_remaining;

  wire is_command;
  wire is_dropped;
  wire frame_start;

  // op 3 frames are counted like the others, so their data bytes are never taken as headers
  assign is_command = (ring_in_port[7:6] == 2'd1) | (ring_in_port[7:6] == 2'd2);
  assign is_dropped = (ring_in_port[7:6] == 2'd3);
  assign frame_start = ~frame_active & (is_command | is_dropped) & previous_idle;

  always @(posedge ring_clk) begin
    ring_in_port <= ring_in;
    previous_idle <= ~is_command;
  end

  always @(posedge ring_clk) begin
    if (side_reset) begin
      frame_active <= 1'b0;
      frame_dropped <= 1'b0;
      frame_remaining <= 6'd0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      frame_dropped <= is_dropped;
      frame_remaining <= (ring_in_port[5:4] == 2'd0) ? 6'd33 : 6'd5;
    end else if (frame_active) begin
      frame_active <= (frame_remaining != 6'd1);
      frame_remaining <= frame_remaining - 6'd1;
    end
  end

  // a byte that finds the fifo full is lost
  assign inbound_push = ~side_reset & (frame_start ? is_command : (frame_active & ~frame_dropped)) &
                        (inbound_write_level != 4'd8);
  assign inbound_write_data = {frame_start, ring_in_port};

  // ring_out, a frame starts once four of its bytes are buffered
  reg       send_active;
  reg [5:0] send_remaining;

  wire head_available;
  wire head_is_start;
  wire send_start;
  wire send_next;
  wire discard;

  assign head_available = (outbound_level != 4'd0);
  assign head_is_start = outbound_data[8];
  assign send_start = ~send_active & head_available & head_is_start & (outbound_level >= 4'd4);
  assign discard = ~send_active & head_available & ~head_is_start;
  assign send_next = send_active & head_available;
  assign outbound_pop = ~side_reset & (send_start | send_next | discard);

  always @(posedge ring_clk) begin
    if (side_reset) begin
      ring_out <= 8'd0;
      send_active <= 1'b0;
      send_remaining <= 6'd0;
    end else begin
      ring_out <= (send_start | send_next) ? outbound_data[7:0] : 8'd0;
      if (send_start) begin
        send_active <= 1'b1;
        send_remaining <= (outbound_data[5:4] == 2'd0) ? 6'd33 : 6'd5;
      end else if (send_next) begin
        send_active <= (send_remaining != 6'd1);
        send_remaining <= send_remaining - 6'd1;
      end
    end
  end

endmodule
