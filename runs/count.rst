Cell count and the engine count
===============================

The engine count ``NUM_ENGINES`` is set from synthesized cell counts: 8 or 6, whichever brings the whole cluster nearest 240,000 cells. Both levels were synthesized at both values from the same RTL (commit 6a8773e) with the scan-ready cell set, kept registers and the SS libraries, by ``make dpi_engine-synth dpi_cluster-synth`` with a copy of the package set to each value.

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - Engine cells
     - Engine registers
     - Top cells
     - Top registers
     - Cluster cells
     - Distance from 240,000
   * - 8
     - 32,200
     - 8,592
     - 9,158
     - 4,776
     - 266,758
     - +26,758
   * - 6
     - 32,206
     - 8,389
     - 7,089
     - 3,666
     - 200,325
     - -39,675

Eight engines are nearer, so ``NUM_ENGINES`` is 8 and the cluster holds 64 SRAMs. The choice turns at an engine of about 33,100 cells (where 8E + 9,158 - 240,000 equals 240,000 - 6E - 7,089). An earlier synthesis, run while the decoder was still being written, gave 34,713 and 9,152 for eight engines.

After this count the table build of the decoder was made twice as fast to reach the throughput goal, and the engine grew to 33,870 cells (commit of the decoder change, same script). By the same rule six engines (about 210,300 cells) would now be nearer than eight (280,100). The count is taken at the first synthesis of the whole RTL, so ``NUM_ENGINES`` stays 8, and the growth is recorded here for the RTL freeze.

The engine is 15% over the plan's 28,000 cells and the top 43% under its 16,000, because the dispatch buffers map to fewer, larger cells than estimated. The engine's 8,219 ``clk`` flip-flops also need a fifth ``clk`` scan chain (review item L-1).
