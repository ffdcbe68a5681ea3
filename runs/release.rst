Release 1.0: make signoff from a clean clone
============================================

Release 1.0 is commit a35a869. Its run, release-3, is ``make signoff THREADS=8 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder. It rebuilt both levels to GDS (engine-7 and
cluster-6, the same DEFs as the runs of those names), ran the sign-off command whole on each level (so-engine-r3 and
so-cluster-r3) and then every project script, from 17:45 to 19:01 UTC. ``make handoff`` then wrote the views from
the same build. Later commits change documents and records only.

Verdicts
--------

::

   SIGNOFF PASS dpi_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dpi_cluster (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   OPEN  drc          3 of 4 items passed, 2301 s
           fail rule/M4.W.3: 11587 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           at (48.40, 131.88) in dpi_cluster ... [open: tool: ...]
   make signoff: every step passed

The engine is signed off. The cluster is not: its one open item is the deck's M4.W.3 on the landing pads of the
engine's SRAM supply vias, all inside SRAM outlines, which the pending list carries as a fault of the sign-off
command (runs/cluster-closure.rst). ``lock`` is not applicable in a clone outside the project's folder, since the
locked limits are not beside it there. In the project's own checkout ``signoff lock`` passes. The clone held one
changed file at the end, ``runs/signoff.csv``, which ``--record`` writes.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - so-engine-r3
     - so-cluster-r3
   * - setup at SS, func
     - +57.2 ps
     - +128.9 ps
   * - hold at FF
     - +8.4 ps
     - +24.5 ps
   * - static IR drop
     - 0.61%
     - 1.47% VDD, 1.49% VSS (estimate, SRAM power as specified)
   * - power
     - 39.66 mW
     - 319.2 mW
   * - DRC markers judged
     - 0
     - 11,587 (M4.W.3, open as a tool fault)
   * - coverage, lines and branches
     - 100% / 99.72%
     - 99.03% / 98.30%
   * - mutants, all and control
     - 100%, 90%
     - 96.7%, 95%
   * - cells at synthesis
     - 33,924
     - 9,207

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``drc-blackbox``
     - PASS, all 11,587 markers of M4.W.3 lie inside SRAM black boxes of the slots
   * - ``flat-timing``
     - PASS, every slot at SS and FF in both modes. Worst setup +56.5 ps (inside every slot, func at SS), worst hold
       +6.4 ps (top, ingress, func and shift at FF), worst hold inside a slot +9.4 ps (excerpts/flat-release.txt)
   * - ``clock-skew``
     - PASS, engine clk pins within 6.7 ps at SS and 4.5 ps at FF, ring_clk pins within 6.8 ps at SS; the engine's
       own clk insertion 225.6 to 226.1 ps against its aim of 250 ps (excerpts/skew-release.txt)
   * - ``routed-check``
     - PASS, SLVT 6.9% of the engine's cells and 2.4% of the top's, layers, aspect 2.30, channels, chains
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
   * - ``make handoff``
     - PASS, every view read back, 36 files in the manifest, 6 models marked as estimates

Not run in release-3: ``make handoff-compare`` (the comparison of the models with flat timing is handoff-2, on
cluster-5), the ``-case`` targets (CI runs ``handoff-case`` and ``drc-blackbox-case``), and DRC windows beyond the
sign-off's default draw.
