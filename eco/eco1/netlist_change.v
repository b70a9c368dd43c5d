// The ECO's netlist change, written against the frozen layout: the inputs are the inverted outputs (QN) of
// existing registers, the gw_ready port buffer's net and the old D nets of the ring master's word, serve and
// word_valid registers; the outputs are their new D nets. The new registers keep the names that the patched RTL
// gives them.
module qse_eco1_change (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        ring_reset,
  input  wire        gate_test,

  input  wire        spine_valid_n,
  input  wire        upd_theo_n,
  input  wire        gw_valid_n,
  input  wire        gw_ready,

  input  wire [9:0]  returned_n,
  input  wire        abort_wait_n,
  input  wire [5:0]  body_count_n,
  input  wire [1:0]  frame_op_n,
  input  wire [1:0]  frame_target_n,
  input  wire [3:0]  frame_node_n,
  input  wire [7:0]  frame_address_n,

  input  wire [31:0] word_next_base,
  input  wire        serve_next_base,
  input  wire        word_valid_next_base,
  output wire [31:0] word_next,
  output wire        serve_next,
  output wire        word_valid_next
);

  wire [2:0]  count_clear;
  wire [31:0] fill_count;
  wire [31:0] theo_count;
  wire [31:0] quote_count;

  qse_recon_counts u_recon_counts (
    .clk         (clk),
    .reset       (core_reset),
    .gate_test   (gate_test),
    .spine_valid (~spine_valid_n),
    .spine_theo  (~upd_theo_n),
    .gw_valid    (~gw_valid_n),
    .gw_ready    (gw_ready),
    .clear       (count_clear),
    .fill_count  (fill_count),
    .theo_count  (theo_count),
    .quote_count (quote_count)
  );

  qse_eco1_ring_master u_ring_master (
    .clk                  (clk),
    .reset                (ring_reset | core_reset),
    .returned             (~returned_n),
    .abort_wait           (~abort_wait_n),
    .body_count           (~body_count_n),
    .frame_op             (~frame_op_n),
    .frame_target         (~frame_target_n),
    .frame_node           (~frame_node_n),
    .frame_address        (~frame_address_n),
    .fill_count           (fill_count),
    .theo_count           (theo_count),
    .quote_count          (quote_count),
    .count_clear          (count_clear),
    .word_next_base       (word_next_base),
    .serve_next_base      (serve_next_base),
    .word_valid_next_base (word_valid_next_base),
    .word_next            (word_next),
    .serve_next           (serve_next),
    .word_valid_next      (word_valid_next)
  );

endmodule

// The ring master's part: the clear registers, and a select in front of the three registers' old D logic. The
// patched register_value differs from the frozen one only where value[7] is 0 and either value is 3, 4 or 5 (the
// counts) or value[1:0] is 0 (the version, whose bits 1:0 go from 01 to 10). known_register gains 3, 4 and 5,
// which serve and word_valid load at the address byte of a read of node 8, target 3.
module qse_eco1_ring_master (
  input  wire        clk,
  input  wire        reset,
  input  wire [9:0]  returned,
  input  wire        abort_wait,
  input  wire [5:0]  body_count,
  input  wire [1:0]  frame_op,
  input  wire [1:0]  frame_target,
  input  wire [3:0]  frame_node,
  input  wire [7:0]  frame_address,

  input  wire [31:0] fill_count,
  input  wire [31:0] theo_count,
  input  wire [31:0] quote_count,
  output reg  [2:0]  count_clear,

  input  wire [31:0] word_next_base,
  input  wire        serve_next_base,
  input  wire        word_valid_next_base,
  output wire [31:0] word_next,
  output wire        serve_next,
  output wire        word_valid_next
);

  wire [1:0] control;
  wire [7:0] value;
  wire       live;
  wire       address_byte;
  wire       data_byte;
  wire       top_target;
  wire       top_read;
  wire       count_register;
  wire       version_register;
  wire [31:0] count_value;

  assign control = returned[9:8];
  assign value = returned[7:0];
  assign live = ~reset & ~abort_wait & (control == 2'd2);
  assign address_byte = live & (body_count == 6'd0);
  assign data_byte = live & (body_count != 6'd0);
  assign top_target = (frame_node == 4'd8) & (frame_target == 2'd3);
  assign top_read = top_target & (frame_op == 2'd2);

  // what the patched register_value changes
  assign count_register = (value == 8'd3) | (value == 8'd4) | (value == 8'd5);
  assign version_register = ~value[7] & (value[1:0] == 2'd0) & (value != 8'd4);
  assign count_value = (value == 8'd3) ? fill_count : (value == 8'd4) ? theo_count : quote_count;

  assign word_next[31:2] = (address_byte & count_register) ? count_value[31:2] : word_next_base[31:2];
  assign word_next[1] = (address_byte & count_register) ? count_value[1] :
                        (address_byte & version_register) | word_next_base[1];
  assign word_next[0] = (address_byte & count_register) ? count_value[0] :
                        ~(address_byte & version_register) & word_next_base[0];

  assign serve_next = serve_next_base | (address_byte & top_read & count_register);
  assign word_valid_next = word_valid_next_base | (address_byte & top_read & count_register);

  always @(posedge clk) begin
    if (reset) begin
      count_clear <= 3'd0;
    end else begin
      count_clear[0] <= data_byte & top_target & (frame_op == 2'd1) & (frame_address == 8'd3) & (body_count == 6'd4);
      count_clear[1] <= data_byte & top_target & (frame_op == 2'd1) & (frame_address == 8'd4) & (body_count == 6'd4);
      count_clear[2] <= data_byte & top_target & (frame_op == 2'd1) & (frame_address == 8'd5) & (body_count == 6'd4);
    end
  end

endmodule
