module qse_ram_theo (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [52:0] wdata,
  output wire [52:0] rdata
);

  reg        ce_q;
  reg        we_q;
  reg [7:0]  addr_q;
  reg [52:0] wdata_q;
  wire [63:0] row;

  always @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // row bits 10:0 are always zero
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   ({wdata_q, 11'd0}),
    .rd_out  (row)
  );

  assign rdata = row[63:11];

endmodule
