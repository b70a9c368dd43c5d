module qse_west_input (
  input  wire        clk,
  input  wire        reset,
  input  wire        gate_test,
  input  wire        lanes_ready,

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
  output wire [1:0]  head_op,
  output wire [11:0] head_strike,
  output wire [52:0] head_payload,
  input  wire        head_take
);

  localparam WIDTH = 67;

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

  wire accepted;
  wire [52:0] port_payload;
  wire [WIDTH-1:0] port_entry;

  assign accepted = port_valid & ready_delayed;
  assign port_payload = (port_op == 2'd0) ? {port_class, port_theo, port_delta, port_vega} : {37'd0, port_quantity};
  assign port_entry = {port_op, port_strike, port_payload};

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
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // ready assumes no issue now and a transfer in every cycle with ready high
  wire [2:0] committed;

  assign committed = count + {2'd0, accepted} + {2'd0, prc_ready};

  always @(posedge clk) begin
    if (reset) begin
      prc_ready <= 1'b0;
    end else begin
      prc_ready <= lanes_ready & (committed <= 3'd3);
    end
  end

  assign head_entry = fifo_empty ? port_entry : fifo_head;
  assign head_valid = ~fifo_empty | accepted;
  assign head_op = head_entry[66:65];
  assign head_strike = head_entry[64:53];
  assign head_payload = head_entry[52:0];

endmodule
