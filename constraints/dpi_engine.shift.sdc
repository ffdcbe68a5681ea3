# dpi_engine, scan shift mode (ps, fF)

# Clocks
# Both clocks shift at 100 MHz and stay asynchronous to each other.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift on and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains: the last one is on ring_clk, the others on clk
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# Port groups by clock
set ring_in [get_ports [list ring_in_valid {ring_in_data[*]} ring_rst_n "scan_in\[$ring_chain\]"]]
set ring_out [get_ports [list ring_out_valid {ring_out_data[*]} "scan_out\[$ring_chain\]"]]
set core_in [concat [get_ports {dl_valid dl_sop dl_eop dl_bytes[*] dl_data[*] rl_ready
    dlane_in_valid[*] dlane_in_sop[*] dlane_in_eop[*] dlane_in_bytes[*] dlane_in_data[*]
    dlane_out_credit[*] rlane_in_valid[*] rlane_in_data[*] rlane_out_ready[*]
    rst_n scan_en test_mode}] [get_ports $core_scan_in]]
set core_out [concat [get_ports {dl_credit rl_valid rl_data[*]
    dlane_out_valid[*] dlane_out_sop[*] dlane_out_eop[*] dlane_out_bytes[*] dlane_out_data[*]
    dlane_in_credit[*] rlane_out_valid[*] rlane_out_data[*] rlane_in_ready[*]}] [get_ports $core_scan_out]]

# Port budgets
# The reset pins take the budgets of their clocks here and the bound under "Reset pins" below.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$core_edge -max 3000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 3000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_input_delay {*}$ring_edge -max 3000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 3000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Reset pins
# In test mode the reset pins reach the reset logic of every flop straight and also the first stages of the
# synchronizers, some of which belong to the other clock. While scan_en is high no flop in a chain takes them, and the
# synchronizers' outputs reach no reset load with test_mode high, so the pins are bounded to one shift period from the
# outside edge and have no hold check. The scan shift simulation of each level toggles both pins at random while every
# chain shifts, and passes only if no chain loses a bit.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Each chain holds registers of one clock, so only functional crossings join the two clocks. They keep the bound of
# the functional mode and have no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
