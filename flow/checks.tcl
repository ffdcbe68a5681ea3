# Checks that stop a stage

# Macros inside the core, on the manufacturing grid, fixed and apart
proc check_macros {allowed_orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ni $allowed_orientations} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners ox0 oy0 ox1 oy1
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Every supply pin on its net, and each supply net in one piece
proc check_supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    foreach net $::supply_nets {
        check_power_grid -net $net {*}$args
    }
    puts "supplies: every pin connected, [join $::supply_nets {, }] in one piece"
}

# Endpoints that no constraint reaches
proc check_constrained {} {
    set count [unconstrained_endpoints]
    if {$count} {
        error "$count unconstrained endpoints"
    }
    puts "constraints: every endpoint timed"
}

# No cell from the restricted set, apart from the clock gates that the netlist brings
proc check_cell_set {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            continue
        }
        foreach pattern $::restricted_cells {
            if {[string match $pattern $master]} {
                dict incr found $master
                break
            }
        }
    }
    if {[dict size $found]} {
        error "restricted cells in use: $found"
    }
    puts "cells: none from the restricted set"
}
