Release 1.3: the six-engine derivative, no whole sign-off run finished
======================================================================

Release 1.3 adds ``dpi_cluster6``, six copies of release 1.2's engine under a top that is implemented again
(specification, six-engine derivative), and keeps release 1.2's eight-engine design as it is. ``make signoff`` now runs
the sign-off command on ``dpi_engine_eco``, ``dpi_cluster_eco`` and ``dpi_cluster6`` and the project's own checks on
both clusters, and ``make signoff-base`` runs release 1.1's levels, last signed off in release-5.

release-6
---------

release-6 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit fa9662e with an empty build
folder and the locked files beside the clone. It started at 16:19 UTC. The builds took 7 minutes and gave the same
DEFs byte for byte as release-5 for the engine, the ECO's engine and the ECO's cluster, and as cluster6-1 for the
derivative. It was stopped at 19:59, as the derivative's sign-off run began, because the ECO cluster's mutant check had
failed for a cause that would fail the derivative's too.

::

   SIGNOFF PASS dpi_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dpi_cluster_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, faults, record

.. list-table:: Steps of release-6
   :header-rows: 1

   * - Step
     - Result
   * - so-engine-eco-r6 (8 jobs, 27 minutes)
     - PASS: setup +52.6 ps, hold +3.7 ps, IR 0.51% / 0.46%, coverage 100% / 99.72%, mutants 30 of 30 and 18 of 20,
       bench 2.276 bytes a cycle, 13 cells added and 51 nets rerouted. Every figure equals release-5's, and
       ``--record`` left ``runs/signoff.csv`` unchanged.
   * - so-cluster-eco-r6 (3 jobs, about 3 hours)
     - FAIL in mutants alone: 0 of 30 and 0 of 20 caught. Every other check passed with release-5's figures: setup
       +100.8 ps, hold +24.3 ps, IR 1.47% / 1.49% (estimate, SRAM power as specified), 319.1 mW, coverage 99.05% /
       98.32%, bench 2.082 bytes a cycle, drc 0 markers, lvs, frozen with 0 cells added and 0 nets rerouted.
   * - the ECO's project checks (flat-eco-r6 and the rest)
     - every step passed, the engine clock pins within 10.3 ps as in release-5; ``eco-mutant-probe`` passed on the
       patched RTL
   * - ``mutant-probe``, ``base-top-proof``
     - passed; the eight-engine top is proved equal to release 1.1's and is equal byte for byte
   * - so-cluster6-r6 and the derivative's checks
     - not run, the run was stopped

Why the mutants failed
~~~~~~~~~~~~~~~~~~~~~~

