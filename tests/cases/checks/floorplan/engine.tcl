# Bad engine settings: signals routed up to M6
set macro_halo 2.0
set signal_layers M2-M6
set clock_layers M4-M5
set max_chain_length 2000
