# Chamoli-DPI

Chamoli-DPI is the Deflate compressed-domain pattern-match cluster of a web firewall ASIC, in ASAP7 at 850 MHz. It scans gzip-encoded HTTP bodies against a rule set without inflating them to memory: each of its eight engines inflates one stream at a time and runs every inflated byte through a 256-state Aho-Corasick DFA, whose state is stored beside each byte in the window so that copies can move matched history eight bytes a cycle. The cluster (`dpi_cluster`) holds dispatch, match merge, the table-load ring controller and eight slots of one hardened engine partition (`dpi_engine`).

![routed engine](runs/engine_routed.png)

The design is **not signed off**. Both levels are routed to GDS at full size, with every slot holding the routed engine, and the sign-off command has run whole on each (runs/first-pass.rst). The engine passes it (`SIGNOFF PASS dpi_engine`, run so-engine-3). The cluster misses its static IR-drop share (5.44% on VDD and 5.81% on VSS against 2.2%), which is listed in `signoff/pending` with its cause, and its GDS holds 11,285 markers of the deck's rule M4.W.3, not yet traced; 27 of its checks pass (`SIGNOFF FAIL dpi_cluster`, run so-cluster-1). Flat timing of both levels closes in every slot at SS and FF in both modes.

## Targets and results

Figures name the commit and the run (runs/index.rst) that made them. Timing through the SRAMs rests on their typical-only views, so every timing figure is an estimate. "Flow" figures are the router's own timing, "sign-off" figures the sign-off command's, and "flat" figures the project's flat timing of both levels.

