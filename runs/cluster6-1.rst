cluster6-1: the six-engine derivative's top, routed
===================================================

The derivative ``dpi_cluster6`` places six copies of release 1.2's engine (the layout eco-parity, with its abstract,
models and GDS unchanged) and implements only the top again, with the eight-engine cluster's stage scripts and the
settings of ``flow/dpi_cluster6.tcl``. cluster6-1 is the layout of commit f4a7ada. release-6 built it again in a clean
clone of fa9662e, and its DEF came out the same byte for byte. The whole flow of the top takes about five minutes at 8
threads.

Floorplan and placement
-----------------------

The floorplan script finds the engines by their master and counts three columns from them, so the outline follows
from the engine: 560.304 x 321.84 um, 1.74:1. The floorplan check of the derivative takes the range 1.70 to 1.78
from its settings, in place of the eight-engine 2.2 to 2.4 (specification, six-engine derivative). Every signal port
stands where the eight-engine cluster's port of the same name stands, read from that cluster's floorplan, so 332 of
332 signal ports share their positions, and ``clk`` and ``ring_clk`` sit at the middle of the west edge in both.

At placement the router's timing with ideal clocks gave +289 ps of setup, and global routing had no overflow. The
engines' clock pins spread by 3.4 to 7.8 ps after the tree (``7_engine_clocks.rpt``). The layout picture showed the
center channel carrying the ring, clocks, resets and scan wires to the third column and the column channels carrying
only the used lanes.

The first layout (commit bdf2168) routed clean as well, but its RTL wired slot 3 as if it stood in a fourth north
column (design review C6-1). The review found its trace in the routed DEF: a bus ran from the east edge of slot 2
over slot 3 on M6, and another 350 um along the south row, where the plan has only straight channel crossings. After
the fix the picture (``runs/cluster6_routed.png``, drawn by ``make pictures``) has no bus over an engine, and the top's
routed cells fell from 17,611 to 17,266.

.. list-table:: The router's own timing by stage (setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Top cells
     - Setup WNS
     - Hold WNS
   * - clock tree (7_cts)
     - 14,620
     - +131.6 ps
     - +25.0 ps
   * - global route (8_grt), overflow 0
     - 14,686
     - +133.7 ps
     - +25.0 ps
   * - detailed route (9_route), 0 violations
     - 17,266
     - +145.1 ps
     - +26.0 ps

Against the eight-engine cluster
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - dpi_cluster (cluster-7)
     - dpi_cluster6 (cluster6-1)
   * - Outline
     - 740.880 x 321.84 um, 2.30:1
     - 560.304 x 321.84 um, 1.74:1
   * - Die area
     - 238,445 um2
     - 180,328 um2 (24.4% less; goal at most 180,400)
   * - SRAMs
     - 64
     - 48
   * - Top cells at synthesis
     - 9,207
     - 7,145 (7,139 by the sign-off size check; limit 24,000)
   * - Top cells as placed, after scan stitching
     - 12,700
     - 10,372
   * - Cells as placed, top and engines (37,704 each)
     - 314,332
     - 236,596, 1.4% under the requirements' 240,000
   * - Top cells routed, fill excluded
     - 22,428
     - 17,266
   * - Throughput at 850 MHz
     - 8 x 2.0 bytes a cycle = 13.6 GB/s
     - 6 x 2.0 bytes a cycle = 10.2 GB/s
   * - Tie cells
     - 823
     - 1,645, each unused lane input's beside its pin

The engine's placed count is that of release 1.2's build of engine-8 (37,704 non-tap cells in its stitched DEF); the
specification's size table gives 37,568 for engine-7, which that section's figures rest on. The ECO adds 12 cells to
each routed engine and none to a placed one.
