# Clock trees of the cluster, balanced against the engines' own insertion, then setup and hold repair
source $::env(FLOW_DIR)/common.tcl
source $::env(LATE_HOOKS)
read_corner_libraries
read_db $level_dir/5_stitch.odb
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)
restrict_cells

set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree $clock_skew -buf_list $clock_buffers -root_buf $clock_root_buffer

set ::clock_tree_built 1
read_constraints $::env(SDC)
detailed_placement
estimate_parasitics -placement

# Engine clock pins of every slot
# A pin's latest arrival is that of the slow corner and its earliest that of the fast one.
proc report_engine_clocks {file} {
    set channel [open $file w]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        foreach clock {clk ring_clk} {
            set arrivals {}
            foreach pin [get_pins -hierarchical u_engine*/$clock] {
                set arrival [get_property $pin $property]
                puts $channel [format "%s %s %s %.1f ps" $corner $clock [get_full_name $pin] $arrival]
                lappend arrivals $arrival
            }
            set arrivals [lsort -real $arrivals]
            puts $channel [format "%s %s: engine pins from %.1f to %.1f ps, spread %.1f ps" $corner $clock \
                [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        }
    }
    close $channel
    puts [exec cat $file]
}
report_engine_clocks $level_dir/7_engine_clocks.rpt

report_clock_skew
report_clock_latency -include_internal_latency
report_stage 7_tree

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
