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


Open
----

Nothing of release 1.4 but the engine is signed off.

- ``dpi_cluster_eco`` has no whole run with decoder-2. Its partial runs on the working build pass parasitics,
  electrical, slack and clocks (try-cl2) and lock, design and bench (eco-ci-cluster), and the ECO's project checks
  that read its exports have not run (``signoff/pending``, cluster-eco-whole-run).
- ``dpi_cluster6`` failed so-cluster6-r10 in electrical on cluster6-3. cluster6-4 mends the ``test_mode`` net. On
  the working build it passed try-c6b (parasitics, electrical, slack, clocks) and flat-c6-w4 (flat timing in both
  modes, every slot), from so-cluster6-w4, a whole run that was stopped after 23 checks had passed and none had failed (``signoff/pending``,
  cluster6-whole-run).
- decoder-2's margins are the thinnest of any release: hold +0.4 ps at SS and +0.6 ps at FF at input ports, setup
  +18.8 ps (``signoff/pending``, engine-eco-hold-margin).
- The decoder runs' catch of the old 0x05 rests on the bits past the end of the data, and the four-state simulator
  hangs on a stream that ends inside a code when it is the first one sent slowly after reset (``signoff/pending``,
  decoder-runs-weaknesses).
- The clusters' ring port budgets are judged by ``make ring-budgets`` instead of the sign-off's sdc check
  (``signoff/pending``, cluster-ring-port-budgets); it ran on so-cluster6-r10 only.
- The integration notes and bus plans of both clusters still describe release 1.2's and release 1.3's layouts
  (eco-parity with cluster-7, and cluster6-1) and were not written again from release 1.4's.

