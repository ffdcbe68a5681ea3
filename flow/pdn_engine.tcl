# dpi_engine power grid: M1 and M2 rails, M5 straps that are also the supply pins
source $::env(FLOW_DIR)/common.tcl
open_stage 2_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins run on M4 across each macro and join the straps that pass over it
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies -floorplanning

save_stage 3_pdn
