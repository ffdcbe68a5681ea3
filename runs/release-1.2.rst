Release 1.2: parity injection by ECO, four configurations signed off
====================================================================

Release 1.2 adds ``PARITY_INJECT`` (bit 8 of an engine's control row 0, Chamoli-DPI interface, section Parity
injection) to every engine as a functional ECO on release 1.1's routed engine (Release 1.2 ECO: parity injection).
Release 1.1's RTL, constraints and layout scripts are unchanged, and ``make`` still builds its two levels.

Its run, release-5, is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit ff9e29d with an
empty build folder and the locked files beside the clone, so that ``lock`` was judged in all four runs. It rebuilt
release 1.1's two levels to GDS (the same layouts as engine-8 and cluster-7: the sign-off figures that
``runs/signoff.csv`` recorded for release-4 came out the same), built the ECO (eco-parity, runs/eco-parity.rst), and
ran, in this order: the sign-off command whole on release 1.1's engine (so-engine-r5, 8 jobs) and on the ECO's engine
(so-engine-eco-r5, 8 jobs), on the ECO's cluster (so-cluster-eco-r5, 3 jobs), every project script on the ECO
(flat-eco-r5 for flat timing and the clock pins), the sign-off command on release 1.1's cluster (so-cluster-r5,
3 jobs), and every project script on release 1.1 (flat-r5). It ran from 04:49 to 09:01 UTC (252 minutes): the builds 5 minutes, so-engine-r5 17, so-engine-eco-r5 21, so-cluster-eco-r5 106, the ECO's scripts 4, so-cluster-r5 97 and release 1.1's scripts 3. An earlier
clean run of commit fef4364 stopped after 13 minutes, before any sign-off run, because the ECO's synthesis passed its
RTL folder on to the step that copies the RTL (fixed in ff9e29d).

Later commits add the engine's parity_inject run on the ECO's routed netlist (``make eco-tb-netlist``, run on this
build while so-cluster-r5 ran its DRC), the scripts that read chain lengths and DRC windows for the records, documents and records.

Verdicts
--------

::

   SIGNOFF PASS dpi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpi_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpi_cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dpi_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every step passed

``lock`` passed in all four runs. ``record`` is not applicable with ``--record``, which wrote each run's figures
under its configuration's name to ``runs/signoff.csv``, the one file that the clone held changed at the end. Those of
``dpi_engine`` and ``dpi_cluster`` are the same as release-4's, and release-5 added the rows of ``dpi_engine_eco``
and ``dpi_cluster_eco``.

Job counts and memory
---------------------

The review of release 1.1 found that 8 jobs do not leave the cluster's mutant proofs their memory: a clean run at 8
jobs lost one proof to the kernel's out-of-memory kill. The job counts of release 1.2 come from memory sampled every
10 s, the machine's used memory and the five largest processes:

- The cluster's mutant check runs two proofs side by side, each of up to 17 GB, for about ten minutes; the sign-off
  command itself holds 8 to 11 GB; every other tool run that the job count lets stand beside the proofs adds up to
  6 GB (an OpenROAD check; a DRC window takes 0.4 GB). At 6 jobs, in a rehearsal run of the ECO's cluster before
  release-5, the machine peaked at 45.8 GB of its 48.3 GB. Each tool run takes one job, so at 3 jobs one tool at most
  runs beside the two proofs: 17 + 17 + 11 + 6 GB is 51 GB if every peak met, which they do not, since the command's
  own peak comes later in the run.
- The engine's runs stayed under 21 GB at 8 jobs.

So ``SIGNOFF_JOBS_ENGINE`` is 8 and ``SIGNOFF_JOBS_CLUSTER`` is 3. 2 jobs would leave nothing beside the proofs, but
the cluster's run would take about two and a half hours in place of one and three quarters.

