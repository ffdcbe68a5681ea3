Release 1.3: the six-engine derivative, first clean sign-off run stopped
========================================================================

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
from that file and the mutated netlist, as release-5's runs did. It was still running when these records were written.

Memory
------

The machine peaked at 34.0 GB of 48.3 GB at 16:57:57 during so-cluster-eco-r6's proofs, and at 24.7 GB during
so-engine-eco-r6. Beside release-6 ran, and are listed here for that reason: the derivative's drc and function checks
on the working build (c6-drc and c6-func, until 16:41, during the builds and so-engine-eco-r6); the hand-off and
integration tables of the derivative on copies of the working build (16:21 to 16:45); ``make ci-cluster6`` (17:17,
72 s) and ``make early-cluster6`` in a clean clone (17:19 to 17:22, 3 minutes), both after so-cluster-eco-r6's proofs;
and the hand-off and table cases (18:05, 7 s). None ran in a proof's window.

Open
----

The derivative is not signed off. It has no whole sign-off run, so its mutants, gate-level simulation, its run's
drop with the engines' own power and the levels check have not been judged. Its layout checks (c6-layout: placement,
grid, routing, timing, electrical, sdc and the rest, 17 checks), drc and lvs (c6-drc), design, bench, coverage and
power (c6-func) passed on the working build of the same layout; the levels check and the drop there are void, because
that build's ECO engine GDS was written again with new dates after so-engine-eco-r5. The eight-engine cluster of
release 1.2 keeps its release-5 sign-off, since release-6 rebuilt its layout byte for byte and every figure but the
mutants came out the same. The next clean ``make signoff`` must run from commit fcdfbb4 or later.
