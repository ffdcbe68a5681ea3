First full pass: both levels to GDS and sign-off
================================================

This pass took the engine and the cluster from the frozen RTL through scan, clock trees, routing, fill and GDS, and
ran the sign-off command on each. Every run used 8 threads. Figures below name their run; the router's own timing
(``final.rpt`` and the stage reports) rests on its extraction, the sign-off command's on its own, and both rest on the
SRAMs' typical-only views, so every timing figure through an SRAM is an estimate.

Engine
------

The engine now has the outline of RTL freeze, 168.912 x 155.52 um (56.1% at the start of placement). Five engine
runs went through routing in this pass. Each fix below came from the report or the picture of the run before it.

.. list-table::
   :header-rows: 1

   * - Run
     - What the run showed
     - Fix in the next run
   * - engine-3
     - 28 router markers, all shorts and end-of-line faults on M2 and M4 in two spots under the lower pin corners of
       the window banks (``9_route_drc.rpt``), where the gap's wires turn under the bank and the write-data muxes sit
       right up to the 2 um halo
     - rows stop a further 2.16 um short of the macros (``bank_wiring_strip``)
   * - engine-4
     - one marker left; setup -41.7 ps at SS on four return-lane clock-gate enables, from ``rlane_in_valid`` and
       ``rlane_out_ready``. The gate's clock is at 155 ps against a mean register arrival of 259 ps, and the enable
       needs 65 ps of setup, which leaves 149 ps for a path that crosses half the engine
     - the lane controls that enable a station's clock gate take 40% of the period inside the engine (outside delay
       706 ps), and the channel keeps 30%
   * - engine-5
     - clean route, setup +1.0 ps, hold +12.4 ps. Sign-off (run so-engine-1) failed slew on 18 pins of ``scan_en``'s
       tree (0.615 ns at SS against 0.32), which no repair had seen because ``scan_en`` is constant in both modes, and
       three V0.M1.AUX.3 markers in the GDS
     - the routed repair takes ``scan_en`` free of its case analysis; the cluster run then asked for deeper
       channel-side pins (see below)
   * - engine-6
     - one ring of wire on net ``_25900_`` on M1, which came back at the same place after the net was routed again;
       the router does not count it as a violation, and it is no open or short
     - an ECO stage on the routed database reroutes opens, dead ends and joints and reports rings; the last stage
       fails on any violation of the router's own check
   * - engine-7
     - clean route with the router starting on M2 and the deeper pins: setup +30.8 ps at SS and hold +10.2 ps at FF
       in the flow, no violation and no ring; sign-off passes every check (so-engine-3)
     - 

Cluster
-------

The cluster is 740.880 x 321.84 um (2.30:1) with the engines as abstracts of the routed engine. Its clock tree holds
the engine clock pins within 9.4 ps at SS and 11.3 ps at FF (``7_engine_clocks.rpt``, run cluster-2).

On the first cluster route the router left 359 violations, 208 of them shorts on M5 between the cluster's wires and
the south-row engines (``u_engine[4]`` to ``u_engine[7]``), all at the channel-side pins. The mirrored engines sit
24 nm above the die's edge, because place_macro keeps their west-edge pins on the M4 tracks, and the channel-side M5
pins, 0.084 um deep, then held no M6 track where a via fits. With 0.216 um pins (run cluster-2) ten M6 faults stayed
at the same pins, and rerouting their nets alone left twelve. The pins are now 0.288 um deep and 0.288 um apart,
so that every pin holds four M6 tracks in both rows.

Sign-off
--------

The engine passed the sign-off command whole on engine-7 (so-engine-3, ``SIGNOFF PASS dpi_engine``), with setup
+57.2 ps at SS, hold +8.4 ps at FF, 0.61% static IR drop against its 0.8% share, no DRC marker beyond the 20,990 of
the 12 rules that stock blocks break too, 39.7 mW on the bench workload, 30 of 30 mutants caught over all modules and 18 of 20 in control logic,
and coverage of 100% of lines and 99.7% of branches. Its figures are the engine's rows of runs/signoff.csv. Excerpts are in
excerpts/signoff_engine.txt.

