# Fillers, wiring checks and the final database of a routed level
source $::env(FLOW_DIR)/common.tcl
source $::env(LATE_HOOKS)
read_corner_libraries
read_db $level_dir/9_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)
restrict_cells

# Markers that the router left, mended where the router can. Its own check must then find no violation, and rings of
# wire (see the ECO stage) are the only wiring faults that may stay.
source $::env(ECO_HOOKS)
mend_route_markers
set violations [route_violations $level_dir/final_drc.rpt]
if {$violations} {
    error "$violations routing violations remain, listed in $level_dir/final_drc.rpt"
}

# Fillers only: decap cells put in after routing can break spacing to the wires. Each threshold voltage's rows
# take fillers of their own implant.
set fillers {}
foreach cell $filler_cells {
    foreach vt {R L SL} {
        lappend fillers [regsub {_R$} $cell _$vt]
    }
}
filler_placement $fillers
global_connect
check_placement
check_supplies

set faults [wiring_faults_by_kind]
set rings [expr {[dict exists $faults Loop] ? [dict get $faults Loop] : {}}]
dict unset faults Loop
if {[dict size $faults]} {
    error "wiring faults: $faults"
}

# Written before any extraction, which would drop the router's patches
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_routed {*}$extraction
report_stage final
set channel [open $level_dir/final.rpt a]
puts $channel "final: [llength $rings] nets with a ring of wire: $rings"
close $channel
