# laypnr procs that the stages after placement call

# Clock tree with a bound on skew, since laypnr's tree builder otherwise spends skew on timing
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis -max_skew $max_skew {*}$args
}

# Area that the repairs of a stage may spend for each percent of the period
proc set_repair_price {area_per_period} {
    set_opt_config -area_per_period $area_per_period
}

# Detailed route within a limit of wall time. Where pins crowd, wires may leave the tracks and tracks move to the pins.
proc route_detailed {drc_report bottom_layer top_layer time_limit} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $time_limit -spread_off_track
}

# Extraction that the timer reads afterwards, which plain extraction leaves out
proc extract_routed {args} {
    extract_parasitics -for_timing {*}$args
}

# Repair on extracted wires: slew and capacitance with the flow's margin, setup, then hold, each round routed and
# extracted again, and a round that makes timing worse undone
proc repair_routed {hold_margin slew_margin extraction} {
    repair_routed_timing -hold_margin $hold_margin -extract_args $extraction \
        -design_args [list -slew_margin $slew_margin]
}

# Markers that the router left, mended where it can; returns the count that remains
proc mend_route_markers {} {
    return [finish_route]
}

# Opens, dead ends, rings and joints by metal alone in the wiring; returns the count
proc wiring_faults {} {
    return [check_wiring]
}
