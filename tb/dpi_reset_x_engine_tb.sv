// Four-state reset testbench of dpi_engine: every register starts at X
`timescale 1ns / 1ps

module dpi_reset_x_engine_tb;
  import dpi_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int BUSY_CYCLES = 300;
  localparam int IDLE_CYCLES = 300;
  localparam int RING_REPLY_CYCLES = 8;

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

  // Idle link and lanes, readies high
  logic dl_valid = 1'b0;
  logic dl_sop = 1'b0;
  logic dl_eop = 1'b0;
  logic [2:0] dl_bytes = '0;
  logic [63:0] dl_data = '0;
  logic rl_ready = 1'b1;
  logic [LANES-1:0] dlane_in_valid = '0;
  logic [LANES-1:0] dlane_in_sop = '0;
  logic [LANES-1:0] dlane_in_eop = '0;
  logic [3*LANES-1:0] dlane_in_bytes = '0;
  logic [64*LANES-1:0] dlane_in_data = '0;
  logic [LANES-1:0] dlane_out_credit = '0;
  logic [LANES-1:0] rlane_in_valid = '0;
  logic [64*LANES-1:0] rlane_in_data = '0;
  logic [LANES-1:0] rlane_out_ready = '1;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  wire dl_credit;
  wire rl_valid;
  wire [63:0] rl_data;
  wire [LANES-1:0] dlane_in_credit;
  wire [LANES-1:0] dlane_out_valid;
  wire [LANES-1:0] dlane_out_sop;
  wire [LANES-1:0] dlane_out_eop;
  wire [3*LANES-1:0] dlane_out_bytes;
  wire [64*LANES-1:0] dlane_out_data;
  wire [LANES-1:0] rlane_in_ready;
  wire [LANES-1:0] rlane_out_valid;
  wire [64*LANES-1:0] rlane_out_data;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [ENGINE_CHAINS-1:0] scan_out;

  dpi_engine dut (
    .dl_valid         (dl_valid),
    .dl_sop           (dl_sop),
    .dl_eop           (dl_eop),
    .dl_bytes         (dl_bytes),
    .dl_data          (dl_data),
    .dl_credit        (dl_credit),
    .rl_valid         (rl_valid),
    .rl_data          (rl_data),
    .rl_ready         (rl_ready),
    .dlane_in_valid   (dlane_in_valid),
    .dlane_in_sop     (dlane_in_sop),
    .dlane_in_eop     (dlane_in_eop),
    .dlane_in_bytes   (dlane_in_bytes),
    .dlane_in_data    (dlane_in_data),
    .dlane_in_credit  (dlane_in_credit),
    .dlane_out_valid  (dlane_out_valid),
    .dlane_out_sop    (dlane_out_sop),
    .dlane_out_eop    (dlane_out_eop),
    .dlane_out_bytes  (dlane_out_bytes),
    .dlane_out_data   (dlane_out_data),
    .dlane_out_credit (dlane_out_credit),
    .rlane_in_valid   (rlane_in_valid),
    .rlane_in_data    (rlane_in_data),
    .rlane_in_ready   (rlane_in_ready),
    .rlane_out_valid  (rlane_out_valid),
    .rlane_out_data   (rlane_out_data),
    .rlane_out_ready  (rlane_out_ready),
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ({ENGINE_CHAINS{1'b0}}),
    .scan_out         (scan_out)
  );

  // Control outputs
  wire [4 * LANES + 1:0] core_controls = {dl_credit, rl_valid, dlane_in_credit, dlane_out_valid, rlane_in_ready,
                                          rlane_out_valid};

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
      $display("FAIL the engine passed no command on after the idle word");
    end

    if (errors == 0) begin
      $display("PASS reset-x dpi_engine: control outputs known after reset, ring held until an idle word");
    end else begin
      $error("FAIL reset-x dpi_engine: %0d unknown control samples, %0d ring words before an idle word", unknown_samples,
             early_words);
    end
    $finish;
  end

endmodule
