`timescale 1ns/1ps
module xprop_tb;

  // edges from a reset pin until the ports show it: two synchronizer flops and the output flop
  localparam int RESET_MARGIN = 4;
  localparam int RESET_CYCLES = 8;
  // the lanes' walkers clear their memories for 256 cycles after the core reset
  localparam int RUN_CYCLES = 600;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         prc_valid = 1'b0;
  logic [127:0] prc_data = '0;
  logic         gw_ready = 1'b1;
  logic [7:0]   ring_in = '0;
  wire          prc_ready;
  wire          gw_valid;
  wire  [111:0] gw_data;
  wire          mon_first;
  wire  [4:0]   mon_class;
  wire          mon_last;
  wire  [7:0]   ring_out;
  wire  [16:0]  scan_out;

  always #0.5 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  qse_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .prc_valid  (prc_valid),
    .prc_data   (prc_data),
    .prc_ready  (prc_ready),
    .gw_valid   (gw_valid),
    .gw_data    (gw_data),
    .gw_ready   (gw_ready),
    .mon_first  (mon_first),
    .mon_class  (mon_class),
    .mon_last   (mon_last),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // edges of each clock since its reset pin last fell, held once past the margin
  int core_edges = 0;
  int ring_edges = 0;
  int core_cycle = 0;
  int errors = 0;
  int ready_cycle = -1;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (!rst_n && core_edges < RESET_MARGIN)
      core_edges <= core_edges + 1;
  end

  always @(posedge ring_clk)
    if (!ring_rst_n && ring_edges < RESET_MARGIN)
      ring_edges <= ring_edges + 1;

  // sampled midway between edges
  always @(negedge clk) begin
    if (core_edges >= RESET_MARGIN) begin
      if ($isunknown(prc_ready)) begin
        errors++;
        if (errors <= 10)
          $display("XPROP FAIL cycle %0d: prc_ready is %b", core_cycle, prc_ready);
      end
      if ($isunknown(gw_valid)) begin
        errors++;
        if (errors <= 10)
          $display("XPROP FAIL cycle %0d: gw_valid is %b", core_cycle, gw_valid);
      end
      if ($isunknown({mon_first, mon_class, mon_last})) begin
        errors++;
        if (errors <= 10)
          $display("XPROP FAIL cycle %0d: mon_first, mon_class, mon_last are %b %b %b", core_cycle, mon_first, mon_class,
                   mon_last);
      end
      if (prc_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = core_cycle;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= RESET_MARGIN && $isunknown(ring_out)) begin
      errors++;
      if (errors <= 10)
        $display("XPROP FAIL cycle %0d: ring_out is %b", core_cycle, ring_out);
    end
  end

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // both resets together, then each alone in mid-run
  initial begin
    repeat (RESET_CYCLES) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    if (ready_cycle < 0) begin
      errors++;
      $display("XPROP FAIL prc_ready never rose within %0d cycles of the reset", RUN_CYCLES);
    end else begin
      $display("XPROP NOTE prc_ready rose at cycle %0d", ready_cycle);
    end
    ring_reset(RESET_CYCLES);
    repeat (RUN_CYCLES / 4) @(negedge clk);
    core_reset(4 * RESET_CYCLES);
    repeat (RUN_CYCLES) @(negedge clk);
    if (errors) begin
      $display("XPROP FAIL %0d unknown samples of prc_ready, gw_valid, mon_* and ring_out", errors);
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS prc_ready, gw_valid, mon_* and ring_out known at every sample after reset, %0d cycles", core_cycle);
    end
    $finish;
  end

endmodule
