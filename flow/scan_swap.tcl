# Scan flop swap: every functional flop becomes its scan twin, reset synchronizers aside
source $::env(FLOW_DIR)/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Loads of a net, seen through buffers and inverters
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV)x} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc flop_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Reset synchronizers
# Their first stage takes a reset pin and their second stage the first, so they are found from the pins.
set reset_flops {}
foreach port {rst_n ring_rst_n} {
    set stage [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach iterm [loads_through_buffers $stage] {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend reset_flops [$iterm getInst]
                set next [flop_output_net [$iterm getInst]]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            break
        }
        set stage $next
    }
}
set reset_names [lmap inst $reset_flops {$inst getName}]
puts "reset synchronizer flops: [join $reset_names {, }]"
if {[llength $reset_flops] != 4} {
    error "expected two stages for each of the two reset pins, found [llength $reset_flops] flops"
}

# Swap
# The scan twin has two more pins, so the flop is made again under its own name with D, CLK and QN on their nets.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF(H|L)QN(x[123]_ASAP7_75t_\w+)$} $name -> edge suffix]} {
        continue
    }
    if {$inst in $reset_flops} {
        continue
    }
    set twin [$db findMaster SDF$edge$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# Only scan flops and the reset synchronizers remain
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]
        && $inst ni $reset_flops} {
        incr plain
        puts "not scanned: [$inst getName] ([$master getName])"
    }
}
if {$plain} {
    error "$plain flops have no scan twin"
}
puts "scan swap: $swapped flops"
puts "start of placement: [utilization]"

save_stage 2_scan
