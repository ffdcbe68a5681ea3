# dpi_cluster layout settings

set engine_views $::env(ENGINE_DIR)/views
set extra_lefs [list $engine_views/dpi_engine.lef]
set extra_libs [list $engine_views/dpi_engine_slow.lib]
set extra_fast_libs [list $engine_views/dpi_engine_fast.lib]
set supply_nets {VDD VSS}

# Floorplan
# Two rows of engines east of the top strip, the south row mirrored, channels under 12 um, and the tie strip east
# of the last column. Widths are multiples of 0.432 um and the center channel of 2.16 um, as in the engine.
set site asap7sc7p5t
set top_strip 25.056
set column_channel 11.664
set center_channel 10.8
set tie_strip 5.184
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set aspect_range {2.2 2.4}

# Pins
set port_layer M4
set port_pitch 0.48
set pin_source_def ""

# Power grid
set rail_width 0.018
set m5_width 0.216
set m5_spacing 0.216
set m5_pitch 5.4
set m5_offset 1.2
# The sign-off's solver takes an engine's current at the middle of its M5 straps, so M6 and M7 are dense over the
# engines to spread it before it climbs. Widths avoid multiples of 64 nm, which the deck's width rules on M6 and M7 forbid.
set m6_width 0.544
set m6_spacing 2.156
set m6_pitch 5.4
# Keeps the straps 0.4 um or more clear of both rows' channel-side pins at 155.544 and 166.32 um, so that every pin
# can be reached from M6
set m6_offset 2.726
set m7_width 0.544
set m7_spacing 4.856
set m7_pitch 10.8
set m7_offset 4.0

# M8 and M9 carry power only: straps at the widest that the LEF allows, a rail every 10 um, more straps than bumps
set mesh_width 2.0
set mesh_spacing 3.0
set mesh_pitch 10.0
set mesh_offset 4.0

# Bump array on M9: each rail every 50 um both ways, the rails 25 um apart in x and y. VDD rows lie 8 um from the
# middle of each engine row. Read by flow/bumps.py.
set bump_pitch 50.0
set bump_pad 16.0
set bump_step 4.0
set bump_vdd_x 35.0
set bump_vdd_y 36.08
set bump_vss_x 10.0
set bump_vss_y 11.08

# Routing
# The engines take M1 to M5 under their outlines, so the cluster crosses them on M6 and M7.
set signal_layers M2-M7
set clock_layers M4-M7
set vertical_layers {M3 M5 M7}
set top_routing_layer M7
set route_time_limit 3600
set route_entry_slack -118

# Placement
set place_density 0.55

# Repair aims this far past the clock, since stitching and legalizing later take some of it back
set setup_margin 30
set area_per_period 20
# The cluster's own run counts port delays from the mean clock arrival of its registers, and flat timing from that of
# every register, the slots' included, which came 15 ps later at FF and left scan_in[48] at -0.1 ps flat
set hold_margin 25

# Clock tree
# The engines' models give the insertion delay behind each clk pin, which the tree balances the top's registers
# against. The skew bound holds the engine clock pins of every slot within 20 ps of each other.
set clock_wire_layer M7
set clock_skew 20
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# Scan
set max_chain_length 2000
