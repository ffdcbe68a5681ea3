// Read rotate of one window bank pair, placed in the pair's gap
module dpi_window_rotate (
  input  logic [127:0] even_data,
  input  logic [127:0] odd_data,
  input  logic [7:0]   lane_odd,
  input  logic [2:0]   rotate,
  output logic [127:0] rotated
);

  // Pick each source lane from one bank of the pair
  logic [127:0] source;

  for (genvar lane = 0; lane < 8; lane++) begin : pick
    assign source[16*lane +: 16] = lane_odd[lane] ? odd_data[16*lane +: 16] : even_data[16*lane +: 16];
  end

  // Destination lane j takes source lane j - rotate
  for (genvar lane = 0; lane < 8; lane++) begin : shift
    logic [2:0] from_lane;

    assign from_lane = 3'(lane) - rotate;
    assign rotated[16*lane +: 16] = source[16*from_lane +: 16];
  end

endmodule
