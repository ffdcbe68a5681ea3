# Last repairs on the routed level, as an ECO on the routed database: nets that the router left open or with dead ends
# or joints are routed again
source $::env(FLOW_DIR)/common.tcl
source $::env(LATE_HOOKS)
source $::env(ECO_HOOKS)
read_corner_libraries
read_db $level_dir/9_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# A ring of wire is no open or short, the router's own check does not count it, and the one seen came back at the
# same place after its net was routed again, so rings are only reported. Opens, dead ends and joints are routed again.
set faults [wiring_faults_by_kind]
puts "eco: wiring faults [dict size $faults] kinds: $faults"
set names {}
dict for {kind nets} $faults {
    if {$kind ne "Loop"} {
        lappend names {*}$nets
    }
}
set names [lsort -unique $names]
if {[llength $names]} {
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
    route_detailed $level_dir/9_eco_drc.rpt $bottom_routing_layer $top_routing_layer $route_time_limit
}

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_routed {*}$extraction
report_stage 9_eco
save_stage 9_eco
