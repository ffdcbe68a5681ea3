// Integrated clock gate, held open during reset
module dpi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // Keep the clock running while rst is high so synchronous resets behind the gate take effect.
  logic gate_enable;
  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_R icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
