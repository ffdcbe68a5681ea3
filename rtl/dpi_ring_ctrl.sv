// Cluster ring node (hop 0). It holds ID, STATUS and DROPPED, sends the ring on through the
// engines in slot order and registers the last engine's output once more onto ring_out.
// We keep CORE_RESET_SEEN in the ring domain. It is set while the synchronized core reset is
// high and cleared by a write of control row 0, so clk is not used here. A core reset lasts at
// least 8 clk cycles (9.4 ns), which always spans a clean ring_clk edge.
module dpi_ring_ctrl #(
  parameter int ENGINES = dpi_pkg::NUM_ENGINES
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        ring_to_engines_valid,
  output logic [15:0] ring_to_engines_data,
  input  logic        ring_from_engines_valid,
  input  logic [15:0] ring_from_engines_data
);

  import dpi_pkg::*;

  // Own stage
  logic        data_take;
  logic        first_data_word;
  logic [3:0]  active_opcode;
  logic [7:0]  read_address;
  logic [15:0] read_value;
  logic [7:0]  dropped;

  dpi_ring_stage #(.ACT_ON_BROADCAST(1'b0)) stage (
    .ring_clk,
    .ring_rst,
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_to_engines_valid),
    .out_data        (ring_to_engines_data),
    .header_take     (),
    .header_opcode   (),
    .data_take,
    .first_data_word,
    .active_opcode,
    .read_address,
    .read_value,
    .dropped
  );

  // Control row 0 is the group right after data word 1, and only when the write starts there
  logic write_command;
  logic control_row_zero;
  logic status_clear;

  assign write_command = active_opcode == RING_WRITE;
  assign status_clear = data_take & write_command & control_row_zero & ~first_data_word & ring_in_data[0];

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      control_row_zero <= 1'b0;
    else if (first_data_word)
      control_row_zero <= write_command & (ring_in_data[15:14] == TABLE_CONTROL) & (ring_in_data[7:0] == 8'd0);
    else if (data_take)
      control_row_zero <= 1'b0;
  end

  // Core reset seen
  logic core_reset_sync;
  logic core_reset_seen;

  dpi_sync core_reset_synchronizer (
    .clk      (ring_clk),
    .async_in (rst),
    .sync_out (core_reset_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (core_reset_sync)
      core_reset_seen <= 1'b1;
    else if (status_clear)
      core_reset_seen <= 1'b0;
  end

  // Register reads
  always_comb begin
    case (read_address)
      8'd0:    read_value = 16'(ENGINES);
      8'd1:    read_value = {15'd0, core_reset_seen};
      8'd2:    read_value = {8'd0, dropped};
      default: read_value = 16'h0000;
    endcase
  end

  // Return from the last engine
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'h0000;
    end else begin
      ring_out_valid <= ring_from_engines_valid;
      ring_out_data <= ring_from_engines_valid ? ring_from_engines_data : 16'h0000;
    end
  end

endmodule
