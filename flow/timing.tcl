# Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty from the constraints
source $::env(FLOW_DIR)/common.tcl
open_stage 5_stitch

estimate_parasitics -placement
check_constrained
check_cell_set

# Cells by threshold voltage
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}

set report $level_dir/6_timing.rpt
set summary [format "%s placed: %d cells (LVT %d, RVT %d, SLVT %d = %.1f%%)" $level $cells \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $summary
set channel [open $report w]
puts $channel $summary
puts $channel [utilization]
puts $channel [format "worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps (ideal clocks)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
close $channel

report_clock_properties >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
