Design review
=============

The plan was reviewed before design work by readers who had no part in it, working concrete cases through it and recomputing its budgets. Each fault below was shown with a failing case, and the specification carries the fix. The last column names the test or run that shows the fix holds. A second round of cases (R2-1 and R2-2) came later from a reading of the plan and the requirements, and L-1 was found at the first layout. The grid above M5 was redesigned after the first sign-off of the cluster, and a reader who had no part in it worked through the new grid with the requirements (PG-1 to PG-6).

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A 128-bit beat leaves on a 64-bit link in two cycles. With both an ingress register and a link output register, the high half reached the farthest engine's link register at the 7th register, over the limit of 6.
     - With an empty slot buffer and credit, the ingress register drives the low half straight onto the link, and the high half follows from the buffer: 5 and 6 registers. Latency is counted for each 64-bit half.
     - ``make latency-check`` on the synthesized netlists (5 and 6 registers in, 5 out); cluster bench run ``test=every_slot`` (first-record latency of every slot)
   * - DR-2
     - high
     - An engine 161 um wide with 10 um edge strips left SRAM gaps of 11.7 um. Each gap faces 2 x 267 pins on M4 and drains only downward on M3 and M5, and rows under 14 um beside a macro get no taps.
     - No edge strips. Link and lane pins within the logic band, gaps of about 18 um, a shared write-data bus and read rotate inside each window gap, the DFA select inside the transition gap, the class map in the logic band.
     - ``make floorplan-check`` (gaps of 22.4 um, pins within the logic band); global route of the engine with the nets and tracks at each gap opening
   * - DR-3
     - high
     - With six engines and the eight-engine outline the cluster is 1.73:1 against about 2.3:1.
     - The engine's shape follows from the cluster's 2.3:1 for the chosen count (161 x 148 um for 8, 187 x 127 um for 6).
     - ``make floorplan-check`` (2.29); runs/count.rst
   * - DR-4
     - high
     - A ring reset during word 3 of a 10-word broadcast write: the upstream node keeps sending, and the first word after release was decoded as a header.
     - Commands are separated by an idle word. After its reset a node acts on nothing until it has seen an idle word, and a header with wrong check bits is dropped with its command and counted.
     - engine bench ``test=ring_reset``; cluster bench ``test=resets``
   * - DR-5
     - high
     - A ring reset in the middle of a table load cleared the pause flag, so an engine resumed on half-old tables; a core reset during a broadcast load dropped the writes while the ring side finished. At power-up engines scanned with unknown tables.
     - After either reset every engine is paused with its tables marked invalid and takes no stream until a resume. A core reset leaves CORE_RESET_SEEN, which the ring reads.
     - engine bench ``test=core_reset`` and ``test=ring_reset``; ``make reset-x``
   * - DR-6
     - medium
     - A record queue behind a clock gate enabled only on push or pop: during a reset with no traffic the gate stayed closed and the synchronous reset never landed.
     - ``dpi_clock_gate`` forces its enable on while its domain's reset is asserted.
     - engine bench ``test=core_reset``, cluster bench ``test=resets``; ``make reset-x``
   * - DR-7
     - medium
     - A length-3 copy costs a head cycle and a bulk cycle, and each dynamic table build stops decoding for 230 to 360 cycles; a 2 KB body in one dynamic block came to 1.64 to 1.86 bytes a cycle.
     - The cycle budget is stated, a command queue lets decoding run ahead, and the workload is fixed (bodies of 4 to 32 KiB, mean about 12 KiB).
     - ``test=workload`` of both benches (FIGURE bytes_per_cycle, goal 2.0)
   * - DR-8
     - medium
     - zlib at level 6 with its default 32 KiB window emits copies beyond 8,192 in bodies over 8 KiB, so such a workload measures punts.
     - The workload uses an 8 KiB window. A separate case compresses with 32 KiB and checks the punt records.
     - ``test=workload`` and ``test=far`` of both benches
   * - DR-9
     - medium
     - Engine 0 paused with its slot buffer full, the sender's next beat waits for slot 0, so engine 5 never reaches its stream end and never pauses: a broadcast load deadlocks.
     - Credits are per slot and the sender must never let a slot without credits hold back another. Tables load one engine at a time as each pauses, or by broadcast once all are.
     - cluster bench ``test=load_while_streaming``
   * - DR-10
     - medium
     - The last column's east-edge inputs have no driver and no area to tie them in, so unknowns reach the stations of N2 and N1.
     - A strip about 5 um wide east of the last column holds their tie cells, and unused west lane inputs are tied in the channels.
     - ``make reset-x`` (no control output unknown after reset); sign-off structure check, not run yet
   * - DR-11
     - medium
     - Scan, reset and test wires to the far column on M6 over the engines: about 624 um, far-end slew about 0.73 ns against 320 ps.
     - Long cluster nets run in the center channel with a repeater about every 150 um, and the channel rows get taps.
     - sign-off electrical check of the cluster in the shift mode, not run yet (the cluster is not routed)
   * - DR-12
     - medium
     - At distances 8,185 to 8,192 the source word has the same bank address as the word being assembled, so a bypass matched on the word index alone served new data for old.
     - The bypass matches the full position (word index and a wrap bit).
     - engine bench ``test=distances`` (every distance 1 to 8,192, and 8,185 to 8,192 across word boundaries)
   * - DR-13
     - low
     - Ring route N0 to N3 then S3 to S0 with slots numbered row by row: hop counts 4 to 7 reached slots 7 to 4.
     - Slots are numbered along the ring's route, for ``in_slot`` and the hop count alike.
     - cluster bench ``test=every_slot``
   * - DR-14
     - low
     - The specification's cell ceiling is twice the plan, and the size check allows 1.5 times that, so an engine of 40,000 cells passes it.
     - None in the limits, because synthesis settings alone move the count by half. The count against 240,000 at the first synthesis sets ``NUM_ENGINES``.
     - runs/count.rst
   * - R2-1
     - high
     - Only one end of the ingress credit link is reset. The sender keeps four credits while the cluster returns four more after its reset, so twelve beats can be sent to a buffer of four. Or the sender leaves reset after the cluster's initial credit pulses and the slot hangs.
     - Link-up signals each way (``in_up``, ``in_link_up``). The cluster counts the credits that the sender holds, clears the count while the sender is down, and returns a credit only while buffered beats plus held credits are fewer than four, so the initial credits follow whichever end comes up last.
     - cluster bench ``test=load_while_streaming`` (sender reset with a beat sent while down) and ``test=resets``
   * - R2-2
     - high
     - A reset asserted just before a clock edge reached the synchronous-reset logic and clock-gate enables through a synchronizer with an asynchronous clear, without setup time: a read pointer took its reset value while the valid register kept 1, so a record left twice, and a gate could pass a short pulse.
     - Reset assertion is synchronized as well as release (two flip-flops with no reset), so every domain enters reset on one clean edge. The minimum reset lengths cover the synchronizers of both levels.
     - both benches' reset runs at the minimum length, from a random start state (``test=both_resets``, ``test=resets``)
   * - L-1
     - medium
     - The engine has 8,219 ``clk`` flip-flops at its first synthesis, so four ``clk`` chains hold 2,055 each, over the limit of 2,000; the top's 4,709 need three.
     - Five ``clk`` chains and one ``ring_clk`` chain in the engine, three and one in the top; 6N + 4 scan ports on the cluster.
     - scan stitching fails on a chain over 2,000 flip-flops; the scan shift simulation through every chain
   * - PG-1
     - medium
     - The sign-off's solver ties every pin shape of an engine to one node, so the current that enters each M5 strap is not fixed: in ``u_engine[4]`` it ranged from 1.21 mA near the east edge to 2.07 mA, and the 10.3 mV reported is the drop at that shared node. With an equal share on each strap, still at its middle, a resistor model of M5 to M9 scaled to the solver gave about 13.2 mV on VDD (1.88%) and 10.9 mV on VSS.
     - The specification states the tie and gives the untied figure beside the solver's. Both stay inside the cluster's 2.2%, and the 1.8% aim is met only by the solver's figure. A load spread over the engine, as the cells draw it, gave 0.70% in the same model.
     - so-cluster-ir (1.47% VDD, 1.49% VSS); the release run's ir check
   * - PG-2
     - medium
     - The integration notes still placed the bumps at 10 and 35 um in both x and y, with 450 and 525 feed points and the mesh "to be made denser".
     - The integration notes give the array as built (VDD at 35, 36.08 um and VSS at 10, 11.08 um modulo 50 um, 84 and 105 bumps, 840 and 1,050 feed points) and say that the IR figure holds at that offset.
     - reading of the integration notes against ``signoff/dpi_cluster.bumps.toml``
   * - PG-3
     - medium
     - No requirement or package rule backs the bump array: the rails are staggered by 25 um in x and y, opposite-rail bumps are 35.4 um apart, 16 um pads leave 9 um between them, and the IR result rests on these feed points alone.
     - The array is stated as an assumption that chip integration confirms with the package. A 25 um shift in y moved the drop by +8% (VDD) and -11% (VSS) in the review's model.
     - none in this repository: the package is outside it
   * - PG-4
     - low
     - The specification's path table named VDD as the worst rail, but VSS drops 10.4 mV (1.49%) against VDD's 10.3 mV (1.47%).
     - The table names both rails.
     - so-cluster-ir
   * - PG-5
     - low
     - The specification said 31 straps of each rail (VSS has 32 and a 5.15 um piece) and about 20% of M6 and M7 (M7 is 10.1%).
     - Corrected in the specification.
     - reading of ``3_pdn.def`` of cluster-5
   * - PG-6
     - low
     - A comment in the cluster's layout settings stated where the solver injects an engine's current as where the engine draws it.
     - The comment now says that the sign-off's solver takes the current there.
     - the layout of cluster-5 rebuilt with the new comment is identical (same DEF)

