# dpi_cluster boundary paths, for comparing its timing model with flat timing (ps, fF)

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
# The functional derates apply on both sides. The model carries them in its setup and hold checks at the inputs but
# not in its clock-to-output arcs, so a reader must derate the model's cell delays as the cluster's own SDC does, or
# the outputs come out optimistic by 5% of their clock-to-output delay. Uncertainty is left out on both sides.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Ports
# Every delay counts from the clock's edge at its port, so a slack here is the share of the period that the paths
# inside the cluster leave, the same for the model and the netlist.
set_load 5 [all_outputs]
set ingress_inputs [get_ports {in_up in_valid in_sop in_eop in_slot[*] in_bytes[*] in_data[*]}]
set ingress_outputs [get_ports {in_link_up in_credit[*]}]
set egress_inputs [get_ports {out_ready}]
set egress_outputs [get_ports {out_valid out_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay 0 -clock clk [concat $ingress_inputs $egress_inputs]
set_output_delay 0 -clock clk [concat $ingress_outputs $egress_outputs]
set_input_delay 0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock ring_clk $ring_outputs

# Crossings
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
