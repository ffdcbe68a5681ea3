# dpi_cluster, functional mode (ps, fF)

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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# clk: ingress, egress, test controls and the clk scan chains
set core_in [concat $ingress_inputs $egress_inputs [get_ports {scan_en test_mode}] [get_ports $core_scan_in]]
set core_out [concat $ingress_outputs $egress_outputs [get_ports $core_scan_out]]
set_input_delay {*}$core_edge -max 600 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 450 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# ring_clk: ring and the ring_clk scan chains
set ring_in [concat $ring_inputs [get_ports $ring_scan_in]]
set ring_out [concat $ring_outputs [get_ports $ring_scan_out]]
set_input_delay {*}$ring_edge -max 1800 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 1800 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Scan ports
# With scan_en low the chains do not shift, so nothing outside reads scan_out in this mode. The shift mode times them.
set_false_path -to [get_ports {scan_out[*]}]

# scan_in reaches only scan inputs that scan_en selects, so no flop takes it while scan_en is low. `make scan-paths`
# proves this on the stitched netlists of both levels. Two cycles bound these paths to the far engines without a false
# path, which would leave the first flop of every chain unconstrained.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}]

# Asynchronous reset pins
# rst_n and ring_rst_n feed the first stage of their synchronizers and the test-mode bypass, which case analysis holds
# off here. Each is bounded to one period of its clock from the outside edge, input delay included, and has no hold
# check because it may change at any time. Their input delays count from the clock's edge at its source, since a
# delay taken from the mean arrival at the registers would add the tree's latency to a bound that ignores it.
set_input_delay -clock clk -max 600 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 1800 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# clk and ring_clk are asynchronous. The top's own crossings all run from clk to ring_clk, each into a dpi_sync first
# stage, so they are bounded to one core period and have no hold check. The engines' crossings stay inside their
# timing models.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
