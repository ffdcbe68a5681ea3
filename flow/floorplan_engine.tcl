# dpi_engine floorplan: outline, macros, pins, taps
source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $level_dir/synth/synth.v
link_design $level
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)

# Outline and rows
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc macros_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macro band
# Window banks west and middle, transition halves east, each pair MY then R0 so that both pin edges face the gap.
set banks [macros_of fakeram_256x128]
set window [lsearch -all -inline $banks *window*]
set transition [lsearch -all -inline -not $banks *window*]
if {[llength $window] != 4 || [llength $transition] != 2} {
    error "expected 4 window banks and 2 transition halves, found: $banks"
}
lassign [master_size fakeram_256x128] bank_width bank_height
set band_bottom [expr {$die_height - $bank_height}]
set gap [expr {($die_width - 6 * $bank_width) / 3.0}]
if {$gap < 14.0} {
    error "macro gap of [format %.2f $gap] um is under 14 um, so its rows would get no taps"
}
set index 0
foreach name [concat $window $transition] {
    set pair [expr {$index / 2}]
    set side [expr {$index % 2}]
    set x [expr {$pair * (2 * $bank_width + $gap) + $side * ($bank_width + $gap)}]
    set orientation [expr {$side ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $band_bottom] -orientation $orientation
    incr index
}
puts "macro band: 6 banks of [format %.2f $bank_width] um, gaps of [format %.2f $gap] um"

# Class map under the transition gap
set class_map [macros_of fakeram7_64x21]
lassign [master_size fakeram7_64x21] class_width class_height
set gap_middle [expr {5 * $bank_width + 2.5 * $gap}]
set x [expr {$gap_middle - $class_width / 2}]
set y [expr {$band_bottom - 2 * $macro_halo - $class_height}]
place_macro -macro_name [lindex $class_map 0] -location [list $x $y] -orientation R0

# Symbol table at the west end of the logic band, pins east towards the decoder
set symbols [macros_of fakeram7_256x32]
lassign [master_size fakeram7_256x32] symbol_width symbol_height
set y [expr {($band_bottom - $symbol_height) / 2}]
place_macro -macro_name [lindex $symbols 0] -location [list $west_strip $y] -orientation MY

check_macros {R0 MY}

# Rows around macros, taps
# The wires that leave a gap turn under the lower corners of its banks, where the router left shorts on M2 and M4
# with cells right up to a 2 um halo, so the rows stop a further strip short of the macros below and above them.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $bank_wiring_strip}]

# Link and lane pins
# Each group is the forward beat, its credit, the return record and its ready, in the same order on both edges.
proc pin_group {forward credit back ready lane} {
    if {$lane eq ""} {
        set bit ""
        set first_byte 0
        set first_word 0
    } else {
        set bit "\[$lane\]"
        set first_byte [expr {3 * $lane}]
        set first_word [expr {64 * $lane}]
    }
    set names [list ${forward}_valid$bit ${forward}_sop$bit ${forward}_eop$bit]
    for {set i 0} {$i < 3} {incr i} {
        lappend names "${forward}_bytes\[[expr {$first_byte + $i}]\]"
    }
    for {set i 0} {$i < 64} {incr i} {
        lappend names "${forward}_data\[[expr {$first_word + $i}]\]"
    }
    lappend names $credit$bit ${back}_valid$bit
    for {set i 0} {$i < 64} {incr i} {
        lappend names "${back}_data\[[expr {$first_word + $i}]\]"
    }
    lappend names $ready$bit
    return $names
}

proc on_track {value offset pitch} {
    expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

proc place_edge_pins {names x y0} {
    set y $y0
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $::pin_pitch}]
    }
}

set lanes 0
while {[$block findBTerm "dlane_in_valid\[$lanes\]"] ne "NULL"} {
    incr lanes
}
set west_groups [list [pin_group dl dl_credit rl rl_ready ""]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend west_groups [pin_group dlane_in dlane_in_credit rlane_out rlane_out_ready $lane]
}
set group_height [expr {[llength [lindex $west_groups 0]] * $pin_pitch + $pin_group_gap}]
set top [expr {$pin_bottom + [llength $west_groups] * $group_height}]
if {$top > $band_bottom - $macro_halo} {
    error "link and lane pins reach [format %.2f $top] um, above the logic band"
}
for {set group 0} {$group <= $lanes} {incr group} {
    set y [on_track [expr {$pin_bottom + $group * $group_height}] 0.012 0.048]
    place_edge_pins [lindex $west_groups $group] 0 $y
    if {$group < $lanes} {
        place_edge_pins [pin_group dlane_out dlane_out_credit rlane_in rlane_in_ready $group] $die_width $y
    }
}

# Channel-side pins in the middle of the south edge, clear of the M5 straps
# The south row's mirrored engines sit 24 nm off the north row's grid, so that their west-edge pins stay on the M4
# tracks. The cluster reaches these pins from M6, and with the default depth no M6 track crossed them where a via fits
# (208 shorts on M5 into the engines), at 0.216 um two tracks did and ten M6 violations stayed. At 0.288 um every pin
# holds four, six M5 tracks apart.
set channel_pin_size {0.024 0.288}
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

set channel_pins [concat [ports_matching ring_in_*] ring_rst_n ring_clk scan_en test_mode \
    [ports_matching scan_in*] [ports_matching scan_out*] clk rst_n [ports_matching ring_out_*]]

proc clear_of_straps {x} {
    set reach [expr {2 * $::strap_width + $::strap_spacing + 0.3}]
    set phase [expr {fmod($x - $::strap_offset + 0.3, $::strap_pitch)}]
    expr {$phase > $reach}
}

set free_share [expr {1 - (2 * $strap_width + $strap_spacing + 0.6) / $strap_pitch}]
set span [expr {[llength $channel_pins] * $channel_pin_pitch / $free_share}]
set x [on_track [expr {($die_width - $span) / 2}] 0.012 0.048]
foreach name $channel_pins {
    while {![clear_of_straps $x]} {
        set x [expr {$x + 0.048}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size $channel_pin_size -force_to_die_boundary
    set x [expr {$x + $channel_pin_pitch}]
}

# Every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

puts "floorplan: [utilization]"

save_stage 1_floorplan
