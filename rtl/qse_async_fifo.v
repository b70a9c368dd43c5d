module qse_async_fifo #(
  parameter WIDTH = 9
) (
  input  wire             write_clk,
  input  wire             write_reset,
  input  wire             push,
  input  wire [WIDTH-1:0] write_data,
  output wire [3:0]       write_level,

  input  wire             read_clk,
  input  wire             read_reset,
  input  wire             pop,
  output wire [WIDTH-1:0] read_data,
  output wire [3:0]       read_level
);

  // eight entries, 4-bit gray pointers
  reg [WIDTH-1:0] storage [0:7];
  reg [3:0]       write_binary;
  reg [3:0]       write_gray;
  reg [3:0]       read_binary;
  reg [3:0]       read_gray;

  wire [3:0] write_binary_next;
  wire [3:0] read_binary_next;
  wire [3:0] read_gray_synced;
  wire [3:0] write_gray_synced;
  wire [3:0] read_binary_synced;
  wire [3:0] write_binary_synced;

  // write side
  assign write_binary_next = write_binary + {3'd0, push};

  always @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
    end
  end

  always @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  qse_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign read_binary_synced[3] = read_gray_synced[3];
  assign read_binary_synced[2] = read_binary_synced[3] ^ read_gray_synced[2];
  assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
  assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];
  assign write_level = write_binary - read_binary_synced;

  // read side
  assign read_binary_next = read_binary + {3'd0, pop};

  always @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
    end
  end

  qse_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  assign write_binary_synced[3] = write_gray_synced[3];
  assign write_binary_synced[2] = write_binary_synced[3] ^ write_gray_synced[2];
  assign write_binary_synced[1] = write_binary_synced[2] ^ write_gray_synced[1];
  assign write_binary_synced[0] = write_binary_synced[1] ^ write_gray_synced[0];
  assign read_level = write_binary_synced - read_binary;
  assign read_data = storage[read_binary[2:0]];

endmodule
