# The engine partition: implementation settings beside the specification's limits
include = "signoff/dpi_engine.limits.toml"
design = "designs/dpi_engine.json"
patience = 3

[files]
synth = "build/dpi_engine/synth/synth.v"
def = "build/dpi_engine/final.def"
gds = "build/dpi_engine/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

[[mode]]
name = "func"
sdc = ["constraints/dpi_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpi_engine.shift.sdc"]

# Port budgets of the bus plan: 30% of each period inside the engine, 70% outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched after global placement"
