Release 1.4: the decoder repair
===============================

Release 1.4 mends two faults of the engine's Huffman decoder (Engine patches: parity injection and the decoder
repair, section Decoder repair) and restores the engine sign-off's port budgets, so that every ``clk`` input but the
three lane controls that enable a station's clock gate is held to 823 ps. The repair is ``eco/decoder.patch``, applied
to the copy of the RTL after release 1.2's patch, and the engine is laid out again from that copy (runs/decoder.rst).
Both shipping configurations carry it: ``dpi_cluster_eco`` in release 1.1's cluster layout, and ``dpi_cluster6``,
whose top was laid out again (runs/cluster6-4.rst).

release-9
---------

release-9 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit 5079505 with an empty build
folder and the locked files beside the clone. It started at 18:59 UTC, and the builds took 14 minutes. Release 1.1's
engine and cluster came out byte for byte as in release-8 (2c1494a0 and 5374ae24), decoder-1 as 434898d9 and
cluster6-2 as 55f9dbe3.

::

   SIGNOFF PASS dpi_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   FAIL  electrical   7 of 13 items passed, 439 s
           fail slew/func/SS: 36 pins over; worst u_engine[7]/dlane_in_data[99] 0.4807 ns (at most 0.1951)

so-engine-eco-r9 passed in 29 minutes (setup +11.8 ps, hold +10.3 ps, the new fault caught by the sdc check). In
so-cluster-eco-r9, 26 checks had passed and electrical had failed when the run was stopped at 20:11, 29 minutes in,
since the engine had to change (runs/decoder.rst, decoder-1 and the cluster's pin loads). Its drc, mutants, levels,
goals, faults and record checks did not run. The machine's memory peaked at 29.5 GB of 48 GB.

release-10
----------

release-10 is a clean clone of commit 5326328 with an empty build folder and the locked files beside the clone,
started at 20:54 UTC. It runs the targets of ``make signoff`` one by one, with ``THREADS=8`` and
``SIGNOFF_ARGS=--record``, in an order that puts the derivative's whole run ahead of the eight-engine cluster's,
because a whole run of ``dpi_cluster_eco`` takes about 2.5 hours at the 3 jobs that its proofs' memory allows: the
builds, ``signoff-engine-eco``, ``signoff-cluster6``, the derivative's project checks (``CLUSTER6_SIGNOFF_STEPS``),
``ring-budgets`` on the derivative's run, the ECO checks that need no cluster run (latency, four-state reset,
internal checks, the mutant probe on both RTLs, the engine's ``parity_inject`` run on its routed netlist), the
eight-engine proof, and last ``signoff-cluster-eco``. The builds took 7.5 minutes and gave the working build's DEFs
byte for byte (decoder-2 8ab10e18, cluster6-3 410627c7, release 1.1's engine and cluster 2c1494a0 and 5374ae24).

::

   SIGNOFF PASS dpi_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF FAIL dpi_cluster6 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Steps of release-10
   :header-rows: 1

   * - Step
     - Result
   * - so-engine-eco-r10 (8 jobs, 33 minutes)
     - PASS on decoder-2: setup +18.8 ps, hold +0.6 ps at FF and +0.4 ps at SS, IR 0.48% / 0.44% (estimate),
       coverage 100% / 99.73%, mutants 30 of 30 and 18 of 20, bench 2.276 bytes a cycle, frozen boundary with 0
       changes, the fault ``engine_dl_data_706`` caught by the sdc check. ``--record`` wrote its figures to
       ``runs/signoff.csv``.
   * - so-cluster6-r10 (3 jobs, 75 minutes)
     - FAIL in electrical alone on cluster6-3: ``test_mode`` at 10 engine pins over its slew limit (0.81 ns against
       0.32 ns at SS). Its other 28 checks passed: slack +174.9 / +25.2 ps, bench 2.128 bytes a cycle with the
       decoder run, coverage, mutants (survivors 30 and 101, as in release 1.3), gate-level simulation, drc (0
       markers), lvs, IR, levels, goals (die area 180,328 um2). Its figures in ``runs/signoff.csv`` are not kept,
       since the layout changed after it (cluster6-4).
   * - cluster6-flat-timing (flat-c6-r10)
     - FAIL on the same net in the shift mode (``slew 701.2 ps at u_engine[3]/test_mode``). The functional mode
       closes in every slot: +17.1 ps setup at SS and +10.5 ps hold at FF inside each engine, the top +206.9 /
       +65.6 ps at SS.
   * - the derivative's other project checks
     - every one passed on cluster6-3: clock skew (engine ``clk`` pins within 1.6 ps at SS and 3.1 ps at FF), the routed floorplan check, latency, scan shift (40 chains), scan paths, the four-state reset check, the internal checks, the mutant probe, and ``ring-budgets`` (every ring port of the derivative at 1.8 ns at SS and FF)
   * - ECO checks without a cluster run, the mutant probe, the eight-engine proof
     - every one passed: ``eco-latency-check``, ``eco-reset-x``, ``eco-internal-checks``, ``eco-mutant-probe``, ``eco-tb-netlist`` (the engine's ``parity_inject`` run on decoder-2's routed netlist), ``mutant-probe`` on release 1.1's RTL, and ``base-top-proof`` (the eight-engine top equal to release 1.1's, and byte for byte)
   * - so-cluster-eco-r10
     - started at 22:54 and stopped two minutes later, since a whole run takes about 2.5 hours; it judged nothing

The machine's memory peaked at 31.9 GB of 48 GB, in so-cluster6-r10.


release-11
----------

release-11 is a clean clone of commit efc3000 with an empty build folder and the locked files beside the clone,
started at 00:10 UTC on 2026-12-26, alone on a machine of 15 cores at 2.6 GHz and 47 GB. It runs the targets of
``make signoff`` one by one with ``THREADS=8`` and ``SIGNOFF_ARGS=--record``. The builds took 9 minutes and gave the
DEFs of release-10 and of the working build byte for byte (decoder-2 8ab10e18, cluster6-4 e22c51ec, release 1.1's
engine and cluster 2c1494a0 and 5374ae24). The first order left the engine's run, whose layout release-10 had
already signed off, for last. The derivative's run (so-cluster6-r11a) then found no report of the engine's run in the
build: its power and IR checks, which count each engine with the figures of the engine's own run, ended in ERROR,
and it was stopped 26 minutes in, with 23 checks passed. The run then went on with the engine's run first, as
``make signoff`` has it, and the derivative's ahead of the eight-engine cluster's: the engine's run (at 12 jobs, ``SIGNOFF_JOBS_ENGINE=12``), the derivative's run and its project checks, the eight-engine
cluster's run and the ECO's project checks, ``ring-budgets`` on both clusters, the mutant probe and the eight-engine
proof.

::

   SIGNOFF PASS dpi_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS dpi_cluster6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dpi_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Steps of release-11
   :header-rows: 1

   * - Step
     - Result
   * - so-engine-eco-r11 (12 jobs, 31 minutes)
     - PASS on decoder-2, every figure as in so-engine-eco-r10: setup +18.8 ps, hold +0.4 ps, IR 0.48% (estimate),
       power 39.55 mW (estimate), coverage 100% / 99.73%, mutants 30 of 30 and 18 of 20, bench 2.276 bytes a cycle,
       the fault ``engine_dl_data_706`` caught. ``--record`` left ``runs/signoff.csv`` unchanged.
   * - so-cluster6-r11 (3 jobs, 75 minutes)
     - PASS on cluster6-4: setup +130.5 ps at SS, hold +25.7 ps at FF, electrical 13 of 13, IR 1.41% VDD and
       1.46% VSS (estimate), power 238.6 mW (estimate), bench 2.128 bytes a cycle with the decoder run, coverage
       99.06% / 98.21%, mutants 29 of 30 and 19 of 20 (survivors 30 and 101, as before), gate-level simulation,
       lvs, drc (0 markers on 377 of the die's 1,881 windows), levels, die area 180,328 um2 (goals). ``--record`` added its 15 figures to
       ``runs/signoff.csv``.
   * - flat-c6-r11 (``cluster6-flat-timing``, ``cluster6-clock-skew``)
     - PASS, every figure as in flat-c6-w4: both modes at SS and FF, +17.1 ps setup at SS and +10.5 ps hold at FF
       inside every slot, the top +160.1 / +14.2 ps; engine ``clk`` pins within 7.9 ps at SS and 10.0 ps at FF
   * - the derivative's other project checks
     - every one passed: the routed floorplan check, latency, scan shift (40 chains), scan paths, the four-state
       reset check, the internal checks and the mutant probe
   * - so-cluster-eco-r11 (3 jobs, 94 minutes)
     - PASS on decoder-2 in the cluster-7 layout: setup +100.8 ps at SS, hold +24.3 ps at FF, electrical 13 of 13,
       frozen (26 items against release 1.1's cluster), IR 1.47% VDD and 1.48% VSS (estimate), power 318.2 mW
       (estimate), bench 2.082 bytes a cycle with the decoder run, coverage 99.06% / 98.34%, mutants 29 of 30 and
       19 of 20 (survivors 7 and 108, as in release 1.2), gate-level simulation, lvs, drc (0 markers on 495 of the
       die's 2,475 windows), levels, goals. ``--record`` changed one figure in ``runs/signoff.csv``, its power, from
       319.106 to 318.184 mW, since each engine now counts with decoder-2's 39.55 mW.
   * - flat-eco-r11 (``eco-flat-timing``, ``eco-clock-skew``)
     - PASS: both modes at SS and FF, +17.1 ps setup at SS and +10.5 ps hold at FF inside every slot, the top
       +135.4 ps at SS and +22.9 ps of hold at FF; engine ``clk`` pins within 10.4 ps at SS and 11.3 ps at FF
   * - the ECO's other project checks
     - every one passed: the routed floorplan check, scan shift (6 engine chains, 52 cluster chains), scan paths,
       latency, the four-state reset check, the internal checks, the mutant probe and the engine's
       ``parity_inject`` run on decoder-2's routed netlist
   * - ``ring-budgets``, ``mutant-probe``, ``base-top-proof``
     - PASS: every ring port of both clusters at 1.8 ns at SS and FF; the probe on release 1.1's RTL; the
       eight-engine top equal to release 1.1's

The run ended at 04:11, four hours after it started; the derivative's first attempt cost 26 minutes of it. The
machine's memory peaked at 40.9 GB of 47 GB, in so-cluster-eco-r11.

Hand-off
--------

Once the cluster runs had passed their memory-heavy checks, the hand-off views were written in the same clone from
the same layouts, at 4 threads: ``make handoff6 handoff6-compare HANDOFF_RUN=handoff-c6-r11 FLAT_RUN=flat-c6-r11``
(1 min 31 s) for the derivative and the patched engine, and ``make eco-handoff-source``, then ``make handoff
handoff-compare HANDOFF_SOURCE=build/eco/handoff_source HANDOFF_FLAT_DIR=build/eco/flat HANDOFF_RUN=handoff-eco-r11``
(1 min 14 s) for the eight-engine cluster, handed its flat tables again with ``FLAT_RUN=flat-eco-r11`` once
flat-eco-r11 had run. Every abstract and model read back, each cluster's GDS holds the engine in every slot, and each
manifest lists 36 files with 6 models marked as estimates, at commit efc3000 marked dirty, since ``--record`` had
written ``runs/signoff.csv`` in the clone.

.. list-table:: Hand-off models against flat timing, model minus flat (ps)
   :header-rows: 1

   * - Level
     - Ports
     - At SS
     - At FF
   * - dpi_engine (handoff-eco-r11, handoff-c6-r11)
     - 993
     - -0.6 to +0.1
     - -0.4 to +0.1
   * - dpi_cluster (handoff-eco-r11)
     - 248
     - -1.2 to +0.1
     - -0.7 to +0.1
   * - dpi_cluster6 (handoff-c6-r11)
     - 246
     - -1.0 to +0.1
     - -0.5 to +0.1

``make integration-tables`` then wrote the generated blocks of both clusters' integration notes and bus plans from
release-11's build: for the eight-engine cluster with the run names decoder-2, cluster-7, so-engine-eco-r11,
so-cluster-eco-r11, flat-eco-r11 and handoff-eco-r11, the stitching of release 1.1's cluster and the engine chains'
lengths from ``eco-routed-check``; for the derivative with decoder-2, cluster6-4, so-engine-eco-r11, so-cluster6-r11,
flat-c6-r11 and handoff-c6-r11, and the chain lengths from ``cluster6-routed-check``.

Open
----

- decoder-2's margins are the thinnest of any release: hold +0.4 ps at SS and +0.6 ps at FF at input ports, setup
  +18.8 ps (``signoff/pending``, engine-eco-hold-margin).
- The decoder runs' catch of the old 0x05 rests on the bits past the end of the data, and the four-state simulator
  hangs on a stream that ends inside a code when it is the first one sent slowly after reset (``signoff/pending``,
  decoder-runs-weaknesses).
- The clusters' ring port budgets are judged by ``make ring-budgets`` instead of the sign-off's sdc check
  (``signoff/pending``, cluster-ring-port-budgets). tool-retry-1, an early run of the derivative on sign-off command
  1.6d with an SDC that gives ``ring_in_*`` 1.0 ns, passed its sdc check, so the ring entries still do not bind.
- release-11 ran the targets of ``make signoff`` one by one, not ``make signoff`` itself, whose whole time on this
  machine is therefore not measured.
