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
  assign rst = test_mode ? ~rst_n_pin : sync_stage2;

endmodule
