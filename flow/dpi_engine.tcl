# dpi_engine layout settings

set extra_lefs {}
set extra_libs {}
set supply_nets {VDD VSS}

# Floorplan
# Macro band along the north edge, logic band below it. Both sides are multiples of 0.432 um in x and 2.16 um in y,
# so that rows, sites and the M1 to M5 tracks of every slot line up with those of the cluster.
set site asap7sc7p5t
set die_width 161.136
set die_height 149.04
set macro_halo 2.0
set west_strip 17.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
# Link and lane groups share one pitch on both edges, so lane i leaves the east edge at the height where the group
# before it enters the west edge. 0.096 um is two M4 tracks.
set pin_pitch 0.096
set pin_group_gap 0.96
set pin_bottom 2.0
set channel_pin_pitch 0.192

# Power grid
set rail_width 0.018
set strap_width 0.216
set strap_spacing 0.216
set strap_pitch 5.4
set strap_offset 1.2

# Routing
set signal_layers M2-M5
set clock_layers M4-M5

# Placement
set place_density 0.62

# Repair aims this far past the clock, since stitching and legalizing later take some of it back
set setup_margin 30

# Scan
set max_chain_length 2000
