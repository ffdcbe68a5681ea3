# dpi_engine layout settings

set extra_lefs {}
set extra_libs {}
set extra_fast_libs {}
set supply_nets {VDD VSS}

# Floorplan
# The outline gives 56% utilization at the start of placement for the area at RTL freeze and makes the cluster 2.3
# times as wide as high. Macro band along the north edge, logic band below it. Both sides are multiples of 0.432 um in
# x and 2.16 um in y, so that rows, sites and the M1 to M5 tracks of every slot line up with those of the cluster.
set site asap7sc7p5t
set die_width 168.912
set die_height 155.52
set macro_halo 2.0
set bank_wiring_strip 2.16
set west_strip 17.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
# Link and lane groups share one pitch on both edges, so lane i leaves the east edge at the height where the group
# before it enters the west edge. 0.096 um is two M4 tracks.
set pin_pitch 0.096
set pin_group_gap 0.96
set pin_bottom 2.0
set channel_pin_pitch 0.288

# Power grid
set rail_width 0.018
set strap_width 0.216
set strap_spacing 0.216
set strap_pitch 5.4
set strap_offset 1.2

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set vertical_layers {M3 M5}
set top_routing_layer M5
set route_time_limit 3600

# The routed repair has recovered about 80 ps of setup from the global route (-82.6 to +0.8 ps), so detailed routing
# starts from a miss of up to 150 ps and a routed miss is mended after routing or listed
set route_entry_slack -150

# Placement
set place_density 0.62

# Repair aims this far past the clock, since stitching and legalizing later take some of it back
set setup_margin 30

# Setup repair on routed wires may spend this much area in percent for each percent of the period
set area_per_period 20

# Hold inside the engine reads a few ps worse in flat timing of the cluster than alone, so repair keeps 10 ps in hand
set hold_margin 10

# Clock tree
set clock_wire_layer M5
set clock_skew 60
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# Scan
set max_chain_length 2000
