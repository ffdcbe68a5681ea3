// Testbench of the six-engine derivative: the text of dpi_cluster_tb at six engines, under its own name
`define DPI_CLUSTER_TB_NAME dpi_cluster6_tb
`define DPI_CLUSTER_TB_DUT dpi_cluster6
`define DPI_CLUSTER_TB_ENGINES 6
`include "dpi_cluster_tb.sv"
