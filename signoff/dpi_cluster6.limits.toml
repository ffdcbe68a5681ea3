# Deflate scan cluster, six-engine derivative: the specification's limits for its top level.
# The engine partition is the released one, so the engine's own limits file holds for it unchanged.
kind = "block"
kit = "asap7"
cells = 24000                  # twice 12,000, the planned 16,000 of the top's own logic scaled to six engines

[limits]
ir_drop_pct = 2.2              # the cluster's share of the 3% per rail; each engine holds 0.8

[routing]
top_layer = "M7"               # M8 and M9 carry power only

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

# Core ports: every input 600 ps, every output 450 ps, as the ingress and egress links state.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_bytes_per_cycle"   # 'FIGURE bytes_per_cycle' from the sustained workload run: the slowest engine
min = 2.0

[[goal]]
figure = "die_area_um2"            # two rows of three slots of the released engine with the eight-engine strips and channels: 560.304 x 321.84 um
max = 180400
