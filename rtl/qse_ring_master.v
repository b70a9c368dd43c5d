module qse_ring_master #(
  parameter LANES = 8
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        lanes_awake,

  input  wire        inbound_valid,
  input  wire [8:0]  inbound_data,
  output wire        inbound_pop,
  output wire        return_push,
  output wire [8:0]  return_data,
  input  wire [3:0]  return_level,

  output reg  [9:0]  ring_to_lanes,
  input  wire [9:0]  ring_from_lanes,

  input  wire [15:0] refused_count,
  input  wire        lanes_ready,
  output reg         refused_clear,

  output reg         snapshot_request,
  output wire [4:0]  snapshot_class,
  input  wire        snapshot_grant,
  input  wire        snapshot_ready,
  input  wire [47:0] snapshot_delta,
  input  wire [47:0] snapshot_vega
);

  localparam [31:0] LANE_TOTAL = LANES;
  localparam [7:0]  LANE_COUNT = LANE_TOTAL[7:0];

  // injection, one symbol every four cycles, abort first after reset
  reg  [3:0] spacing;
  reg  [3:0] in_flight;
  reg        abort_pending;
  reg        after_header;

  wire [4:0] committed;
  wire       slot;
  wire       send_abort;
  wire       send_byte;
  wire       sent;
  wire       address_sent;
  wire       retired;

  assign committed = {1'b0, return_level} + {1'b0, in_flight};
  assign slot = ~reset & lanes_awake & (spacing == 4'd0) & (committed <= 5'd7);
  assign send_abort = slot & abort_pending;
  assign send_byte = slot & ~abort_pending & inbound_valid;
  assign sent = send_abort | send_byte;
  assign address_sent = send_byte & after_header & ~inbound_data[8];
  assign inbound_pop = send_byte;

  always @(posedge clk) begin
    if (reset) begin
      ring_to_lanes <= 10'd0;
      spacing <= 4'd0;
      abort_pending <= 1'b1;
      after_header <= 1'b0;
      in_flight <= 4'd0;
    end else begin
      if (send_abort) begin
        ring_to_lanes <= {2'd3, 8'd0};
      end else if (send_byte) begin
        ring_to_lanes <= {~inbound_data[8], inbound_data[8], inbound_data[7:0]};
      end else begin
        ring_to_lanes <= 10'd0;
      end
      // the first data byte follows the address byte 16 cycles later, so that a node can finish its ram read
      // behind a burst of preempting reads
      if (address_sent) begin
        spacing <= 4'd15;
      end else if (sent) begin
        spacing <= 4'd3;
      end else if (spacing != 4'd0) begin
        spacing <= spacing - 4'd1;
      end
      if (send_abort) begin
        abort_pending <= 1'b0;
      end
      if (send_byte) begin
        after_header <= inbound_data[8];
      end
      in_flight <= in_flight + {3'd0, sent} - {3'd0, retired};
    end
  end

  // return path
  reg [9:0] returned;

  always @(posedge clk) begin
    returned <= ring_from_lanes;
  end

  reg        abort_wait;
  reg [1:0]  frame_op;
  reg [1:0]  frame_target;
  reg [3:0]  frame_node;
  reg [7:0]  frame_address;
  reg [5:0]  body_count;
  reg        serve;
  reg        snapshot_wait;
  reg        word_valid;
  reg [31:0] word;
  reg [2:0]  owed;

  wire [1:0] control;
  wire [7:0] value;
  wire       abort_back;
  wire       live;
  wire       header;
  wire       body;
  wire       address_byte;
  wire       data_byte;
  wire       top_target;
  wire       top_read;
  wire       known_register;
  wire       exposure_first;
  wire       arriving;
  wire [2:0] owed_total;
  wire       emit;
  wire       direct;

  assign control = returned[9:8];
  assign value = returned[7:0];
  assign abort_back = ~reset & abort_wait & (control == 2'd3);
  assign live = ~reset & ~abort_wait & ((control == 2'd1) | (control == 2'd2));
  assign header = live & (control == 2'd1);
  assign body = live & (control == 2'd2);
  assign address_byte = body & (body_count == 6'd0);
  assign data_byte = body & (body_count != 6'd0);

  // node 8, status registers
  assign top_target = (frame_node == 4'd8) & (frame_target == 2'd3);
  assign top_read = top_target & (frame_op == 2'd2);
  assign known_register = (value <= 8'd2) | value[7];
  assign exposure_first = value[7] & (value[1:0] == 2'd0);

  // read data replaces the returning data bytes, late when the snapshot is still pending
  assign arriving = data_byte & serve;
  assign owed_total = owed + {2'd0, arriving};
  assign emit = serve & word_valid & (owed_total != 3'd0);
  assign direct = live & ~arriving;
  assign return_push = direct | emit;
  assign return_data = emit ? {1'b0, word[31:24]} : {header, value};
  assign retired = return_push | abort_back;

  assign snapshot_class = frame_address[6:2];

  reg [31:0] register_value;

  always @* begin
    if (value[7]) begin
      if (value[1:0] == 2'd1) begin
        register_value = {snapshot_delta[15:0], snapshot_vega[47:32]};
      end else if (value[1:0] == 2'd2) begin
        register_value = snapshot_vega[31:0];
      end else begin
        register_value = {27'd0, value[6:2]};
      end
    end else if (value[1:0] == 2'd0) begin
      register_value = {8'd0, LANE_COUNT, 16'h0001};
    end else if (value[1:0] == 2'd1) begin
      register_value = {16'd0, refused_count};
    end else begin
      register_value = {31'd0, lanes_ready};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      abort_wait <= 1'b1;
      serve <= 1'b0;
      snapshot_wait <= 1'b0;
      snapshot_request <= 1'b0;
      word_valid <= 1'b0;
      owed <= 3'd0;
      body_count <= 6'd0;
      refused_clear <= 1'b0;
    end else begin
      if (abort_back) begin
        abort_wait <= 1'b0;
      end
      if (header) begin
        body_count <= 6'd0;
      end else if (body & (body_count != 6'd63)) begin
        body_count <= body_count + 6'd1;
      end
      if (header) begin
        serve <= 1'b0;
      end else if (address_byte) begin
        serve <= top_read & known_register;
      end
      if (address_byte) begin
        snapshot_wait <= top_read & exposure_first;
      end else if (snapshot_ready) begin
        snapshot_wait <= 1'b0;
      end
      if (address_byte & top_read & exposure_first) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_grant) begin
        snapshot_request <= 1'b0;
      end
      if (address_byte) begin
        word_valid <= top_read & known_register & ~exposure_first;
      end else if (snapshot_wait & snapshot_ready) begin
        word_valid <= 1'b1;
      end
      if (header) begin
        owed <= 3'd0;
      end else begin
        owed <= owed_total - {2'd0, emit};
      end
      refused_clear <= data_byte & top_target & (frame_op == 2'd1) & (frame_address == 8'd1) & (body_count == 6'd4);
    end
  end

  always @(posedge clk) begin
    if (header) begin
      frame_op <= value[7:6];
      frame_target <= value[5:4];
      frame_node <= value[3:0];
    end
    if (address_byte) begin
      frame_address <= value;
    end
    if (address_byte) begin
      word <= register_value;
    end else if (snapshot_wait & snapshot_ready) begin
      word <= snapshot_delta[47:16];
    end else if (emit) begin
      word <= {word[23:0], 8'd0};
    end
  end

endmodule
