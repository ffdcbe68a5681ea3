# dpi_cluster floorplan: outline, engine slots, pins, taps
source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $level_dir/synth/synth.v
link_design $level
read_constraints $::env(SDC)
source $::env(RC_SETTINGS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Engine slots
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpi_engine"} {
        if {![regexp {(\d+)\D*$} [$inst getName] -> slot]} {
            error "no slot number in [$inst getName]"
        }
        lappend engines [list $slot [$inst getName]]
    }
}
set engines [lsort -integer -index 0 $engines]
set engine_count [llength $engines]
set columns [expr {$engine_count / 2}]
set master [$db findMaster dpi_engine]
set engine_width [expr {double([$master getWidth]) / $dbu}]
set engine_height [expr {double([$master getHeight]) / $dbu}]

# Outline
set column_pitch [expr {$engine_width + $column_channel}]
set die_width [expr {$top_strip + $columns * $column_pitch - $column_channel + $tie_strip}]
set die_height [expr {2 * $engine_height + $center_channel}]
set aspect [expr {$die_width / $die_height}]
puts [format "cluster: %.3f x %.3f um, aspect %.2f, %d engines in %d columns" $die_width $die_height $aspect $engine_count $columns]
lassign $aspect_range aspect_min aspect_max
if {$aspect < $aspect_min || $aspect > $aspect_max} {
    error "aspect ratio [format %.2f $aspect] is outside $aspect_min to $aspect_max"
}
if {max($column_channel, $center_channel) > 12.0} {
    error "channels are wider than 12 um"
}
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# North row: slot c in column c. South row: slot N-1-c in column c, mirrored so that its SRAMs line the south edge.
foreach entry $engines {
    lassign $entry slot name
    if {$slot < $columns} {
        set column $slot
        set y [expr {$die_height - $engine_height}]
        set orientation R0
    } else {
        set column [expr {$engine_count - 1 - $slot}]
        set y 0
        set orientation MX
    }
    set x [expr {$top_strip + $column * $column_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
check_macros {R0 MX}

# Rows around the engines
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Column channels
# The channels carry the lanes straight across, so global placement keeps out of them. The blockage is soft because
# the ties of each engine's unused west lane group belong beside its pins there.
for {set column 1} {$column < $columns} {incr column} {
    set channel_east [expr {round(($top_strip + $column * $column_pitch) * $dbu)}]
    set channel_west [expr {$channel_east - round($column_channel * $dbu)}]
    set blockage [odb::dbBlockage_create $block $channel_west 0 $channel_east [expr {round($die_height * $dbu)}]]
    $blockage setSoft
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Ports on the west edge, clocks facing the center channel
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer $port_layer -location [list 0 [expr {$middle - 1.0}]] -force_to_die_boundary
place_pin -pin_name ring_clk -layer $port_layer -location [list 0 [expr {$middle + 1.0}]] -force_to_die_boundary
set others {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni {clk ring_clk}} {
        lappend others [$bterm getName]
    }
}
if {$pin_source_def eq ""} {
    set_io_pin_constraint -pin_names $others -region left:*
    place_pins -hor_layers $port_layer -ver_layers M5 -min_distance $port_pitch
} else {
    # A derivative takes each port where the eight-engine cluster has the port of that name, so that both tops
    # present the same west edge to the chip
    set source [open $pin_source_def]
    set source_dbu 0
    set pin_name ""
    set source_pins [dict create]
    while {[gets $source line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> source_dbu]} {
            continue
        }
        if {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
            set pin_name $name
        } elseif {$pin_name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            dict set source_pins $pin_name [list [expr {double($x) / $source_dbu}] [expr {double($y) / $source_dbu}]]
            set pin_name ""
        }
    }
    close $source
    foreach name $others {
        if {![dict exists $source_pins $name]} {
            error "port $name has no pin in $pin_source_def"
        }
        place_pin -pin_name $name -layer $port_layer -location [dict get $source_pins $name] -force_to_die_boundary
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

puts "floorplan: [utilization]"

save_stage 1_floorplan
