Engine from placement to detailed route
=======================================

The engine was taken from placement through the clock tree, global route and detailed route twice, first on the RTL of commit e1d73db and then, after the decoder's faster table build, on commit f63449b (``make dpi_engine-route``, 8 threads, about 10 minutes of detailed routing).

On the first run the routed engine missed setup at SS by 32 ps (TNS -72 ps). Every failing path ran from a lane port into the enable of a lane station's clock gate: ``rlane_out_ready`` into the return stations' output and skid gates, and ``dlane_in_valid`` into the forward station's beat gate. The gate's clock arrives about 130 ps before the registers whose mean arrival the port budget counts from, and its enable needs 65 ps of setup, so these paths have the least room of any boundary path. On the second run the same paths met by 5.8 ps after the routed repair, and the engine met setup with 0.8 ps to spare. They are the first paths to watch after any change.

The tree builder first hung the SRAM clock pins straight on leaves, and a window bank was clocked about 480 ps after the flops around it. Each SRAM now gets a buffer of its own beside its clock pin, fed from the tree level whose arrival matches its neighbouring flops, and the SRAMs land within 9 ps of them. Insertion delay on ``clk`` is 222 to 241 ps (19 ps of skew) against the aim of 250 ps.

.. list-table:: Second run, by stage
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Cells
   * - placed, ideal clocks
     - +12.2 / 0
     - -7.7
     - 
     - 37,499
   * - clock tree, before repair
     - -55.8 / -296
     - -35.9
     - 
     - 38,125
   * - clock tree, after repair
     - -3.5 / -3.5
     - +10.0
     - 
     - 39,543
   * - global route, after repair
     - -82.6 / -402
     - +10.3
     - 0
     - 41,499
   * - detailed route, extracted
     - +27.8 / 0
     - -23.9
     - 0
     - 41,499
   * - detailed route, routed repair
     - +0.8 / 0
     - +10.6
     - 0, no DRC or antenna marker
     - 41,509

The SRAM gap openings were checked at global route for review item DR-2 (excerpts/engine_gaps.txt)::

   gap 16.72 to 39.15 um at y 71.52 um: M3 382 nets on 623 tracks, M5 249 nets on 467 tracks
   gap 72.59 to 95.02 um at y 71.52 um: M3 499 nets on 623 tracks, M5 351 nets on 467 tracks
   gap 128.46 to 150.90 um at y 71.52 um: M3 59 nets on 623 tracks, M5 37 nets on 467 tracks

Not run yet: fill, GDS, the sign-off command on the routed engine, flat timing with the cluster, and shift-mode timing in the flow. About 1,400 hold buffers came in at the clock-tree repair, many of them on scan-in paths.
