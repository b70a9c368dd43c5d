`timescale 1ns/1ps

module qse_tb_lanes #(
  parameter LANES = 6
);

  wire         clk;
  wire         rst_n;
  wire         ring_clk;
  wire         ring_rst_n;
  wire         prc_valid;
  wire [127:0] prc_data;
  wire         prc_ready;
  wire         gw_valid;
  wire [111:0] gw_data;
  wire         gw_ready;
  wire         mon_first;
  wire [4:0]   mon_class;
  wire         mon_last;
  wire [7:0]   ring_in;
  wire [7:0]   ring_out;
  wire         scan_en;
  wire         test_mode;
  wire [16:0]  scan_in;
  wire [16:0]  scan_out;

  qse_top #(
    .LANES (LANES)
  ) dut (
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  qse_ready_check #(
    .LANES (LANES)
  ) ready_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .prc_valid (prc_valid),
    .prc_data  (prc_data),
    .prc_ready (prc_ready)
  );

  qse_bench bench (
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  assign scan_in[16:4] = 13'd0;

endmodule
