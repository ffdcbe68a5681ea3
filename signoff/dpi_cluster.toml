# The cluster top: implementation settings beside the specification's limits
include = ["signoff/dpi_cluster.limits.toml", "signoff/dpi_cluster.bumps.toml"]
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

# Crossings: the reset pins, and the core reset into the ring controller
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "u_core_reset.sync_stage2"]
modes = ["func"]
reason = "each reset pin enters its own two-stage synchronizer, and the synchronized core reset reaches the ring controller through a ring_clk synchronizer"

# The engine partition, hardened once and placed in every slot, with views of its routed layout
[[macro]]
name = "dpi_engine"
lef = "build/dpi_engine/views/dpi_engine.lef"
gds = "build/dpi_engine/final.gds"
lib = { slow = "build/dpi_engine/views/dpi_engine_slow.lib", typical = "build/dpi_engine/views/dpi_engine_typical.lib", fast = "build/dpi_engine/views/dpi_engine_fast.lib" }

# Coverage exclusions, for code that no input at the ports reaches
[[coverage.exclude]]
module = "dpi_copy_seq"
text = ["if (parity_fault) begin", "parity_fault ? ERR_PARITY"]
reason = "error 0x0b needs a class-map row with a wrong parity bit, but the ring node makes that bit from the four classes of every row it writes; only a memory fault or the power-up contents of a row never written can give one, and no test at the ports can choose either"

[[coverage.exclude]]
module = "dpi_ring_node"
text = ["group_done && row_in_table && !request_free"]
reason = "at the specified clocks the core side acknowledges a request by the third ring edge after it, and a write group ends at least four ring cycles after any earlier request, so a group never finds the holding register busy"
