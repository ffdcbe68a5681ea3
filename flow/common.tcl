# Reading and saving the stages of one level

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set flow_dir $::env(FLOW_DIR)
source $::env(FLOW_HOOKS)
source $flow_dir/checks.tcl
source $flow_dir/$level.tcl

proc read_timing_libraries {} {
    foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS) $::extra_libs] {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::extra_lefs] {
        read_lef $lef
    }
}

proc open_stage {name} {
    read_timing_libraries
    read_db $::level_dir/$name.odb
    read_constraints $::env(SDC)
    source $::env(RC_SETTINGS)
}

proc save_stage {name} {
    write_db $::level_dir/$name.odb
    write_def $::level_dir/$name.def
}

# Areas of the core, the macros and the cells (taps included), and their share of the core
proc utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    format "core %.0f um2, macros %.0f um2, cells %.0f um2, utilization %.1f%%" \
        $core_area $macro_area $cell_area [expr {100 * ($macro_area + $cell_area) / $core_area}]
}
