# Global placement with timing-driven repair
source $::env(FLOW_DIR)/common.tcl
open_stage 3_pdn

global_placement -timing_driven -routability_driven -density $place_density

# Every port gets a buffer of its own, and the nets between ports and buffers are kept as they are so that no later
# repair removes a port's buffer
estimate_parasitics -placement
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk ring_clk}} {
        $net setDoNotTouch 1
    }
}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place
