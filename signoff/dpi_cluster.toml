# The cluster top: implementation settings beside the specification's limits
include = "signoff/dpi_cluster.limits.toml"
design = "designs/dpi_cluster.json"
patience = 3

[files]
synth = "build/dpi_cluster/synth/synth.v"
def = "build/dpi_cluster/final.def"
gds = "build/dpi_cluster/final.gds"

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

# The engine partition, hardened once and placed in every slot, with views of its placed layout
[[macro]]
name = "dpi_engine"
lef = "build/dpi_engine/views/dpi_engine.lef"
lib = { slow = "build/dpi_engine/views/dpi_engine_slow.lib", typical = "build/dpi_engine/views/dpi_engine_typical.lib", fast = "build/dpi_engine/views/dpi_engine_fast.lib" }
