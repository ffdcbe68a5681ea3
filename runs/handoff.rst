Hand-off runs
=============

Run handoff-2 wrote the hand-off views of both levels at commit 5789aa1, from the engine of run engine-7 and from the
cluster as rebuilt with its new power grid (routed database SHA-256 ``f2575d20...``, no run name yet). It was made
with::

    make handoff handoff-compare THREADS=4 HANDOFF_SOURCE=<build folder of the latest layout> \
      HANDOFF_FLAT_DIR=<its flat folder> HANDOFF_RUN=handoff-2 FLAT_RUN=flat-1 \
      HANDOFF_SOURCE_RUN="engine-7, cluster rebuilt with the new power grid"

and took 1 min 56 s of wall time on 4 threads, from an empty output folder. It was first run at ae048f7 and again at
5789aa1, once the manifest took each file's commit from the step that made it. At bc64869 the views' stamps took the
late hooks in as well, so ``make handoff`` wrote the views, models, netlists, SPEF and constraints again (2 min 2 s
with the comparison) and kept the GDS copies of 5789aa1, as the manifest shows. compare-1 came out the same in every
row on all three. Every abstract and model read back, the cluster's GDS holds the engine in all eight slots, and the
manifest lists 32 files. The engine's abstract has 1,011 signal pins and the cluster's 358, each equal to its models'
pins at all three corners.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pin layers
     - Models marked as estimates
     - Why
   * - dpi_engine
     - M5, M2, M1
     - SS, TT, FF
     - no boundary data path meets an SRAM, but the clock trees reach the 8 SRAM clock pins
   * - dpi_cluster
     - M9, M8, M6, M2, M1
     - SS, TT, FF
     - boundary paths reach 64 engine pins (the clocks and the scan chains through the slots)

Run handoff-1 covers the tries made while the scripts were written, the last of them at commit f4aedd3. It is
discarded, because the cluster was rebuilt while that last try ran: the routed database was rewritten during the
hand-off and the GDS after the copy. Its manifest still passed. The manifest now compares the checksums that each
step's stamp took before its sessions with the files as they are at the end, and on handoff-1's stamps it reports::

    FAIL .../handoff/dpi_cluster/stamps/views.md5: input .../dpi_cluster/final.odb changed after its sessions started, run the hand-off again

The six-engine derivative
-------------------------

Run handoff-c6-1 wrote the views of ``dpi_cluster6`` and of release 1.2's engine at the branch commit of f9c2e6d (the same hand-off scripts) with::

    make handoff6 handoff6-compare THREADS=4 HANDOFF_RUN=handoff-c6-1 \
      HANDOFF_SOURCE_RUN="cluster6-1 and eco-parity, copied from the main build"

Its sources were the derivative's layout as the main build held it at f4a7ada (cluster6-1, the layout that
sign-off run c6-layout checked) and the ECO engine of eco-parity, both copied into a build folder of their own, whose
content stamps make accepted as built. With the comparison it took 1 min 29 s on 4 threads from an empty output
folder. Every abstract and model read back, the derivative's GDS holds the engine in all six slots, and the manifest
lists 26 files with 6 models marked as estimates, every one written at that commit with a clean tree. The
derivative's abstract and models have 332 signal pins, and the engine's 1,011 as in release 1.2.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports compared
     - Model minus flat at SS (ps)
     - Model minus flat at FF (ps)
   * - dpi_engine
     - 993
     - -0.7 to +0.1
     - -0.4 to +0.1
   * - dpi_cluster6
     - 246
     - -1.1 to +0.1
     - -0.5 to +0.1

The models lie within 1.1 ps of flat timing and are at most 0.1 ps optimistic, as in handoff-4. The derivative's
cluster model marks 48 boundary pins as estimates, the clocks and scan pins of the six slots, against 64 in the
eight-engine cluster.

No flat timing tables of the derivative existed at first. Once flat-c6-1 had run, ``make handoff6`` with
``FLAT_RUN=flat-c6-1`` at the branch commit of dbf7c87 (the same hand-off scripts) handed on its six tables and four reports in 29 s, since no view had to be
written again. The manifest now lists 36 files, and the views keep the commit of the first run.

The first try reran the ECO engine's placement and routing stages, because the inner make of ``make handoff6``
inherited ``LATE_HOOKS`` from the outer one and so saw the ECO stamps with one input more than a make started by
hand. It was stopped, the ECO engine was copied from the main build again, and ``make handoff6`` now runs its inner
make without the exported hooks.

Cause and fix
-------------

The first comparison of a model with flat timing (compare-0) read the model without OCV derates, on the view that
the derates of the functional SDC were already in its arcs. The inputs agreed within 0.7 ps, but every output came
out optimistic at both corners, on setup and hold alike, by about 5% of its clock-to-output delay. The model's
checks at the inputs carry the derates, and its clock-to-output arcs do not. The compare-0 figures below were taken
again on the models of handoff-2 at ae048f7, with the four OCV derate lines taken out of a copy of each comparison
SDC.

