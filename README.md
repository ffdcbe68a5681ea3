# Chamoli-DPI

Chamoli-DPI is the Deflate compressed-domain pattern-match cluster of a web firewall ASIC, in ASAP7 at 850 MHz. It scans gzip-encoded HTTP bodies against a rule set without inflating them to memory: each of its eight engines inflates one stream at a time and runs every inflated byte through a 256-state Aho-Corasick DFA, whose state is stored beside each byte in the window so that copies can move matched history eight bytes a cycle. The cluster (`dpi_cluster`, 740.880 x 321.84 um) holds dispatch, match merge, the table-load ring controller and eight slots of one hardened engine partition (`dpi_engine`, 168.912 x 155.52 um).

![routed cluster](runs/cluster_routed.png)

Release 1.4 mends two faults of the engine's Huffman decoder, both on malformed or cut streams: a stream that ended inside a code of an incomplete code gave error 0x05 where 0x07 (0x0a when cut) is due, and an over-subscribed code-length code that was full below 7 bits gave no 0x04. The repair is a patch, `eco/decoder.patch`, applied after release 1.2's to the copy of the RTL, and the engine is laid out again from that copy (decoder-2, runs/decoder.rst). Both shipping clusters carry it: the eight-engine cluster in release 1.1's unchanged layout, and the six-engine derivative, whose top was laid out again around it (cluster6-4, runs/cluster6-4.rst). Release 1.1's base, kept as the start of the cluster's layout and built from `rtl/`, still has both faults. The run of record is release-11, from a clean clone of commit efc3000 with the locked files beside it (runs/release-1.4.rst):

- **The engine (`dpi_engine_eco`): signed off.** `SIGNOFF PASS dpi_engine_eco` in so-engine-eco-r11 on decoder-2, as in release-10, with the decoder run among its benches, the boundary of release 1.1's engine unchanged, and the restored port budgets, whose planted 706 ps SDC the sdc check caught. Its setup (+18.8 ps) and hold (+0.4 ps at SS, +0.6 ps at FF, at input ports) margins are the thinnest of any release.
- **The eight-engine cluster (`dpi_cluster_eco`): signed off.** `SIGNOFF PASS dpi_cluster_eco` in so-cluster-eco-r11, with decoder-2 in every slot of release 1.1's cluster layout; flat timing closes in every slot in both modes (flat-eco-r11), and every project check of the ECO passes.
- **The six-engine derivative (`dpi_cluster6`): signed off.** `SIGNOFF PASS dpi_cluster6` in so-cluster6-r11 on cluster6-4, the first whole run of the derivative that passed since release 1.3 added it; flat timing closes in every slot in both modes (flat-c6-r11), and every project check of the derivative passes.

The integration notes and bus plans of both clusters (`doc/`) are written from release-11's layouts and runs, and the hand-off views of both (handoff-eco-r11, handoff-c6-r11) from the same layouts. Known weaknesses of release 1.4 are listed in `signoff/pending`: the engine's thin hold margin at its inputs (engine-eco-hold-margin), the decoder runs' reliance on the bits past the end of the data (decoder-runs-weaknesses), the clusters' ring port budgets, which the sign-off command does not judge (cluster-ring-port-budgets, 'tool:'; `make ring-budgets` stands in and passed on both), and the mutant survivors of each level.

The releases before it:

