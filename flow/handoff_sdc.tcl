# Constraints of one mode as the router resolves them on the routed level, for readers without the project's helpers
source $::env(FLOW_HOOKS)
source $::env(LATE_HOOKS)

set extra_libs {}
if {[info exists ::env(ENGINE_LIB)]} {
    set extra_libs [list $::env(ENGINE_LIB)]
}
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS) $extra_libs] {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The port budgets count from the register nearest the mean clock arrival. The written file names that register's
# clock pin, so the wires are extracted first and the choice rests on the routed tree at the slow corner.
source $::env(RC_SETTINGS)
extract_routed -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $::env(SDC)
write_sdc $::env(HANDOFF_SDC)
