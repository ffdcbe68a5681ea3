Release 1.1: both levels signed off
===================================

Release 1.1 is commit 31c10a9. Its run, release-4, is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (8 sign-off
jobs, the Makefile's default from this release) in a fresh clone with an empty build folder. It rebuilt both levels
to GDS (engine-8 and cluster-7, the same DEFs as the runs of those names), ran the sign-off command whole on each
level (so-engine-r4 and so-cluster-r4) and then every project script (flat-r4 for flat timing and the clock pins),
from 00:23 to 01:24 UTC (61 minutes). ``make handoff`` and ``make handoff-compare`` then ran on the same build (handoff-3), and
``make integration-tables`` regenerated the integration notes and the bus plan from it. Later commits change
documents and records only.

What changed since release 1.0: the engine's grid draws an M4 bar under every V4 landing on an SRAM supply pin, so
the cluster's GDS no longer breaks M4.W.3 (SRAM supply landings: the cluster's M4.W.3 markers), the flat timing
check lists an output pin with no net as a dangling driver, the cluster bench's watchdogs are sized to each run
(Cluster bench: run lengths and the CI time of the cluster's function checks), and the sign-off runs at 8 jobs in place of 14.

Verdicts
--------

::

   SIGNOFF PASS dpi_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpi_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   make signoff: every step passed

Both levels are signed off. ``lock`` is not applicable in a clone outside the project's folder, since the locked
limits are not beside it there. In the project's own checkout ``signoff lock`` passes. ``record`` is not applicable
with ``--record``, which wrote the figures to ``runs/signoff.csv``, the one file that the clone held changed at the
end.

Memory
------

The cluster's mutant check runs two proofs of 15.4 to 16.7 GB each for its first ten minutes or so, beside the other
checks. At 14 jobs an earlier clean run lost its survivors' proof to the kernel's out-of-memory kill, and so did a run
of the function checks while other work shared the machine. release-4 ran alone at 8 jobs. A sample every 10 s of
the machine's used memory peaked at 46.5 GB of 47 GB at 00:52:48, with both proofs at full size, and no process was
killed, so every proof finished (no survivor was left untried). The margin is small: a run beside other work, or
at more jobs, can lose a proof again.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - so-engine-r4
     - so-cluster-r4
   * - setup at SS, func
     - +52.6 ps
     - +100.8 ps
   * - hold at FF
     - +3.7 ps (``rlane_in_data[146]`` into ``return_lane[2]``)
     - +24.3 ps
   * - static IR drop, VDD / VSS
     - 0.51% / 0.46%
     - 1.47% / 1.49% (estimate, SRAM power as specified)
   * - power at TT on the workload
     - 39.66 mW
     - 319.1 mW
   * - DRC markers judged
     - 0 (55 of 272 windows)
     - 0 (495 of 2,475 windows)
   * - coverage, lines and branches
     - 100% / 99.72%
     - 99.03% / 98.30%
   * - mutants, all and control
     - 30 of 30, 18 of 20 (survivors 96, 106)
     - 29 of 30, 19 of 20 (survivors 7, 108)
   * - throughput on the bench workload
     - 2.276 bytes a cycle
     - 2.082 bytes a cycle, slowest engine
   * - cells at synthesis, placed
     - 33,924, 40,136
     - 9,207, 22,428

Timing and power through the SRAMs rest on their typical-only views, so those figures are estimates. The engine's
hold at its own ports fell from +8.4 to +3.7 ps with the new route. The port's input delay stands in for the
neighbour slot there, and flat timing, which reads the real driver, gives +9.8 ps inside every slot.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``flat-timing``
     - PASS, every slot at SS and FF in both modes. Worst setup +47.5 ps (inside every slot, func at SS), worst hold
       +9.8 ps (inside every slot, func and shift at FF), top +132.8 ps setup and +24.3 ps hold; no loaded driver
       without parasitics, 1,331 dangling drivers classed (excerpts/flat-release-1.1.txt)
   * - ``clock-skew``
     - PASS, engine clk pins within 10.4 ps at SS and 11.4 ps at FF, ring_clk pins within 8.8 ps and 9.1 ps; the
       engine's own clk insertion 169.9 to 170.6 ps at SS against its aim of 250 ps, not judged
       (excerpts/skew-release-1.1.txt)
   * - ``routed-check``
     - PASS, SLVT 14.8% of the engine's placed cells and 1.6% of the top's, layers, aspect 2.30, channels, chains
   * - ``latency-check``
     - PASS, 5 and 6 registers in, 5 out
   * - ``scan-shift``
     - PASS, 6 chains of the engine and 52 of the cluster, on the netlists that the sign-off runs exported
   * - ``scan-paths``
     - PASS, every scan_in path ends at a scan input that scan_en selects
   * - ``reset-x``
     - PASS at both levels
   * - ``internal-checks``
     - PASS, the engine bench's parity run with its register checks
   * - ``mutant-probe``
     - PASS, the cluster bench with the internal assertions on every engine's decoder

Hand-off and documents
----------------------

On the same build, ``make handoff`` (handoff-3) wrote 36 files with 6 models marked as estimates and read every
view back; its manifest names commit 31c10a9 as dirty, since ``--record`` had changed ``runs/signoff.csv`` in the
clone. ``make handoff-compare`` timed each level's model against its flat netlist at every functional port at SS and
FF: the models lie within 1.2 ps of flat timing and are at most 0.1 ps optimistic. ``make integration-tables`` with
the run names engine-8, cluster-7, so-engine-r4, so-cluster-r4, flat-r4 and handoff-3 then regenerated every
generated block of the integration notes and the bus plan from this build.

Not run in release-4: the ``-case`` targets (CI runs them), and DRC windows beyond the sign-off's default draw. After
the release, ``--only drc --seed 2`` passed on the same cluster layout (clu-drc-s2, SRAM supply landings: the
cluster's M4.W.3 markers).
