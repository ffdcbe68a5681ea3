// Simulation model of the ASAP7 clock gate cell for the RTL testbenches, written from its function
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Enable latch, transparent while CLK is low
  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
