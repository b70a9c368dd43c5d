module qse_walker (
  input  wire       clk,
  input  wire       reset,
  output wire       busy,
  output reg  [7:0] index,
  output reg        done
);

  always @(posedge clk) begin
    if (reset) begin
      index <= 8'd0;
      done <= 1'b0;
    end else if (~done) begin
      index <= index + 8'd1;
      done <= (index == 8'd255);
    end
  end

  assign busy = ~done;

endmodule
