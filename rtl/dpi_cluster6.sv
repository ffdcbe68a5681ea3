// Six-engine derivative of the cluster: the cluster's ports and body at ENGINES = 6, under a module
// name of its own. Its engines stand in two rows of three columns, with slots 0 to 2 in the north
// row from the west and slots 3 to 5 in the south row from the east.
module dpi_cluster6
  import dpi_pkg::*;
#(
  parameter int ENGINES = 6,
  localparam int CHAINS = ENGINES * ENGINE_CHAINS + TOP_CHAINS
)
`include "dpi_cluster_body.svh"
endmodule
