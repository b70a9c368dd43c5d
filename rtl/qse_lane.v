module qse_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  lane_id,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire        upd_valid,
  input  wire        upd_theo,
  input  wire [7:0]  upd_index,
  input  wire [52:0] upd_data,
  output wire        exp_valid,
  output wire [4:0]  exp_class,
  output wire [47:0] exp_delta,
  output wire [47:0] exp_vega,
  input  wire        cls_valid,
  input  wire [4:0]  cls_class,
  input  wire [11:0] cls_delta,
  input  wire [15:0] cls_vega,
  output wire        qt_valid,
  output wire        qt_first,
  output wire [7:0]  qt_index,
  output wire [4:0]  qt_class,
  output wire [15:0] qt_bid,
  output wire [15:0] qt_ask,
  input  wire        qt_ready,
  output wire        qt_urgent,
  output wire        mon_first,
  output wire [4:0]  mon_class,
  output wire        mon_last,
  input  wire [9:0]  rn_in,
  output wire [9:0]  rn_out,
  output wire        lane_rdy
);

  // chains are stitched in the flow
  assign scan_out = 2'b00;

  wire test_enable = scan_en | test_mode;

  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // post-reset clear
  // the walker counts as busy during reset as well, where it would rewrite row 0 every cycle, so the memory
  // enables take it only once reset has ended
  wire       walk_active;
  wire       walk_busy = walk_active & ~reset;
  wire [7:0] walk_index;

  qse_walker u_walker (
    .clk   (clk),
    .reset (reset),
    .busy  (walk_active),
    .index (walk_index),
    .done  (lane_rdy)
  );

  // exposure update
  wire        upd_theo_req;
  wire        upd_theo_we;
  wire [7:0]  upd_theo_addr;
  wire [52:0] upd_theo_wdata;
  wire [52:0] theo_rdata;
  wire        pos_ren;
  wire [6:0]  pos_raddr;
  wire [63:0] pos_rdata;
  wire        pos_wen;
  wire [7:0]  pos_windex;
  wire [31:0] pos_wdata;

  qse_exposure_update u_exposure (
    .clk        (clk),
    .reset      (reset),
    .upd_valid  (upd_valid),
    .upd_theo   (upd_theo),
    .upd_index  (upd_index),
    .upd_data   (upd_data),
    .theo_req   (upd_theo_req),
    .theo_we    (upd_theo_we),
    .theo_addr  (upd_theo_addr),
    .theo_wdata (upd_theo_wdata),
    .theo_rdata (theo_rdata[36:0]),
    .pos_ren    (pos_ren),
    .pos_raddr  (pos_raddr),
    .pos_rdata  (pos_rdata),
    .pos_wen    (pos_wen),
    .pos_windex (pos_windex),
    .pos_wdata  (pos_wdata),
    .exp_valid  (exp_valid),
    .exp_class  (exp_class),
    .exp_delta  (exp_delta),
    .exp_vega   (exp_vega)
  );

  // requote scheduler
  wire [4:0]  expo_class;
  wire [11:0] expo_x;
  wire [14:0] expo_a;
  wire        range_we;
  wire [4:0]  range_addr;
  wire [25:0] range_wdata;
  wire [25:0] range_rdata;
  wire        ring_req;
  wire        ring_grant;
  wire        fifo_pop;
  wire        pass_unmoved;
  wire        prio_pop;
  wire        first_unmoved;
  wire        issue_valid;
  wire        issue_first;
  wire [7:0]  issue_index;
  wire [4:0]  issue_class;
  wire        issue_expiry;
  wire        issue_mon_first;
  wire        issue_mon_last;

  qse_requote_sched u_sched (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .ready        (lane_rdy),
    .cls_valid    (cls_valid),
    .cls_class    (cls_class),
    .cls_delta    (cls_delta),
    .cls_vega     (cls_vega),
    .expo_class   (expo_class),
    .expo_x       (expo_x),
    .expo_a       (expo_a),
    .range_we     (range_we),
    .range_addr   (range_addr),
    .range_wdata  (range_wdata),
    .range_rdata  (range_rdata),
    .theo_busy    (walk_busy | upd_theo_req),
    .ring_req     (ring_req),
    .ring_grant   (ring_grant),
    .fifo_pop     (fifo_pop),
    .pass_unmoved (pass_unmoved),
    .prio_pop     (prio_pop),
    .first_unmoved (first_unmoved),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_index  (issue_index),
    .issue_class  (issue_class),
    .issue_expiry (issue_expiry),
    .issue_mon_first (issue_mon_first),
    .issue_mon_last (issue_mon_last)
  );

  // requote pipe
  wire [255:0] curve_rdata;
  wire [27:0]  fee_rdata;
  wire         quote_ren;
  wire [6:0]   quote_raddr;
  wire [63:0]  quote_rdata;
  wire         quote_wen;
  wire [7:0]   quote_windex;
  wire [31:0]  quote_wdata;
  wire         fifo_fill;
  wire         fifo_commit;
  wire         prio_fill;
  wire         prio_commit;
  wire [44:0]  quote_entry;

  qse_requote_pipe u_pipe (
    .clk              (clk),
    .reset            (reset),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_index      (issue_index),
    .issue_class      (issue_class),
    .issue_mon_first  (issue_mon_first),
    .issue_mon_last   (issue_mon_last),
    .expo_class       (expo_class),
    .expo_x           (expo_x),
    .expo_a           (expo_a),
    .theo_value       (theo_rdata[52:37]),
    .curve_rdata      (curve_rdata),
    .fee_rdata        (fee_rdata),
    .quote_ren        (quote_ren),
    .quote_raddr      (quote_raddr),
    .quote_rdata      (quote_rdata),
    .quote_wen        (quote_wen),
    .quote_windex     (quote_windex),
    .quote_wdata      (quote_wdata),
    .fifo_fill        (fifo_fill),
    .fifo_commit      (fifo_commit),
    .prio_fill        (prio_fill),
    .prio_commit      (prio_commit),
    .entry            (quote_entry),
    .pass_unmoved     (pass_unmoved),
    .first_unmoved    (first_unmoved),
    .mon_first        (mon_first),
    .mon_class        (mon_class),
    .mon_last         (mon_last)
  );

  // output fifo
  qse_quote_fifo u_fifo (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .fifo_fill   (fifo_fill),
    .fifo_commit (fifo_commit),
    .prio_fill   (prio_fill),
    .prio_commit (prio_commit),
    .entry       (quote_entry),
    .prio_pop    (prio_pop),
    .pop         (fifo_pop),
    .qt_valid    (qt_valid),
    .qt_first    (qt_first),
    .qt_index    (qt_index),
    .qt_class    (qt_class),
    .qt_bid      (qt_bid),
    .qt_ask      (qt_ask),
    .qt_ready    (qt_ready),
    .qt_urgent   (qt_urgent)
  );

  // ring node
  wire         ring_we;
  wire         ring_fee;
  wire [5:0]   ring_addr;
  wire [255:0] ring_row;

  qse_ring_node u_ring (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .lane_id     (lane_id),
    .rn_in       (rn_in),
    .rn_out      (rn_out),
    .ram_req     (ring_req),
    .ram_we      (ring_we),
    .ram_fee     (ring_fee),
    .ram_addr    (ring_addr),
    .ram_grant   (ring_grant),
    .row         (ring_row),
    .curve_rdata (curve_rdata),
    .fee_rdata   (fee_rdata),
    .range_we    (range_we),
    .range_addr  (range_addr),
    .range_wdata (range_wdata),
    .range_rdata (range_rdata)
  );

  // theo ram: walker, then update accesses, then requote reads
  wire       theo_ce = walk_busy | upd_theo_req | issue_valid;
  wire       theo_we = walk_busy | upd_theo_we;
  wire [7:0] theo_addr = walk_busy ? walk_index : upd_theo_req ? upd_theo_addr : issue_index;

  qse_ram_theo u_theo_ram (
    .clk   (clk),
    .ce    (theo_ce),
    .we    (theo_we),
    .addr  (theo_addr),
    .wdata (walk_busy ? 53'd0 : upd_theo_wdata),
    .rdata (theo_rdata)
  );

  qse_rf_pos u_pos_rf (
    .clk    (clk),
    .ren    (pos_ren),
    .raddr  (pos_raddr),
    .rdata  (pos_rdata),
    .wen    (walk_busy | pos_wen),
    .windex (walk_busy ? walk_index : pos_windex),
    .wdata  (walk_busy ? 32'd0 : pos_wdata)
  );

  // an invalid last quote is bid ffff, ask 0000
  qse_rf_quote u_quote_rf (
    .clk    (clk),
    .ren    (quote_ren),
    .raddr  (quote_raddr),
    .rdata  (quote_rdata),
    .wen    (walk_busy | quote_wen),
    .windex (walk_busy ? walk_index : quote_windex),
    .wdata  (walk_busy ? 32'hffff0000 : quote_wdata)
  );

  // curve and fee rams: ring access, else requote reads
  wire [5:0] requote_row = {issue_class, issue_expiry};

  qse_ram_curve u_curve_ram (
    .clk   (clk),
    .ce    ((ring_grant & ~ring_fee) | (~ring_grant & issue_valid)),
    .we    (ring_grant & ring_we),
    .addr  (ring_grant ? ring_addr : requote_row),
    .wdata (ring_row),
    .rdata (curve_rdata)
  );

  qse_ram_fee u_fee_ram (
    .clk   (clk),
    .ce    ((ring_grant & ring_fee) | (~ring_grant & issue_valid)),
    .we    (ring_grant & ring_we),
    .addr  (ring_grant ? ring_addr : requote_row),
    .wdata (ring_row[27:0]),
    .rdata (fee_rdata)
  );

endmodule
