# Global placement with timing-driven repair
source $::env(FLOW_DIR)/common.tcl
open_stage 3_pdn

global_placement -timing_driven -routability_driven -density $place_density

# Every port gets a buffer of its own
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place
