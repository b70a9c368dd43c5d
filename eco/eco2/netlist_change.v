// ECO 2's netlist change, written against the spare base: the inputs are the inverted outputs (QN) of existing
// registers, the reset synchronizers, the merge's take and the old D nets of the registers that the change takes
// over; the outputs are their new D nets and the output gate's enable. The two new registers map to spare flops.
module qse_eco2_change (
  input  wire       clk,
  input  wire       core_reset,
  input  wire       ring_reset,

  input  wire [9:0] returned_n,
  input  wire       abort_wait_n,
  input  wire [5:0] body_count_n,
  input  wire [1:0] frame_op_n,
  input  wire [1:0] frame_target_n,
  input  wire [3:0] frame_node_n,
  input  wire [7:0] frame_address_n,

  input  wire       gw_valid_n,
  input  wire       read_pointer_n,
  input  wire [1:0] entry_valid_n,
  input  wire       take,
  input  wire       take_far,

  input  wire [1:0] word_next_base,
  input  wire       serve_next_base,
  input  wire       word_valid_next_base,
  input  wire       read_pointer_next_base,
  input  wire [1:0] entry_valid_next_base,
  output wire [1:0] word_next,
  output wire       serve_next,
  output wire       word_valid_next,
  output wire       read_pointer_next,
  output wire [1:0] entry_valid_next,
  output wire       gw_valid_next,
  output wire       out_enable
);

  wire [1:0] control;
  wire [7:0] value;
  wire [5:0] body_count;
  wire       live;
  wire       address_byte;
  wire       data_byte;
  wire       top_target;
  wire       top_read;
  wire       hold_register;
  wire       version_register;
  wire       hold_write;

  assign control = ~returned_n[9:8];
  assign value = ~returned_n[7:0];
  assign body_count = ~body_count_n;
  assign live = ~(ring_reset | core_reset) & abort_wait_n & (control == 2'd2);
  assign address_byte = live & (body_count == 6'd0);
  assign data_byte = live & (body_count != 6'd0);
  assign top_target = (~frame_node_n == 4'd8) & (~frame_target_n == 2'd3);
  assign top_read = top_target & (~frame_op_n == 2'd2);

  // register 0x06 and the version's bit 0, which goes from 0 to 1
  assign hold_register = value == 8'd6;
  assign version_register = ~value[7] & (value[1:0] == 2'd0) & (value != 8'd4);
  assign hold_write = data_byte & top_target & (~frame_op_n == 2'd1) & (~frame_address_n == 8'd6) & (body_count == 6'd4);

  reg quote_hold;

  always @(posedge clk) begin
    if (core_reset) begin
      quote_hold <= 1'b0;
    end else if (hold_write) begin
      quote_hold <= value[0];
    end
  end

  assign word_next[0] = (address_byte & hold_register) ? quote_hold : (address_byte & version_register) | word_next_base[0];
  assign word_next[1] = (address_byte & hold_register) ? quote_hold & gw_valid_n : word_next_base[1];
  assign serve_next = serve_next_base | (address_byte & top_read & hold_register);
  assign word_valid_next = word_valid_next_base | (address_byte & top_read & hold_register);

  // The merge under the hold runs as with gw_ready low, and a quote that reaches the port register while the hold
  // is set is held there unoffered (held) until the hold is cleared. gw_valid and held are computed here from take
  // and from registers, not behind the old logic, since take arrives late from gw_ready. The core reset goes first,
  // as in the old logic.
  reg  held;
  wire head_valid;
  wire holding;

  assign head_valid = read_pointer_n ? ~entry_valid_n[0] : ~entry_valid_n[1];
  assign quote_hold_release = ~quote_hold;

  always @(posedge clk) begin
    if (core_reset) begin
      held <= 1'b0;
    end else begin
      held <= quote_hold & (held | (take & head_valid));
    end
  end

  // one AND2 at the output gate's enable, on the far end of take's wire, in place of the NAND2 and inverter that
  // synthesis picks
  AND2x2_ASAP7_75t_L u_enable_gate (
    .A (take_far),
    .B (~held),
    .Y (out_enable)
  );

  // the entries and the read pointer stand still while a quote is held: held implies gw_valid low, so take is high,
  // and the old D has only dropped the head entry and moved the pointer
  assign holding = held & ~core_reset;
  assign read_pointer_next = holding ? ~read_pointer_n : read_pointer_next_base;
  assign entry_valid_next[0] = entry_valid_next_base[0] | (holding & ~entry_valid_n[0]);
  assign entry_valid_next[1] = entry_valid_next_base[1] | (holding & ~entry_valid_n[1]);

  assign gw_valid_next = ~core_reset & (held ? quote_hold_release | ~gw_valid_n : take ? head_valid & ~quote_hold : ~gw_valid_n);

endmodule
