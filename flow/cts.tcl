# Clock trees, then setup repair at both corners and hold repair at the fast one
source $::env(FLOW_DIR)/common.tcl
source $::env(LATE_HOOKS)
read_corner_libraries
read_db $level_dir/5_stitch.odb
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)
restrict_cells

# Clock wires are priced as M5, where the tree will be routed
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops around them, so
# their pins come off now and join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin [$pin getNet]
        $pin disconnect
    }
}
puts "sram clock pins taken off: [expr {[llength $sram_clocks] / 2}]"

build_clock_tree $clock_skew -buf_list $clock_buffers -root_buf $clock_root_buffer

# Leaf nets of a clock, found through the tree's buffers and inverters, never through a clock gate
proc ungated_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set feeds_flops 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)x} [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                set feeds_flops 1
            }
        }
        if {$feeds_flops} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets of the tree from a leaf up to the root, nearest first
proc feeds_of {leaf} {
    set feeds {}
    set net $leaf
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} {
            return $feeds
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend feeds $net
    }
}

proc clock_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

# Propagated clocks, and port budgets that follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC)

# SRAM clock buffers
# The clock pins sit at the top of the macro band, far from any leaf. Hung straight on the nearest leaf, a window bank
# was clocked 480 ps after its flops, and a copy of that leaf buffer beside the pin still 280 ps after. So each SRAM
# gets a buffer of its own beside its pin, fed from whichever net between the nearest leaf and the root brings its
# clock closest to that of the leaf's flops.
set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach {pin net} $sram_clocks {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found x y
    set nearest NULL
    set nearest_distance 0
    foreach leaf [ungated_leaves $net] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        $pin connect $net
        puts "$name stays on [$net getName], which has no tree"
        continue
    }

    set sink ""
    foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal]} {
            set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            break
        }
    }

    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    set leaf [odb::dbNet_create $block "${name}_clock"]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED

    set best ""
    foreach feed [concat [list $nearest] [feeds_of $nearest]] {
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set target [clock_arrival $sink]
        set error [expr {abs([clock_arrival "$name/clk"] - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $feed
            set best_error $error
        }
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    puts [format "%s: own buffer on %s, clock at %.0f ps against %.0f ps at %s" $name [$best getName] \
        [clock_arrival "$name/clk"] [clock_arrival $sink] $sink]
}
detailed_placement

estimate_parasitics -placement

report_clock_skew
report_clock_latency
report_stage 7_tree

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
