# Release 1.2 ECO, second stage: the nets that the patch changed, routed again on the routed engine
source $::env(FLOW_DIR)/common.tcl
source $::env(LATE_HOOKS)
read_corner_libraries
read_db $level_dir/eco_patch.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Only the nets that gained or lost a pin lose their wires, so every other net keeps its route unless the detailed
# router must move it to clear a violation
set channel [open $level_dir/eco_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel
set block [ord::get_db_block]
global_route -start_incremental -allow_congestion
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
route_detailed $level_dir/eco_route_drc.rpt $bottom_routing_layer $top_routing_layer $route_time_limit
check_placement

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_routed {*}$extraction
report_stage 9_eco
report_checks -path_delay max -group_path_count 10 -format end >> $level_dir/9_eco.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $level_dir/9_eco.rpt
save_stage 9_eco
