// Scan shift testbench of the stitched dpi_cluster netlist
`timescale 1ns / 10ps

module dpi_scan_tb_cluster;
  import dpi_pkg::*;

  localparam int CHAINS = CLUSTER_CHAINS;
  localparam int MARGIN = 64;
  localparam realtime HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // 100 MHz each, the ring clock a quarter period behind
  always #(HALF_PERIOD) clk = ~clk;
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) ring_clk = ~ring_clk;
  end

  dpi_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "dpi_scan_tb_shift.svh"

endmodule