Violations by class, from the sign-off command's whole runs (so-engine-2 stopped after its layout and timing checks):

.. list-table::
   :header-rows: 1

   * - Class
     - so-engine-1 (engine-5)
     - so-engine-2 (engine-6)
     - so-engine-3 (engine-7)
     - so-cluster-1 (cluster-3)
   * - Slack, both modes, SS and FF
     - pass
     - pass
     - pass, +57.2 / +8.4 ps
     - pass, +211.2 / +16.5 ps
   * - Electrical (slew)
     - 18 pins of ``scan_en``'s tree, 0.615 ns at SS against 0.32
     - pass
     - pass
     - pass
   * - DRC deck
     - 3 markers of V0.M1.AUX.3
     - not reached
     - pass
     - 11,285 markers of M4.W.3 (vertical M4 at an even multiple of its minimum width), the first at
       (48.40, 131.88) um over u_engine[7], not yet traced
   * - Record
     - no row in runs/signoff.csv
     - not reached
     - figures written (``--record``)
     - figures written (``--record``)
   * - Every other check
     - pass
     - pass as far as run
     - pass
     - IR drop fails, 5.44% on VDD and 5.81% on VSS against 2.2%; every other check passes, the levels check
       on so-engine-3

The cluster's IR drop and the M4.W.3 markers in its GDS are the misses of the pass; the whole run ended ``SIGNOFF
FAIL dpi_cluster`` with 27 checks passed, the levels check included. It was first run early (``--only ir``, run so-cluster-early),
before the engine's own run had a power figure, and then read 0.40% with the top's cells alone. The whole run counts
each engine at its own 39.7 mW and reads 5.44% on VDD and 5.81% on VSS, worst inside the north-row engines. The
sign-off command's resistances are about 0.4 ohm a square on M6 to M9 (``ir/VDD.tcl``), and the grid above the
engines' M5 straps is thin: 0.288 um every 10.8 um on M6, 0.544 um every 21.6 um on M7 and 1.6 um every 50 um on M8
and M9, with up to 8.3 mA in one M8 segment (``ir/VDD.current.csv``). The technology LEF caps M8 at 2.0 um, so a
trial with 4.8 um straps stopped in the grid stage (PDN-0107). The fix is more straps on M6 to M9 than there are
bumps; it is not built yet, and the miss stands in signoff/pending.

Own checks
----------

All of these ran on the layouts of engine-7 and cluster-3 and passed. Each also failed on its bad input
(tests/cases/checks).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, every slot, func and shift, SS and FF (flat-1)
     - worst setup +56.5 ps inside every slot at SS, worst hold +9.4 ps inside every slot and +6.7 ps in the top at
       FF, no unannotated net and no unconstrained endpoint (excerpts/flat.txt)
   * - Engine clock pins across the slots (flat-1)
     - 12.0 ps at SS, 13.4 ps at FF; ``ring_clk`` 6.9 and 8.3 ps
   * - Scan shift through every chain (``make scan-shift`` on the sign-off command's routed netlists)
     - engine 6 chains, cluster 52 chains, with both reset pins toggling at random
   * - Scan-in paths (``make scan-paths``, stitched and routed netlists)
     - every ``scan_in`` path of both levels ends at a scan input that ``scan_en`` selects
   * - Four-state reset (``make reset-x``)
     - no control output unknown after reset at either level
   * - Floorplan, scan and layer targets (``make routed-check``)
     - utilization 56.1%, gaps 22.86 um, aspect 2.30, channels 11.664 and 10.776 um, 358 ports on the west edge,
       SLVT 6.9% and 7.0% of the logic cells, wiring within M1 to M5 and M1 to M7, chains as planned
   * - Latency (``make latency-check``)
     - 5 and 6 registers from ingress to the farthest engine, 5 to egress

Not run in this pass: a shift-mode simulation with timing, and an IR drop map beyond the sign-off command's static
figure.