Read with the functional cell-delay derates on the model's instance (compare-1, part of handoff-2), every port of
both levels agrees with flat timing within 1.3 ps, and the model is never more than 0.1 ps optimistic. The derate
lines now stand on both sides of the comparison's SDC, and the manifest and the hand-off description tell the
reader to set them. Our own cluster SDC already derates every cell delay, so the cluster's flow derates the engine
model's arcs as it should.

The read-back at first failed on every model but the first of each level, because a second model of the same cell
read into one session gives a reader warning, which the check counts as a fault. Each model is now read into a
corner of its own, as an integrator reads them.

Model against flat timing
-------------------------

Difference of slack, model minus flat, in ps over the ports of each group and both setup and hold. A positive
difference means the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - SS, compare-0
     - SS, compare-1
     - FF, compare-0
     - FF, compare-1
   * - dpi_engine
     - link inputs (71)
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
   * - dpi_engine
     - link outputs (66)
     - +16.9 to +22.4
     - -0.4 to 0.0
     - +10.1 to +12.7
     - -0.4 to 0.0
   * - dpi_engine
     - lane inputs (411)
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
   * - dpi_engine
     - lane outputs (411)
     - +16.3 to +22.3
     - -0.5 to 0.0
     - +9.5 to +14.2
     - -0.5 to +0.1
   * - dpi_engine
     - ring inputs (17)
     - -0.7 to 0.0
     - -0.7 to 0.0
     - -0.4 to 0.0
     - -0.4 to 0.0
   * - dpi_engine
     - ring outputs (17)
     - +13.4 to +19.2
     - -0.1 to 0.0
     - +7.9 to +10.2
     - -0.3 to 0.0
   * - dpi_cluster
     - ingress inputs (139)
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
     - -0.1 to +0.1
   * - dpi_cluster
     - ingress outputs (9)
     - +39.3 to +45.7
     - -1.3 to -0.4
     - +23.8 to +27.1
     - -0.9 to 0.0
   * - dpi_cluster
     - egress input (1)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - dpi_cluster
     - egress outputs (65)
     - +35.1 to +37.1
     - -1.0 to -0.1
     - +21.4 to +22.4
     - -0.7 to 0.0
   * - dpi_cluster
     - ring inputs (17)
     - -0.2 to 0.0
     - -0.2 to 0.0
     - -0.1 to 0.0
     - -0.1 to 0.0
   * - dpi_cluster
     - ring outputs (17)
     - +32.3 to +35.4
     - -1.1 to 0.0
     - +19.5 to +20.5
     - -0.5 to 0.0

Some lines of compare-1 (``compare/compare.txt``)::

    dpi_cluster at slow: slack in ps, difference = model - flat (positive: the model is optimistic)
    group       side    ports timed flat worst model worst  diff min diff mean  diff max  at max
    egress_out  setup      65    65      376.1       375.1      -1.0      -1.0      -0.9  out_data[63]
    ingress_out setup       9     9      192.4       191.2      -1.3      -1.2      -1.1  in_link_up
    ingress_in  hold      139   139     -449.9      -449.9      -0.1       0.0       0.1  in_sop

Every port was timed on both sides, and no port had a path on one side only. The negative input hold slacks come
from the comparison's delays, which count from the clock's edge at its port.

What was not checked
--------------------

- None of the cluster's compared paths enters an engine: on the netlist of cluster-3, 0 of the 203 endpoints of the
  ingress, egress and ring inputs and 0 of the 91 startpoints of their outputs lie in a slot. The engine's model is
  compared at its own ports instead. The paths between the slots and the top are timed only by flat timing.
- The comparison leaves out uncertainty and the driving cell, so every input slew is 0. The shift mode has no model
  and was not compared.
- The flat tables of flat-1 in the hand-off were made from the netlists and SPEF of the sign-off runs on cluster-3,
  not from the rebuilt cluster. Flat timing of the rebuilt cluster has not been run here.
- The GDS files are the flow's, copied. This hand-off ran no DRC or LVS on them, and the LVS netlists have not been
  compared with them.
- The SS and FF SPEF files carry the same net capacitances, since the kit has one set of extraction rules.
- The models leave out the exceptions that name a ``-to`` clock, so the crossings inside each model are timed
  within one cycle.
- The GDS entries of the manifest name the source run given on the command line, and no commit, because the flow
  records none in its databases.

Release 1.4's hand-off views are those of handoff-eco-r11 (the eight-engine cluster with decoder-2) and
handoff-c6-r11 (the derivative cluster6-4 with decoder-2), both written on release-11's build and recorded in
release-1.4.rst, section Hand-off.
