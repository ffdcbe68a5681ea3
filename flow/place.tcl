# Global placement with timing-driven repair
source $::env(FLOW_DIR)/common.tcl
open_stage 3_pdn

global_placement -timing_driven -routability_driven -density $place_density

# Every port gets a buffer of its own, and the nets between ports and buffers are kept as they are so that no later
# repair removes a port's buffer
estimate_parasitics -placement
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk ring_clk}} {
        $net setDoNotTouch 1
    }
}

# The patched engine goes into release 1.1's cluster layout, whose lane and test drivers were sized for the pin loads
# of that engine. Timing-driven placement has already buffered some inputs, and buffer_ports leaves those buffers
# where they are, up to 80 um inside, so each is moved to its port, and a port that still feeds several pins
# (scan_en) gets a buffer of its own at the port. The six-engine top takes the same rule, since a port net that
# buffer_ports skips is kept untouched and no repair would drive its load. Release 1.1's levels are built without
# KEEP_PORT_BUFFERS, so that their layouts stay as released.
if {[info exists ::env(KEEP_PORT_BUFFERS)]} {
    set block [ord::get_db_block]
    set moved 0
    set added {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk}} {
            continue
        }
        set pin [$bterm getBBox]
        set loads [$net getITerms]
        if {[llength $loads] > 1} {
            set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_port_buffer]
            set buffered [odb::dbNet_create $block ${name}_port_buffered]
            $net setDoNotTouch 0
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $buffered
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
            $net setDoNotTouch 1
            $buffer setLocation [$pin xMin] [$pin yMin]
            $buffer setPlacementStatus PLACED
            lappend added [$bterm getName]
            continue
        }
        if {![llength $loads]} {
            continue
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setLocation [$pin xMin] [$pin yMin]
            incr moved
        }
    }
    puts "place: $moved input port buffers placed at their ports, buffers added at [llength $added] ports: $added"
}

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place
