# Abstract and slow timing model of the placed engine, for the cluster
source $::env(FLOW_DIR)/common.tcl
read_timing_libraries
read_db $level_dir/5_stitch.odb

# The model would count the driving cell of the clock pin into every arc, so the view is timed without driving cells
file mkdir $level_dir/views
set constraints [open $::env(SDC)]
set lines [split [read $constraints] \n]
close $constraints
set view_sdc [open $level_dir/views/dpi_engine.sdc w]
puts $view_sdc [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
close $view_sdc
read_constraints $level_dir/views/dpi_engine.sdc
source $::env(RC_SETTINGS)
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $level_dir/views/dpi_engine.lef
write_timing_model -library_name dpi_engine_slow $level_dir/views/dpi_engine.lib