In release-5 (file of samples kept with the build, not committed):

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Peak used memory
     - Proofs
   * - so-engine-r5
     - 8
     - 20.3 GB
     - every proof finished
   * - so-engine-eco-r5
     - 8
     - 19.1 GB
     - every proof finished
   * - so-cluster-eco-r5
     - 3
     - 42.5 GB at 05:49:13, with both proofs at 16.5 and 16.3 GB
     - both over 10 GB from 05:45 to 05:50, one of them from 05:43 to 05:53; both finished, no survivor untried
   * - so-cluster-r5
     - 3
     - 40.9 GB at 07:41:42, with both proofs at 16.5 and 15.9 GB
     - both over 10 GB from 07:39 to 07:42, one of them from 07:36 to 07:46; both finished (6, 109 and 110 proved
       equivalent, the two that the review's run lost among them)

No process was killed in release-5, and the sample file shows no proof ended early. release-5 did not run alone.
Beside it ran, in this order: the ECO's CI steps in another clone (04:34 to 04:36, during the builds of the aborted
first run, before release-5 began); the ECO's own rehearsal checks on the aborted run's build (04:50 to 04:52,
during release-5's builds); the first trials of the engine's netlist run on that build (05:56, after
so-cluster-eco-r5's proofs); four ``--only drc`` draws of the ECO's engine at 4 jobs (eng-eco-drc-s2 to -s5, 05:56 to
07:06, during so-cluster-eco-r5's DRC, after its proofs); the hand-off, the integration tables, the engine's netlist
run and the ECO proof's failing cases on release-5's ECO build (07:53 to 08:30, after so-cluster-r5's proofs); and the
CI steps other than the cluster's function checks in a clean clone at 4 jobs (08:32 to 08:47). None of them ran in a
proof's window, and the machine's used memory stayed under 16 GB from 07:50 to the end of the run.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - so-engine-r5
     - so-engine-eco-r5
     - so-cluster-r5
     - so-cluster-eco-r5
   * - setup at SS, func
     - +52.6 ps
     - +52.6 ps
     - +100.8 ps
     - +100.8 ps
   * - hold at FF
     - +3.7 ps (``rlane_in_data[146]``)
     - +3.7 ps (the same port)
     - +24.3 ps
     - +24.3 ps
   * - static IR drop, VDD / VSS
     - 0.51% / 0.46%
     - 0.51% / 0.46%
     - 1.47% / 1.49% (estimate, SRAM power as specified)
     - 1.47% / 1.49% (estimate, SRAM power as specified)
   * - power at TT on the workload
     - 39.66 mW
     - 39.66 mW
     - 319.1 mW
     - 319.1 mW
   * - DRC markers judged
     - 0 (55 of 272 windows)
     - 0 (55 of 272 windows)
     - 0 (495 of 2,475 windows)
     - 0 (495 of 2,475 windows)
   * - LVS
     - passes
     - passes
     - passes
     - passes
   * - frozen: cells added, nets rerouted
     - 
     - 13 (goal 24), 51 (goal 90)
     - 
     - 0 (goal 0), 0 (goal 0), every kept item and layer unchanged
   * - coverage, lines and branches
     - 100% / 99.72%
     - 100% / 99.72%
     - 99.03% / 98.30%, the five parity points left out with their reason
     - 99.05% / 98.32%, with the five parity points of the copy sequencer
   * - mutants, all and control
     - 30 of 30, 18 of 20 (survivors 96, 106)
     - 30 of 30, 18 of 20 (survivors 96, 106)
     - 29 of 30, 19 of 20 (survivors 7, 108; 6, 109 and 110 proved equivalent)
     - 29 of 30, 19 of 20 (survivors 7, 110, the same faults as 7 and 108; 6 proved equivalent)
   * - throughput on the bench workload
     - 2.276 bytes a cycle
     - 2.276 bytes a cycle
     - 2.082 bytes a cycle, slowest engine
     - 2.082 bytes a cycle, slowest engine
   * - cells at synthesis, placed
     - 33,924, 40,136
     - 33,848 (not laid out), 40,148
     - 9,207, 22,428
     - 9,207, 22,428

Timing and power through the SRAMs rest on their typical-only views, so those figures are estimates. The
``parity_inject`` run of the cluster bench passed on the RTL, on the synthesized netlist and on the final netlist in
so-cluster-eco-r5 (bench and gate-level simulation checks); it sets the bit in engine 5 through the ring, writes a
class-map row, and ends a stream with error 0x0b at the egress port at the specified offset while the other engines'
streams stay exact. The engine bench's run passed on the RTL in so-engine-eco-r5 and, later on this build, on the ECO's
routed engine netlist (``make eco-tb-netlist`` at commit c55f231 on this build); on release 1.1's routed netlist it
fails as it must (``make eco-tb-netlist-case``).

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - On the ECO
     - On release 1.1
   * - ``flat-timing``
     - PASS, every slot at SS and FF in both modes. Worst setup +47.5 ps (inside every slot, func at SS), worst hold
       +9.8 ps (inside every slot, FF), top +129.4 ps setup and +24.3 ps hold; no unannotated or unconstrained
       endpoint, 1,331 dangling drivers classed (flat-eco-r5)
     - PASS, the same figures as release-4: worst setup +47.5 ps and hold +9.8 ps inside every slot, top
       +132.8 ps and +24.3 ps (flat-r5)
   * - ``clock-skew``
     - PASS, engine clk pins within 10.3 ps at SS and 11.4 ps at FF, ring_clk pins within 8.8 and 9.1 ps
     - PASS, 10.4 ps at SS and 11.4 ps at FF, ring_clk 8.8 and 9.1 ps
   * - ``routed-check``
     - PASS: 6 engine chains, chain 4 of 1,682 flops and chain 5 of 324; SLVT 14.8% (5,937 of 40,148) and 1.6%;
       aspect 2.30, channels 11.664 and 10.776 um, layers
     - PASS: chain 4 of 1,680 flops, chain 5 of 323; SLVT 14.8% (5,935 of 40,136) and 1.6%; aspect, channels,
       layers as the ECO's
   * - ``latency-check``
     - PASS, 5 and 6 registers in, 5 out, on the routed ECO engine
     - PASS, 5 and 6 registers in, 5 out
   * - ``scan-shift``
     - PASS, 6 chains of the engine and 52 of the cluster
     - PASS, 6 and 52 chains
   * - ``scan-paths``
     - PASS
     - PASS
   * - ``reset-x``
     - PASS at both levels, on the patched RTL with the new flops
     - PASS at both levels
   * - ``internal-checks``
     - PASS
     - PASS
   * - ``eco-proof``
     - PASS, proved both ways with ``parity_inject`` held at 0
     - 
   * - ``mutant-probe``
     - not run on the ECO: it runs on release 1.1's RTL, and the ECO changes only the ring node, not the decoders
       whose faults it probes
     - PASS, the cluster bench with the internal assertions on every engine's decoder

Hand-off and documents
----------------------

Release 1.2 ships the ECO's views. ``make handoff handoff-compare`` ran on release-5's ECO build (handoff-4, at
commit d9bfd7c with the hand-off's source folder as below). The router cannot read the ECO cluster's database, which
the sign-off's OpenROAD writes, so the cluster's database for the hand-off was written again by the router from the
same DEF and the ECO engine's abstract with ``flow/eco_cluster_db.tcl``, the step that ``make eco-handoff-source``
now runs; the engine's database and both GDS are the ECO's own. handoff-4 wrote 36 files with 6 models marked as
estimates and read every view back; its manifest names commit d9bfd7c as dirty, since the records were being written
in the same checkout. ``make handoff-compare`` timed each level's model against its flat netlist at every functional
port at SS and FF: the models lie within 1.2 ps of flat timing and are at most 0.1 ps optimistic.

``make integration-tables`` with the run names eco-parity, cluster-7, so-engine-eco-r5, so-cluster-eco-r5,
flat-eco-r5, handoff-4 and commit ff9e29d then regenerated every generated block of the integration notes and the bus
plan from the ECO's build, with the engine chains' lengths from the ECO's routed floorplan check: the longest scan
load is now 1,682 shift cycles (review ECO-5).

Not run in release-5: the ``-case`` targets (CI runs them; ``eco-proof-case`` and ``eco-tb-netlist-case`` need a
routed build and ran on this one by hand), ``make mutant-probe`` on the ECO's RTL, and DRC windows beyond the
sign-off's default draws, except the four extra draws of the ECO's engine above.
