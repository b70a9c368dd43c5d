module qse_ring_node (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,
  input  wire [2:0]   lane_id,
  input  wire [9:0]   rn_in,
  output reg  [9:0]   rn_out,
  output reg          ram_req,
  output reg          ram_we,
  output reg          ram_fee,
  output reg  [5:0]   ram_addr,
  input  wire         ram_grant,
  output wire [255:0] row,
  input  wire [255:0] curve_rdata,
  input  wire [27:0]  fee_rdata,
  output reg          range_we,
  output wire [4:0]   range_addr,
  output wire [25:0]  range_wdata,
  input  wire [25:0]  range_rdata
);

  localparam CTL_HEADER = 2'd1;
  localparam CTL_BODY = 2'd2;
  localparam CTL_ABORT = 2'd3;
  localparam PHASE_NONE = 2'd0;
  localparam PHASE_ADDRESS = 2'd1;
  localparam PHASE_DATA = 2'd2;

  wire [1:0] ctl = rn_in[9:8];
  wire [7:0] in_byte = rn_in[7:0];
  wire       header = (ctl == CTL_HEADER);
  wire       body = (ctl == CTL_BODY);
  wire       abort = (ctl == CTL_ABORT);

  reg [1:0]   phase;
  reg         frame_write;
  reg [1:0]   frame_target;
  reg [5:0]   frame_addr;
  reg [4:0]   count;
  reg         load_table;
  reg         read_pending;
  reg [1:0]   read_inflight;
  reg [255:0] buffer;

  // header: write to this lane or to every lane, read from this lane only
  wire [1:0] head_op = in_byte[7:6];
  wire [1:0] head_target = in_byte[5:4];
  wire [3:0] head_node = in_byte[3:0];
  wire       own_node = (head_node == {1'b0, lane_id});
  wire       accept_write = (head_op == 2'd1) & (head_target != 2'd3) & (own_node | (head_node == 4'hf));
  wire       accept_read = (head_op == 2'd2) & own_node;

  // address: curve and fee rows 0..63, classes 0..31, register 0
  wire address_ok = (frame_target[1] == 1'b0) ? (in_byte[7:6] == 2'd0) : (frame_target == 2'd2) ? (in_byte[7:5] == 3'd0) : (in_byte == 8'd0);
  wire address_taken = (phase == PHASE_ADDRESS) & body & address_ok;
  wire data_byte = (phase == PHASE_DATA) & body;
  wire last_byte = data_byte & (count == ((frame_target == 2'd0) ? 5'd31 : 5'd3));
  wire ram_target = ~frame_target[1];

  always @(posedge clk) begin
    if (reset)
      phase <= PHASE_NONE;
    else if (abort)
      phase <= PHASE_NONE;
    else if (header)
      phase <= (accept_write | accept_read) ? PHASE_ADDRESS : PHASE_NONE;
    else if (phase == PHASE_ADDRESS & body)
      phase <= address_ok ? PHASE_DATA : PHASE_NONE;
    else if (last_byte)
      phase <= PHASE_NONE;
  end

  always @(posedge clk) begin
    if (header) begin
      frame_write <= (head_op == 2'd1);
      frame_target <= head_target;
    end
    if (address_taken)
      frame_addr <= in_byte[5:0];
    if (address_taken)
      count <= 5'd0;
    else if (data_byte)
      count <= count + 5'd1;
  end

  // ram request: a read after its address byte, a write after its last byte
  // a write can wait behind nine preempting reads while the next frame arrives, so its row and address are
  // held, and a read of the next frame starts only once the write is granted to keep the row buffer intact
  wire write_waiting = ram_req & ram_we;
  wire read_start = read_pending & ~write_waiting;
  wire read_request = read_start & ram_target;
  wire write_request = last_byte & frame_write & ram_target;

  always @(posedge clk) begin
    if (reset | abort | header)
      read_pending <= 1'b0;
    else if (address_taken & ~frame_write)
      read_pending <= 1'b1;
    else if (read_start)
      read_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (reset)
      ram_req <= 1'b0;
    else if (read_request | write_request)
      ram_req <= 1'b1;
    else if (ram_grant | ((abort | header) & ~ram_we))
      ram_req <= 1'b0;
    if (read_request | write_request) begin
      ram_we <= frame_write;
      ram_fee <= frame_target[0];
      ram_addr <= frame_addr;
    end
  end

  // read data returns two cycles after the grant
  always @(posedge clk) begin
    if (reset | abort | header)
      read_inflight <= 2'd0;
    else
      read_inflight <= {read_inflight[0], ram_grant & ~ram_we};
  end

  always @(posedge clk) begin
    if (reset)
      load_table <= 1'b0;
    else
      load_table <= read_start & frame_target[1];
  end

  always @(posedge clk) begin
    if (reset)
      range_we <= 1'b0;
    else
      range_we <= last_byte & frame_write & (frame_target == 2'd2);
  end

  assign range_addr = frame_addr[4:0];
  assign range_wdata = buffer[25:0];

  // row buffer: writes shift bytes in, reads load it and shift it out
  // read data is loaded well before the first data byte, which comes 16 cycles after the address byte
  wire        read_return = read_inflight[1] & (phase == PHASE_DATA) & ~frame_write;
  wire        replace = data_byte & ~frame_write;
  wire [31:0] word = (frame_target == 2'd0) ? curve_rdata[255:224] : (frame_target == 2'd1) ? {4'd0, fee_rdata} : (frame_target == 2'd2) ? {6'd0, range_rdata} : {29'd0, lane_id};
  wire        load = read_return | load_table;
  wire        buffer_clk;

  qse_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | data_byte),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  always @(posedge buffer_clk) begin
    if (load)
      buffer <= {word, curve_rdata[223:0]};
    else
      buffer <= {buffer[247:0], in_byte};
  end

  assign row = buffer;

  always @(posedge clk) begin
    if (reset)
      rn_out <= 10'd0;
    else if (replace)
      rn_out <= {ctl, buffer[255:248]};
    else
      rn_out <= rn_in;
  end

endmodule
