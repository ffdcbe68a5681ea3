# dpi_engine, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% instead of 5%.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups
set link_inputs [get_ports {dl_valid dl_sop dl_eop dl_bytes[*] dl_data[*] rl_ready}]
set link_outputs [get_ports {dl_credit rl_valid rl_data[*]}]
set lane_inputs [get_ports {dlane_in_valid[*] dlane_in_sop[*] dlane_in_eop[*] dlane_in_bytes[*] dlane_in_data[*]
    dlane_out_credit[*] rlane_in_valid[*] rlane_in_data[*] rlane_out_ready[*]}]
set lane_outputs [get_ports {dlane_out_valid[*] dlane_out_sop[*] dlane_out_eop[*] dlane_out_bytes[*] dlane_out_data[*]
    dlane_in_credit[*] rlane_out_valid[*] rlane_out_data[*] rlane_in_ready[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains: the last one is on ring_clk, the others on clk
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set test_outputs [get_ports $core_scan_out]

# Port budgets
# The bus plan leaves every boundary path 30% of its period inside the engine (353 ps on clk), and the delays below
# are the other 70%.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# clk: links, lanes and the clk scan chains
set core_in [concat $link_inputs $lane_inputs $test_inputs [get_ports rst_n]]
set core_out [concat $link_outputs $lane_outputs $test_outputs]
set_input_delay {*}$core_edge -max 823 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 823 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# Lane controls that enable a station's clock gate
# A gate's clock arrives about 100 ps ahead of the registers that the budgets count from, and its enable needs 65 ps
# of setup, so these inputs take 40% of the period inside the engine. The channel keeps 30% for its 12 um wire, the
# skew between slots, the uncertainty and OCV.
set gate_inputs [get_ports {dlane_in_valid[*] rlane_in_valid[*] rlane_out_ready[*]}]
set_input_delay {*}$core_edge -max 706 $gate_inputs

# ring_clk: ring and the ring_clk scan chain
set ring_in [concat $ring_inputs [get_ports [list "scan_in\[$ring_chain\]" ring_rst_n]]]
set ring_out [concat $ring_outputs [get_ports "scan_out\[$ring_chain\]"]]
set_input_delay {*}$ring_edge -max 2800 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 2800 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Asynchronous reset pins
# rst_n and ring_rst_n feed the first stage of their synchronizers and the test-mode bypass, which case analysis holds
# off here. Each is bounded to one period of its clock from the outside edge, input delay included, and has no hold
# check because it may change at any time.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# clk and ring_clk are asynchronous. Every path between them enters a dpi_sync first stage or is held data that a
# synchronized toggle qualifies, so each is bounded to one core period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
