module qse_reset_sync (
  input  wire clk,
  input  wire rst_async_n,
  output wire reset
);

  // no scan flop has an asynchronous reset, so both assertion and release pass the two stages
  reg stage1_n;
  reg stage2_n;

  always @(posedge clk) begin
    stage1_n <= rst_async_n;
    stage2_n <= stage1_n;
  end

  assign reset = ~stage2_n;

endmodule
