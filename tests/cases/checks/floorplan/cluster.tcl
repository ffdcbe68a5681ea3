# Bad cluster settings: column channels of 20 um
set macro_halo 1.0
set column_channel 20.0
set center_channel 10.8
set signal_layers M2-M7
set clock_layers M4-M7
set max_chain_length 2000
set aspect_range {2.2 2.4}
