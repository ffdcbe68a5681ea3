# dpi_engine power grid: M1 and M2 rails, M5 straps that are also the supply pins
source $::env(FLOW_DIR)/common.tcl
open_stage 2_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins run on M4 across each macro and join the straps that pass over it
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Landings on the SRAM supply pins
# A V4 pad on a pin is 0.216 x 0.096 um, a shape that M4.W.3 forbids on its own, and the SRAM metal that it would merge
# with is not in our GDS. Each pad therefore gets an M4 bar of its net along the pin, long enough to pass the rule
# alone, kept inside the pin's ends and 48 nm from the signal pins at the macro's edge (M4.S.2 and M4.S.3 want 40).
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set bar_length [ord::microns_to_dbu 0.528]
set signal_clearance [ord::microns_to_dbu 0.048]

set supply_pins {}
set signal_pins {}
set sram_outlines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    lappend sram_outlines [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        set type [$mterm getSigType]
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} continue
                set rect [odb::Rect]
                $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
                $transform apply $rect
                set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                if {$type eq "POWER" || $type eq "GROUND"} {
                    lappend supply_pins [list [$mterm getName] {*}$box]
                } else {
                    lappend signal_pins $box
                }
            }
        }
    }
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set bars 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set landings {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            lassign [$sbox getViaXY] x y
            foreach shape [$sbox getViaBoxes] {
                if {[[$shape getTechLayer] getName] eq "M4"} {
                    lappend landings [list $x $y [$shape xMin] [$shape xMax]]
                }
            }
        }
        foreach landing $landings {
            lassign $landing x y pad_x0 pad_x1
            set in_sram 0
            foreach outline $sram_outlines {
                if {[inside $x $y $outline]} {
                    set in_sram 1
                }
            }
            if {!$in_sram} continue

            set pin {}
            foreach supply $supply_pins {
                if {[lindex $supply 0] eq $net_name && [inside $x $y [lrange $supply 1 end]]} {
                    set pin [lrange $supply 1 end]
                }
            }
            if {$pin eq {}} {
                error "V4 landing of $net_name at ($x $y) lies in an SRAM but on no supply pin of its net"
            }
            lassign $pin pin_x0 pin_y0 pin_x1 pin_y1

            # Room along the pin, less the signal pins near its rows
            set low $pin_x0
            set high $pin_x1
            foreach signal $signal_pins {
                lassign $signal sx0 sy0 sx1 sy1
                if {$sy1 < $pin_y0 - $signal_clearance || $sy0 > $pin_y1 + $signal_clearance} continue
                if {$sx1 <= $x && $sx1 + $signal_clearance > $low} {
                    set low [expr {$sx1 + $signal_clearance}]
                }
                if {$sx0 >= $x && $sx0 - $signal_clearance < $high} {
                    set high [expr {$sx0 - $signal_clearance}]
                }
            }
            if {$high - $low < $bar_length} {
                error "no room for an M4 landing bar of $net_name at ($x $y)"
            }

            set bar_x0 [expr {$x - $bar_length / 2}]
            if {$bar_x0 < $low} {
                set bar_x0 $low
            }
            if {$bar_x0 + $bar_length > $high} {
                set bar_x0 [expr {$high - $bar_length}]
            }
            if {$bar_x0 > $pad_x0 || $bar_x0 + $bar_length < $pad_x1} {
                error "the M4 landing bar of $net_name at ($x $y) cannot cover its pad"
            }
            odb::dbSBox_create $swire $m4 $bar_x0 $pin_y0 [expr {$bar_x0 + $bar_length}] $pin_y1 STRIPE
            incr bars
        }
    }
}
puts "SRAM supply landings: $bars M4 bars"
if {$bars == 0} {
    error "no V4 landing found on an SRAM supply pin"
}

check_supplies -floorplanning

save_stage 3_pdn
