// Four-state reset testbench of dpi_cluster: every register starts at X
`timescale 1ns / 1ps

module dpi_reset_x_cluster_tb;
  import dpi_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int BUSY_CYCLES = 300;
  localparam int IDLE_CYCLES = 300;
  localparam int RING_REPLY_CYCLES = NUM_ENGINES + 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.588 clk = ~clk;

  // Started off the core clock's edges, since the two clocks are asynchronous
  initial begin
    #0.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // Idle sender that is up, readies high
  logic in_up = 1'b1;
  logic in_valid = 1'b0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic [SLOT_BITS-1:0] in_slot = '0;
  logic [3:0] in_bytes = '0;
  logic [127:0] in_data = '0;
  logic out_ready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  wire in_link_up;
  wire [NUM_ENGINES-1:0] in_credit;
  wire out_valid;
  wire [63:0] out_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [CLUSTER_CHAINS-1:0] scan_out;

  dpi_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_up          (in_up),
    .in_link_up     (in_link_up),
    .in_valid       (in_valid),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_slot        (in_slot),
    .in_bytes       (in_bytes),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({CLUSTER_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // Control outputs
  wire [NUM_ENGINES + 1:0] core_controls = {in_link_up, in_credit, out_valid};

  function automatic logic [15:0] header(input logic [3:0] opcode, input logic [5:0] hop);
    logic [15:0] word;
    word = {opcode, hop, 2'b00, 4'h0};
    word[3:0] = word[15:12] ^ word[11:8] ^ word[7:4] ^ 4'hA;
    return word;
  endfunction

  int unknown_samples = 0;
  int early_words = 0;
  int errors;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit ring_idle_seen = 1'b0;
  int passed_words = 0;

  always @(posedge clk) begin
    if (core_released && $isunknown(core_controls)) begin
      unknown_samples++;
      if (unknown_samples <= 5)
        $display("FAIL %0.3f ns: core control outputs unknown: %b", $realtime, core_controls);
    end
  end

  always @(posedge ring_clk) begin
    if (ring_released && $isunknown(ring_out_valid)) begin
      unknown_samples++;
      if (unknown_samples <= 5)
        $display("FAIL %0.3f ns: ring_out_valid is %b", $realtime, ring_out_valid);
    end
    if (ring_released && !ring_idle_seen && ring_out_valid === 1'b1) begin
      early_words++;
      if (early_words <= 5)
        $display("FAIL %0.3f ns: ring_out_valid before any idle ring word", $realtime);
    end
    if (ring_idle_seen && ring_out_valid === 1'b1)
      passed_words++;
  end

  // Core reset
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  // Ring: busy with well-formed pass-on headers through reset and after it, then idle, then one command
  initial begin
    ring_in_valid = 1'b1;
    ring_in_data = header(4'h5, 6'd10);
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    repeat (BUSY_CYCLES) @(negedge ring_clk);

    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_idle_seen = 1'b1;
    repeat (IDLE_CYCLES) @(negedge ring_clk);

    ring_in_valid = 1'b1;
    ring_in_data = header(4'h5, 6'd10);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (RING_REPLY_CYCLES) @(negedge ring_clk);
    errors = unknown_samples + early_words;
    if (passed_words == 0) begin
      errors++;
      $display("FAIL the cluster passed no command on after the idle word");
    end

    if (errors == 0) begin
      $display("PASS reset-x dpi_cluster: control outputs known after reset, ring held until an idle word");
    end else begin
      $error("FAIL reset-x dpi_cluster: %0d unknown control samples, %0d ring words before an idle word", unknown_samples,
             early_words);
    end
    $finish;
  end

endmodule
