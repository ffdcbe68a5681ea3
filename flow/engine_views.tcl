# Abstract and timing model of the engine, for the cluster, one corner a session: from the routed engine, or from the
# placed one with ideal clocks for the early checks
source $::env(FLOW_DIR)/common.tcl
source $::env(LATE_HOOKS)
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow SS_LIBS typical TT_LIBS fast FF_LIBS} $corner]
foreach lib [concat $::env($libraries) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $level_dir/$stage.odb

# With several corners loaded every view takes the slow clock-to-output, which would hide hold misses at the cluster.
# The model would also count the driving cell of the clock pin into every arc, so the view is timed without one.
file mkdir $level_dir/views
set constraints [open $::env(SDC)]
set lines [split [read $constraints] \n]
close $constraints
set view_sdc [open $level_dir/views/dpi_engine_$corner.sdc w]
puts $view_sdc [join [lsearch -all -inline -not $lines {set_driving_cell *}] \n]
close $view_sdc
set routed [expr {$stage eq "final"}]
set ::clock_tree_built $routed
read_constraints $level_dir/views/dpi_engine_$corner.sdc
source $::env(RC_SETTINGS)
if {$routed} {
    extract_routed -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/views/dpi_engine.lef
}
write_timing_model -library_name dpi_engine_$corner $level_dir/views/dpi_engine_$corner.lib
