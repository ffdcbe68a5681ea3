# The six-engine derivative: implementation settings beside the specification's limits
include = ["signoff/dpi_cluster6.limits.toml", "signoff/dpi_cluster6.bumps.toml"]
design = "designs/dpi_cluster6.json"
patience = 3

[files]
synth = "build/dpi_cluster6/synth/synth.v"
def = "build/dpi_cluster6/final.def"
gds = "build/dpi_cluster6/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

# The cluster's constraints count the engines from the scan ports, so both tops share them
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

# Release 1.2's engine, placed in every slot unchanged, with the views of its routed layout and its own sign-off run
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
