# Scan stitching by location after global placement
source $::env(FLOW_DIR)/common.tcl
open_stage 4_place

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port that clocks a pin, through clock gates and buffers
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
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked by '$port'"
    }
    dict lappend domains $port [list $inst {*}[center_of $inst]]
}

# Order within a slice
# Up through the west half and back down through the east half, in bands that alternate direction, so both ends of
# the chain lie near the channel-side pins.
proc serpentine {flops band} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set bands [dict create]
        foreach flop $part {
            dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set east 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            lappend order {*}[expr {$east ? [lreverse $row] : $row}]
            set east [expr {!$east}]
        }
    }
    return [lmap flop $order {lindex $flop 0}]
}

# A chain never ends on a synchronizer's first stage, whose output must feed its second stage alone
proc fix_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "chain holds synchronizer first stages only"
    }
    set tail [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $tail]]
}

# The chain starts behind the port's buffer, which placement gave every port, or behind a buffer of its own. Port nets
# are kept from repair, so they are released for the edit and kept again after it.
proc scan_input_net {name index} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                return $output
            }
        }
    }
    $net setDoNotTouch 0
    set output [odb::dbNet_create $block "scan_in_${index}_net"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_${index}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    return $output
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A net that nothing reads any more goes, with the tie cells and buffers that drove only it
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match TIE* $master]} {
            set net NULL
        } else {
            return
        }
        odb::dbInst_destroy $inst
    }
}

# The RTL ties each scan_out low, so the tie goes and a buffer drives the port from the end of the chain
proc drive_scan_out {name index from} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $bterm disconnect
        remove_unread $old
    }
    set net [odb::dbNet_create $block "scan_out_${index}_net"]
    $bterm connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_${index}_buffer"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
}

proc stitch {chain index} {
    set previous [scan_input_net "scan_in\[$index\]" $index]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    drive_scan_out "scan_out\[$index\]" $index $previous
}

# Chains of this level
# Hardened blocks take the first scan ports, one for each of their chains, and this level's own chains follow: the
# clk chains, then one ring_clk chain.
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
    incr port_count
}
set first_port 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[string match {scan_in\[*} [$mterm getName]]} {
                incr first_port
            }
        }
    }
}
set core_chains [expr {$port_count - $first_port - 1}]
set core_flops [dict get $domains clk]
set ring_flops [dict get $domains ring_clk]
puts "scan flops: [llength $core_flops] on clk in $core_chains chains, [llength $ring_flops] on ring_clk in 1"
set needed [expr {([llength $core_flops] + $max_chain_length - 1) / $max_chain_length}]
if {$needed > $core_chains || [llength $ring_flops] > $max_chain_length} {
    error "chains would exceed $max_chain_length flops: the clk flops need $needed chains and the ports give $core_chains"
}

set band [expr {5 * [$block getDbUnitsPerMicron]}]
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $count / $core_chains}]
    set last [expr {($index + 1) * $count / $core_chains - 1}]
    set chain [fix_chain_end [serpentine [lrange $by_x $first $last] $band]]
    stitch $chain [expr {$first_port + $index}]
    puts "chain [expr {$first_port + $index}] (clk): [llength $chain] flops"
}
set chain [fix_chain_end [serpentine $ring_flops $band]]
stitch $chain [expr {$first_port + $core_chains}]
puts "chain [expr {$first_port + $core_chains}] (ring_clk): [llength $chain] flops"

# Legalize the new buffers, then repair the scan nets and the paths that the scan inputs now load
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement

save_stage 5_stitch
write_verilog $level_dir/5_stitch.v
