// Six-engine derivative of the cluster: the text of dpi_cluster with ENGINES = 6, under a module
// name of its own. Its engines stand in two rows of three columns, with slots 0 to 2 in the north
// row from the west and slots 3 to 5 in the south row from the east.
`define DPI_CLUSTER_NAME dpi_cluster6
`define DPI_CLUSTER_ENGINES 6
`include "dpi_cluster.sv"
