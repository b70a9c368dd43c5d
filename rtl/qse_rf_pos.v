module qse_rf_pos (
  input  wire        clk,
  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [7:0]  windex,
  input  wire [31:0] wdata
);

  reg        ren_q;
  reg [6:0]  raddr_q;
  reg        wen_q;
  reg [6:0]  waddr_q;
  reg [1:0]  whalf_q;
  reg [31:0] wdata_q;

  always @(posedge clk) begin
    ren_q <= ren;
    raddr_q <= raddr;
    wen_q <= wen;
    waddr_q <= windex[7:1];
    whalf_q <= {windex[0], ~windex[0]};
    wdata_q <= wdata;
  end

  // two strikes per word, the mask picks the half
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  ({wdata_q, wdata_q}),
    .wmask_in  ({{32{whalf_q[1]}}, {32{whalf_q[0]}}})
  );

endmodule
