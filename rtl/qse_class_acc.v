module qse_class_acc #(
  parameter LANES = 8
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                gate_test,

  input  wire [LANES-1:0]    exp_valid,
  input  wire [LANES*5-1:0]  exp_class,
  input  wire [LANES*48-1:0] exp_delta,
  input  wire [LANES*48-1:0] exp_vega,

  input  wire                ring_request,
  input  wire [4:0]          ring_class,
  output reg                 ring_grant,
  output reg                 snapshot_ready,
  output reg  [47:0]         snapshot_delta,
  output reg  [47:0]         snapshot_vega,

  output wire                update_valid,
  output wire [4:0]          update_class,
  output wire [31:4]         update_delta,
  output wire [31:0]         update_vega
);

  // merge of the lane exposure outputs, at most one valid per cycle
  reg [4:0]  merged_class;
  reg [47:0] merged_delta;
  reg [47:0] merged_vega;
  integer lane;

  always @* begin
    merged_class = 5'd0;
    merged_delta = 48'd0;
    merged_vega = 48'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      merged_class = merged_class | (exp_class[lane*5 +: 5] & {5{exp_valid[lane]}});
      merged_delta = merged_delta | (exp_delta[lane*48 +: 48] & {48{exp_valid[lane]}});
      merged_vega = merged_vega | (exp_vega[lane*48 +: 48] & {48{exp_valid[lane]}});
    end
  end

  // the ring read takes the accumulator read port in a cycle without exposure
  wire        any_valid;
  wire        grant;
  wire [4:0]  select_class;
  wire        select_enable;
  wire [31:0] select_decoded;

  assign any_valid = |exp_valid;
  assign grant = ring_request & ~any_valid & ~ring_grant;
  assign select_class = any_valid ? merged_class : ring_class;
  assign select_enable = any_valid | grant;

  genvar class_index;
  generate
    for (class_index = 0; class_index < 32; class_index = class_index + 1) begin : g_decode
      assign select_decoded[class_index] = select_enable & (select_class == class_index);
    end
  endgenerate

  // spine register at the accumulator, the read select kept once per bank for fan-out
  reg        acc_valid;
  reg [31:0] delta_select;
  reg [31:0] vega_select;
  reg [4:0]  acc_class;
  reg [47:0] acc_delta;
  reg [47:0] acc_vega;

  always @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
      delta_select <= 32'd0;
      vega_select <= 32'd0;
      ring_grant <= 1'b0;
      snapshot_ready <= 1'b0;
    end else begin
      acc_valid <= any_valid;
      delta_select <= select_decoded;
      vega_select <= select_decoded;
      ring_grant <= grant;
      snapshot_ready <= ring_grant;
    end
  end

  always @(posedge clk) begin
    acc_class <= merged_class;
    acc_delta <= merged_delta;
    acc_vega <= merged_vega;
  end

  // class read
  wire [32*48-1:0] delta_bank;
  wire [32*48-1:0] vega_bank;
  reg  [47:0]      read_delta;
  reg  [47:0]      read_vega;
  integer entry;

  always @* begin
    read_delta = 48'd0;
    read_vega = 48'd0;
    for (entry = 0; entry < 32; entry = entry + 1) begin
      read_delta = read_delta | (delta_bank[entry*48 +: 48] & {48{delta_select[entry]}});
      read_vega = read_vega | (vega_bank[entry*48 +: 48] & {48{vega_select[entry]}});
    end
  end

  // add and saturate
  wire [47:0] delta_sum;
  wire [47:0] vega_sum;
  wire        delta_carry;
  wire        vega_carry;

  qse_class_adder #(
    .WIDTH (48)
  ) u_delta_adder (
    .a         (read_delta),
    .b         (acc_delta),
    .sum       (delta_sum),
    .carry_msb (delta_carry)
  );

  qse_class_adder #(
    .WIDTH (48)
  ) u_vega_adder (
    .a         (read_vega),
    .b         (acc_vega),
    .sum       (vega_sum),
    .carry_msb (vega_carry)
  );

  // overflow only when both signs agree, so the limit follows the early operand
  wire        delta_overflow;
  wire        vega_overflow;
  wire [47:0] delta_limit;
  wire [47:0] vega_limit;
  wire [47:0] delta_next;
  wire [47:0] vega_next;

  assign delta_overflow = (read_delta[47] ~^ acc_delta[47]) & (delta_carry ^ acc_delta[47]);
  assign vega_overflow = (read_vega[47] ~^ acc_vega[47]) & (vega_carry ^ acc_vega[47]);
  assign delta_limit = {acc_delta[47], {47{~acc_delta[47]}}};
  assign vega_limit = {acc_vega[47], {47{~acc_vega[47]}}};

  // reset writes zero into every class through the adder output
  assign delta_next = reset ? 48'd0 : (delta_overflow ? delta_limit : delta_sum);
  assign vega_next = reset ? 48'd0 : (vega_overflow ? vega_limit : vega_sum);

  // class registers, one clock gate per class
  generate
    for (class_index = 0; class_index < 32; class_index = class_index + 1) begin : g_class
      wire       class_clk;
      reg [47:0] delta_total;
      reg [47:0] vega_total;

      qse_clock_gate u_gate (
        .clk         (clk),
        .enable      ((acc_valid & delta_select[class_index]) | reset),
        .test_enable (gate_test),
        .gated_clk   (class_clk)
      );

      always @(posedge class_clk) begin
        delta_total <= delta_next;
        vega_total <= vega_next;
      end

      assign delta_bank[class_index*48 +: 48] = delta_total;
      assign vega_bank[class_index*48 +: 48] = vega_total;
    end
  endgenerate

  // ring snapshot, cleared in reset because the read select is zero then
  wire snapshot_clk;

  qse_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (ring_grant | reset),
    .test_enable (gate_test),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot_delta <= read_delta;
    snapshot_vega <= read_vega;
  end

  assign update_valid = acc_valid;
  assign update_class = acc_class;
  assign update_delta = delta_next[47:20];
  assign update_vega = vega_next[47:16];

endmodule
