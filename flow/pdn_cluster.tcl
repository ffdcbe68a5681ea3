# dpi_cluster power grid: rails and M5 straps outside the engines, M6 and M7 straps over everything, M8 and M9 mesh
source $::env(FLOW_DIR)/common.tcl
open_stage 2_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wider cut pitches keep the V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Engine straps on M5 meet the M6 straps above them
define_pdn_grid -name engines -voltage_domains CORE -macro -cells dpi_engine
add_pdn_connect -grid engines -layers {M5 M6}

pdngen
check_supplies -floorplanning

save_stage 3_pdn
