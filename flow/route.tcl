# Detailed route, then timing on extracted wires at both corners
source $::env(FLOW_DIR)/common.tcl
source $::env(LATE_HOOKS)

# Only from a global route without overflow and near the clock
set channel [open $level_dir/8_grt.rpt]
set global_report [read $channel]
close $channel
if {![regexp {8_grt: overflow (\d+)} $global_report -> overflow] || $overflow > 0} {
    error "the global route has overflow or did not report it"
}
regexp {8_grt slow: setup WNS (-?[\d.]+) ps} $global_report -> global_slack
if {$global_slack < $route_entry_slack} {
    error "global route misses setup by [expr {-$global_slack}] ps, more than [expr {-$route_entry_slack}] ps"
}

read_corner_libraries
read_db $level_dir/8_grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $level_dir/8_grt.guide

route_detailed $level_dir/9_route_drc.rpt $bottom_routing_layer $top_routing_layer $route_time_limit
check_placement

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_routed {*}$extraction
report_stage 9_route_extracted

# Repair on extracted wires, routing each round again
# scan_en is constant in both modes, so no earlier repair saw the slew on its tree. Here it is taken free of its case
# analysis, which also times the scan-in hops at the functional clock, and of timing from the port.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_routed $hold_margin $slew_margin $extraction
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
check_placement

extract_routed {*}$extraction
report_stage 9_route
report_checks -path_delay max -group_path_count 20 -format end >> $level_dir/9_route.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $level_dir/9_route.rpt
save_stage 9_route
