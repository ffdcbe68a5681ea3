# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR SDC
lassign $argv top out_dir sdc
set rtl $::env(RTL_DIR)

set_thread_count $::env(THREADS)

# Standard cells first, since the first library sets the units
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
}

# Scan-ready cell set
# Every flop must have a scan twin for the swap after the floorplan. DFFHQx4 and DFFLQx4 have none, no scan flop has
# an asynchronous set or reset, and latches are not scanned. Scan flops and clock gates come only by hand.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# Registers as written, so that the RTL check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synchronizers stay whole, so that no logic joins their stages
set_keep_hierarchy -ports dpi_sync dpi_reset_sync

# Design
set options [list -top $top -library_dir $rtl -include $rtl]
foreach box $::env(BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options $rtl/dpi_pkg.sv $rtl/$top.sv
read_sdc -read_dir /opt/signoff $sdc

# Hand-placed clock gates stay, also where an enable is constant
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_wns > $out_dir/timing.txt
report_tns >> $out_dir/timing.txt
report_checks -path_count 20 -format end >> $out_dir/timing.txt
report_checks -path_count 5 >> $out_dir/timing.txt
