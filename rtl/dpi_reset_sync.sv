// Reset synchronizer for an active-low reset pin
module dpi_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  // Both edges of the pin go through the two stages, so reset is applied and released on a
  // clean clock edge. The clock must run for two cycles with the pin low to enter reset.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= ~rst_n_pin;
    sync_stage2 <= sync_stage1;
  end

  // Scan controls reset straight from the pin
  // The bypass is one hand-placed AO22, because synthesis built the mux with a redundant term that kept a timing
  // path from the raw pin to every reset load even with test_mode held at 0.
  logic rst_pin;
  logic functional;
  assign rst_pin = ~rst_n_pin;
  assign functional = ~test_mode;

  AO22x1_ASAP7_75t_R bypass (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (functional),
    .B2 (sync_stage2),
    .Y  (rst)
  );

endmodule
