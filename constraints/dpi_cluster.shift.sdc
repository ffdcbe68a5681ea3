# dpi_cluster, scan shift mode (ps, fF)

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

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan chains by clock
# Each engine slot has six chains and the top four, in slot order and then the top's. The last chain of each is
# on ring_clk, the rest on clk.
set engine_chains 6
set top_chains 4
set chain_count [llength [get_ports {scan_in[*]}]]
set engine_count [expr {($chain_count - $top_chains) / $engine_chains}]
set ring_chains [list [expr {$chain_count - 1}]]
for {set slot 1} {$slot <= $engine_count} {incr slot} {
    lappend ring_chains [expr {$engine_chains * $slot - 1}]
}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}

# Port groups
set ingress_inputs [get_ports {in_up in_valid in_sop in_eop in_slot[*] in_bytes[*] in_data[*]}]
set ingress_outputs [get_ports {in_link_up in_credit[*]}]
set egress_inputs [get_ports {out_ready}]
set egress_outputs [get_ports {out_valid out_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# Port budgets
# The reset pins take the budgets of their clocks here and the bound under "Reset pins" below.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set core_in [concat $ingress_inputs $egress_inputs [get_ports {rst_n scan_en test_mode}] [get_ports $core_scan_in]]
set core_out [concat $ingress_outputs $egress_outputs [get_ports $core_scan_out]]
set ring_in [concat $ring_inputs [get_ports ring_rst_n] [get_ports $ring_scan_in]]
set ring_out [concat $ring_outputs [get_ports $ring_scan_out]]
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
# Each chain holds registers of one clock, so only functional crossings join the two clocks, and in the top these all
# run from clk to ring_clk. They keep the bound of the functional mode and have no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