Release 1.2 (parity injection) was reviewed before its layout work by readers who had no part in it. They worked the interface page (Chamoli-DPI interface, section Parity injection), the ECO plan (Release 1.2 ECO: parity injection) and the patched ring node through class-map writes around the control word, each reset, the crossing, scan stitching, the eight slots and release 1.1 behaviour with the bit at 0. The reset counts in ECO-1 come from a simulation of the patched ring node behind the cluster's and the engine's reset synchronizers. The fixes were applied before the ECO's layout run, ECO-5 with the integration tables regenerated on the ECO's build in release-5. The last column names what covers each row as run; where that differs from the fix, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - medium
     - The interface's reset table counts from the engine's own pins with setup met at the first edge. At the cluster, ``rst_n`` falls 100 ps after a ``clk`` edge. The cluster's synchronizer asserts after edge 2 and the engine's after edge 4, so ``PARITY_INJECT`` clears at edge 5 and not by edge 3. A class-map row captured at edge 3 lands at edge 4 with the bad bit, after the table says that the injection has ended. ``ring_rst_n`` at the cluster takes 4 ``ring_clk`` edges and then 3 ``clk`` edges. If the pin falls inside the setup window of an edge, each synchronizer can take one edge more.
     - Give the counts from both levels' pins (engine: 3 ``clk`` edges, or 2 ``ring_clk`` and then 3 ``clk`` edges; cluster: 5 ``clk`` edges, or 4 ``ring_clk`` and then 3 ``clk`` edges). Each count can grow by one edge of each synchronizer's clock when the pin falls close to an edge.
     - the reset table of the interface page, with the counts from both levels' pins; the ``parity_inject`` runs of both benches reset each domain once in mid-traffic with the bit set, and check the bit cleared, the rows written after the reset good and an access in the first cycle after it. From release 1.3 ``parity_reset_sweep`` in both ECO benches sweeps a minimum-length reset of each domain and of both over every cycle of the control word's crossing and checks that the bit lands whole or is cleared (the specification's parity injection runs). It judges where the word lands and which rows take the bit, and accepts either outcome inside a window of about 10 ``clk`` cycles where the interface leaves it open, so the interface's exact edge counts are still not checked by any run
   * - ECO-2
     - medium
     - ``held_inject`` is sound as a crossing. It is written on the edge that flips the request toggle and captured under ``capture``, the same as ``held_data``. The engine's crossing declarations name ``held_op``, ``held_table``, ``held_row`` and ``held_data`` one by one, though, so the ECO engine's crossing check finds ``u_ring_node.held_inject`` (``ring_clk``) into ``u_ring_node.tbl_inject`` (``clk``) in no declared crossing.
     - Add ``u_ring_node.held_inject`` to the qualified crossing. The reason stays as it is.
     - the ECO engine's sign-off crossing check
   * - ECO-3
     - medium
     - The plan names ``make eco-proof``, but the Makefile and the ECO's make include have no such target. A proof against release 1.1's stitched netlist that holds only ``parity_inject`` at 0 fails at the flop behind each new flop in its chain, because that flop's SI now reads the new flop's QN. The engine's sign-off settings still name release 1.1's design files and synthesized netlist, so the sign-off equivalence of the ECO layout is made against release 1.1 and fails on the three new registers.
     - Add ``make eco-proof``. It holds ``parity_inject``, ``scan_en`` and ``test_mode`` at 0, leaves ``held_inject``, ``tbl_inject`` and ``parity_inject`` unmatched, and compares every other register, ``tbl_data``, the SRAM pins, ``accept_base`` and STATUS with release 1.1. The ECO's sign-off settings name the patched RTL copy and the resynthesized netlist.
     - ``make eco-proof``; the ECO engine's sign-off equivalence and RTL checks
   * - ECO-4
     - medium
     - Each new flop takes the clock leaf of the nearest flop of its own clock, and the scan stitching traces a flop's clock to its port through clock gates. A gated flop can therefore be chosen. The engine holds gated flops in the decoder and the lane stations. Suppose ``parity_inject`` takes the leaf of a decoder gate. That gate is closed while the engine is paused and idle, and a control word lands only while the engine is paused, so ``PARITY_INJECT`` is never set. ``tbl_inject`` on such a leaf misses the capture in the same way.
     - Take the leaf of the nearest flop whose clock reaches its port through buffers only (a ``tbl_data`` or ``held_data`` flop, for example). The ECO stage stops if a new flop's clock passes through an ICG.
     - the engine bench's parity-injection run on the ECO's final netlist; a leaf check in the ECO stage
   * - ECO-5
     - low
     - The integration notes give the longest scan load as 1,680 shift cycles. The engine's ``clk`` chains hold 1,679 flops (chains 0 to 3) and 1,680 (chain 4). ``tbl_inject`` and ``parity_inject`` sit beside each other at the ring node's core side. If both join one of chains 0 to 3, or either joins chain 4, the longest chain holds 1,681 or 1,682 flops. A tester load of 1,680 cycles then leaves the first bits of that chain unloaded in all eight slots.
     - Regenerate the chain table from the ECO layout and take the longest load from it.
     - ``make eco-scan-shift`` and ``eco-scan-paths`` on the netlists of the ECO's sign-off runs; ``make integration-tables`` on the ECO's build, whose chains table takes the engine chains' lengths from the routed floorplan check of the ECO (chain 4: 1,682 flops in release-5)
   * - ECO-6
     - low
     - The specification's engine bench section says that error 0x0b cannot be caused at the ports, and only the backdoor run covers it. From release 1.2 a ring write of 0x0180 to control row 0, followed by class-map row 15, causes it at the ports. No bench run drives ``PARITY_INJECT``, and the ECO's make include sets a bench folder that no rule uses.
     - The specification describes a ring-only run: the interface's example, a broadcast variant with one engine not paused, and a clear with bit 8 at 0. This run belongs in the design file's bench, so it also runs on netlists. The backdoor run stays for the decoder.
     - cluster bench ``test=parity_inject`` (broadcast and per slot) in the design file's bench, so it also runs on netlists; engine bench ``test=parity_inject`` as an extra bench of the ECO's engine configuration, since the engine's design file already holds twelve runs, so it runs on the RTL only (the sign-off bench and coverage checks, and ``make eco-tb-runs``)

Release 1.3 (six-engine derivative) was reviewed after its first routed layout by a reader who had no part in it. The reader worked the derivative's section of the specification, the interface's six-engine cluster and the requirements through a stream to each slot, slots 6 and 7 in every field, the unused lanes in flat timing and scan, each reset alone in mid-traffic, the ring through six nodes and the channel and strip capacity of the new outline, and checked cases against the RTL and the routed layout. The fixes were applied before the derivative's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C6-1
     - high
     - A stream to slot 3 never ends. The lane wiring set a slot's row by the package's four columns, so at six engines slot 3 was wired as north column 3: its own link came from slot 2's tied lane 0, slot 4's lane 0 was read by nothing, and its ready came from slot 2. Slot 3 returned its 8 link credits, took 8 beats that went nowhere and then stalled. The routed layout carried two buses that crossed an engine to make those connections.
     - Set the row from the top's own column count (``ROW`` = ``ENGINES``/2). The eight-engine top is unchanged, and its synthesized netlist stays byte for byte the same.
     - the six-engine cluster bench's ``every_slot`` and workload runs, which stream to every slot; ``make cluster6-flat-timing``, whose lane plan fails on the faulty netlist (321 faults on a saved copy of it); ``make base-top-proof`` for the eight-engine top
   * - C6-2
     - high
     - The specification says that the west edge keeps its port order, but both tops placed their pins freely, and 332 of 334 shared ports stood at different heights (``in_data[0]`` at 197.5 um in one and 133.2 um in the other), so a chip could not take one top's place for the other.
     - The derivative places every port at the position of the eight-engine cluster's port of the same name, read from that cluster's floorplan.
     - the derivative's floorplan (332 of 332 signal ports at the eight-engine positions), and the sign-off command's pin checks of each run
   * - C6-3
     - high
     - The requirements ask for a cluster of about 2.3:1, and the derivative is 1.74:1 with its floorplan check widened to 1.70 to 1.78. No record showed the deviation as accepted.
     - The specification records the deviation and the reason that the plan gives for it: a 2.3:1 derivative would need a new engine layout of the same area, and the derivative reuses the released engine unchanged.
     - the specification's derivative section; ``make cluster6-routed-check``, which holds the derivative to its own range and fails on the eight-engine outline
   * - C6-4
     - medium
     - No target timed the derivative flat. The flat session linked the eight-engine top by name, and the lane plan would have reported the derivative's planned ties as faults.
     - Flat timing, clock balance and the other own checks take the top and its engine count, and the lane plan holds every unused lane of a top with spare lanes tied at its slot and open at its outputs.
     - ``make cluster6-flat-timing`` and ``cluster6-clock-skew`` with their failing cases, in ``make signoff``
   * - C6-5
     - medium
     - The specification refers to a run record of the derivative for its drop, cells as placed, SRAM count and area, and none existed. The claim that the drop keeps the eight-engine margin was argued, not measured.
     - Write the run record from the derivative's sign-off run, and take the drop from its IR check.
     - the derivative's run record and its sign-off run's IR check
   * - C6-6
     - medium
     - The specification's test section expects the cluster's ID to read 8 and a reset to meet eight engines at eight points, and no run of the derivative's bench was named for slots 6 and 7.
     - The cluster testbench follows the engine count, and a run of its own causes every slot-6 and slot-7 case of the interface.
     - the six-engine cluster bench (every run of the eight-engine bench, and ``absent_slots``)
   * - C6-7
     - low
     - A driver written for eight engines that sends hop 8 to reach slot 7 reaches the node after next on the die, which may be an engine of the next cluster.
     - The interface states the hazard and asks a driver to count hops from each cluster's ID register.
     - the interface's six-engine cluster section
   * - C6-8
     - low
     - The specification said that an unused lane's stations hold their reset state, but the forward stations' data fields have no reset and never load. Their faults cannot be reached by a capture test.
     - Correct the wording and state the untestable faults.
     - the specification's derivative section
   * - C6-9
     - low
     - The text placed the west-edge ties and the last column's, but not the inner columns' east-edge ties.
     - Give the tie count of every channel and strip.
     - the specification's derivative section, against the routed layout's 1,645 ties; ``make cluster6-flat-timing``'s lane plan
   * - C6-10
     - low
     - The center channel's repeaters were left to the flow with no rule to check.
     - State the eight-engine rule (a repeater at least every 150 um for the 320 ps slew limit), which the sign-off slew check holds.
     - the sign-off command's electrical check of the derivative
   * - C6-11
     - low
     - The derivative's latency figures stood in both the specification and the interface.
     - Keep them in the interface only.
     - ``make cluster6-latency-check``
