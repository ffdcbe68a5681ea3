# dpi_engine boundary paths, for comparing its timing model with flat timing (ps, fF)

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
# As in the cluster's comparison, the functional derates apply on both sides. The SRAMs exist only in the netlist,
# and the model carries their 10% in its arcs.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$::compare_side eq "flat"} {
    set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x21}]
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams
}

# Ports
# Every delay counts from the clock's edge at its port.
set_load 5 [all_outputs]
set core_inputs [get_ports {dl_valid dl_sop dl_eop dl_bytes[*] dl_data[*] rl_ready dlane_in_valid[*] dlane_in_sop[*]
    dlane_in_eop[*] dlane_in_bytes[*] dlane_in_data[*] dlane_out_credit[*] rlane_in_valid[*] rlane_in_data[*]
    rlane_out_ready[*]}]
set core_outputs [get_ports {dl_credit rl_valid rl_data[*] dlane_out_valid[*] dlane_out_sop[*] dlane_out_eop[*]
    dlane_out_bytes[*] dlane_out_data[*] dlane_in_credit[*] rlane_out_valid[*] rlane_out_data[*] rlane_in_ready[*]}]
set_input_delay 0 -clock clk $core_inputs
set_output_delay 0 -clock clk $core_outputs
set_input_delay 0 -clock ring_clk [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay 0 -clock ring_clk [get_ports {ring_out_valid ring_out_data[*]}]

# Crossings
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
