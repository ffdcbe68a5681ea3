// Dispatch and merge stand in the top strip and reach the engines through the lanes. The engines
// stand in two rows of ROW = ENGINES/2 columns: column c of the north row holds slot c, and column c
// of the south row holds slot ENGINES-1-c. Each engine takes its own link and its west lanes
// from the column before it, and the ring passes through the slots in order.
//
// ENGINES is the engine count, 8 here. The six-engine derivative dpi_cluster6 has the same ports
// and body (dpi_cluster_body.svh) under its own module name with ENGINES = 6, so that a chip can
// tell the two tops apart while the engine and the package stay as they are.
module dpi_cluster
  import dpi_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES,
  localparam int CHAINS = ENGINES * ENGINE_CHAINS + TOP_CHAINS
)
`include "dpi_cluster_body.svh"
endmodule
