# The cluster top of release 1.2, with the ECO engine: implementation settings beside the specification's limits
include = ["signoff/dpi_cluster.limits.toml", "signoff/dpi_cluster.bumps.toml"]
design = "designs/dpi_cluster_eco.json"
patience = 3

[files]
synth = "build/dpi_cluster/synth/synth.v"
def = "build/eco/dpi_cluster/final.def"
gds = "build/eco/dpi_cluster/final.gds"
odb = "build/eco/dpi_cluster/final.odb"

# The cluster keeps every cell and wire of release 1.1. Its DEF equals release 1.1's byte for byte, and the command
# takes no frozen start equal to the final layout's file, so the final layout is given as the database written from
# that DEF (flow/eco_cluster_db.tcl).
[frozen]
start = "build/dpi_cluster/final.def"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

# The ECO plan estimates no cell and no net of the cluster's own
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

[[mode]]
name = "func"
sdc = ["constraints/dpi_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpi_cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched after global placement"

# Crossings: the reset pins, and the core reset into the ring controller
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "u_core_reset.sync_stage2"]
modes = ["func"]
reason = "each reset pin enters its own two-stage synchronizer, and the synchronized core reset reaches the ring controller through a ring_clk synchronizer"

# The ECO engine, placed in every slot, with views of its routed layout and its own sign-off run
[[macro]]
name = "dpi_engine"
lef = "build/eco/dpi_engine/views/dpi_engine.lef"
gds = "build/eco/dpi_engine/final.gds"
lib = { slow = "build/eco/dpi_engine/views/dpi_engine_slow.lib", typical = "build/eco/dpi_engine/views/dpi_engine_typical.lib", fast = "build/eco/dpi_engine/views/dpi_engine_fast.lib" }
report = "build/signoff/dpi_engine_eco/report.json"

# Coverage exclusions, for code that no input at the ports reaches
[[coverage.exclude]]
module = "dpi_ring_node"
text = ["group_done && row_in_table && !request_free"]
reason = "at the specified clocks the core side acknowledges a request by the third ring edge after it, and a write group ends at least four ring cycles after any earlier request, so a group never finds the holding register busy"
