# dpi_cluster, flat timing with every slot read from the engine's netlist: read after the cluster's SDC of the mode

# SRAM derates
# The cluster's SDC sees no SRAM, since each slot is a model there. Read flat, the SRAMs keep the 10% of the engine's
# SDC, because they have a typical view only.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Crossings inside the slots
# The cluster's own crossings all run from clk to ring_clk, so its SDC bounds that direction only. Each slot's ring
# node also crosses from ring_clk to clk into synchronizers and held registers, with the engine's bound of one core
# period and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
