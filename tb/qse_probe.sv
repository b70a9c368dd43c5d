`timescale 1ns/1ps

package qse_probe_pkg;

  localparam int SLOTS = 8;
  localparam int DEPTH = 64;

  localparam int KIND_POS = 0;
  localparam int KIND_QUOTE = 1;
  localparam int KIND_CURVE = 2;
  localparam int KIND_FEE = 3;

  // what the probes saw in one cycle of one lane
  typedef struct {
    longint cycle;
    bit lane_seen;
    bit [2:0] lane_id;
    bit rst_n;
    bit lane_rdy;
    bit upd_valid;
    bit upd_theo;
    bit [7:0] upd_index;
    bit cls_valid;
    bit [4:0] cls_class;
    bit [11:0] cls_delta;
    bit [15:0] cls_vega;
    bit qt_valid;
    bit qt_first;
    bit qt_ready;
    bit qt_urgent;
    bit [7:0] qt_index;
    bit [4:0] qt_class;
    bit [15:0] qt_bid;
    bit [15:0] qt_ask;
    bit [9:0] rn_in;
    bit theo_seen;
    bit theo_ce;
    bit theo_we;
    bit [7:0] theo_addr;
    bit [63:0] theo_rd;
    bit pos_seen;
    bit pos_ren;
    bit [6:0] pos_raddr;
    bit pos_wen;
    bit [6:0] pos_waddr;
    bit [63:0] pos_wmask;
    bit quote_seen;
    bit quote_ren;
    bit [6:0] quote_raddr;
    bit quote_wen;
    bit [6:0] quote_waddr;
    bit [63:0] quote_wdata;
    bit [63:0] quote_wmask;
    bit curve_seen;
    bit curve_ce;
    bit curve_we;
    bit [5:0] curve_addr;
    bit fee_seen;
    bit fee_ce;
    bit fee_we;
    bit [5:0] fee_addr;
    bit unknown_enable;
  } probe_cycle_t;

  // label of the cycle that ends at the coming rising edge
  longint label;

  probe_cycle_t history[SLOTS][DEPTH];
  string lane_paths[$];
  int memory_probes;
  int unplaced_probes;

  function automatic int register_lane(string path);
    lane_paths.push_back(path);
    return lane_paths.size() - 1;
  endfunction

  // a macro belongs to the lane whose instance path begins its own
  function automatic int lane_slot_of(string path);
    int best;
    int best_length;
    best = -1;
    best_length = 0;
    foreach (lane_paths[slot])
      if (lane_paths[slot].len() > best_length && path.len() > lane_paths[slot].len()
          && path.substr(0, lane_paths[slot].len() - 1) == lane_paths[slot]) begin
        best = slot;
        best_length = lane_paths[slot].len();
      end
    return best;
  endfunction

  function automatic void open_entry(int slot);
    int row;
    row = int'(label % DEPTH);
    if (history[slot][row].cycle != label) begin
      history[slot][row] = '{default: '0};
      history[slot][row].cycle = label;
    end
  endfunction

  function automatic int row_of(longint cycle);
    return int'(cycle % DEPTH);
  endfunction

  function automatic string parent_path(string path);
    for (int index = path.len() - 1; index > 0; index--)
      if (path[index] == ".")
        return path.substr(0, index);
    return path;
  endfunction

endpackage

module qse_lane_probe
  import qse_probe_pkg::*;
(
  input wire        clk,
  input wire        rst_n,
  input wire [2:0]  lane_id,
  input wire        upd_valid,
  input wire        upd_theo,
  input wire [7:0]  upd_index,
  input wire        cls_valid,
  input wire [4:0]  cls_class,
  input wire [11:0] cls_delta,
  input wire [15:0] cls_vega,
  input wire        qt_valid,
  input wire        qt_first,
  input wire [7:0]  qt_index,
  input wire [4:0]  qt_class,
  input wire [15:0] qt_bid,
  input wire [15:0] qt_ask,
  input wire        qt_ready,
  input wire        qt_urgent,
  input wire [9:0]  rn_in,
  input wire        lane_rdy
);

  int slot;

  initial
    slot = register_lane(parent_path($sformatf("%m")));

  always @(negedge clk) begin
    int row;
    open_entry(slot);
    row = row_of(label);
    history[slot][row].lane_seen = 1;
    history[slot][row].lane_id = lane_id;
    history[slot][row].rst_n = rst_n === 1'b1;
    history[slot][row].lane_rdy = lane_rdy === 1'b1;
    history[slot][row].upd_valid = upd_valid === 1'b1;
    history[slot][row].upd_theo = upd_theo;
    history[slot][row].upd_index = upd_index;
    history[slot][row].cls_valid = cls_valid === 1'b1;
    history[slot][row].cls_class = cls_class;
    history[slot][row].cls_delta = cls_delta;
    history[slot][row].cls_vega = cls_vega;
    history[slot][row].qt_valid = qt_valid === 1'b1;
    history[slot][row].qt_first = qt_first;
    history[slot][row].qt_ready = qt_ready === 1'b1;
    history[slot][row].qt_urgent = qt_urgent === 1'b1;
    history[slot][row].qt_index = qt_index;
    history[slot][row].qt_class = qt_class;
    history[slot][row].qt_bid = qt_bid;
    history[slot][row].qt_ask = qt_ask;
    history[slot][row].rn_in = rn_in;
  end

endmodule

module qse_theo_probe
  import qse_probe_pkg::*;
(
  input wire        clk,
  input wire        ce_in,
  input wire        we_in,
  input wire [7:0]  addr_in,
  input wire [63:0] rd_out
);

  int slot;
  bit placed;

  initial begin
    placed = 0;
    memory_probes++;
  end

  always @(negedge clk) begin
    int row;
    if (!placed) begin
      placed = 1;
      slot = lane_slot_of($sformatf("%m"));
      if (slot < 0)
        unplaced_probes++;
    end
    if (slot >= 0) begin
      open_entry(slot);
      row = row_of(label);
      history[slot][row].theo_seen = 1;
      history[slot][row].theo_ce = ce_in === 1'b1;
      history[slot][row].theo_we = we_in === 1'b1;
      history[slot][row].theo_addr = addr_in;
      history[slot][row].theo_rd = rd_out;
      if ($isunknown({ce_in, we_in}))
        history[slot][row].unknown_enable = 1;
    end
  end

endmodule

// u_pos_rf and u_quote_rf share the macro; the instance name tells them apart
module qse_regfile_probe
  import qse_probe_pkg::*;
(
  input wire        rclk,
  input wire        ren_in,
  input wire [6:0]  raddr_in,
  input wire        wen_in,
  input wire [6:0]  waddr_in,
  input wire [63:0] wdata_in,
  input wire [63:0] wmask_in
);

  int slot;
  int kind;
  bit placed;

  initial begin
    placed = 0;
    memory_probes++;
  end

  function automatic bit has_text(string path, string text);
    for (int index = 0; index + text.len() <= path.len(); index++)
      if (path.substr(index, index + text.len() - 1) == text)
        return 1;
    return 0;
  endfunction

  always @(negedge rclk) begin
    int row;
    string path;
    if (!placed) begin
      placed = 1;
      path = $sformatf("%m");
      slot = lane_slot_of(path);
      kind = has_text(path, "u_quote_rf") ? KIND_QUOTE : (has_text(path, "u_pos_rf") ? KIND_POS : -1);
      if (slot < 0 || kind < 0) begin
        unplaced_probes++;
        slot = -1;
      end
    end
    if (slot >= 0) begin
      open_entry(slot);
      row = row_of(label);
      if ($isunknown({ren_in, wen_in}))
        history[slot][row].unknown_enable = 1;
      if (kind == KIND_POS) begin
        history[slot][row].pos_seen = 1;
        history[slot][row].pos_ren = ren_in === 1'b1;
        history[slot][row].pos_raddr = raddr_in;
        history[slot][row].pos_wen = wen_in === 1'b1;
        history[slot][row].pos_waddr = waddr_in;
        history[slot][row].pos_wmask = wmask_in;
      end else begin
        history[slot][row].quote_seen = 1;
        history[slot][row].quote_ren = ren_in === 1'b1;
        history[slot][row].quote_raddr = raddr_in;
        history[slot][row].quote_wen = wen_in === 1'b1;
        history[slot][row].quote_waddr = waddr_in;
        history[slot][row].quote_wdata = wdata_in;
        history[slot][row].quote_wmask = wmask_in;
      end
    end
  end

endmodule

module qse_table_probe
  import qse_probe_pkg::*;
(
  input wire       clk,
  input wire [1:0] kind,
  input wire       ce_in,
  input wire       we_in,
  input wire [5:0] addr_in
);

  int slot;
  bit placed;

  initial begin
    placed = 0;
    memory_probes++;
  end

  always @(negedge clk) begin
    int row;
    if (!placed) begin
      placed = 1;
      slot = lane_slot_of($sformatf("%m"));
      if (slot < 0)
        unplaced_probes++;
    end
    if (slot >= 0) begin
      open_entry(slot);
      row = row_of(label);
      if ($isunknown({ce_in, we_in}))
        history[slot][row].unknown_enable = 1;
      if (kind == KIND_CURVE) begin
        history[slot][row].curve_seen = 1;
        history[slot][row].curve_ce = ce_in === 1'b1;
        history[slot][row].curve_we = we_in === 1'b1;
        history[slot][row].curve_addr = addr_in;
      end else begin
        history[slot][row].fee_seen = 1;
        history[slot][row].fee_ce = ce_in === 1'b1;
        history[slot][row].fee_we = we_in === 1'b1;
        history[slot][row].fee_addr = addr_in;
      end
    end
  end

endmodule

// probes at the lane pins and at the macro pins, which every netlist keeps
bind qse_lane qse_lane_probe lane_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .lane_id   (lane_id),
  .upd_valid (upd_valid),
  .upd_theo  (upd_theo),
  .upd_index (upd_index),
  .cls_valid (cls_valid),
  .cls_class (cls_class),
  .cls_delta (cls_delta),
  .cls_vega  (cls_vega),
  .qt_valid  (qt_valid),
  .qt_first  (qt_first),
  .qt_index  (qt_index),
  .qt_class  (qt_class),
  .qt_bid    (qt_bid),
  .qt_ask    (qt_ask),
  .qt_ready  (qt_ready),
  .qt_urgent (qt_urgent),
  .rn_in     (rn_in),
  .lane_rdy  (lane_rdy)
);

bind fakeram_256x64 qse_theo_probe memory_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .rd_out  (rd_out)
);

bind fakeregfile_128x64 qse_regfile_probe memory_probe (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wen_in   (wen_in),
  .waddr_in (waddr_in),
  .wdata_in (wdata_in),
  .wmask_in (wmask_in)
);

bind fakeram7_64x256 qse_table_probe memory_probe (
  .clk     (clk),
  .kind    (2'd2),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind fakeram7_64x28 qse_table_probe memory_probe (
  .clk     (clk),
  .kind    (2'd3),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
