// Code-length delay line for the symbol sort
module dpi_huffman_delay #(
  parameter int DEPTH = 272
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       shift,
  input  logic [3:0] length_in,
  output logic [3:0] length_out
);

  logic gated_clk;
  logic [3:0] stages [DEPTH];

  // One clock gate for the whole line
  dpi_clock_gate gate (
    .clk       (clk),
    .enable    (shift),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Each stage holds the complement of the one before, so the kit's QN-only flops chain without
  // an inverter between stages. With an even depth the last stage is the length itself.
  always_ff @(posedge gated_clk) begin
    stages[0] <= ~length_in;
    for (int i = 1; i < DEPTH; i++) begin
      stages[i] <= ~stages[i - 1];
    end
  end

  assign length_out = DEPTH % 2 == 0 ? stages[DEPTH - 1] : ~stages[DEPTH - 1];

endmodule
