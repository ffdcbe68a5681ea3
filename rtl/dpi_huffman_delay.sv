// Code-length delay line for the symbol sort, shifting one or four stages at a time
module dpi_huffman_delay #(
  parameter int DEPTH = 272
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       shift,
  input  logic       shift_four,
  input  logic [3:0] length_in,
  input  logic [3:0] length_four_in,
  output logic [15:0] length_out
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

  // Even stages hold the complement of the length and odd stages the length itself, so the kit's
  // QN-only flops chain without an inverter on a shift by one. A shift by four keeps the polarity
  // and enters four copies of its own input.
  always_ff @(posedge gated_clk) begin
    if (shift_four) begin
      for (int i = 0; i < 4; i++) begin
        stages[i] <= i % 2 == 0 ? ~length_four_in : length_four_in;
      end
      for (int i = 4; i < DEPTH; i++) begin
        stages[i] <= stages[i - 4];
      end
    end else begin
      stages[0] <= ~length_in;
      for (int i = 1; i < DEPTH; i++) begin
        stages[i] <= ~stages[i - 1];
      end
    end
  end

  // Oldest length first
  for (genvar j = 0; j < 4; j++) begin : g_out
    localparam int STAGE = DEPTH - 1 - j;
    assign length_out[4*j+3:4*j] = STAGE % 2 == 0 ? ~stages[STAGE] : stages[STAGE];
  end

endmodule