At fa9662e the cluster top was written once, as ``module `DPI_CLUSTER_NAME``, and the derivative's file set the macro
and included the eight-engine file. The sign-off command's mutant check simulates a mutated copy of the top, and to do
so it writes the top's own file again with the module renamed. It could not find ``module dpi_cluster`` in any file,
so its bench build listed the original ``dpi_cluster.sv`` beside the mutated netlist, and the simulator took the
first of the two modules of that name: every mutant ran on the unmutated design. The log of mutant 3 (``rl_data[61]``
of engine 3 stuck at 1) shows the workload passing. The check also ran a spread proof for nearly every
mutant, 111 against 10 in release-5, which is why the run took about three hours.

Commit fcdfbb4 names each top's module in plain text and moves the shared ports and body to
``rtl/dpi_cluster_body.svh``. Both synthesized tops stay byte for byte as before. A mutant run of the derivative on
that commit (t-mut6, ``--only mutants``) wrote the top's file again as ``module signoff_unmutated`` and built its bench
from that file and the mutated netlist, as release-5's runs did. It was still running when these records were written, and then finished: 29 of 30 and 19 of 20 caught in 1,468 s, every proof finished, with survivors 30 and 101 (release-7's draw below numbers its second survivor 102).

release-7
---------

release-7 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 183b72d with an empty build
folder and the locked files beside the clone. It started at 21:16 UTC on 2026-12-24 and ended at about 01:05, when the
machine was shut down during the derivative's run. Its logs and build went with the machine; the figures below were
noted from them while the run went on.

- The builds (21:16 to 21:37) gave the same DEFs byte for byte as release-5 for the ECO's engine and cluster and as
  cluster6-1 for the derivative.
- so-engine-eco-r7 (21:39 to 22:01): ``SIGNOFF PASS dpi_engine_eco``, 29 checks passed, every figure equal to
  release-5's (setup +52.6 ps, hold +3.7 ps, IR 0.51% / 0.46%, coverage 100% / 99.72%, mutants 30 of 30 and 18 of 20
  with survivors 96 and 106, 13 cells added, 51 nets rerouted).
- so-cluster-eco-r7 (22:01 to 23:30): ``SIGNOFF PASS dpi_cluster_eco``, 30 checks passed, every figure equal to
  release-5's (setup +100.8 ps, hold +24.3 ps, IR 1.47% / 1.49% as an estimate, 319.1 mW, coverage 99.05% / 98.32%,
  mutants 29 of 30 and 19 of 20 in 4,735 s with every proof finished, survivors 7 and 108, drc 0 markers in 495 of
  2,475 windows). With the module names of fcdfbb4 the mutant check simulated the mutated top again.
- The ECO's project checks, ``mutant-probe`` on both RTLs and ``base-top-proof`` (23:30 to 23:34): every step passed.
- so-cluster6-r7 (from 23:34): lock, size, structure, design, equiv, placement, parasitics, electrical, slack, corners,
  rtl, crossings, grid, lvs, clocks, constrained, exceptions, sdc, routing, macros, bench, coverage, power, gatesim,
  ir (1,617 s) and mutants (4,043 s, 29 of 30 and 19 of 20, every proof finished, survivors 30 and 102) passed. drc,
  levels, goals and record were still running, and the derivative's project checks had not started, when the machine
  stopped. ``runs/signoff.csv`` was not written.

release-8
---------

release-8 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 183b72d with an empty build
folder and the locked files beside the clone, on a new machine (15 cores of an AMD EPYC at 2.0 GHz, 48 GB), alone on
it. It started at 01:11 UTC on 2026-12-25. The builds took 15 minutes. Their final DEFs have these SHA-256 sums, for
the next run to compare with: ECO engine ``5b4d54e1...``, ECO cluster and release 1.1's cluster ``5374ae24...`` (the
same file, since the ECO changed no cell or wire of the cluster), release 1.1's engine ``2c1494a0...``, derivative
``b583cc81...``. ``runs/signoff.csv`` came out unchanged from ``--record``, so every recorded figure of both ECO
configurations equals release-5's.

::

   SIGNOFF PASS dpi_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpi_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Steps of release-8
   :header-rows: 1

   * - Step
     - Result
   * - so-engine-eco-r8 (8 jobs, 01:26 to 02:06, 40 minutes)
     - PASS: setup +52.6 ps, hold +3.7 ps, IR 0.51%, coverage 100% / 99.72%, mutants 30 of 30 and 18 of 20,
       bench 2.276 bytes a cycle, 13 cells added, 1 removed, 51 nets rerouted
   * - so-cluster-eco-r8 (3 jobs, 02:06 to 05:38, 3 hours 32 minutes)
     - PASS: setup +100.8 ps, hold +24.3 ps, IR 1.49% on the worse rail (estimate, SRAM power as specified),
       319.1 mW, coverage 99.05% / 98.32%, mutants 29 of 30 and 19 of 20 in 8,261 s with every proof finished
       (survivors 7 and 109, the same two mutants as release-5's 7 and 110), bench 2.082 bytes a cycle, drc 0 markers
       in 495 of 2,475 windows, levels, 0 cells added and 0 nets rerouted
   * - the ECO's project checks (05:38 to 05:46): flat-eco-r8 and the rest
     - every step passed: flat timing worst setup +47.5 ps and hold +9.8 ps inside every slot, top +129.4 / +24.3 ps;
       engine clock pins within 10.3 ps at SS and 11.4 ps at FF; routed check, latency, scan shift (52 chains), scan
       paths, four-state reset, internal checks, ``eco-mutant-probe``, ``eco-proof`` and ``eco-tb-netlist``
   * - ``mutant-probe``, ``base-top-proof``
     - passed; the eight-engine top is proved equal to release 1.1's both ways and is equal byte for byte
   * - so-cluster6-r8
     - stopped as it began, at 05:46 (see below)

Where the time goes. On this machine the tools ran 1.7 to 1.9 times as long as on release-7's: so-engine-eco took 40
minutes against 22, and so-cluster-eco 3 hours 32 minutes against 1 hour 29. In so-cluster-eco-r8 the drc check was the
last to finish, at 12,696 s, and the mutant check took 8,261 s; both run at the cluster's 3 jobs, which the mutant
proofs' memory sets (the machine peaked at 43.5 GB of 48 GB at 02:42 during those proofs). The derivative's run took
longer than 1 hour 13 minutes on release-7's machine before it was stopped there, so a whole ``make signoff`` would take
about 7 hours here, more than a working session allows. At 05:46 the run was therefore stopped as the derivative's sign-off
began, and the checks that release-7's derivative run had not finished were run instead on the same build:

- so-cluster6-r8p, ``signoff run signoff/dpi_cluster6.toml -j 12 --only parasitics,drc,levels,goals`` (05:46 to
  06:22): parasitics, drc (0 markers in 377 of the die's 1,881 windows, 2,096 s) and levels passed. Its goals check
  failed only because this selection measured neither the bench's figure nor the die area; the choice of checks was
  wrong, not the design.
- so-cluster6-r8g, ``--only size,placement,bench,goals`` at 4 jobs in a folder of its own (06:24 to 06:26): all four
  passed, die area 180,330 um2 against the goal of 180,400 and 2.128 bytes a cycle for the slowest engine.
- the derivative's project checks on the exports of so-cluster6-r8p and so-engine-eco-r8 (06:22 to 06:27), every one
  passed: flat-c6-r8 (worst setup +47.5 ps and hold +9.8 ps inside every slot, top +158.0 / +25.3 ps, the same as
  flat-c6-1), engine clock pins within 6.0 ps at SS and 6.4 ps at FF, the routed floorplan check, latency, scan
  shift (40 chains), scan paths, four-state reset, internal checks and ``cluster6-mutant-probe``.

So each check of the sign-off command has now passed on the derivative's layout at commit 183b72d, in release-7's run
or in these, but no single run has judged them all, and the lock, with the locked files beside the clone, was judged
for the derivative only in release-7. The derivative stays open in ``signoff/pending``.

Memory
------

In release-8 the machine peaked at 43.5 GB of 48 GB at 02:42 during so-cluster-eco-r8's mutant proofs, and nothing
ran beside the run; so-cluster6-r8g ran at 4 jobs beside the derivative's project checks, after so-cluster6-r8p. In release-6 the machine peaked at 34.0 GB of 48.3 GB at 16:57:57 during so-cluster-eco-r6's proofs, and at 24.7 GB during
so-engine-eco-r6. Beside release-6 ran, and are listed here for that reason: the derivative's drc and function checks
on the working build (c6-drc and c6-func, until 16:41, during the builds and so-engine-eco-r6); the hand-off and
integration tables of the derivative on copies of the working build (16:21 to 16:45); ``make ci-cluster6`` (17:17,
72 s) and ``make early-cluster6`` in a clean clone (17:19 to 17:22, 3 minutes), both after so-cluster-eco-r6's proofs;
and the hand-off and table cases (18:05, 7 s). None ran in a proof's window.

Open
----

The derivative is not signed off: no whole sign-off run of it has finished. release-7's run passed 26 of its checks,
mutants with every proof finished, gate-level simulation and the drop with the engines' own power among them, and
release-8's partial runs passed drc, levels, goals and the derivative's project checks on a clean build of the same
commit, but release-7's logs went with its machine and no run judged every check. On a machine like release-8's a
whole ``make signoff`` takes about 7 hours, which does not fit a working session; on one like release-7's it would take
about 4 hours 30 minutes, an estimate from release-7's step times. The eight-engine cluster of release 1.2 is signed off again at commit 183b72d by release-7
and release-8, with release-5's figures.
