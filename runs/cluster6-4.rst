cluster6-2 to cluster6-4: the six-engine top with the engine of release 1.4
===========================================================================

The derivative's top is laid out again by the same scripts and settings as cluster6-1 whenever the engine's timing
models change, since its stages read them. Its RTL and synthesized netlist stay those of cluster6-1. cluster6-2 was
laid out around decoder-1 (commit 81cf949), cluster6-3 around decoder-2 (commit 5326328), and cluster6-4 around
decoder-2 with the top's own inputs buffered at their ports (commit 53c205f). The clean clones of release-9 and
release-10 gave the working build's DEFs of cluster6-2 and cluster6-3 byte for byte (sha256 55f9dbe3 and 410627c7).
cluster6-4 (e22c51ec) was built on the working build only.

.. list-table:: The router's own timing (setup at SS / hold at FF)
   :header-rows: 1

   * - Stage
     - cluster6-1
     - cluster6-2
     - cluster6-3
     - cluster6-4
   * - clock trees
     -
     - +68.7 / +23.3 ps
     - +111.1 / +23.6 ps
     - +120.1 / +24.2 ps
   * - global route (no overflow)
     -
     - +45.9 / +25.0 ps
     - +147.9 / +25.0 ps
     - +116.2 / +25.0 ps
   * - detailed route
     - +145.1 / +26.0 ps
     - +60.6 / +25.5 ps
     - +176.7 / +25.4 ps
     - +125.0 / +26.6 ps
   * - top cells routed
     - 17,266
     - 17,712
     - 16,995
     - 17,174
   * - engine clock pins, spread on ``clk`` at SS and FF
     - 3.4 to 7.8 ps
     - 6.5 and 10.8 ps
     - 4.5 and 3.4 ps
     - 8.6 and 9.7 ps

cluster6-2 passed a partial sign-off run (try-c6: parasitics, slack +61.3 / +25.1 ps, electrical, clocks, sdc), and its
worst setup path ran from ``in_slot[2]`` to ``u_dispatch.ingress_hit[3]``, a path of the top alone.

cluster6-3 was signed off whole in release-10 (so-cluster6-r10) and failed in electrical alone, after 28 checks had
passed in 75 minutes, drc and mutants among them::

   fail slew/func/SS: 10 pins over; worst u_engine[2]/test_mode 0.8103 ns (at most 0.3199)
   SIGNOFF FAIL dpi_cluster6 (not signed off): 28 passed; failed: electrical

Its ``test_mode`` port net reached the six engines and both reset bypasses with no buffer. Neither timing-driven
placement nor ``buffer_ports`` had buffered it, and the flow keeps port nets untouched after ``buffer_ports``, so no
repair could drive the load of a net that runs the length of the center channel. decoder-2's ``test_mode`` pin is
lighter than decoder-1's (0.57 against 1.8 fF), and cluster6-2 had got a buffer there from placement, so this only
showed at cluster6-3. The project's flat timing failed on the same net (``shift at fast: slew 701.2 ps at
u_engine[3]/test_mode``).

cluster6-4 runs the derivative's placement with ``KEEP_PORT_BUFFERS``, as the patched engine does: ``scan_en`` and
``test_mode`` get a buffer of their own at the port, and every other input's first buffer moves there. A partial
sign-off run on the working build (try-c6b) passed parasitics, electrical (13 of 13), slack (+130.5 ps setup,
+25.7 ps hold) and clocks. flat-c6-w4, ``make cluster6-flat-timing cluster6-clock-skew`` on the exports of
so-cluster6-w4 (a whole run on the working build, stopped before it finished) and of so-engine-eco-r10 on the same
engine, passed in both modes at SS and FF: +17.1 ps setup and +10.5 ps hold inside every slot, the top +160.1 ps at
SS and +14.2 ps of hold at FF, and the engine ``clk`` pins within 7.9 ps at SS and 10.0 ps at FF. so-cluster6-w4
was stopped after 32 minutes with 23 checks passed and none failed: lock, size, structure, design, placement, equiv, electrical, parasitics, corners, slack, lvs, grid, rtl, macros, crossings, exceptions, clocks, constrained, sdc, routing, bench, coverage and gate-level simulation; its power, IR, mutants, drc, levels and goals checks did not finish.

release-11 signed cluster6-4 off whole from a clean clone of commit efc3000: ``SIGNOFF PASS dpi_cluster6`` in
so-cluster6-r11 (29 checks passed, setup +130.5 ps, hold +25.7 ps, drc 0 markers), and flat-c6-r11 on its exports
and so-engine-eco-r11's gave the figures of flat-c6-w4 again (runs/release-1.4.rst).

.. image:: cluster6-4_routed.png
