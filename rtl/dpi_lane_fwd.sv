// Forward lane station: one register each way
module dpi_lane_fwd (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // West side
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [2:0]  in_bytes,
  input  logic [63:0] in_data,
  output logic        in_credit,

  // East side
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  output logic [2:0]  out_bytes,
  output logic [63:0] out_data,
  input  logic        out_credit
);

  // Valid and credit
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_credit <= out_credit;
    end
  end

  // Beat fields, loaded only with a beat
  logic beat_clk;

  dpi_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (in_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    out_sop   <= in_sop;
    out_eop   <= in_eop;
    out_bytes <= in_bytes;
    out_data  <= in_data;
  end

endmodule
