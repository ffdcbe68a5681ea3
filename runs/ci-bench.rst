Cluster bench: run lengths and the CI time of the cluster's function checks
===========================================================================

On a clean clone of commit 3dc3b45, ``make ci-function-cluster`` took 1,636 s of the 2,328 s of ``make ci``. Before
cutting anything we ran the same checks (``signoff run signoff/dpi_cluster.toml --only
lock,design,bench,coverage,mutants -j 4``) on the unchanged bench of commit c30e8c4 and looked at where the time
goes. Every run named here used four jobs on the branch's own build folder, on a machine shared with other runs, so
wall times move by several percent between runs. The run names are those of the ``--out`` folders.

Where the time goes
-------------------

The cluster bench's eight runs are short. Alone, each takes 0.3 to 4.4 s of simulation, about 20 s together, after a
build of about 35 s, and the bench check reports 23.7 s and 21.0 s of simulation for all eight in the two runs of
the unchanged bench (its figure ``rtl_simulation_s``). Inside the sign-off run they took 5 to 56 s each (run
before), because the bench check starts them while the coverage and mutant checks build beside it. The long per-run
times come from that load, not from the runs.

The mutant check sets the length of the whole run, since the bench and coverage checks finish beside it within two
minutes. Most of its time does not depend on the bench. In before2 the first mutant started 626 s into the run,
after the check had built its proof model and its analysis of differences that no output uses (17 GB at its peak).
Each of the 54 mutants drawn then takes about 20 s of proof before its first run, and the last 138 s went to
analysing the survivors. The runs are tried shortest first, so most mutants fail in a reset_start run within a
second or two (25 of 54 in after), and only survivors and mutants that one long run alone catches pay for the whole
bench.

The one cost that the bench did add was mutants that never end. The watchdog was 400,000 cycles in every run, 10 to
137 times the run's length, so in before2 seven mutants ran until the mutant check's own time limit (13 s in a
reset_start run, 44 s in load_while_streaming) and counted as hung.

Fix
---

Each run now has its own watchdog, about one and a half times its length (twice for the short reset_start runs).
The seven mutants that hung now fail at the watchdog, after 1.3 to 1.6 s in a reset_start run and 10.8 s in
load_while_streaming, and the mutant check counts them as caught. Three idle waits were cut to what they are for:

- Records held back at the egress, 3,000 to 1,500 cycles. Every port is still after 1,092 cycles (the last
  credit), with every beat sent.
- The core reset's window in which paused engines must give no record, 2,000 to 1,000 cycles. An engine that runs
  the same short streams gives its first record within 490 cycles of the resume, so the window keeps twice that.
  The specification's reset-test table gives the new window.
- The gap between the latency streams, 50 to 20 cycles. All 16 latencies came out the same.

Nothing else was cut, because the rest of each run is work that its purpose needs:

- Four runs load the full tables over the ring, 15,487 cycles each and a third of all cycles, since their streams
  are checked exactly against the full rule set.
- The workload keeps all 24 streams of the sustained workload for its throughput figure (2.082 in every run here).
- The sweep keeps all 37 resets, each about 667 cycles of ring commands and register reads around one crossing.
- The streams that could have been shorter catch mutants. The ring reset's streams of about 8 KiB catch 22 and 105
  (record mismatches in stream 0x1009), and 10 of the 13 mutants that load_while_streaming catches in after fail
  on records of its 4 to 6 KiB streams.
- The 500 cycles after the ring reset in ``resets``, in which no slot may take its next stream, are already close to
  the 490 cycles that a running engine needs for its first record, so they stay.

Runs
----

before and before2 ran on commit c30e8c4, after and ci_cluster on commit 77137fd, which holds the change. ci_cluster
is ``make ci-function-cluster SIGNOFF_CORES=4`` on the branch's build. In before, the kernel stopped the analysis of
unused differences for lack of memory while other runs shared the machine, so its survivors were not analysed.
before2 repeats it on a quieter machine and is the baseline for the table.

.. list-table:: Runs of the cluster bench (cycles of ``clk``, times in seconds)
   :header-rows: 1

   * - Run
     - Cycles before, after
     - Watchdog after
     - Alone before, after
     - Mutant netlist before2, after
     - Mutant time limit before2, after
   * - ``workload``
     - 35,292, 35,292
     - 53,000
     - 3.65, 3.81
     - 6.93, 7.45
     - 45, 47
   * - ``every_slot``
     - 40,110, 39,635
     - 60,000
     - 4.35, 4.51
     - 8.05, 8.13
     - 50, 51
   * - ``load_while_streaming``
     - 30,416, 28,916
     - 44,000
     - 3.39, 2.92
     - 6.77, 6.20
     - 44, 41
   * - ``resets``
     - 38,816, 37,594
     - 57,000
     - 4.34, 3.81
     - 7.75, 7.88
     - 49, 49
   * - ``reset_sweep``
     - 28,730, 28,730
     - 43,000
     - 3.04, 3.52
     - 6.45, 6.71
     - 42, 43
   * - ``reset_start``, three orders
     - 2,914 to 2,934, the same
     - 6,000
     - 0.32, 0.32 to 0.34
     - 0.68 to 0.87, 0.55 to 0.62
     - 13 to 14, 13
   * - all eight
     - 182,126, 178,929
     - 400,000 each before
     - 19.7, 19.6
     - 38.2, 38.1
     -

