decoder-1 and decoder-2: the engine laid out again with the decoder repair
==========================================================================

The shipping engine of release 1.4 is release 1.1's RTL with ``eco/rtl.patch`` (parity injection) and
``eco/decoder.patch`` (the decoder repair), laid out in ``build/eco/dpi_engine`` by release 1.1's own flow, scripts
and settings. decoder-1 is its first layout (commit 81cf949, built by release-9 at 5079505), and decoder-2 the one
that ships (commit 5326328, built by release-10). Each clean clone gave the working build's DEF byte for byte (sha256
434898d9 and 8ab10e18), and release 1.1's engine and cluster came out as released (2c1494a0 and 5374ae24).

Why the engine was laid out again
---------------------------------

Release 1.2 placed its patch into release 1.1's routed engine as a functional ECO, copying the cones of the changed
registers and reusing any routed net with the same values on 4,096 random patterns. The decoder repair changes the
next state of ``checked_need``, ``state`` and ``result_fault`` through the code tables, and the old and new
over-subscription checks of the code-length code differ only for counts that fill the code space exactly below 7
bits, which random patterns almost never give. A match by simulation could then have kept the old net. The flow is
deterministic and takes about two minutes for the engine here, so the engine was laid out from the patched RTL,
keeping release 1.1's outline, ports and pins, which the frozen check holds.

decoder-1 and the cluster's pin loads
-------------------------------------

decoder-1 passed its own sign-off run (so-engine-eco-r9), but release 1.1's cluster layout around it failed the
electrical check in so-cluster-eco-r9::

   fail slew/func/SS: 36 pins over; worst u_engine[7]/dlane_in_data[99] 0.4807 ns (at most 0.1951),
   u_engine[0]/dlane_in_data[82] 0.4627 ns (at most 0.1928)

Timing-driven global placement buffers some inputs before ``buffer_ports`` runs, and ``buffer_ports`` leaves those
buffers where placement put them. In decoder-1 ``dlane_in_data[99]`` went to a buffer 82 um inside the engine and
carried 24.9 fF, where release 1.1's engine carried 0.57 fF and the cluster's lane driver had been sized for that.
About 170 pins of either engine were buffered that way, but not the same ones. decoder-2 is built with
``KEEP_PORT_BUFFERS``, which only the patched engine's make sets: placement moves every input's first buffer to its
port (501 of them) and gives ``scan_en`` and ``test_mode``, which fed several pins, a BUFx4 of their own at the port.
Every input pin but the clocks carries at most 2.5 fF in decoder-2 (``clk`` 6.3 fF, ``ring_clk`` 3.6 fF), and
dpi_cluster_eco's electrical check passed on it (try-cl2, 13 of 13 items).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-parity (release 1.2, so-engine-eco-r5)
     - decoder-1 (so-engine-eco-r9)
     - decoder-2 (so-engine-eco-r10)
   * - Cells at synthesis (sign-off size check)
     - 33,848
     - 33,829
     - 33,829
   * - Cells after routing, utilization
     - 40,148, 58.5%
     - 41,325, 59.0%
     - 40,314, 58.4%
   * - Wire
     - 359,083 um
     - 383,072 um
     - 379,831 um
   * - Setup at SS, sign-off (flow)
     - +52.6 ps (+29.1 ps)
     - +11.8 ps (+2.8 ps)
     - +18.8 ps (+9.5 ps)
   * - Hold, sign-off
     - +3.7 ps at ``rlane_in_data[146]``
     - +10.3 ps at FF, inside the engine
     - +0.6 ps at FF (``dl_data[3]``), +0.4 ps at SS (``rlane_in_data[131]``)
   * - Power, workload (estimate, SRAM power as specified)
     - 39.66 mW
     - 39.79 mW
     - 39.55 mW
   * - Static IR drop (estimate)
     - 0.51% VDD, 0.46% VSS
     - 0.48% VDD, 0.54% VSS
     - 0.48% VDD, 0.44% VSS
   * - DRC
     - 0 markers in 55 of 272 windows
     - 0 markers in 55 of 272 windows
     - 0 markers in 55 of 272 windows
   * - Coverage, lines and branches
     - 100% / 99.72%
     - 100% / 99.73%
     - 100% / 99.73%
   * - Mutants
     - 30/30, 18/20
     - 30/30, 18/20
     - 30/30, 18/20 (survivors 96 and 106, as before)
   * - Scan chains, longest
     - 6, 1,682 flops
     - 6, 1,680 flops
     - 6, 1,680 flops
   * - Throughput, engine bench
     - 2.276 bytes a cycle
     - 2.276 bytes a cycle
     - 2.276 bytes a cycle

Both new layouts close, with less margin than release 1.2's. decoder-2's worst setup path runs from
``u_copy_seq.current[9]`` to the address of window bank 1, a copy path that the decoder repair does not touch. Its
hold margin at the inputs is the thinnest of any release, +0.4 ps at SS and +0.6 ps at FF, on paths from
``rlane_in_data[131]`` and ``dl_data[3]`` through their port buffers to the first registers. The flow's hold repair
aims at 10 ps, and the router's own timing gives +13.5 ps at SS and +10.3 ps at FF, so the sign-off's timing of
these input paths, with the driver and load of its port entries, is about 10 ps tighter than the flow's. They meet
the check and are listed as a weakness. Between global route and detailed route
the router's own setup estimate swung from -68.4 ps to +9.5 ps (``8_grt.rpt`` and ``9_route.rpt``), and the detailed
route's extraction is what the sign-off confirms.

Sign-off
--------

so-engine-eco-r10 ended in ``SIGNOFF PASS dpi_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels,
record`` in 33 minutes at 8 jobs. Its frozen check found 0 changes of ports, pins, pin order and outline against
release 1.1's engine, and its fault ``engine_dl_data_706`` was caught by the sdc check (``input_delay/func:
dl_data[0], dl_data[10], dl_data[11] and 61 more: [0, 0.706] ns ... max at least 0.823``). The engine's decoder run
is an extra bench, which the coverage and mutant checks run and the bench check does not.

.. image:: eco_engine_routed.png
