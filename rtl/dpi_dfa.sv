// The DFA steps one byte a cycle. Its class is read from the class map in the cycle before, and the
// next state drives the address pins of both transition halves every cycle, so the loop holds one
// macro access, the 32-to-1 select and the address mux. The class-map parity is checked a cycle
// later, off the loop.
module dpi_dfa
  import dpi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Table writes, only while the engine is idle
  input  logic         tbl_valid,
  input  logic [1:0]   tbl_select,
  input  logic [7:0]   tbl_row,
  input  logic [127:0] tbl_data,

  // Stream control
  input  logic         enable,
  input  logic         load,
  input  logic [7:0]   load_state,

  // Byte path
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_byte,
  input  logic         step,
  output logic [7:0]   next_state,
  output logic [7:0]   state,
  output logic         parity_error
);

  // Table write decode
  logic write_low;
  logic write_high;
  logic write_class;

  assign write_low = tbl_valid & (tbl_select == TABLE_TRANS_LOW);
  assign write_high = tbl_valid & (tbl_select == TABLE_TRANS_HIGH);
  assign write_class = tbl_valid & (tbl_select == TABLE_CLASS);

  // Class map
  logic [20:0] class_row;
  logic [1:0]  class_lane;
  logic [4:0]  byte_class;

  dpi_sram_64x21 u_class_map (
    .clk        (clk),
    .enable     (lookup_valid | write_class),
    .write      (write_class),
    .address    (write_class ? tbl_row[5:0] : lookup_byte[7:2]),
    .write_data (tbl_data[20:0]),
    .read_data  (class_row)
  );

  always_ff @(posedge clk) begin
    class_lane <= lookup_byte[1:0];
  end

  assign byte_class = class_row[5*class_lane +: 5];

  // Transition halves
  logic [7:0]   trans_address;
  logic [127:0] low_row;
  logic [127:0] high_row;
  logic         trans_enable;

  assign trans_enable = enable | write_low | write_high;
  assign trans_address = tbl_valid ? tbl_row : next_state;

  dpi_sram_256x128 u_trans_low (
    .clk        (clk),
    .enable     (trans_enable),
    .write      (write_low),
    .address    (trans_address),
    .write_data (tbl_data),
    .read_data  (low_row)
  );

  dpi_sram_256x128 u_trans_high (
    .clk        (clk),
    .enable     (trans_enable),
    .write      (write_high),
    .address    (trans_address),
    .write_data (tbl_data),
    .read_data  (high_row)
  );

  // 32-to-1 select
  logic [127:0] half_row;
  logic [7:0]   stepped_state;

  assign half_row = byte_class[4] ? high_row : low_row;
  assign stepped_state = half_row[8*byte_class[3:0] +: 8];

  // Address mux and state register
  always_comb begin
    if (step) begin
      next_state = stepped_state;
    end else if (load) begin
      next_state = load_state;
    end else begin
      next_state = state;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else begin
      state <= next_state;
    end
  end

  // Parity of the row used by the last step, held until the next step
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
    end else if (step) begin
      parity_error <= ^class_row;
    end
  end

endmodule