Both levels are routed to GDS at full size, every slot holding the routed engine. Release 1.2 adds `PARITY_INJECT` (bit 8 of an engine's control row 0), so that error 0x0b can be caused from the cluster's ports, as a functional ECO on release 1.1's routed engine. Its run, release-5, is `make signoff` from a clean clone of commit ff9e29d with the locked files beside it (runs/release-1.2.rst), and gives these results:

- **Release 1.2, the ECO (`dpi_engine_eco`, `dpi_cluster_eco`): signed off.** `SIGNOFF PASS dpi_engine_eco` and `SIGNOFF PASS dpi_cluster_eco`, every project script passes on the ECO'd design, flat timing closes in every slot, and the cluster bench causes error 0x0b from the ports. The ECO added 3 scan flops and 10 gates to the engine and rerouted 51 of its nets, and changed no cell or wire of the cluster (runs/eco-parity.rst).
- **Release 1.1, the base design (`dpi_engine`, `dpi_cluster`): signed off again.** The same run rebuilt release 1.1's levels from its unchanged RTL, constraints and layout scripts: `SIGNOFF PASS dpi_engine` and `SIGNOFF PASS dpi_cluster`, every project script passes, flat timing closes in every slot, and every recorded figure equals that of release 1.1's own run (release-4, commit 31c10a9, runs/release-1.1.rst).

Release 1.0 (a35a869, release-3, runs/release.rst) signed off the engine alone.

Release 1.3 adds the six-engine derivative `dpi_cluster6` (560.304 x 321.84 um), six copies of release 1.2's engine under a top that is implemented again from the same RTL at `ENGINES` = 6, for dies where area counts more than throughput.

- **Release 1.3, the six-engine derivative (`dpi_cluster6`): not signed off.** It is routed, and every check of the sign-off command has passed on its layout at commit 183b72d, but in no single run: release-7 (183b72d, a clean `make signoff`) passed 26 of the derivative's checks, mutants, gate-level simulation and the drop with the engines' own power among them, before the machine was shut down during its last four checks; release-8 (the same commit, on a slower machine, runs/release-1.3.rst) was stopped as the derivative's run began, because the whole run would have taken about 7 hours there, and on that clean build its drc, levels, goals, size, placement and bench checks and every project check of the derivative then passed in partial runs (flat timing closes in every slot). The item stays open in `signoff/pending` until one `make signoff` finishes whole.
- **Release 1.2 under release 1.3's commit: signed off again.** release-7 and release-8 both gave `SIGNOFF PASS dpi_engine_eco` and `SIGNOFF PASS dpi_cluster_eco` from clean clones of commit 183b72d, with every figure equal to release-5's, every project script on the ECO passing (flat timing closes in every slot), the mutant probe on both RTLs and the proof that the eight-engine top equals release 1.1's.

## Targets and results

### Release 1.4: the decoder repair

Figures come from release-11 (commit efc3000, a clean clone with the locked files beside it) unless a row names another run: so-engine-eco-r11 on the engine decoder-2, so-cluster-eco-r11 on the eight-engine cluster (decoder-2 in release 1.1's cluster-7 layout), so-cluster6-r11 on the derivative cluster6-4, and the project checks of both clusters on their exports. Timing and power through the SRAMs rest on the typical-only views and are estimates.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 30 checks | so-engine-eco-r11 (and so-engine-eco-r10 at 5326328) | met |
| Sign-off, eight-engine cluster | SIGNOFF PASS | SIGNOFF PASS, 30 checks | so-cluster-eco-r11 | met |
| Sign-off, six-engine derivative | SIGNOFF PASS | SIGNOFF PASS, 29 checks | so-cluster6-r11 | met |
| Engine setup at SS | 1,176 ps | +18.8 ps (sign-off), +9.5 ps (flow) | so-engine-eco-r11 | met, 34 ps less than release 1.2 |
| Engine hold | 8 ps uncertainty | +0.6 ps at FF (`dl_data[3]`), +0.4 ps at SS (`rlane_in_data[131]`) | so-engine-eco-r11 | met, thinner than release 1.2's +3.7 ps |
| Engine boundary against release 1.1 | ports, pins, pin order, outline unchanged | 0 changes each | so-engine-eco-r11 frozen | met |
| Engine port budgets in the sign-off | 823 ps on every clk input but the three gate enables | named entries ahead of `"*"`; the planted 706 ps SDC is caught | so-engine-eco-r11 faults | met |
| Cells at synthesis, engine | 56,000 | 33,829 | so-engine-eco-r11 | met |
| Throughput, engine bench | 2.0 bytes a cycle | 2.276 | so-engine-eco-r11 | met on RTL |
| Coverage, engine | 90% lines and branches | 100% / 99.73% | so-engine-eco-r11 | met |
| Mutants, engine | 26 of 30, 14 of 20 | 30/30, 18/20 (survivors 96 and 106, as before) | so-engine-eco-r11 | met |
| DRC, LVS, engine | no marker, passes | 0 markers, LVS passes | so-engine-eco-r11 | met |
| Static IR drop, engine | 0.8% | 0.48% VDD, 0.44% VSS (estimate) | so-engine-eco-r11 | met |
| Decoder faults from the ports | 0x07 / 0x0a / 0x04 as the interface states | both benches' decoder runs pass; on release 1.2's RTL both stop at 0xf100's first record | so-*-r11 bench, `make decoder-tb-case` | met on RTL |
| Eight-engine cluster setup / hold | 1,176 ps, 8 ps uncertainty | +100.8 ps at SS, +24.3 ps at FF; electrical 13 of 13 | so-cluster-eco-r11 | met |
| Eight-engine cluster bench with the decoder run | 2.0 bytes a cycle | 2.082 | so-cluster-eco-r11 | met on RTL |
| Eight-engine cluster IR drop, power | 2.2% share; none set | 1.47% VDD, 1.48% VSS; 318.2 mW at TT (estimates) | so-cluster-eco-r11 | met |
| Eight-engine cluster coverage, mutants, drc | 90%; 26 of 30, 14 of 20; no marker | 99.06% / 98.34%; 29/30, 19/20 (survivors 7 and 108, as before); 0 markers | so-cluster-eco-r11 | met |
| Flat timing in every slot of the eight-engine cluster, func and shift, SS and FF | closes | +17.1 ps setup at SS and +10.5 ps hold at FF inside every slot, top +135.4 / +22.9 ps; engine `clk` pins within 10.4 ps SS, 11.3 ps FF | flat-eco-r11 | met |
| Derivative setup / hold | 1,176 ps, 8 ps uncertainty | +130.5 ps at SS, +25.7 ps at FF; electrical 13 of 13 | so-cluster6-r11 | met |
| Flat timing in every slot of the derivative, func and shift, SS and FF | closes | +17.1 ps setup at SS and +10.5 ps hold at FF inside every slot, top +160.1 / +14.2 ps; engine `clk` pins within 7.9 ps SS, 10.0 ps FF | flat-c6-r11 | met |
| Die area of the derivative | at most 180,400 um2 | 180,328 um2 | so-cluster6-r11 goals | met |
| Slowest engine in the derivative's bench | 2.0 bytes a cycle | 2.128 | so-cluster6-r11 | met on RTL |
| Derivative IR drop, power | 2.2% share; none set | 1.41% VDD, 1.46% VSS; 238.6 mW at TT (estimates) | so-cluster6-r11 | met |
| Mutants of the derivative | 26 of 30, 14 of 20 | 29/30, 19/20 (survivors 30 and 101) | so-cluster6-r11 | met |
| Ring port budgets of both clusters | 1.8 ns on ring_in_* and ring_out_* | every ring port at 1.8 ns at SS and FF | `make ring-budgets` on so-cluster-eco-r11 and so-cluster6-r11 | met by the project's check; the sign-off does not judge it ('tool:' row) |
| Hand-off models against flat timing, every port | none set | within 1.2 ps, at most 0.1 ps optimistic (eight-engine); within 1.0 ps, at most 0.1 ps optimistic (derivative) | handoff-eco-r11, handoff-c6-r11 | measured |

### Releases 1.1 to 1.3

The tables below are the records of releases 1.1 to 1.3. Their ECO column is release 1.2's layout eco-parity, which main no longer builds (commit 0fc16ec does).

Figures name the commit and the run (runs/index.rst) that made them; all come from release-5 (commit ff9e29d), and the ECO's figures came out the same in release-7 and release-8 (commit 183b72d: so-engine-eco-r7/-r8, so-cluster-eco-r7/-r8, flat-eco-r7/-r8), whose `--record` left `runs/signoff.csv` unchanged. Its layouts are engine-8 and cluster-7 for release 1.1 and eco-parity (the ECO's engine, in the cluster-7 layout) for release 1.2; its sign-off runs so-engine-r5, so-cluster-r5, so-engine-eco-r5 and so-cluster-eco-r5; its flat runs flat-r5 and flat-eco-r5. Timing and power through the SRAMs rest on their typical-only views, so those figures are estimates. "Flow" figures are the router's own timing, "sign-off" figures the sign-off command's, and "flat" figures the project's flat timing of both levels.

| Target | Limit | Release 1.1 | Release 1.2 ECO | Runs (release-5 unless named) | Status |
|---|---|---|---|---|---|
| Core clock, engine, setup at SS | 1,176 ps | +52.6 ps (sign-off), +29.1 ps (flow) | +52.6 ps (sign-off), +29.1 ps (flow) | so-engine-r5, so-engine-eco-r5 | met |
| Hold at FF, engine | 8 ps uncertainty | +3.7 ps (sign-off, at the port rlane_in_data[146]), +10.2 ps (flow) | +3.7 ps (sign-off, same port), +10.2 ps (flow) | so-engine-r5, so-engine-eco-r5 | met |
| Core clock, cluster, setup at SS | 1,176 ps | +100.8 ps (sign-off), +108.6 ps (flow, cluster-7) | +100.8 ps (sign-off), +108.6 ps (flow, cluster-7) | so-cluster-r5, so-cluster-eco-r5 | met |
| Hold at FF, cluster | 8 ps uncertainty | +24.3 ps (sign-off), +25.0 ps (flow, cluster-7) | +24.3 ps (sign-off), +25.0 ps (flow, cluster-7) | so-cluster-r5, so-cluster-eco-r5 | met |
| Flat timing in every slot, func and shift, SS and FF | closes | worst setup +47.5 ps (inside every slot, func at SS), worst hold +9.8 ps (inside every slot, FF); top +132.8 / +24.3 ps | worst setup +47.5 ps (inside every slot, func at SS), worst hold +9.8 ps (inside every slot, FF); top +129.4 / +24.3 ps | flat-r5, flat-eco-r5 | met |
| Engine clock pins across slots | within 20 ps | 10.4 ps SS, 11.4 ps FF (flat) | 10.3 ps SS, 11.4 ps FF (flat) | flat-r5, flat-eco-r5 | met |
| Throughput, engine bench workload | 2.0 bytes a cycle | 2.276 | 2.276 | so-engine-r5, so-engine-eco-r5 | met on RTL |
| Throughput, slowest engine in the cluster bench | 2.0 bytes a cycle | 2.082 | 2.082 | so-cluster-r5, so-cluster-eco-r5 | met on RTL |
| Latency, ingress to farthest engine | 6 registers a half | 5 (low), 6 (high) | 5 (low), 6 (high) | `make latency-check`, `eco-latency-check` in release-5 | met |
| Latency, engine to egress | 6 registers | 5 | 5 | `make latency-check`, `eco-latency-check` in release-5 | met |
| Engine utilization at the start of placement | 56% | 56.1% (168.912 x 155.52 um) | the same outline | f8c3dae, engine-7 | met, outline frozen |
| Cluster aspect ratio | 2.2 to 2.4 | 2.30 (740.880 x 321.84 um) | 2.30 (740.880 x 321.84 um) | `make routed-check`, `eco-routed-check` in release-5 | met |
| Channels between engines | at most 12 um | 11.664 um, center 10.776 um | 11.664 um, center 10.776 um | `make routed-check`, `eco-routed-check` in release-5 | met |
| SRAM gaps in the engine | at least 14 um | 22.86 um | the same placement | f8c3dae, engine-7 | met |
| SLVT share | at most 32% of cells | engine 14.8% (5,935 of 40,136), top 1.6% (356 of 22,428) | engine 14.8% (5,937 of 40,148), top 1.6% (356 of 22,428) | `make routed-check`, `eco-routed-check` in release-5 | met |
| Routing layers | engine M1 to M5, cluster M1 to M7, M8 and M9 for power | as the limits | as the limits | `make routed-check`, `eco-routed-check` in release-5 | met |
| DRC | no marker | none at either level (engine 55 of 272 windows, cluster 495 of 2,475) | none at either level (engine 55 of 272 windows, and four more draws of 55; cluster 495 of 2,475) | so-*-r5, so-*-eco-r5, eng-eco-drc-s2 to -s5 | met |
| LVS | passes | both levels pass | both levels pass | so-*-r5, so-*-eco-r5 | met |
| Static IR drop, each rail | 3% in all: engine 0.8%, cluster 2.2% | engine 0.51% VDD, 0.46% VSS; cluster 1.47% VDD, 1.49% VSS (estimate, SRAM power as specified) | engine 0.51% VDD, 0.46% VSS; cluster 1.47% VDD, 1.49% VSS (estimate, SRAM power as specified) | so-*-r5, so-*-eco-r5 | met |
| Coverage, lines and branches | 90% at each level | engine 100% / 99.72% with the parity run (99.2% / 99.2% by the design's own bench alone), cluster 99.03% / 98.30% | engine 100% / 99.72%, cluster 99.05% / 98.32%, the parity points of the copy sequencer covered from the ports | so-*-r5, so-*-eco-r5 | met |
| Mutants | 26 of 30 and 14 of 20 | engine 30/30, 18/20; cluster 29/30, 19/20; every proof finished | engine 30/30, 18/20; cluster 29/30, 19/20; every proof finished | so-*-r5, so-*-eco-r5 | met |
| Reset tests | every case of the specification's reset tests | 8 cluster bench runs pass, among them a sweep of 37 resets of minimum length across one request crossing | the same, and the `parity_inject` runs reset each domain with the bit set | so-cluster-r5, so-cluster-eco-r5 bench | met on RTL |
| Cells at synthesis | engine 56,000, top 32,000 | engine 33,924, top 9,207 | engine 33,848 (the patched RTL's synthesis), top 9,207 | so-*-r5, so-*-eco-r5 | met |
| Cluster as placed | about 240,000 cells and 64 SRAMs | 312,299 cells, 64 SRAMs | 12 more cells in each engine (13 added, 1 removed) | f8c3dae, engine-7, cluster-3; eco-parity | 30% over, eight engines kept (specification, Size) |
| Hand-off models against flat timing, every port | none set | within 1.2 ps, at most 0.1 ps optimistic (handoff-3, on release-4's build) | within 1.2 ps, at most 0.1 ps optimistic, with the reader's cell-delay derates | handoff-4 on release-5's ECO build | measured |

### Release 1.2's own targets

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Engine cells added by the ECO | at most 24 (1.5 times the plan's 16) | 13 (3 SDFHx1, 10 gates), 1 removed and listed | so-engine-eco-r5 | met |
| Engine nets rerouted | at most 90 (1.5 times the plan's 60) | 51 | so-engine-eco-r5 | met |
| Engine ports, pins, pin order, outline, placement | unchanged | 0 changes each (1 removed cell listed under `except`) | so-engine-eco-r5 | met |
| Cluster cells added, nets rerouted | 0 and 0 | 0 and 0 | so-cluster-eco-r5 | met |
| Cluster ports, netlist, placement, base layers, pins, pin order, outline, M1 to M9, V0 to V9 | unchanged | 0 changes each | so-cluster-eco-r5 | met |
| Engine hold at its ports | keep release 1.1's margin | +3.7 ps at `rlane_in_data[146]`, as in so-engine-r5 | so-engine-eco-r5 | met |
| ECO netlist equal to release 1.1's with `PARITY_INJECT` at 0 | proved | proved both ways (`make eco-proof`) | release-5 | met |
| Error 0x0b from the cluster's ports | caused by a test | the cluster bench's `parity_inject` run, on the RTL and on the cluster's netlists | so-cluster-eco-r5 | met |
| Scan chains | 6 per engine | 6; chain 4 holds 1,682 flops, so the longest load is 1,682 shift cycles (1,680 in release 1.1) | `make eco-routed-check` in release-5 | met |

Open items are listed in `signoff/pending`. Error 0x0b is caused from the ports in release 1.2; a copy's head byte on a row that goes bad in the middle of a stream stays out of reach, since a class-map write lands only in a paused engine. Four mutant survivors in each release change nothing at the ports: the engine's two are caught by register checks and the cluster's two by the internal assertions of `make mutant-probe`, which the sign-off command's mutant check cannot count, on release 1.1's RTL and, with `make eco-mutant-probe`, on the ECO's patched RTL and benches. Other known weaknesses: `parity_reset_sweep` sweeps a reset of each domain over every cycle of the control word's crossing with `PARITY_INJECT` set, but accepts either outcome in a window of about 10 cycles where the interface leaves it open, so the interface's exact edge counts for clearing the bit are still checked by no run (design review ECO-1); an eight-engine ECO configuration's mutant run in release-6 simulated the unmutated top (runs/release-1.3.rst); the ECO engine's stages run again inside `make signoff`'s steps, because an exported hook variable changes their stamps, and write the same layout; the offset of a cut stream (0x0a) is checked exactly only in the cluster bench's unended-stream test; timing and power through the SRAMs rest on typical-only views; the bump array is an assumption that chip integration confirms with the package (specification, Power grid above M5); the drop that the sign-off reports rests on its solver tying each engine's pins to one node (about 1.9% on VDD without that tie, design review PG-1); DRC was judged on sampled windows, and one of the ECO's 13 new cells (`eco_3`) lies wholly inside no judged window of five draws of the engine and one of the cluster (runs/eco-parity.rst); and the cluster's sign-off must run alone at 3 jobs for its mutant proofs' memory (runs/release-1.2.rst).

### Release 1.3: the six-engine derivative against the eight-engine cluster

Figures of `dpi_cluster6` come from the layout cluster6-1 (commit f4a7ada, rebuilt by release-6 at fa9662e and by release-7 at 183b72d byte for byte) and from the sign-off command's partial runs on it: c6-layout (layout and timing checks), c6-drc (drc and lvs) and c6-func (design, bench, coverage, power) on the working build, with the project's checks flat-c6-1, and so-cluster6-r7, the derivative's run in release-7, which the machine's shutdown ended after 26 checks and whose figures were noted while it ran. None is a whole sign-off run, so nothing in this column is signed off. Timing through the SRAMs rests on their typical-only views.

| Target | Limit | `dpi_cluster` (release 1.2, release-5) | `dpi_cluster6` (release 1.3) | Status of the derivative |
|---|---|---|---|---|
| Die area | goal at most 180,400 um2 for the derivative | 238,445 um2 | 180,328 um2 (560.304 x 321.84 um), 24.4% less | met (c6-layout; the goals check in so-cluster6-r8g) |
| Aspect ratio | 2.2 to 2.4; the plan accepts 1.74 for the derivative | 2.30 | 1.74 | met as a recorded deviation (design review C6-3) |
| Top cells at synthesis | 32,000 and 24,000 | 9,207 | 7,139 | met (c6-layout size) |
| Cells as placed, top and engines | about 240,000 | 314,332 (release-5's build), 64 SRAMs | 236,596, 48 SRAMs | met |
| Setup at SS, top | 1,176 ps | +100.8 ps | +145.3 ps | met (c6-layout) |
| Hold at FF, top | 8 ps uncertainty | +24.3 ps | +25.3 ps | met (c6-layout) |
| Flat timing in every slot, func and shift, SS and FF | closes | closes (flat-eco-r5) | closes: worst setup +47.5 ps and hold +9.8 ps inside every slot, top +158.0 / +25.3 ps | met (flat-c6-1, flat-c6-r8) |
| Engine clock pins across slots | within 20 ps | 10.3 ps SS, 11.4 ps FF | 6.0 ps SS, 6.4 ps FF | met (flat-c6-1, flat-c6-r8) |
| Slowest engine in the cluster bench | 2.0 bytes a cycle | 2.082 | 2.128 (6 x 2.0 x 850 MHz = 10.2 GB/s planned) | met on RTL (c6-func) |
| Latency to the farthest engine and back | 6 registers | 5, 6 and 5 | 4, 5 and 4 | met (`make cluster6-latency-check`) |
| Ports on the west edge | eight-engine order | | 332 of 332 signal ports at the eight-engine positions | met |
| Channels, SLVT, layers | 12 um, 32%, M1 to M7 | met | channels 11.664 and 10.776 um, top SLVT 1.7%, M1 to M7 | met (`make cluster6-routed-check`) |
| DRC, LVS | no marker, passes | met | 0 markers in 377 windows, LVS passes | met (c6-drc; drc again in so-cluster6-r8p) |
| Coverage, lines and branches | 90% | 99.05% / 98.32% | 99.05% / 98.19% | met (c6-func) |
| Mutants | 26 of 30, 14 of 20 | 29/30, 19/20 (release-5, release-7, release-8) | 29/30, 19/20, every proof finished (so-cluster6-r7) | met in a run that did not finish |
| Static IR drop | cluster 2.2% | 1.47% / 1.49% (estimate) | passed with the engines' power in so-cluster6-r7; its figure went with that machine | met in a run that did not finish |
| Slots 6 and 7 in every field | a test causes each case | | `absent_slots` passes | met on RTL (c6-func) |
| Reset sweep with `PARITY_INJECT` | every cycle of the crossing | `parity_reset_sweep` passes on both ECO benches | passes at six engines | met on RTL |

## RTL freeze

The RTL is frozen at its state in commit 418b6e0. At freeze the engine holds 8,840 um2 of macros and 5,891 um2 of cells at the start of placement, which at 56% and under the cluster's 2.3:1 rule give the engine outline of 168.912 x 155.52 um (56.1% on the site and row grid) and a cluster of 740.880 x 321.84 um (2.30:1). The derivation is in the specification's Floorplan section. After freeze an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the engine's flow through placement with its CI checks, equivalence of that netlist against the RTL, the sign-off command's early checks on both levels (the cluster's with views of the placed engine), the floorplan check on the placed engine and cluster, and the project's own latency, four-state reset, register and internal assertion checks and the failing cases of the hand-off, integration-table and bus-table checks, then the lock, design and bench checks of both ECO configurations of release 1.2, the ECO benches' new runs in the project's simulator and their failing case, and last release 1.3's proof that the eight-engine top equals release 1.1's, with its failing cases. Each step prints its time. The two proof steps took 8 s and 30 s on a clean clone of the branch at four threads, the syntheses included. On a clean clone of commit 0c69a5c (`.ci/run`), alone on the machine after release-5, CI passed in 1,845 s: the engine's function checks 216 s, the cluster's 1,263 s, early 137 s, the ECO configurations' design and bench checks 43 s and 58 s, latency 48 s, ci-flow 34 s and the rest 18 s or less each; the steps of release 1.2 added 108 s. On a clean clone of commit 99d8016, CI had passed in 1,548 s: the engine's function checks 196 s, the cluster's 1,136 s, early 117 s, latency 41 s, ci-flow 28 s, floorplan 13 s, equivalence 9 s and the rest 3 s or less each. For its first ten minutes the end of the release 1.1 run and its hand-off ran beside it. The steps of release 1.2 are `eco-ci-engine`, `eco-ci-cluster`, `eco-tb-runs` and `eco-tb-case`. The ECO configurations' coverage and mutant checks are not in CI: they run in `make signoff`. On a clean clone of 3dc3b45, alone on the machine, it had taken 2,328 s, 1,636 s of them the cluster's function checks. The aim of 20 minutes is not reached without weakening a check. The cluster's function checks are nearly all the mutant check, and most of that does not depend on the bench: 10 to 11 minutes pass before the first mutant runs and each of its 54 mutants takes about 20 s of proof, while the cluster bench's eight runs take about 20 s together. On the branch build of commit 77137fd, not a clean clone, with four jobs (`SIGNOFF_CORES=4`), `make ci-function-cluster` took 1,346 s and the same checks run directly 1,396 s, against 1,406 s on the bench before it, a difference within the spread between runs (runs/ci-bench.rst).

From release 1.4, `make signoff` ends with `make ring-budgets`, which holds the ring ports of both clusters to their 1.8 ns budgets from the effective SDC of their sign-off runs (see `signoff/pending`, cluster-ring-port-budgets), and CI also runs `decoder-tb-case` (3 s) and `ring-budgets-case`; `early-cluster6` now lays the patched engine out in its own make (281 s in a clean clone). The landing check of commit efc3000, with all of release 1.4's steps, passed in 2,053 s on a clean clone, 3 s less than that of commit 183b72d. `.ci/run` on a clean clone of commit 5842a20 (release-11's records) passed in 1,923 s, alone on the machine.

From release 1.3, `make signoff` builds everything that ships (release 1.1's two levels as the ECO's start, the ECO and the derivative) and runs the sign-off command on `dpi_engine_eco`, `dpi_cluster_eco` and `dpi_cluster6`, the project's checks on both clusters (`ECO_SIGNOFF_STEPS`, `CLUSTER6_SIGNOFF_STEPS`), the mutant probe on release 1.1's and the ECO's RTL and the proof that the eight-engine top equals release 1.1's (`SIGNOFF_ORDER`). `make signoff-base` runs release 1.1's levels and their checks, last signed off in release-5. The derivative runs at 3 jobs (`SIGNOFF_JOBS_CLUSTER6`), since its proofs hold six engines against eight. `make dpi_cluster6-gds` builds the derivative, `make signoff-cluster6` signs it off, `make handoff6` and `make handoff6-compare` hand it off, and `make integration-tables INTEGRATION_CLUSTER=dpi_cluster6` writes its notes and bus plan. CI gains `ci-cluster6` (its lock, design and bench checks, 72 s on the working build) and `early-cluster6` (3 minutes in a clean clone, with the routed ECO engine), and the eight-engine proof steps (8 s and 30 s); the derivative's coverage and mutants run in `make signoff`. A whole `make signoff` passes five hours on a machine like release-8's (2.0 GHz): there the builds took 15 minutes, the ECO engine's run 40, the ECO cluster's 3 hours 32 minutes (its drc check finished last, at 12,696 s, and its mutants took 8,261 s, both at the 3 jobs that the proofs' memory allows) and the ECO's checks 8, and the derivative's run, which the cluster's memory also holds to 3 jobs, took more than 1 hour 13 minutes on release-7's faster machine, so the whole would take about 7 hours (runs/release-1.3.rst). The landing check of commit 183b72d, with all of release 1.3's steps, passed in 2,056 s on a clean clone, 211 s more than the 1,845 s of commit 0c69a5c before release 1.3. The text below describes release 1.2's order: before release 1.3, `make signoff` rebuilt both levels to GDS and the ECO, then ran the sign-off command whole on release 1.1's engine, on the ECO's engine and on the ECO's cluster, the project's own checks on the ECO (flat timing, the clock-pin skew, the routed floorplan check, latency, scan shift and scan paths on the exported netlists, the four-state reset check, the internal checks, the ECO proof and, from commit aec97b2, the engine's `parity_inject` run on the ECO's routed netlist), and last the sign-off command on release 1.1's cluster and the same checks on release 1.1 (`SIGNOFF_ORDER`). Every step runs even when one fails, and the target fails at the end if any did. `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`. The sign-off command runs the engines at 8 jobs (`SIGNOFF_JOBS_ENGINE`) and the clusters at 3 (`SIGNOFF_JOBS_CLUSTER`). The cluster's mutant check holds two proofs of up to 17 GB each for about ten minutes, beside the command's own 8 to 11 GB, and at 3 jobs one other tool run at most (up to 6 GB) stands beside them: in release-5 the machine peaked at 42.5 GB of its 48.3 GB and every proof finished (runs/release-1.2.rst). At 8 jobs a clean run of release 1.1 lost a proof to the out-of-memory kill. Nothing else heavy may run beside a cluster's sign-off run. A whole `make signoff` took 4 hours 12 minutes in release-5, of which the two cluster runs took 1 hour 46 minutes (the ECO's) and 1 hour 37 minutes.

`make` builds both levels to GDS: synthesis, floorplan, scan swap, power grid, placement, scan stitching, clock trees, global and detailed routing, the ECO stage, fill and the GDS merge, with the engine's views written from its routed layout between the levels. Every stage saves a database under `build/`, and a stage runs again only when the content of its inputs changes. `make signoff-engine` and then `make signoff-cluster` run the sign-off command whole on each level. After them, `make flat-timing clock-skew` times both levels flat, every slot read from the engine's netlist and SPEF, at SS and FF in both modes, and measures the engine clock pins across the slots. It also lists every dangling driver and slot pin left open against the lane plan, writes the whole reports to `build/flat/reports/`, and writes `build/flat/bus_plan.txt`, the worst slack of every long-bus segment (runs/flat-2.rst). `make routed-check`, `make scan-shift`, `make scan-paths`, `make reset-x`, `make internal-checks` and `make mutant-probe` run the project's own checks, and each has a `-case` target that must fail on the bad inputs in `tests/cases/checks`. `make reset-sweep-case` runs the cluster bench's reset sweep on a copy of the RTL with a ring-node fault, and must fail too. `make pictures` draws the levels.

The engine that ships is release 1.1's RTL with two patches in `eco/` (the document Engine patches: parity injection and the decoder repair, in `doc/`): `eco/rtl.patch` adds release 1.2's `PARITY_INJECT`, and `eco/decoder.patch` is release 1.4's decoder repair. `make eco-rtl` and `make eco-tb` apply the RTL and bench patches to copies in `build/eco/`, so release 1.1 still builds and signs off from `rtl/` and `tb/`. `make eco` lays the engine out from the patched copy with release 1.1's own flow, in a make of its own whose build folder is `build/eco` (`build/eco/dpi_engine`), and builds the cluster's GDS and database with it in every slot of release 1.1's cluster layout, which the engine fits because it keeps release 1.1's outline, ports and pins and, with `KEEP_PORT_BUFFERS` set in that make, a buffer at every input port, so that every input pin but the clocks carries at most 2.5 fF where some of release 1.1's carry up to 31 fF. `make signoff-engine-eco` and `make signoff-cluster-eco` run the sign-off command on `signoff/dpi_engine_eco.toml` and `signoff/dpi_cluster_eco.toml`, which judge the patched design. `make eco-tb-runs` runs the `parity_inject` runs and the decoder runs of both benches on the patched RTL in the project's simulator, which the sign-off bench check does not do for the engine's extra benches. `make eco-tb-case` runs the parity runs on release 1.1's RTL and `make decoder-tb-case` the decoder runs on release 1.2's, where they must fail. `make eco-tb-netlist` runs the engine's `parity_inject` run on the routed engine netlist with the kit's cell models, since the sign-off command's gate-level simulation runs only the design file's bench, and `make eco-tb-netlist-case` runs it on release 1.1's routed netlist, where it must fail. Release 1.2 placed its patch as a functional ECO into release 1.1's routed engine; its scripts (`flow/eco_patch.py`, `flow/eco_parity.tcl`, `flow/eco_parity_route.tcl`, `eco/edit_netlist.py`, `eco/drc_windows.py`) stay in the tree outside the build and CI, and run at commit 0fc16ec, where `make eco` builds that ECO and `make eco-proof` and `make eco-proof-case` prove it against release 1.1.

Release 1.3 makes the engine count a parameter of the cluster, dispatch, merge and ring controller, and the eight-engine top must stay as released. `make base-top-proof` takes release 1.1's RTL from the history (commit 31c10a9), synthesizes its top and today's with the same script and constraints and the engine as a black box, and proves the two netlists equal with the equivalence checker. It also prints whether they are equal byte for byte, which is only information, since the synthesis names could change without a change of function. `make base-top-proof-case` must find three planted differences: a tied lane, two slots swapped on the ring and a slot that dispatch never reaches. A clone without the commit's history fails the proof.

The project's own checks serve both tops of the cluster. They take the top (`CLUSTER_TOP`, `dpi_cluster` by default) and its engine count (`CLUSTER_ENGINES`), read the aspect range from the level's layout settings, and judge the idle lanes of a top with fewer columns than the engine's lanes serve, which must be tied at their slots with their outputs left open. `checks/cluster6.mk` runs them on release 1.3's six-engine derivative with release 1.2's engine: `make cluster6-flat-timing`, `cluster6-clock-skew`, `cluster6-routed-check` (outline 560.304 x 321.84 um, aspect range 1.70 to 1.78), `cluster6-latency-check`, `cluster6-scan-shift` (40 chains), `cluster6-scan-paths`, `cluster6-reset-x`, `cluster6-internal-checks` and `cluster6-mutant-probe`, which `make signoff` runs after the derivative's sign-off run (`CLUSTER6_SIGNOFF_STEPS`). Each has a `-case` target that passes only when its check fails on its bad inputs. They read the sign-off exports of the derivative (`build/signoff/dpi_cluster6`) and of the ECO engine, and `CLUSTER6_BUILD`, `CLUSTER6_SIGNOFF` and `SIGNOFF_OUT` point them at another build's layouts and runs, which are then only read. The cluster's reset, scan and probe testbenches run for the derivative as copies that `checks/top_bench.py` writes at run time with its module names and engine count, and the probe runs around the derivative's own cluster bench, `tb/dpi_cluster6_tb.sv`.

`make integration-tables` rewrites the generated parts of the integration notes and the bus plan from one build: from its layouts the pins and supply pins, the power grid, the scan chains, the bus plan's stations, channel crossings and the repeaters of the ring, reset and test nets; from the sign-off runs of both levels the power, the IR drop, the drc result, the clock arrivals and the cluster's port budgets; and from the flat run the engine's port budgets, the slack of every slot and every long-bus segment, the link tables and the spread of the engine clock pins. It stops unless the layouts are those that the sign-off runs checked and the flat run read the sign-off runs' netlists and parasitics, and it writes no document unless every block could be read. The documents name the runs, so they are given on the command line as `ENGINE_LAYOUT_RUN`, `CLUSTER_LAYOUT_RUN`, `ENGINE_SIGNOFF_RUN`, `CLUSTER_SIGNOFF_RUN`, `FLAT_RUN` and `RUN_COMMIT` (by default the checked-out commit). `INTEGRATION_BUILD`, `INTEGRATION_SIGNOFF` and `INTEGRATION_FLAT` point it at another build's layouts, sign-off runs and flat run (`ENGINE_SIGNOFF_DIR` and `CLUSTER_SIGNOFF_DIR` at single runs). For the patched build, which holds no stitching of the cluster, `INTEGRATION_STITCH_BUILD` names the build whose stitching gives the chains and `INTEGRATION_CHAIN_REPORT` the routed floorplan check's output whose engine chain lengths replace the stitching's. The hand-off models are compared with flat timing only by `make handoff-compare`, so its output is optional: `HANDOFF_COMPARE` names it and `HANDOFF_COMPARE_RUN` the hand-off run, and without them the notes say that no comparison was run on the build. The six-engine derivative has documents of its own, written with `INTEGRATION_CLUSTER=dpi_cluster6`, which takes the engine's layout, sign-off run and chain lengths from the patched engine and adds the lane table; that table stops unless every unused lane is tied at its slot and left open. `INTEGRATION_PARTIAL=1` writes what the inputs at hand give (always the layout's tables, the flat run's where it exists and the sign-off figures whose checks the named runs hold) and lists the blocks that it left as they stood; `CLUSTER_MORE_SIGNOFF` names further sign-off runs of the cluster (`NAME=FOLDER`) whose checks stand in for those that its run left out. `make integration-tables-case` must fail on its bad inputs.

`make handoff` writes the hand-off views of both levels into `build/handoff/` from the routed databases: the GDS, the abstract with its supply pins, timing models at SS, TT and FF, netlists for LVS and for simulation, SPEF at SS and FF, the constraints of both modes and a manifest. It reads every abstract and model back into the router and checks that the cluster's GDS holds the engine in every slot. `make handoff-compare` times each level's model against its flat netlist at every port, and `make handoff-case` must fail on the bad views in `tests/cases/checks`. The models' clock-to-output arcs carry no OCV derate, so a reader derates the model's cell delays as our SDCs do. The hand-off description in `doc/` (Chamoli-DPI hand-off views) lists the files and how to read them. `HANDOFF_SOURCE` points the hand-off at another build folder, and `make handoff-flat` runs flat timing first and hands on its tables. `make handoff6` and `make handoff6-compare` do the same for the six-engine derivative `dpi_cluster6` and release 1.2's engine in `build/handoff6/`, and `make handoff6-flat` first runs the derivative's flat timing.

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
| `doc/` | specification, interface, design review, bus plan and budgets, integration notes, hand-off views, and the scripts that write their generated tables |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | tool commands, synthesis script, hooks and versions |
