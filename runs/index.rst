Runs
====

Each row is one run of the flow that decided something. Setup is at SS (0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, hold at FF, both from the router's own timing at that stage (estimated wires before routing, its own extraction after); none of these is a sign-off figure. Timing through the SRAMs rests on their typical-only views and is an estimate. The commit is the one whose RTL and scripts made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - count
     - 6a8773e
     - both
     - synthesis at 8 and 6 engines
     - 
     - 
     - 
     - 
     - 
     - 32,200 and 9,158
     - 
   * - place-1
     - 4261d35
     - engine
     - placed, 161.136 x 149.04 um outline
     - +14.9
     - 0
     - -9.2 (ideal clocks)
     - 
     - 
     - 39,017
     - 60.7% at the start of placement
   * - place-2
     - f63449b
     - engine
     - placed, 167.616 x 155.52 um outline
     - +12.2
     - 0
     - -7.7 (ideal clocks)
     - 
     - 
     - 37,499
     - 56.5% at the start of placement
   * - place-2
     - f63449b
     - cluster
     - placed with the engine's views
     - +260.0
     - 0
     - +18.0 (ideal clocks)
     - 
     - 
     - 12,030 (top)
     - 89.3% with the engines
   * - route-1
     - e1d73db
     - engine
     - detailed route
     - -32.0
     - -72.3
     - +10.0
     - 0
     - 0
     - 38,193
     - 57.9%
   * - route-2
     - f63449b
     - engine
     - detailed route and routed repair
     - +0.8
     - 0
     - +10.6
     - 0
     - 0
     - 41,509
     - 59.2%
   * - engine-3
     - before 878c97d
     - engine
     - detailed route at the freeze outline 168.912 x 155.52 um
     - -0.2
     - -0.2
     - +10.0
     - 0
     - 28 markers
     - 41,982
     - 58.8%
   * - engine-4
     - before 878c97d
     - engine
     - detailed route, rows 2.16 um further from the macros
     - -41.7
     - -151.0
     - +12.3
     - 0
     - 1 marker
     - 41,363
     - 58.8%
   * - engine-5
     - 878c97d
     - engine
     - GDS, lane gate controls at 40%
     - +1.0
     - 0
     - +12.4
     - 0
     - 0
     - 42,122
     - 58.9%
   * - engine-6
     - 8537809
     - engine
     - GDS, scan_en slew repaired, channel pins 0.216 um
     - +2.8
     - 0
     - +10.1
     - 0
     - 0, one ring of wire
     - 42,344
     - 59.1%
   * - engine-7
     - f8c3dae
     - engine
     - GDS, router from M2, channel pins 0.288 um deep and apart
     - +30.8
     - 0
     - +10.2
     - 0
     - 0
     - 40,575
     - 58.6%
   * - cluster-1
     - 878c97d
     - cluster
     - detailed route with engine-5 views
     - 
     - 
     - 
     - 0
     - 359 violations (208 M5 shorts at the south row's pins)
     - 16,236
     - 89.5% with the engines
   * - cluster-2
     - 8537809
     - cluster
     - detailed route with engine-6 views
     - +116.8
     - 0
     - +6.5
     - 0
     - 10 violations on M6 at the south row's pins
     - 16,236
     - 89.5% with the engines
   * - cluster-3
     - f8c3dae
     - cluster
     - GDS with engine-7 views
     - +212.1
     - 0
     - +17.4
     - 0
     - 0
     - 16,472
     - 89.5% with the engines
   * - cluster-4
     - 4556550 with the M6 offset at 2.0 um, never committed
     - cluster
     - detailed route, new grid above M5
     - +129.2
     - 0
     - +16.4
     - 0
     - 315 on M5 and V6 at both rows' channel-side pins
     - 
     - 89.5% with the engines
   * - cluster-5
     - 4556550
     - cluster
     - GDS with engine-7 views, M6 offset 2.726 um
     - +129.2
     - 0
     - +16.4
     - 0
     - 0
     - 15,989 (fillers and taps left out)
     - 89.5% with the engines
   * - cluster-6
     - ce4dd8b
     - cluster
     - GDS with engine-7 views, hold repaired to 25 ps
     - +127.1
     - 0
     - +25.2
     - 0
     - 0
     - 20,551 (fillers and taps left out)
     - 89.5% with the engines
   * - engine-8
     - 741bee8
     - engine
     - GDS, M4 bars on the SRAM supply landings
     - +29.1
     - 0
     - +10.2
     - 0
     - 0
     - 40,136
     - 58.4%
   * - cluster-7
     - 741bee8
     - cluster
     - GDS with engine-8 views
     - +108.6
     - 0
     - +25.0
     - 0
     - 0
     - 22,428 (taps included, fillers left out)
     - 89.7% with the engines
   * - eco-parity
     - ff9e29d
     - engine
     - ECO of engine-8 to GDS: 3 scan flops and 10 gates placed, 35 nets routed again
     - +29.1
     - 0
     - +10.2
     - 0
     - 0
     - 40,148
     - 58.5%
   * - decoder-1
     - 81cf949
     - engine
     - GDS from the RTL with both patches, release 1.1's outline, ports and pins
     - +2.8
     - 0
     - +10.5
     - 0
     - 0
     - 41,325
     - 59.0%
   * - cluster6-2
     - 81cf949
     - cluster6
     - GDS with decoder-1's views
     - +60.6
     - 0
     - +25.5
     - 0
     - 0
     - 17,712 (fillers and taps left out)
     - 89.0% with the engines
   * - decoder-2
     - 5326328
     - engine
     - GDS as decoder-1, every input's first buffer at its port
     - +9.5
     - 0
     - +10.3
     - 0
     - 0
     - 40,314
     - 58.4%
   * - cluster6-3
     - 5326328
     - cluster6
     - GDS with decoder-2's views
     - +176.7
     - 0
     - +25.4
     - 0
     - 0
     - 16,995 (fillers and taps left out)
     - 89.0% with the engines
   * - cluster6-4
     - 53c205f
     - cluster6
     - GDS as cluster6-3, every input of the top buffered at its port
     - +125.0
     - 0
     - +26.6
     - 0
     - 0
     - 17,174 (fillers and taps left out)
     - 89.0% with the engines

The sign-off command's runs are so-engine-1 to so-engine-3 (whole, on engine-5, engine-6 and engine-7; so-engine-2 was stopped after its timing and layout checks when engine-7 replaced its layout), so-cluster-early (``--only ir,slack,electrical,clocks,routing`` and ``--only crossings,sdc,constrained,exceptions,structure`` on cluster-3) and so-cluster-1 (whole, on cluster-3). flat-1 is ``make flat-timing clock-skew`` on the netlists and SPEF of so-engine-3 and so-cluster-early, and flat-2 is ``make flat-timing`` at 79d6363 on those of so-engine-3 and so-cluster-1. Their figures are in first-pass.rst and the README, and runs/signoff.csv holds the figures that the sign-off command's record check compares with. The function checks of the engine's parity run are so-engine-base (``--only coverage``) and so-engine-mut (``--only mutants``) on commit 1e12de5, and so-engine-tb (``--only design,bench,coverage``) and so-engine-mut2 (``--only mutants``) with the parity run, all recorded in engine-parity.rst. so-engine-drc-2 and so-engine-drc-3 are ``--only drc`` with ``--seed 2`` and ``--seed 3`` on engine-7, and so-cluster-ir is ``--only power,ir`` on cluster-5, all recorded in cluster-closure.rst. The first release run of ``make signoff`` (commit 7e8e7e2, cluster-5) failed the cluster's lvs, drc and flat timing, the second (commit 512a249) was stopped, and release-3 (commit a35a869: so-engine-r3, so-cluster-r3 and flat-r3 on engine-7 and cluster-6) is release 1.0, recorded in release.rst. eng-land-s0 and eng-land-s2 (``--only drc,lvs,routing,grid``, default draw and ``--seed 2``), clu-land-s0 (``--only drc,lvs``, stopped in drc), so-engine-l1 (whole) and so-cluster-l1 (every check but mutants) ran on engine-8 and cluster-7, and clu-drc-s2 (``--only drc --seed 2``) on cluster-7 after release 1.1, all recorded in sram-landing.rst. before and before2 (commit c30e8c4) and after and ci_cluster (commit 77137fd) are the cluster's function checks, ``--only lock,design,bench,coverage,mutants`` with four jobs, the last by ``make ci-function-cluster``, all recorded in ci-bench.rst. release-4 (commit 31c10a9: so-engine-r4, so-cluster-r4 and flat-r4 on engine-8 and cluster-7, ``make signoff`` from a clean clone) is release 1.1, recorded in release-1.1.rst, with handoff-3 (``make handoff`` and ``make handoff-compare`` on its build). release-5 (commit ff9e29d, ``make signoff`` from a clean clone) is release 1.2: so-engine-r5, so-cluster-r5 and flat-r5 on release 1.1's levels, rebuilt as engine-8 and cluster-7, and so-engine-eco-r5, so-cluster-eco-r5 and flat-eco-r5 on the ECO (eco-parity, the ECO's engine layout, in the cluster-7 layout), recorded in release-1.2.rst and eco-parity.rst, with handoff-4 (``make handoff`` and ``make handoff-compare`` on the ECO's build). eng-eco-drc-s2 to eng-eco-drc-s5 are ``--only drc`` with ``--seed`` 2 to 5 on eco-parity, run beside release-5 and recorded in eco-parity.rst. flat-c6-1 is ``make cluster6-flat-timing cluster6-clock-skew`` with the checks of commit 735720a on the netlists and SPEF of c6-layout (the derivative's layout checks alone, on cluster6-1) and so-engine-eco-r5, read by the six-engine integration notes and bus plan. cluster6-1 is the derivative's layout at commit f4a7ada (runs/cluster6-1.rst): router setup +145.1 ps at SS, hold +26.0 ps at FF, no overflow, no DRC, 17,266 top cells routed. c6-layout (every layout, logic and timing check but levels and goals, which its stale engine run failed), c6-drc (``--only drc,lvs``) and c6-func (``--only design,bench,coverage,power,ir``, its drop void for the same reason) are partial sign-off runs of the derivative on the working build of cluster6-1. release-6 (commit fa9662e, ``make signoff`` from a clean clone) gave so-engine-eco-r6 (PASS), so-cluster-eco-r6 (FAIL in mutants alone) and flat-eco-r6, and was stopped before so-cluster6-r6, recorded in release-1.3.rst; t-mut6 is ``--only mutants`` of the derivative at fcdfbb4 on the working build; it finished after those records were written, with 29 of 30 and 19 of 20 caught in 1,468 s (survivors 30 and 101). release-7 (commit 183b72d, ``make signoff`` from a clean clone) gave so-engine-eco-r7 (PASS) and so-cluster-eco-r7 (PASS), the ECO's project checks and flat-eco-r7, and so-cluster6-r7, which had passed 26 checks when the machine was shut down, ending the run; its logs went with the machine, and its figures are those noted while it ran, recorded in release-1.3.rst. release-8 (commit 183b72d, ``make signoff`` from a clean clone on a slower machine) gave so-engine-eco-r8 (PASS), so-cluster-eco-r8 (PASS), flat-eco-r8 and the ECO's other project checks, the mutant probe and the eight-engine proof, and was stopped as so-cluster6-r8 began; so-cluster6-r8p (``--only parasitics,drc,levels,goals`` at 12 jobs) and flat-c6-r8 with the derivative's other project checks then ran on the same build, recorded in release-1.3.rst. try-engine (``--only sdc,slack,frozen,faults,electrical,clocks,constrained``) and try-c6 (``--only parasitics,slack,electrical,clocks,sdc``) are partial sign-off runs on the working build of decoder-1 and cluster6-2 before release-9. try-engine passed every check but faults, whose planted SDC (``dl_data[*]`` at 706 ps) passed the sdc check while the engine's named port entries stood after ``"*"``; sdc-order-1 and sdc-order-2 are ``--only sdc`` on copies of the project with that SDC, the first with the named entries after ``"*"`` (PASS) and the second with them ahead of it (FAIL, ``input_delay/func: dl_data[0] and 63 more``), recorded with the commit that moved them. release-9 (commit 5079505, ``make signoff`` from a clean clone with the locked files beside it) gave so-engine-eco-r9 (PASS on decoder-1) and was stopped in so-cluster-eco-r9 after 26 checks, once its electrical check had failed on 36 engine pins' slew. try-cl (``--only parasitics,electrical,slack,clocks`` of dpi_cluster_eco, FAIL on the slew of two ``scan_en`` pins), try-cl2 (the same, PASS), try-engine2 and try-engine3 (``--only slack,electrical,frozen,clocks`` and with sdc, PASS) ran on the working build as decoder-2 took shape. release-10 (commit 5326328, from a clean clone with the locked files beside it) is release 1.4's run: the builds, so-engine-eco-r10 (PASS on decoder-2), so-cluster6-r10 (FAIL in electrical alone on cluster6-3) and the derivative's project checks (flat-c6-r10 among them), recorded in release-1.4.rst, decoder.rst and cluster6-4.rst. try-c6b (``--only parasitics,electrical,slack,clocks``) and so-cluster6-w4 (a whole run, stopped before it finished) ran on cluster6-4 on the working build at commit 53c205f, and flat-c6-w4 is ``make cluster6-flat-timing cluster6-clock-skew`` on the exports of so-cluster6-w4 and so-engine-eco-r10. handoff-c6-1 is ``make handoff6`` and ``make handoff6-compare`` on the six-engine derivative's layout cluster6-1 (commit f4a7ada, checked by the sign-off run c6-layout) and eco-parity, recorded in handoff.rst. tool-retry-1 is an early run (``--early`` on the synthesized netlist) of dpi_cluster6 on sign-off command 1.6d, on a copy of the project whose SDC gives ``ring_in_*`` an input delay of 1.0 ns; its sdc check passed (``signoff/pending``, cluster-ring-port-budgets). release-11 (commit efc3000, from a clean clone with the locked files beside it) is release 1.4's run of record: so-engine-eco-r11 (PASS on decoder-2), so-cluster6-r11a (the derivative's run before the engine's, stopped after its power and IR checks had ended in ERROR for want of the engine's report), so-cluster6-r11 (PASS on cluster6-4), flat-c6-r11, so-cluster-eco-r11 (PASS), flat-eco-r11 and the project checks of both clusters, with handoff-eco-r11 and handoff-c6-r11 (``make handoff`` and ``make handoff6`` with their comparisons on its build), all recorded in release-1.4.rst.

Records: count.rst (engine count), engine-route.rst (the engine from placement to detailed route, before freeze), first-pass.rst (both levels to GDS and sign-off), flat-2.rst (dangling drivers, slot pins and long-bus segments read flat), engine-parity.rst (error 0x0b by fault injection, and the engine's surviving mutants), handoff.rst (hand-off views and the models against flat timing), cluster-closure.rst (the cluster's M4.W.3 markers traced, the grid above M5 redesigned), release.rst (release 1.0 and its make signoff run), sram-landing.rst (the M4 bars on the engine's SRAM supply landings, and the cluster's drc after them), ci-bench.rst (the cluster bench's run lengths and the time of the cluster's function checks), release-1.1.rst (release 1.1, both levels signed off, and its make signoff run), eco-parity.rst (the parity-injection ECO on the routed engine), release-1.2.rst (release 1.2 and its make signoff run), cluster6-1.rst (the six-engine derivative's layout), release-1.3.rst (release 1.3, release-6, release-7 and release-8), decoder.rst (the engine laid out again with the decoder repair, decoder-1 and decoder-2), cluster6-4.rst (the derivative's top with those engines, cluster6-2 to cluster6-4), release-1.4.rst (release 1.4, release-9 to release-11, and its hand-off).

handoff-1 and handoff-2 are ``make handoff``, the second on engine-7 and the cluster rebuilt with its new power grid, and compare-0 and compare-1 are the comparisons of their models with flat timing, the second by ``make handoff-compare``.

Excerpts of the reports are in excerpts/. The pictures, drawn by ``make pictures``, are engine_routed.png (the routed engine of engine-8, signal wires shown, supplies hidden), engine_gaps.png (M3 and M5 alone over engine-8's macro band, the wiring through the SRAM gaps), engine_landings.png (M4, V4 and M5 with the supplies over the west end of ``u_dfa.u_trans_low`` in engine-8: the M5 straps, the SRAM's M4 supply pins and, brighter, the 0.528 um M4 bars under each landing, those of the first strap slid east of the signal pins), cluster_routed.png (cluster-7, engines as abstracts) and cluster_placed.png (the placed cluster of an earlier run, before freeze).
