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

Records: count.rst (engine count), engine-route.rst (the engine from placement to detailed route).
Excerpts of the reports are in excerpts/. The pictures are engine_routed.png (the routed engine, signal wires shown, supplies hidden) and cluster_placed.png (the placed cluster, engines as abstracts).
