# Chamoli-DPI

Chamoli-DPI is the Deflate compressed-domain pattern-match cluster of a web firewall ASIC, in ASAP7 at 850 MHz. It scans gzip-encoded HTTP bodies against a rule set without inflating them to memory: each of its eight engines inflates one stream at a time and runs every inflated byte through a 256-state Aho-Corasick DFA, whose state is stored beside each byte in the window so that copies can move matched history eight bytes a cycle. The cluster (`dpi_cluster`) holds dispatch, match merge, the table-load ring controller and eight slots of one hardened engine partition (`dpi_engine`).

![routed engine](runs/engine_routed.png)

The design is **not signed off**. The engine is routed with no DRC marker and meets setup at SS and hold at FF in the router's own timing; the cluster is placed with the engines as abstracts. The cluster's clock tree and routing, fill, GDS, flat timing and the sign-off command's full run at either level are open.

## Targets and results

Figures name the commit and the run (runs/index.rst) that made them. Timing figures are the router's own, not sign-off's, and rest on the SRAMs' typical-only views, so they are estimates.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Core clock, engine, setup at SS | 1,176 ps | +0.8 ps WNS, routed | f63449b, route-2 | met in the flow, not signed off |
| Hold at FF, engine | 8 ps uncertainty | +10.6 ps WNS, routed | f63449b, route-2 | met in the flow, not signed off |
| Core clock, cluster, setup at SS | 1,176 ps | +260.0 ps WNS, placed, ideal clocks | f63449b, place-2 | open until routed |
| Throughput, engine bench workload | 2.0 bytes a cycle | 2.276 | 418b6e0, `signoff --only bench` | met on RTL |
| Throughput, slowest engine in the cluster bench | 2.0 bytes a cycle | 2.082 | 418b6e0, cluster bench `test=workload` | met on RTL |
| Latency, ingress to farthest engine | 6 registers a half | 5 (low), 6 (high) | 6a8773e, `make latency-check` | met |
| Latency, engine to egress | 6 registers | 5 | 6a8773e, `make latency-check` | met |
| Engine utilization at the start of placement | 56% | 56.5% | f63449b, place-2 | met |
| Cluster aspect ratio | about 2.3:1 | 2.29 (735.696 x 321.84 um) | f63449b, place-2 | met |
| Channels between engines | at most 12 um | 11.664 um | f63449b, place-2 | met |
| SLVT share | at most 32% of cells | engine 13.0% routed, top 0% placed | f63449b, route-2, place-2 | met so far |
| Engine routing layers | M1 to M5 | M1 to M5 | f63449b, route-2 | met in the flow |
| Cells at synthesis | engine 56,000, top 32,000 | engine 33,870, top 9,215 | 418b6e0 | met |
| Static IR drop, DRC, LVS, power | 0.8% engine, 2.2% cluster | not run | | open |
| Flat timing in every slot | closes | not run | | open |

Open items are listed in `signoff/pending`. Weaknesses found so far and not yet closed: the cluster bench leaves eight mutants alive (the bars are met), error 0x0b cannot be caused from the ports, the offset of a cut stream (0x0a) is checked only within bounds, the cluster's scan-in multicycle rests on reasoning alone, and the engine views that the cluster is placed with come from the placed engine with ideal clocks.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It takes about 45 minutes, most of it the cluster's mutant check. It runs the sign-off command's lock, design, bench and mutant checks on both levels, the engine's flow through placement with its CI checks, equivalence of that netlist against the RTL, the sign-off command's early checks on both levels, and the project's own floorplan, latency and four-state reset checks. `make` alone builds both levels through placed timing, and `make dpi_engine-route` takes the engine through detailed routing. A target for the whole sign-off of both levels comes with the GDS, which is not built yet.

The build needs the installed ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Python 3, Verilator, OpenROAD and the sign-off command `signoff`, which is the project's sign-off. Synthesis, layout, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst), and everything that names them is kept in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbenches of both levels, and the reset and scan testbenches of the own checks |
| `model/` | Python reference model |
| `tests/cases/` | generated test inputs, their generator and the rule set |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and settings by level |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | tool commands, synthesis script, hooks and versions |
