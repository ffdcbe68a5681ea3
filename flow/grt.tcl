# Global route, use of the tracks at the SRAM gap openings, repair on routed parasitics
source $::env(FLOW_DIR)/common.tcl
source $::env(LATE_HOOKS)
read_corner_libraries
read_db $level_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set guides $level_dir/8_grt.guide
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage 8_grt_routed

# Repair on routed wires, with the routes of touched nets updated after each round
set_repair_price $area_per_period
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Rerouting moves a few hold ends again
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set overflow [global_route_overflow -end_incremental -allow_congestion]
check_placement
write_guides $guides

# SRAM gaps
# Every gap between two banks whose pins face each other drains downward on the vertical layers alone. Each net that
# crosses the gap's lower edge in a vertical guide is counted once per layer, against the tracks of that layer
# within the gap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
set banks [lsort -integer -index 0 $banks]
set gaps {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > $dbu} {
        lappend gaps [list [lindex $left 1] [lindex $right 0] [lindex $left 2]]
    }
}

set crossings [dict create]
set channel [open $guides]
set net ""
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
        set net $line
        continue
    }
    if {[llength $fields] != 5} {
        continue
    }
    lassign $fields x0 y0 x1 y1 layer
    if {$layer ni $vertical_layers} {
        continue
    }
    foreach gap $gaps {
        lassign $gap gap_west gap_east gap_bottom
        if {$y0 < $gap_bottom && $y1 > $gap_bottom && $x0 < $gap_east && $x1 > $gap_west} {
            dict set crossings "$gap $layer" $net 1
        }
    }
}
close $channel

set report [open $level_dir/8_gaps.rpt w]
foreach gap $gaps {
    lassign $gap gap_west gap_east gap_bottom
    set line [format "gap %.2f to %.2f um at y %.2f um:" [expr {double($gap_west) / $dbu}] \
        [expr {double($gap_east) / $dbu}] [expr {double($gap_bottom) / $dbu}]]
    foreach layer $vertical_layers {
        set tracks 0
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        foreach x [$grid getGridX] {
            if {$x > $gap_west && $x < $gap_east} {
                incr tracks
            }
        }
        set nets 0
        if {[dict exists $crossings "$gap $layer"]} {
            set nets [dict size [dict get $crossings "$gap $layer"]]
        }
        append line " $layer $nets nets on $tracks tracks,"
    }
    puts $report [string trimright $line ,]
}
close $report
puts [read [open $level_dir/8_gaps.rpt]]

estimate_parasitics -global_routing
report_stage 8_grt
set channel [open $level_dir/8_grt.rpt a]
puts $channel "8_grt: overflow $overflow"
close $channel
puts "global route overflow: $overflow"
save_stage 8_grt
