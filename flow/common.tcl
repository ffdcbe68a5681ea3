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

# Slow and fast corners in one session, for repair after the tree. The SRAMs have their typical view in both.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS) $::extra_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FF_LIBS) $::env(SRAM_LIBS) $::extra_fast_libs] {
        read_liberty -corner fast $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS) $::extra_lefs] {
        read_lef $lef
    }
}

# Cells that repair and the tree builder must not use, in every session since the database does not keep them.
# As in synthesis: no fractional drives, latches or flops without a scan twin, and clock gates only from the netlist.
set restricted_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# The router's own wires start on M2, as in the kit's stock flow, so that M1 holds the cells' pins and the rails. The
# first engine GDS broke the rule that a V0 match the width of its M1 (V0.M1.AUX.3) three times, which stock blocks
# never do.
set bottom_routing_layer M2

# Repair leaves this share of every slew limit free, since routed wires load the nets more than estimates do
set slew_margin 10

# Fillers of the last stage, one site wide and wider
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

proc restrict_cells {} {
    set_dont_use [get_lib_cells [lmap pattern $::restricted_cells {string cat */ $pattern}]]
}

proc open_stage {name} {
    read_timing_libraries
    read_db $::level_dir/$name.odb
    read_constraints $::env(SDC)
    source $::env(RC_SETTINGS)
    restrict_cells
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

# Slack by corner, cell count and utilization of a stage, printed and kept beside its database
proc report_stage {name} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    set lines [list [format "%s: %d cells, SLVT %.1f%%, %s" $name $cells [expr {100.0 * $slvt / $cells}] [utilization]]]
    foreach corner_name {slow fast} {
        set corner [sta::find_corner $corner_name]
        set slacks {}
        foreach value [list [sta::worst_slack_scene $corner max] [sta::total_negative_slack_scene_cmd $corner max] \
            [sta::worst_slack_scene $corner min] [sta::total_negative_slack_scene_cmd $corner min]] {
            lappend slacks [expr {$value * 1e12}]
        }
        lappend lines [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name $corner_name \
            {*}$slacks]
    }
    set channel [open $::level_dir/$name.rpt w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
}