| Target | Limit | Measured | Commit, run | Status |
|---|---|---|---|---|
| Core clock, engine, setup at SS | 1,176 ps | +57.2 ps (sign-off), +30.8 ps (flow) | f8c3dae, engine-7, so-engine-3 | met, signed off |
| Hold at FF, engine | 8 ps uncertainty | +8.4 ps (sign-off), +10.2 ps (flow) | f8c3dae, engine-7, so-engine-3 | met, signed off |
| Core clock, cluster, setup at SS | 1,176 ps | +211.2 ps (sign-off), +212.1 ps (flow) | f8c3dae, cluster-3, so-cluster-1 | met |
| Hold at FF, cluster | 8 ps uncertainty | +16.5 ps (sign-off), +17.4 ps (flow) | f8c3dae, cluster-3, so-cluster-1 | met |
| Flat timing in every slot, func and shift, SS and FF | closes | worst setup +56.5 ps, worst hold +6.7 ps (top, FF); every slot inside +56.5 / +9.4 ps | f8c3dae, flat-1 | met |
| Engine clock pins across slots | within 20 ps | 12.0 ps SS, 13.4 ps FF (flat) | f8c3dae, flat-1 | met |
| Engine clock insertion at SS | aim 250 ps | 224.6 to 225.7 ps from its pin (flat) | f8c3dae, flat-1 | near the aim |
| Throughput, engine bench workload | 2.0 bytes a cycle | 2.276 | c1793f8, so-engine-3 | met on RTL |
| Throughput, slowest engine in the cluster bench | 2.0 bytes a cycle | 2.082 | 418b6e0, cluster bench `test=workload` | met on RTL |
| Latency, ingress to farthest engine | 6 registers a half | 5 (low), 6 (high) | f8c3dae, `make latency-check` | met |
| Latency, engine to egress | 6 registers | 5 | f8c3dae, `make latency-check` | met |
| Engine utilization at the start of placement | 56% | 56.1% (168.912 x 155.52 um) | f8c3dae, engine-7 | met, outline frozen |
| Cluster aspect ratio | 2.2 to 2.4 | 2.30 (740.880 x 321.84 um) | f8c3dae, cluster-3 | met |
| Channels between engines | at most 12 um | 11.664 um, center 10.776 um | f8c3dae, cluster-3 | met |
| SRAM gaps in the engine | at least 14 um | 22.86 um | f8c3dae, engine-7 | met |
| SLVT share | at most 32% of cells | engine 6.9%, cluster 7.0% (routed, fillers and taps left out) | f8c3dae, `make routed-check` | met |
| Routing layers | engine M1 to M5, cluster M1 to M7, M8 and M9 for power | as the limits | f8c3dae, `make routed-check` | met |
| DRC, LVS | no marker | engine none, LVS both pass; cluster 11,285 of M4.W.3 | f8c3dae, so-engine-3, so-cluster-1 | engine met, cluster open |
| Static IR drop | 0.8% engine, 2.2% cluster | engine 0.61%; cluster 5.44% VDD, 5.81% VSS | f8c3dae, so-engine-3, so-cluster-1 | engine met, cluster open |
| Coverage, lines and branches | 90% at each level | engine 100% / 99.72% with the parity points counted (99.2% / 99.2% by the design's own bench alone), cluster 99.0% / 98.3% | engine e007db5, so-engine-tb; cluster c1793f8, sign-off coverage | met |
| Mutants | 26 of 30 and 14 of 20 | engine 30/30, 18/20; cluster 29/30, 19/20 | engine e007db5, so-engine-mut2; cluster 805fbb7, sign-off mutants | met |
| Reset tests | every case of the specification's reset tests | 8 cluster bench runs pass, among them a sweep of 37 resets of minimum length across one request crossing | 805fbb7, sign-off bench | met on RTL |
| Cells at synthesis | engine 56,000, top 32,000 | engine 33,924, top 9,207 | f8c3dae | met |
| Cluster as placed | about 240,000 cells and 64 SRAMs | 312,299 cells, 64 SRAMs | f8c3dae, engine-7, cluster-3 | 30% over, eight engines kept (specification, Size) |
| Hand-off models against flat timing, every port | none set | within 1.3 ps, at most 0.1 ps optimistic, with the reader's cell-delay derates | bc64869, handoff-2 | measured |

Open items are listed in `signoff/pending`. The weaknesses known and not closed: error 0x0b cannot be caused from the ports (the engine bench causes it through a backdoor in the SRAM model, the cluster bench not at all), the offset of a cut stream (0x0a) is checked exactly only in the cluster bench's unended-stream test and within bounds elsewhere, four mutant survivors change nothing that a test at the ports can see, and the engine's two are caught by register checks on the RTL but not in the sign-off mutant check, the cluster's two are caught only by the internal assertions of `make mutant-probe`, which the sign-off command's mutant check cannot count either (reasons in the pending list), and timing through the SRAMs rests on typical-only views.

## RTL freeze

The RTL is frozen at its state in commit 418b6e0. At freeze the engine holds 8,840 um2 of macros and 5,891 um2 of cells at the start of placement, which at 56% and under the cluster's 2.3:1 rule give the engine outline of 168.912 x 155.52 um (56.1% on the site and row grid) and a cluster of 740.880 x 321.84 um (2.30:1). The derivation is in the specification's Floorplan section. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the engine's flow through placement with its CI checks, equivalence of that netlist against the RTL, the sign-off command's early checks on both levels (the cluster's with views of the placed engine), and the project's own floorplan, latency and four-state reset checks, the engine bench's parity run with its register checks and the cluster bench's internal assertions. It takes about 35 minutes on 15 cores (measured on a clean clone of commit 75f1fe2, beside other runs), most of it the cluster's mutant check.

`make` builds both levels to GDS: synthesis, floorplan, scan swap, power grid, placement, scan stitching, clock trees, global and detailed routing, the ECO stage, fill and the GDS merge, with the engine's views written from its routed layout between the levels. Every stage saves a database under `build/`, and a stage runs again only when the content of its inputs changes. `make signoff-engine` and then `make signoff-cluster` run the sign-off command whole on each level. After them, `make flat-timing clock-skew` times both levels flat, every slot read from the engine's netlist and SPEF, at SS and FF in both modes, and measures the engine clock pins across the slots. It also lists every dangling driver and slot pin left open against the lane plan, writes the whole reports to `build/flat/reports/`, and writes `build/flat/bus_plan.txt`, the worst slack of every long-bus segment (runs/flat-2.rst). `make routed-check`, `make scan-shift`, `make scan-paths`, `make reset-x`, `make internal-checks` and `make mutant-probe` run the project's own checks, and each has a `-case` target that must fail on the bad inputs in `tests/cases/checks`. `make reset-sweep-case` runs the cluster bench's reset sweep on a copy of the RTL with a ring-node fault, and must fail too. `make pictures` draws the levels.

`make handoff` writes the hand-off views of both levels into `build/handoff/` from the routed databases: the GDS, the abstract with its supply pins, timing models at SS, TT and FF, netlists for LVS and for simulation, SPEF at SS and FF, the constraints of both modes and a manifest. It reads every abstract and model back into the router and checks that the cluster's GDS holds the engine in every slot. `make handoff-compare` times each level's model against its flat netlist at every port, and `make handoff-case` must fail on the bad views in `tests/cases/checks`. The models' clock-to-output arcs carry no OCV derate, so a reader derates the model's cell delays as our SDCs do. The hand-off description in `doc/` (Chamoli-DPI hand-off views) lists the files and how to read them. `HANDOFF_SOURCE` points the hand-off at another build folder, and `make handoff-flat` runs flat timing first and hands on its tables.

The build needs the installed ASAP7 kit under `$FLOW_HOME/platforms/asap7`, Python 3 with KLayout's module for the GDS merge, OpenROAD for the pictures, and the sign-off command `signoff`, which is the project's sign-off. Synthesis, layout, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst), and everything that names them is kept in `tools/`.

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
| `doc/` | specification, interface, design review, bus plan and budgets, integration notes, hand-off views, and the script that reads their layout tables |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | tool commands, synthesis script, hooks and versions |
