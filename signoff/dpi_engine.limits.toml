# Deflate scan engine: the specification's limits for the hardened partition.
# Its port budgets follow the cluster's bus plan and stand in the engine's own configuration.
kind = "block"
kit = "asap7"
cells = 56000                  # twice the planned 28,000

[limits]
ir_drop_pct = 0.8              # the engine's share of the 3% per rail; the cluster holds 2.2

[routing]
top_layer = "M5"               # M6 and M7 over the engines belong to the cluster

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on every clock
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_bytes_per_cycle"   # 'FIGURE bytes_per_cycle' from the sustained workload run
min = 2.0

[[goal]]
figure = "die_area_um2"            # the outline set at RTL freeze: 168.912 x 155.52 um, 56% at the start of placement
max = 26270
