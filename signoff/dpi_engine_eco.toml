# The shipping engine partition, release 1.1's RTL with parity injection and the decoder repair: implementation
# settings beside the specification's limits
include = "signoff/dpi_engine.limits.toml"
design = "designs/dpi_engine_eco.json"
patience = 3

[files]
synth = "build/eco/dpi_engine/synth/synth.v"
def = "build/eco/dpi_engine/final.def"
gds = "build/eco/dpi_engine/final.gds"

# The engine is laid out again from the patched RTL, and the cluster keeps release 1.1's layout around it, so the
# engine keeps release 1.1's boundary
[frozen]
start = "build/dpi_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "every slot of release 1.1's cluster layout takes the engine by release 1.1's abstract"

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

# Port budgets of the bus plan: 30% of each period inside the engine, 70% outside, except the lane controls that
# enable a station's clock gate, which take 40% inside. For each key the first entry that matches a port binds it,
# so every named entry comes before "*", which holds only the lane controls (dlane_in_valid, rlane_in_valid,
# rlane_out_ready) at 706 ps. The ring chain's scan_in matches "scan_in*" and has a longer ring_clk budget.
[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "rl_ready"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "dlane_in_sop*"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "dlane_in_eop*"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "dlane_in_bytes*"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "dlane_in_data*"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "dlane_out_credit*"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "rlane_in_data*"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.823]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.823]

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
modes = ["func"]
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.823]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The port budgets above must refuse an SDC that holds a data input only to the lane controls' budget
[[fault]]
patch = "tests/cases/faults/engine_dl_data_706.patch"
fails = "sdc"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and the chains are stitched after global placement"

# Crossings between clk and ring_clk, all inside the ring node, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.request_seen", "u_ring_node.pause_requested", "u_ring_node.write_dropped", "u_ring_node.core_reset_seen", "u_ring_node.tables_valid", "u_ring_node.paused"]
reason = "the request toggle crosses to the core and its acknowledge back; the five status bits cross to the ring one bit a synchronizer, each read as a level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_op", "u_ring_node.held_table", "u_ring_node.held_row", "u_ring_node.held_data", "u_ring_node.held_inject"]
reason = "the held request, PARITY_INJECT's bit among it, is written on the ring edge that flips the request toggle and is captured by the core one edge after the synchronized flip, while it is stable"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "u_ring_reset.sync_stage2"]
modes = ["func"]
reason = "each reset pin enters its own two-stage synchronizer, and the ring reset reaches the core through the ring node's synchronizer"

# The SRAMs' views carry almost no power, so each instance takes the specification's figure on top
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 0.5
macro_mw.fakeram7_64x21 = 0.5

# The bench's parity run writes a class-map row with a wrong parity bit through a backdoor in the SRAM model, and
# checks the decoder's registers from inside. The bench of the design file may not reach inside the engine, since
# it also runs on netlists, and already holds twelve runs, so this run is an extra bench.
[[extra_bench]]
top = "dpi_engine_tb"
files = ["build/eco/tb/dpi_bench_pkg.sv", "build/eco/tb/dpi_engine_tb.sv", "build/eco/tb/dpi_engine_internal.sv"]
plusargs = ["+test=parity"]
timescale = "1ns/1ps"

# PARITY_INJECT set and cleared over the ring, through both resets, and a reset of minimum length in every cycle of
# the crossing of the control word that sets it. Neither needs a backdoor, but the design file's bench already holds
# the twelve runs that the command takes.
[[extra_bench]]
top = "dpi_engine_tb"
files = ["build/eco/tb/dpi_bench_pkg.sv", "build/eco/tb/dpi_engine_tb.sv"]
plusargs = ["+test=parity_inject", "+test=parity_reset_sweep"]
timescale = "1ns/1ps"

# The decoder case with its end beats, cut after its last byte and sent slowly, for the decoder repair. The design
# file's bench already holds the twelve runs that the command takes.
[[extra_bench]]
top = "dpi_engine_tb"
files = ["build/eco/tb/dpi_bench_pkg.sv", "build/eco/tb/dpi_engine_tb.sv"]
plusargs = ["+test=decoder"]
timescale = "1ns/1ps"

# Coverage exclusions, for code that no input at the ports reaches
[[coverage.exclude]]
module = "dpi_ring_node"
text = ["group_done && row_in_table && !request_free"]
reason = "at the specified clocks the core side acknowledges a request by the third ring edge after it, and a write group ends at least four ring cycles after any earlier request, so a group never finds the holding register busy"