"Alone" is the median of five runs of each run's command from the bench check, on the simulator's build of the
bench. "Mutant netlist" is the mutant check's first reference run, and its time limit is what a hung mutant costs.
The alone times differ by less than the machine's noise.

.. list-table:: Checks
   :header-rows: 1

   * - Figure
     - before (c30e8c4)
     - before2 (c30e8c4)
     - after (77137fd)
     - ci_cluster (77137fd)
   * - Lines
     - 99.03%, 1,538 of 1,553
     - 99.03%, 1,538 of 1,553
     - 99.03%, 1,538 of 1,553
     - 99.03%
   * - Branches
     - 98.30%, 753 of 766
     - 98.30%, 753 of 766
     - 98.30%, 753 of 766
     - 98.30%
   * - Mutants, all
     - 28 of 30, survivors 6 and 7
     - 29 of 30, survivor 7
     - 29 of 30, survivor 7
     - 29 of 30, survivor 7
   * - Mutants, control
     - 18 of 20, survivors 93 and 109
     - 19 of 20, survivor 108
     - 19 of 20, survivor 108
     - 19 of 20, survivor 108
   * - Mutants counted as hung
     - 6
     - 7
     - 0
     - 0
   * - Bench check, coverage check
     - 104 s, 114 s
     - 86 s, 107 s
     - 86 s, 95 s
     - 88 s, 103 s
   * - First mutant, mutant phase, survivor analysis
     - 687 s, 485 s, 20 s
     - 626 s, 640 s, 138 s
     - 663 s, 598 s, 133 s
     - 609 s, 607 s, 128 s
   * - Whole run (the CI step for ci_cluster)
     - 1,195 s
     - 1,406 s
     - 1,396 s
     - 1,346 s

In before2 and after, mutant 6 was proved equivalent, 93 was set aside as a change of a RAM's idle pins, and both
were drawn again (109 and 110, also proved equivalent). 108 is the change that before numbered 109, and with 7 it
is the pair that the pending list carries. The mutant check's own lines in after:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1394 s
           note: survivor 7 (all): rtl/dpi_clock_gate.sv:14: u_engine[0].u_huffman.literal_code.g_length[10].g_literal.literal_count_gate.clk inverted at pin CLK of u_engine[6].u_huffman.symbol_match.g_entry[10].distance_gate.icg
           note: control: set aside by rule, without proof, and redrawn: 93. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 108 (control): rtl/dpi_huffman.sv:872: 'state == H_LITLEN' stuck at 1 in 'state == H_LITLEN && act', in the logic of u_engine[2].u_huffman.length_gate.enable

The project's checks that share the bench behave as before on commit 77137fd. ``make mutant-probe`` passes,
``make mutant-probe-case`` fails on both survivors (48 and 33,638 failed assertions), and ``make reset-sweep-case``
fails at a check, not at the watchdog:

.. code-block:: text

   BENCH FAIL: core reset at 8: engine 0 STATUS 0002, expected 0015 (test reset_sweep, cycle 10597, time 12462375)

Result and open points
----------------------

The mutant phase was 33 to 42 s shorter with four jobs, and the whole run moved by less than the spread between
runs. The 20-minute aim of ``make ci`` is still out of reach. The cluster's step would have to fit in about 500 s
next to the other steps' 692 s, while its mutant check alone spends 609 to 687 s before the first mutant and about
20 s of proof on each of the 54 mutants drawn. The ci_cluster figure comes from the branch's build with four jobs
and is not a clean clone with the Makefile's 12.

The sign-off's gate-level runs were not run with the new watchdogs. They run the same cycles on a netlist, but a
random start that made a run half as long again would now fail there. The two ``-case`` targets of the probe and the
mutant probe ran with the project's simulator on the RTL only.

Later runs settled the first point. In release-4 (commit 31c10a9) the cluster's gate-level check passed with the new watchdogs,
16 of 16 items on the synthesized and the final netlist. ``.ci/run`` on a clean clone of 99d8016 passed in 1,548 s
with the Makefile's 12 jobs, the cluster's function checks taking 1,136 s, against 1,636 s on the clean clone of
3dc3b45. The release run's last steps shared the machine for the first ten minutes, and a single pair of runs
does not separate the bench change from the spread between runs.
