// Return lane station: a 2-entry buffer with registered ready
module dpi_lane_ret (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // East side
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  // West side
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic        skid_valid;
  logic [63:0] skid_data;

  logic push;
  logic out_free;
  logic load_out;
  logic load_skid;

  assign push      = in_valid & in_ready;
  assign out_free  = ~out_valid | out_ready;
  assign load_out  = out_free & (skid_valid | push);
  assign load_skid = push & ~out_free;

  // Occupancy and ready
  // in_ready is 1 exactly when the skid entry is empty, so a record taken while the output
  // stalls always has a place.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid | push;
        skid_valid <= 1'b0;
        in_ready   <= 1'b1;
      end else if (push) begin
        skid_valid <= 1'b1;
        in_ready   <= 1'b0;
      end else begin
        in_ready   <= ~skid_valid;
      end
    end
  end

  // Output entry
  logic out_clk;

  dpi_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // Skid entry
  logic skid_clk;

  dpi_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
