# Release 1.2 ECO, first stage: the patch's cells in release 1.1's routed engine, stitched and placed around it
source $::env(FLOW_DIR)/common.tcl
source $::env(LATE_HOOKS)
read_corner_libraries
read_db $::env(BASE_DIR)/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)
restrict_cells
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every start place, to show at the end that no cell of release 1.1 moved
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Nets whose pins change lose their wires in the route stage
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

# A reference of the patch as a net of the database
# A port stands for the net behind its input buffer, which carries the port's loads since placement.
proc reference_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
                error "net $name of release 1.1's synthesis is not driven in the routed database"
            }
        }
        pin {
            set net [[find_inst $name] findITerm $pin]
            set net [$net getNet]
            if {$net eq "NULL"} {
                error "$name/$pin has no net"
            }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name"
            }
            set port_net [$bterm getNet]
            set buffers {}
            foreach iterm [$port_net getITerms] {
                if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                    lappend buffers [$iterm getInst]
                }
            }
            if {[llength $buffers] != 1 || [llength [$port_net getITerms]] != 1} {
                error "port $name drives [llength [$port_net getITerms]] pins, not one input buffer"
            }
            set net [[[lindex $buffers 0] findITerm Y] getNet]
        }
        default {
            error "unknown reference $ref"
        }
    }
    return $net
}

# New registers
# Each is the scan twin of its flop in the patched synthesis, under the same name, so that equivalence pairs them.
set new_flops {}
set changed_flops {}
foreach {name cell ref clock} $patch_registers {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend changed_flops $name
        continue
    }
    if {![regexp {^DFF(H|L)QN(x[123]_ASAP7_75t_\w+)$} $cell -> edge suffix]} {
        error "$name: no scan twin for $cell"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF$edge$suffix] $name]
    set output [odb::dbNet_create $block "${name}_qn"]
    [$inst findITerm QN] connect $output
    lappend new_flops $name
    puts "eco: new scan flop $name ([[$inst getMaster] getName]), clock $clock"
}
puts "eco: registers with a new next state: $changed_flops"

# Copied gates
set new_gates {}
foreach {name cell source} $patch_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    odb::dbInst_create $block $master $name
    lappend new_gates $name
}
foreach {name pin ref} $patch_pins {
    set net [reference_net $ref]
    [[find_inst $name] findITerm $pin] connect $net
    touch $net
}

# D pins; the old D net of a changed register goes if nothing else reads it, with the gates that fed only it
set removed {}
proc sweep {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master] || [[$inst getMaster] isBlock]} {
            return
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend ::removed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        foreach input $inputs {
            touch $input
            sweep $input
        }
        return
    }
}

foreach {name cell ref clock} $patch_registers {
    set d [[find_inst $name] findITerm D]
    set old [$d getNet]
    if {$old ne "NULL"} {
        $d disconnect
    }
    set net [reference_net $ref]
    $d connect $net
    touch $net
    if {$old ne "NULL"} {
        set old_name [$old getName]
        dict unset touched $old_name
        sweep $old
        if {[$block findNet $old_name] ne "NULL"} {
            touch [$block findNet $old_name]
        }
    }
}
puts "eco: removed [llength $removed] gates that fed only an old D pin: $removed"

# Clock and scan
# A new flop's neighbour is the flop of its own clock nearest to the cells of its logic: the cells on the nets of
# its D pin and its output, and of the copied gates, leaving out nets of more than 16 pins. The new flop takes the
# neighbour's clock leaf and scan enable, and follows it in its chain.
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a clock pin's net through buffers alone. A flop behind a clock gate is no neighbour, since
# the gate may be shut in the cycles in which the new flop must load (the decoder's gates while the engine is paused).
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set patch_names [concat $new_flops $new_gates]

# Placed cells on the signal nets of a set of instances, counted once for each net
proc logic_anchor {names} {
    set xs {}
    set ys {}
    foreach name $names {
        foreach iterm [[find_inst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[$inst getName] in $::patch_names || ![$inst isPlaced]} {
                    continue
                }
                lassign [center_of $inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        error "no placed cell on the nets of $names"
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The pin that follows a flop in its chain: the next flop's SI or the scan-out buffer, seen through buffers
proc chain_successor {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_*_buffer [$load getName]]} {
                lappend found $iterm
            } elseif {[is_buffer $load]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[$inst getName] has [llength $found] chain successors"
    }
    return [lindex $found 0]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [$inst getName] ni $new_flops && [$inst isPlaced]} {
        lappend scan_flops $inst
    }
}

foreach {name cell ref clock} $patch_registers {
    if {$name ni $new_flops} {
        continue
    }
    set inst [find_inst $name]
    lassign [logic_anchor [concat [list $name] $new_gates]] anchor_x anchor_y
    set best NULL
    set best_distance 0
    foreach flop $scan_flops {
        if {[string match *sync_stage1* [$flop getName]]} {
            continue
        }
        lassign [center_of $flop] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best ne "NULL" && $distance >= $best_distance} {
            continue
        }
        if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} {
            continue
        }
        set best $flop
        set best_distance $distance
    }
    if {$best eq "NULL"} {
        error "no scan flop on $clock for $name"
    }
    set successor [chain_successor $best]
    set scan_net [$successor getNet]
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $scan_net
    foreach pin {CLK SE} {
        set net [[$best findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    touch $scan_net
    touch [[$inst findITerm QN] getNet]
    lassign [center_of $best] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco: %s follows %s in its chain (before %s/%s), on clock leaf %s, %.1f um from its logic" $name \
        [$best getName] [[$successor getInst] getName] [[$successor getMTerm] getName] \
        [[[$best findITerm CLK] getNet] getName] [expr {double($best_distance) / $::dbu}]]
}

# Placement
# Each copied gate starts at the middle of the cells on its nets of up to 16 pins, new flops included, and the
# fillers in its row within 0.5 um of it give way. Every other cell is locked while the detailed placer legalizes the new ones.
foreach round {1 2 3} {
    foreach name $new_gates {
        set xs {}
        set ys {}
        foreach iterm [[find_inst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[$inst getName] eq $name || ![$inst isPlaced]} {
                    continue
                }
                lassign [center_of $inst] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set inst [find_inst $name]
        if {[llength $xs]} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
        }
    }
}

set fillers_removed {}
set margin [expr {round(0.5 * $dbu)}]
foreach name $patch_names {
    set box [[find_inst $name] getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        set other [$inst getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            lappend fillers_removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}
puts "eco: [llength $fillers_removed] fillers removed around the new cells"

foreach inst [$block getInsts] {
    if {[$inst getName] ni $patch_names && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 3] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# No cell of release 1.1 may have moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        lassign [dict get $start_places $name] x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
        }
    }
}
if {[llength $moved]} {
    error "cells of release 1.1 moved: $moved"
}
foreach name $patch_names {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    puts [format "eco: %s (%s) at %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]]
}

# Records for the route stage and the run record
set channel [open $level_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $level_dir/eco_cells.txt w]
puts $channel "added [join $patch_names { }]"
puts $channel "removed [join $removed { }]"
puts $channel "fillers_removed [join $fillers_removed { }]"
close $channel
puts "eco: [dict size $touched] nets touched, [llength $patch_names] cells added, [llength $removed] removed"

estimate_parasitics -placement
report_stage eco_patch
foreach name [concat $new_flops $changed_flops] {
    foreach delay {max min} {
        report_checks -path_delay $delay -to [get_pins "[string map {[ \[ ] \]} $name]/D"] -format end \
            >> $level_dir/eco_patch.rpt
    }
}
save_stage eco_patch
