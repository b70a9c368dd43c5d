`timescale 1ns/1ps

package qse_model_pkg;

  localparam int STRIKES = 4096;
  localparam int CLASSES = 32;
  localparam int MAX_LANES = 8;
  localparam int TOP_NODE = 8;
  localparam int ALL_NODES = 15;

  // ring targets
  localparam int TARGET_CURVE = 0;
  localparam int TARGET_FEE = 1;
  localparam int TARGET_RANGE = 2;
  localparam int TARGET_REGISTER = 3;

  localparam bit [31:0] INVALID_QUOTE = 32'hFFFF_0000;

  int error_count = 0;
  string first_error = "";

  function automatic void report_error(string text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    $display("MISMATCH %s", text);
  endfunction

  // signed arithmetic
  function automatic int sign_extend(longint value, int bits);
    longint shifted;
    shifted = value <<< (64 - bits);
    return int'(shifted >>> (64 - bits));
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint saturate48(longint value);
    return clamp(value, -(64'sd1 <<< 47), (64'sd1 <<< 47) - 1);
  endfunction

  function automatic int saturate32(longint value);
    return int'(clamp(value, -(64'sd1 <<< 31), (64'sd1 <<< 31) - 1));
  endfunction

  function automatic int saturate16(longint value);
    return int'(clamp(value, -32768, 32767));
  endfunction

  function automatic int broadcast_value(longint accumulator);
    return saturate16(accumulator >>> 16);
  endfunction

  function automatic int frame_length(int target);
    return (target == TARGET_CURVE) ? 32 : 4;
  endfunction

  // quote arithmetic, returns {bid, ask}
  function automatic bit [31:0] quote_of(int theo, int class_delta, int class_vega, bit [255:0] curve, bit [27:0] fee);
    int x;
    int segment;
    int breakpoint;
    int base;
    int slope;
    int offset;
    int product;
    int skew;
    int magnitude;
    int fee_value;
    int width0;
    int width1;
    int band;
    int tick_lo;
    int tick_hi;
    int half_width;
    int center;
    int bid_raw;
    int ask_raw;
    int tick_bid;
    int tick_ask;
    longint bid;
    longint ask;
    bit [15:0] bid_field;
    bit [15:0] ask_field;

    x = class_delta >>> 4;
    segment = 0;
    for (int j = 1; j < 8; j++)
      if (x >= sign_extend(curve[32*j+20 +: 12], 12))
        segment = j;
    breakpoint = sign_extend(curve[32*segment+20 +: 12], 12);
    base = sign_extend(curve[32*segment+10 +: 10], 10);
    slope = sign_extend(curve[32*segment +: 10], 10);
    offset = x - breakpoint;
    product = slope * offset;
    skew = saturate16(longint'(base * 16) + longint'(product >>> 6));

    magnitude = (class_vega < 0) ? -class_vega : class_vega;
    if (magnitude > 32767)
      magnitude = 32767;
    fee_value = int'(fee[27:22]);
    width0 = int'(fee[21:16]);
    width1 = int'(fee[15:10]);
    band = int'(fee[9:4]);
    tick_lo = int'(fee[3:2]);
    tick_hi = int'(fee[1:0]);
    half_width = width0 + ((width1 * magnitude) >> 10);

    center = theo - skew;
    bid_raw = center - half_width - fee_value;
    ask_raw = center + half_width + fee_value;
    tick_bid = (bid_raw >= band * 1024) ? tick_hi : tick_lo;
    tick_ask = (ask_raw >= band * 1024) ? tick_hi : tick_lo;
    bid = longint'((bid_raw >>> tick_bid) <<< tick_bid);
    ask = longint'(((ask_raw + (1 << tick_ask) - 1) >>> tick_ask) <<< tick_ask);
    bid_field = 16'(clamp(bid, 0, 65535));
    ask_field = 16'(clamp(ask, 0, 65535));
    return {bid_field, ask_field};
  endfunction

  // expected reply of one ring frame
  class ring_expectation;
    int data[$];
    bit care[$];
  endclass

  class qse_model;
    int lanes;

    // theo RAM rows and positions by global strike
    int row_theo[STRIKES];
    int row_delta[STRIKES];
    int row_vega[STRIKES];
    int row_class[STRIKES];
    int position[STRIKES];

    // class accumulators and their snapshot
    longint accumulated_delta[CLASSES];
    longint accumulated_vega[CLASSES];
    longint snapshot_delta;
    longint snapshot_vega;
    bit snapshot_known;

    int refused;
    bit lanes_ready;

    // lane tables
    bit [255:0] curve[MAX_LANES][64];
    bit curve_known[MAX_LANES][64];
    bit [27:0] fee[MAX_LANES][64];
    bit fee_known[MAX_LANES][64];
    bit range_valid[MAX_LANES][CLASSES];
    bit range_head[MAX_LANES][CLASSES];
    int range_first[MAX_LANES][CLASSES];
    int range_split[MAX_LANES][CLASSES];
    int range_last[MAX_LANES][CLASSES];
    bit range_valid_known[MAX_LANES][CLASSES];
    bit range_fields_known[MAX_LANES][CLASSES];

    // range class of each strike, -1 if none
    int strike_class[STRIKES];

    function new();
      lanes = MAX_LANES;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        for (int row = 0; row < 64; row++) begin
          curve_known[lane][row] = 0;
          fee_known[lane][row] = 0;
        end
        for (int cls = 0; cls < CLASSES; cls++) begin
          range_valid_known[lane][cls] = 0;
          range_fields_known[lane][cls] = 0;
          range_valid[lane][cls] = 0;
          range_head[lane][cls] = 0;
        end
      end
      core_reset();
    endfunction

    function void core_reset();
      for (int strike = 0; strike < STRIKES; strike++) begin
        row_theo[strike] = 0;
        row_delta[strike] = 0;
        row_vega[strike] = 0;
        row_class[strike] = 0;
        position[strike] = 0;
      end
      for (int cls = 0; cls < CLASSES; cls++) begin
        accumulated_delta[cls] = 0;
        accumulated_vega[cls] = 0;
      end
      snapshot_delta = 0;
      snapshot_vega = 0;
      snapshot_known = 1;
      refused = 0;
      lanes_ready = 0;
      for (int lane = 0; lane < MAX_LANES; lane++)
        for (int cls = 0; cls < CLASSES; cls++) begin
          range_valid[lane][cls] = 0;
          range_head[lane][cls] = 0;
          range_first[lane][cls] = 0;
          range_split[lane][cls] = 0;
          range_last[lane][cls] = 0;
          range_valid_known[lane][cls] = 1;
          range_fields_known[lane][cls] = 1;
        end
      rebuild_strike_classes();
    endfunction

    function int lane_of(int strike);
      return strike % lanes;
    endfunction

    function int index_of(int strike);
      return strike / lanes;
    endfunction

    function void rebuild_strike_classes();
      for (int strike = 0; strike < STRIKES; strike++)
        strike_class[strike] = -1;
      for (int lane = 0; lane < lanes; lane++)
        for (int cls = 0; cls < CLASSES; cls++)
          if (range_valid[lane][cls] && range_fields_known[lane][cls])
            for (int index = range_first[lane][cls]; index <= range_last[lane][cls] && index < 256; index++)
              strike_class[index * lanes + lane] = cls;
    endfunction

    function void class_strikes(int cls, ref int strikes[$]);
      strikes.delete();
      for (int lane = 0; lane < lanes; lane++)
        if (range_valid[lane][cls] && range_fields_known[lane][cls])
          for (int index = range_first[lane][cls]; index <= range_last[lane][cls] && index < 256; index++)
            strikes.push_back(index * lanes + lane);
    endfunction

    // local range of a global strike block in one lane
    function bit lane_range(int first, int count, int split, int lane, output int local_first,
                            output int local_split, output int local_last);
      int last;
      last = first + count - 1;
      local_first = (first - lane + lanes - 1) / lanes;
      if (last < lane) begin
        local_last = -1;
      end else begin
        local_last = (last - lane) / lanes;
      end
      local_split = (split - lane + lanes - 1) / lanes;
      if (split < lane)
        local_split = 0;
      if (local_split < local_first)
        local_split = local_first;
      if (local_split > local_last + 1)
        local_split = local_last + 1;
      return count > 0 && local_first <= local_last;
    endfunction

    function bit is_refused(bit [127:0] data);
      return data[127:126] >= 2 || int'(data[125:114]) >= 256 * lanes;
    endfunction

    // one west transaction; returns 0 when refused
    function bit apply(bit [127:0] data, output int cls);
      int strike;
      int quantity;
      int new_delta;
      int new_vega;
      longint change_delta;
      longint change_vega;

      cls = -1;
      if (is_refused(data)) begin
        if (refused < 65535)
          refused++;
        return 0;
      end
      strike = int'(data[125:114]);
      if (data[127:126] == 1) begin
        quantity = sign_extend(data[15:0], 16);
        change_delta = longint'(quantity) * longint'(row_delta[strike]);
        change_vega = longint'(quantity) * longint'(row_vega[strike]);
        cls = row_class[strike];
        position[strike] = saturate32(longint'(position[strike]) + longint'(quantity));
      end else begin
        new_delta = sign_extend(data[63:48], 16);
        new_vega = sign_extend(data[47:32], 16);
        change_delta = longint'(position[strike]) * longint'(new_delta - row_delta[strike]);
        change_vega = longint'(position[strike]) * longint'(new_vega - row_vega[strike]);
        cls = int'(data[113:109]);
        row_theo[strike] = int'(data[79:64]);
        row_delta[strike] = new_delta;
        row_vega[strike] = new_vega;
        row_class[strike] = cls;
      end
      accumulated_delta[cls] = saturate48(accumulated_delta[cls] + change_delta);
      accumulated_vega[cls] = saturate48(accumulated_vega[cls] + change_vega);
      return 1;
    endfunction

    function int class_delta(int cls);
      return broadcast_value(accumulated_delta[cls]);
    endfunction

    function int class_vega(int cls);
      return broadcast_value(accumulated_vega[cls]);
    endfunction

    // quote of a strike for given theo and class exposure; known is 0 when a table row was never written
    function bit [31:0] strike_quote(int strike, int cls, int theo, int delta_value, int vega_value, output bit known);
      int lane;
      int index;
      int row;
      lane = lane_of(strike);
      index = index_of(strike);
      row = cls * 2 + ((index >= range_split[lane][cls]) ? 1 : 0);
      known = curve_known[lane][row] && fee_known[lane][row];
      return quote_of(theo, delta_value, vega_value, curve[lane][row], fee[lane][row]);
    endfunction

    // ring read data of a node, or the unchanged frame
    function void read_reply(int node, int target, int address, int sent[$], ring_expectation expectation);
      bit [255:0] value;
      bit known;
      int length;
      bit handled;
      int cls;
      int register_index;

      length = frame_length(target);
      value = '0;
      known = 1;
      handled = 0;
      // rows, classes and registers a node does not serve come back unchanged
      if (node < lanes && (target == TARGET_REGISTER ? address == 0 : address < ((target == TARGET_RANGE) ? CLASSES : 64))) begin
        handled = 1;
        case (target)
          TARGET_CURVE: begin
            known = curve_known[node][address];
            value = curve[node][address];
          end
          TARGET_FEE: begin
            known = fee_known[node][address];
            value = {228'd0, fee[node][address]};
          end
          TARGET_RANGE: begin
            known = range_valid_known[node][address] && range_fields_known[node][address];
            value = {230'd0, range_head[node][address], range_valid[node][address], 8'(range_first[node][address]),
                     8'(range_split[node][address]), 8'(range_last[node][address])};
          end
          default: value = {253'd0, 3'(node)};
        endcase
      end else if (node == TOP_NODE && target == TARGET_REGISTER && (address <= 2 || address >= 8'h80)) begin
        handled = 1;
        if (address == 0) begin
          value = {224'd0, 8'd0, 8'(lanes), 16'h0001};
        end else if (address == 1) begin
          value = {224'd0, 16'd0, 16'(refused)};
        end else if (address == 2) begin
          value = {255'd0, lanes_ready};
        end else begin
          cls = (address - 8'h80) / 4;
          register_index = (address - 8'h80) % 4;
          case (register_index)
            0: value = {224'd0, 32'(accumulated_delta[cls] >>> 16)};
            1: begin
              known = snapshot_known;
              value = {224'd0, 16'(snapshot_delta), 16'(snapshot_vega >>> 32)};
            end
            2: begin
              known = snapshot_known;
              value = {224'd0, 32'(snapshot_vega)};
            end
            default: value = {224'd0, 27'd0, 5'(cls)};
          endcase
        end
      end
      expectation.data.delete();
      expectation.care.delete();
      for (int position_index = 0; position_index < length; position_index++) begin
        if (handled) begin
          expectation.data.push_back(int'(value[8*(length-1-position_index) +: 8]));
          expectation.care.push_back(known);
        end else begin
          expectation.data.push_back(sent[position_index]);
          expectation.care.push_back(1);
        end
      end
    endfunction

    // state change of a frame that came back
    function void frame_effect(int header, int address, int sent[$]);
      int operation;
      int target;
      int node;
      bit [255:0] value;
      int length;
      int cls;
      operation = header[7:6];
      target = header[5:4];
      node = header[3:0];
      length = frame_length(target);
      value = '0;
      for (int position_index = 0; position_index < length; position_index++)
        value = {value[247:0], 8'(sent[position_index])};
      if (operation == 1) begin
        for (int lane = 0; lane < lanes; lane++) begin
          if (node != lane && node != ALL_NODES)
            continue;
          case (target)
            TARGET_CURVE: if (address < 64) begin
              curve[lane][address] = value;
              curve_known[lane][address] = 1;
            end
            TARGET_FEE: if (address < 64) begin
              fee[lane][address] = value[27:0];
              fee_known[lane][address] = 1;
            end
            TARGET_RANGE: if (address < CLASSES) begin
              range_valid[lane][address] = value[24];
              range_head[lane][address] = value[25];
              range_first[lane][address] = int'(value[23:16]);
              range_split[lane][address] = int'(value[15:8]);
              range_last[lane][address] = int'(value[7:0]);
              range_valid_known[lane][address] = 1;
              range_fields_known[lane][address] = 1;
            end
            default: ;
          endcase
        end
        if (node == TOP_NODE && target == TARGET_REGISTER && address == 1)
          refused = 0;
        if (target == TARGET_RANGE)
          rebuild_strike_classes();
      end else if (operation == 2 && node == TOP_NODE && target == TARGET_REGISTER
                   && address >= 8'h80 && (address - 8'h80) % 4 == 0) begin
        cls = (address - 8'h80) / 4;
        snapshot_delta = accumulated_delta[cls];
        snapshot_vega = accumulated_vega[cls];
        snapshot_known = 1;
      end
    endfunction

    // a write that may or may not have landed
    function void frame_uncertain(int header, int address);
      int target;
      int node;
      target = header[5:4];
      node = header[3:0];
      if (header[7:6] != 1)
        return;
      for (int lane = 0; lane < lanes; lane++) begin
        if (node != lane && node != ALL_NODES)
          continue;
        case (target)
          TARGET_CURVE: if (address < 64) curve_known[lane][address] = 0;
          TARGET_FEE: if (address < 64) fee_known[lane][address] = 0;
          TARGET_RANGE: if (address < CLASSES) begin
            range_valid_known[lane][address] = 0;
            range_fields_known[lane][address] = 0;
          end
          default: ;
        endcase
      end
    endfunction
  endclass

endpackage
