Chamoli-DPI specification
=========================

Chamoli-DPI is the Deflate compressed-domain pattern-match cluster of the web firewall ASIC. It scans gzip-encoded HTTP bodies against the rule set without inflating them to memory. A stream arrives on the ingress link, is assigned to one engine for its whole length, and is inflated there. Every inflated byte runs through an Aho-Corasick DFA of 256 states over 32 byte classes, and matches, stream ends and punts leave as 64-bit records on the egress link. The die carries four clusters, so the cluster is a hardened block of its own, and the engine is a hardened partition inside it that is laid out once and placed in every slot.

The ports, records, ring commands, registers and reset behaviour are given in the interface page (Chamoli-DPI interface). This page explains how the design meets them and derives its sizes and margins.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Meaning
   * - ``dpi_cluster``
     - level
     - top: dispatch, match merge, ring controller and the engine slots
   * - ``dpi_cluster6``
     - level
     - six-engine derivative of the top (release 1.3), with release 1.2's engine in every slot
   * - ``dpi_engine``
     - level
     - hardened partition, one GDS in every slot
   * - ``clk``
     - clock
     - core, 850 MHz (1,176 ps) at SS, 0.63 V, 100 C
   * - ``ring_clk``
     - clock
     - table-load ring, 250 MHz, asynchronous to ``clk``
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 100 MHz and asynchronous to each other

The number of engines is ``NUM_ENGINES`` in ``dpi_pkg``, 8, and the engine's lane count ``LANES`` = ``NUM_ENGINES``/2 - 1 follows from it. The top modules take the engine count as their parameter ``ENGINES``, which sets the scan-port count and the floorplan, so the six-engine derivative (last section) is the same top at ``ENGINES`` = 6 with the same engine. The engine is instantiated with no parameter override.

Engine
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - link input
     - ``dpi_link_in``
     - 8-entry credit buffer on the dispatch link
   * - bit aligner
     - ``dpi_bit_aligner``
     - 64-bit beats to a bit window, gzip header and trailer, stream framing
   * - Huffman decoder
     - ``dpi_huffman``
     - block headers, stored blocks, fixed and dynamic codes, table build into the symbol table, literal, length and distance symbols
   * - copy sequencer
     - ``dpi_copy_seq``
     - command queue, literal and copy commands, head scan, 8-entry bulk moves, punt on distance over 8,192
   * - tagged window
     - ``dpi_window``
     - 8,192 entries of {state, byte}, write assembly, write queue, write bypass, bank arbitration
   * - DFA stage
     - ``dpi_dfa``
     - class lookup and the one-byte-per-cycle state loop
   * - match reporter
     - ``dpi_match_report``
     - accept check, up to 8 candidates a cycle, record queue, result link
   * - lanes
     - ``dpi_lane_fwd``, ``dpi_lane_ret``
     - stations for the engines further east
   * - ring node
     - ``dpi_ring_node``
     - ring stage, command decode, crossing to the tables

.. list-table:: Engine memories
   :header-rows: 1

   * - Memory
     - Macro
     - Organisation
   * - window, 4 banks
     - ``fakeram_256x128``
     - bank = word index mod 4; a word holds 8 entries of {state[7:0], byte[7:0]}, byte in the low half of each 16-bit entry
   * - transition table, 2 halves
     - ``fakeram_256x128``
     - row = current state; class[4] picks the half, class[3:0] the byte lane
   * - symbol table
     - ``fakeram7_256x32``
     - sorted symbol lists of the literal/length and distance codes
   * - class map
     - ``fakeram7_64x21``
     - row = byte[7:2], four 5-bit classes and an even-parity bit

Each macro sits behind a wrapper (``dpi_sram_256x128``, ``dpi_sram_256x32``, ``dpi_sram_64x21``). The macros are single-port and have no write mask, so every write is a whole word. Their Liberty views are typical only, so every timing figure that rests on them is an estimate, and sign-off derates them by 10%.

Decoding
~~~~~~~~

The bit aligner takes link beats from the link buffer and keeps a bit window for the decoder. It parses the gzip header, skipping the optional fields, and after the final block it aligns to a byte and reads the trailer. The Huffman decoder reads block headers, copies stored blocks as literals, and decodes fixed and dynamic blocks. A dynamic block first builds its code: the code-length code, then the literal/length and distance lengths with their repeat codes, then per-length counts and first codes in registers and the sorted symbol lists in the symbol table. The fixed code takes the same path with its lengths filled in.

The decoder runs ahead of the copy sequencer through a command queue of 40-bit commands (start, literal, copy, end with the trailer's ISIZE, error), so decoding overlaps copying. Each stream's start command carries a parity bit, so that an abort from the copy sequencer (after a punt or an error of its own) stops only the stream it was meant for.

Copying and the tagged window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window keeps each inflated byte together with the DFA state reached after it (its tag). The state of an Aho-Corasick DFA depends only on the last few bytes, so once a copy's DFA state equals the tag stored beside its source byte, the rest of the copy must reach the same states as the source did, and the tags can be copied instead of computed.

A literal goes through the DFA at one byte a cycle. A copy first runs its head through the DFA one byte a cycle and compares each new state with the tag stored beside the source byte. From the first equal pair on, the rest of the copy is moved eight entries a cycle with its stored tags, each tag that is an accepting state is reported, and the DFA resumes from the last tag copied. For example, a copy of 20 bytes whose first head byte already agrees costs one head cycle, three bulk cycles and at most one hand-over cycle, five cycles for 20 bytes.

A bulk move reads two consecutive words from two banks and rotates them. Writes are assembled into whole words in registers, and a small write queue retires them into banks that no read needs that cycle. Reads of entries still in the assembly register or the queue are served from there, matched on the full stream position (word index and a wrap bit), because at distances 8,185 to 8,192 the source word has the same bank address as the word being assembled. A distance below 8 repeats the pattern inside the move. Distances that the bypass cannot serve in time stall the copy. A distance over 8,192 punts the stream, and one that reaches before the stream's first byte is an error. The stream position restarts at 0 for every stream, so no stream can read another's bytes.

The DFA loop
~~~~~~~~~~~~

The loop is the transition-table read, the 32-to-1 select by class and the state register. The next state drives the table's address pins directly, so one cycle holds one macro access (218 ps clock to output), five mux levels, the address select (hold, load from a tag, table write) and the macro's 50 ps setup. The class of the next byte is looked up one cycle ahead in the class map, and its parity is checked off the loop. The step is fixed at one byte a cycle.

Throughput
~~~~~~~~~~

The cycle budget is one cycle a literal, and for a copy one cycle a head byte, one cycle for each further 8 entries and at most one cycle of hand-over. On the sustained workload (HTTP-like HTML, JSON and JavaScript bodies of 4 to 32 KiB inflated, mean about 12 KiB, with about 1.5 planted pattern samples a KiB, compressed by zlib at level 6 with an 8 KiB window) this must give 2.0 inflated bytes a cycle for each engine, table builds included, which is 13.6 GB/s for the cluster of eight. Streams compressed with the usual 32 KiB window punt at their first far copy, and a separate run measures that.

Cluster top
-----------

``dpi_dispatch`` registers every ingress input. It keeps a 4-beat buffer for each slot and returns one ingress credit for each beat that leaves it, under the link-up rules of the interface page. It splits each 128-bit beat into two 64-bit link beats and holds a credit counter for each engine link. When the slot's buffer is empty and the link has credit, the ingress register drives the low half straight onto the link through the half select, and the high half follows one cycle later from the buffer.

``dpi_merge`` takes the result links round robin into a 2-entry egress register that drives ``out_data``, and writes the slot into each record. ``dpi_ring_ctrl`` is the cluster's node on the die's ring. It holds the cluster's own registers and sends the ring through the engines in slot order.

Long-bus plan
-------------

The engines stand in two rows of ``NUM_ENGINES``/2 columns east of the top strip. Dispatch feeds eight 71-bit links (valid, header, end, 3 byte-count bits, 64 data bits and a credit going back) and gathers eight 66-bit result links (valid, 64 data bits and a ready going back), 1,096 wires. No bus runs over an engine, because the engines leave M6 and M7 to the cluster's power straps and clock trunks and have no repeater sites for it.

A link for an engine further east passes through the engines before it on lanes. Each engine has ``LANES`` = 3 lanes each way, so every slot carries the same feedthroughs. Lane i leaves the east edge at the height where lane i - 1 (or the own link, for lane 0) enters the west edge, so every channel crossing is a straight 12 um wire on M4, and each engine shifts the lanes by one.

.. list-table:: Lane assignment, north row (the south row is the same with slots 7 down to 4)
   :header-rows: 1

   * - Engine
     - Own link
     - Lane 0
     - Lane 1
     - Lane 2
   * - N0 (slot 0)
     - slot 0
     - slot 1
     - slot 2
     - slot 3
   * - N1 (slot 1)
     - slot 1
     - slot 2
     - slot 3
     - tied
   * - N2 (slot 2)
     - slot 2
     - slot 3
     - tied
     - tied
   * - N3 (slot 3)
     - slot 3
     - tied
     - tied
     - tied

Every lane has one station in the middle of each engine that it crosses. A forward station is a register, and a return station is a 2-entry buffer with a registered ready, so no combinational path spans two engines. Credits ride back on registered lane wires. Counted for each 64-bit half, from an ingress port to the farthest engine's link register the low half passes 5 registers (ingress register, stations in three engines, link input register) and the high half 6, because it waits one cycle in the slot buffer. From an engine's result register to the egress port there are 5. Both are within the limit of 6.

A register-to-register segment is at most about 180 um (half an engine, a channel and half an engine), which the engine buffers on its own M2 and M4 tracks. The ring, the resets, ``scan_en``, ``test_mode`` and the engines' scan wires run in the center channel with a repeater about every 150 um, because an unbuffered wire to the far column (about 624 um, about 0.8 ns of RC) breaks the 320 ps slew limit. The channel rows get taps of their own. The last column's east-edge inputs (result lanes and lane credits) have no neighbour, so a strip about 5 um wide east of it holds their tie cells. Unused west-edge lane inputs are tied in the channels.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

Every engine port is registered inside the engine, and the same budget holds in all slots. A path from a register to an output pin, or from an input pin to a register, may take 30% of the period (353 ps). The other 40% of a segment that crosses a channel is left for the channel wire, the slot-to-slot clock skew (20 ps between engine clock pins), the 35 ps setup uncertainty and OCV. So the engine's constraints give each ``clk`` port an outside delay of 823 ps (70% of 1,176 ps), and each ring port 2,800 ps (70% of 4,000 ps). The lane controls that enable a station's clock gate (``dlane_in_valid``, ``rlane_in_valid`` and ``rlane_out_ready``) are the exception. The gate's clock arrives about 100 ps ahead of the registers whose mean arrival the budgets count from, and its enable needs 65 ps of setup, so at 30% the first routed engines missed these paths by 30 to 42 ps. They take 40% inside the engine (an outside delay of 706 ps), and the channel is left 30%, which still holds its 12 um wire, the 20 ps of slot-to-slot skew, the uncertainty and OCV several times over.

The budgets are checked flat, with both levels timed together and every slot read from the routed engine's netlist and parasitics, under the cluster's SDC and the engine's own crossings and SRAM derates (``make flat-timing``). Every group of every slot met setup at SS and hold at FF in both modes in the first full pass. The figures by slot and by segment, and the budget of every engine port group beside its flat figure, are in the bus plan (Chamoli-DPI bus plan and budgets).

As laid out
~~~~~~~~~~~

The bus plan page lists every long net group of the routed cluster (run cluster-3): each dispatch and result link with its credits or readies, the lanes and their ties, the ring, both clocks, both resets, ``scan_en``, ``test_mode`` and the scan wires. It gives their stations, repeater sites, layers, feedthrough ports and segment lengths, and the worst flat slack of each segment. The layout differs from the plan above in three ways, and flat-1 still meets every segment:

- The placer put the stations in the east half of each engine (x 96 to 144 um of 168.9 um), not in the middle. A hop between stations is therefore 177 to 250 um rather than at most about 180 um, and the hop into an own link is 71 um.
- The repeaters on the ring, reset and test wires came out 60 to 95 um apart, not 150 um.
- About a third of the channel wires jog on M2, M3 or M6 near the pins instead of running straight on M4.

Floorplan
---------

The plan's first estimate was 28,000 cells of about 0.16 um2 and 8,837 um2 of macros (six 256x128 of 16.72 x 84 um, one 256x32 of 8.36 x 42 um and one 64x21 of 5.51 x 11.2 um), which at 56% gives an engine of about 23,800 um2. The engine's shape follows from the cluster's 2.3:1 rule. With eight engines in two rows of four, 12 um channels, a 25 um top strip and the 5 um tie strip, an engine of 161 x 148 um gives a cluster of about 712 x 308 um (2.31:1). With six engines the engine would be about 187 x 127 um, giving about 615 x 266 um. The outline is fixed at RTL freeze from the measured area at 56% and the same rule. At freeze the engine holds 8,840 um2 of macros and 5,891 um2 of cells at the start of placement (scan flops and taps included), 14,731 um2 in all, which needs a core of 26,305 um2 at 56%. With the cluster's width 25.056 + 4W + 3 x 11.664 + 5.184 and height 2H + 10.8 at 2.3:1, W = 1.15H - 10.098, which gives H = 155.7 um and W = 168.9 um. On the site and row grid (0.432 um by 2.16 um) the engine is 168.912 x 155.52 um, which starts placement at 56.1%, its SRAM gaps are 22.86 um wide, and the cluster is 740.880 x 321.84 um (2.30:1). The outline before freeze (167.616 x 155.52 um) had been sized from the cell area ahead of the scan swap and started placement at 56.5%.

::

   west edge: ingress, egress, ring and scan ports
   +-----+---------+--+---------+--+---------+--+---------+--+
   | top |  N0 R0  |  |  N1 R0  |  |  N2 R0  |  |  N3 R0  |  |  SRAMs along the north edge
   |strip|---------+--+---------+--+---------+--+---------+ti|
   |     |   center channel, 12 um: clocks, ring, resets   |e |
   |     |---------+--+---------+--+---------+--+---------+  |
   |     |  S0 MX  |  |  S1 MX  |  |  S2 MX  |  |  S3 MX  |  |  SRAMs along the south edge
   +-----+---------+--+---------+--+---------+--+---------+--+

The south row is mirrored about the x axis, so in both rows the SRAMs line the cluster's outer edge, the logic faces the center channel, and the clock, ring and test pins face it. The ring runs from the top strip through N0 to N3, crosses the center channel, and comes back through S3 to S0.

Inside the engine the macro pins are all on their left edge on M4, and nothing crosses a macro sideways, since M5 runs vertically and M6 belongs to the cluster. The six 256x128 macros fill the macro band along the north edge in back-to-back pairs (MY beside R0), pins facing a gap of about 18 um: the two window pairs in the west and middle, the transition pair in the east. Three pairs take 3 x (2 x 16.72 + 18) = 154.3 um of the 161 um. A gap carries both macros' nets down to the logic band on M3 and M5 and holds their hold buffers, so each window pair shares one write-data bus, its read data is rotated inside the gap, and the DFA's 32-to-1 select sits inside the transition gap. Each gap is at least 14 um wide, so its rows get taps. The class map stands in the logic band under the transition gap and the symbol table at the band's west end beside the decoder. Link and lane pins stay within the logic band's height: 548 pins on the west edge at a pitch of 0.096 um (two M4 tracks), four groups of 137 from 1.98 to 57.37 um above the south edge (run engine-7).

Clock, reset and power
----------------------

The engine's ``clk`` pin is at the middle of its channel side, and its own tree aims at 250 ps of insertion delay at SS. SRAM clock pins hang on the register tree rather than on a separate macro tree. The cluster brings ``clk`` and ``ring_clk`` from the west edge along the center channel on M6 and M7 with a non-default rule, and balances the engine clock pins within 20 ps. Its own registers that face an engine are balanced against the engine's insertion delay.

Every functional register has a synchronous reset or none. Each level synchronizes both the assertion and the release of each reset with two flip-flops that have no reset of their own, so a reset takes effect on a clean edge and never reaches synchronous-reset logic or a clock-gate enable between edges. The cluster's synchronized resets drive the engines' reset pins, and each engine synchronizes them again, so an engine leaves reset a fixed two cycles after the cluster and its first credits reach a dispatch that is already running. In test mode each synchronizer is bypassed so the reset pins control the logic directly. A clock gate's enable is forced on while its domain's reset is asserted, so synchronous resets reach gated registers. The minimum lengths in the interface page cover both synchronizer pairs, a clear cycle and the crossing of the ring reset into the core domain (two or three core cycles, well inside 8 ring cycles).

The engine's grid is M1 and M2 rails with M5 straps, which are also its supply pins. The straps cross the SRAMs' M4 supply pins and land on them with V4 arrays. A V4 pad alone is 0.216 x 0.096 um, which the deck's M4.W.3 forbids unless the SRAM's own metal merges with it, and the SRAMs have no layout in our GDS. Each landing therefore carries an M4 bar of its net, 0.528 um along the pin, so that the engine's own shapes are legal without the macro under them. The cluster adds M6 and M7 straps that land on them, and M8 and M9 meshes fed from a bump array on M9. Static IR drop is shared out between the levels, since their drops add: 0.8% of the supply in the engine and 2.2% in the cluster, counting each 256x128 at 1.5 mW and each smaller macro at 0.5 mW.

Power grid above M5
~~~~~~~~~~~~~~~~~~~

The grid above M5 is sized from the path that the current takes. We work in the typical corner of the sign-off's power check (0.7 V), so the cluster's 2.2% is 15.4 mV, and we aim at about 1.8% to leave room for later changes.

Each engine draws 39.66 mW in its own run (so-engine-3, SRAMs at the figures above), 56.7 mA on each rail. Eight engines draw 453 mA and the top's own cells 2.4 mA (1.7 mW). The current enters the cluster's grid at the engine's M5 pin straps, 31 for VDD and 32 for VSS at a 5.4 um pitch. The sign-off's solver takes each engine's current at the middle of those straps, 77.78 um up the die in the south row and 244.08 um in the north row, which we read off the current map of so-cluster-1. It also ties all pin shapes of an engine to one node, so the straps share the current unevenly (1.2 to 2.1 mA in ``u_engine[4]``), and the drop it reports is the drop at that node. The current therefore runs along M5 from the middle row to the nearest M6 strap of its rail, along M6 to an M7 crossing, along M7 to an M8 strap, and over the M8 and M9 mesh to a bump.

With the sign-off's sheet resistances (0.463 ohm a square on M5, 0.38 on M6, 0.401 on M7 to M9) and cut resistances (11.8 ohm on V5, 8.2 on V6 and V7, 6.3 on V8), the pieces of that path are:

.. list-table:: Path from an engine's M5 straps to a bump, VDD (so-cluster-ir)
   :header-rows: 1

   * - Piece
     - Grid of so-cluster-1
     - Grid now
     - Current, worst segment now
     - Drop now
   * - M5 strap (0.216 um, 2.14 ohm/um), middle to the first M6 crossing of its rail
     - up to 4.3 um, one M6 of each rail every 10.8 um
     - 0.8 to 1.9 um, one every 5.4 um
     - 1.54 mA over 1.0 um
     - about 3.3 mV
   * - V5 array at that crossing
     - 4 cuts, 2.95 ohm
     - 24 cuts, 0.49 ohm
     - 0.61 mA
     - 0.3 mV
   * - M6 strap to the next M7 crossing
     - 0.288 um (1.32 ohm/um), M7 every 21.6 um
     - 0.544 um (0.70 ohm/um), M7 every 10.8 um
     - 1.07 mA, at most 5.4 um
     - about 2 mV
   * - V6 array
     - 7 x 3 cuts
     - 49 cuts, 0.17 ohm
     - 2.03 mA
     - 0.3 mV
   * - M7 strap to the next M8 strap of its rail
     - 0.544 um (0.74 ohm/um), M8 every 50 um, 16 um from the north row's middle
     - the same strap, M8 every 10 um, at most 5 um
     - 1.47 mA
     - about 2.7 mV
   * - V7 and V8 arrays
     - 1.6 um straps
     - 182 and 306 cuts, 0.05 and 0.02 ohm
     - 0.58 and 0.59 mA
     - under 0.1 mV
   * - M8 and M9 mesh to the bump
     - 1.6 um straps (0.25 ohm/um) every 50 um, 8.3 mA in one M8 segment
     - 2.0 um straps (0.20 ohm/um) every 10 um
     - 2.30 mA on M8, 2.08 mA on M9
     - about 2 mV
   * - Whole path
     - 38.1 mV, 5.44% (VDD), 5.81% (VSS)
     - 
     - 
     - about 10.6 mV, against 10.3 mV (1.47%) from the solver, and 10.4 mV (1.49%) on VSS

In the old grid each M5 strap of the north row ran 4.3 um to a four-cut V5 array, M7 carried the current 16 um to an M8 strap, and one M8 strap fed each bump, which put 8.3 mA in one M8 segment. The grid now spreads the current on every layer before it climbs:

- M6: 0.544 um every 5.4 um on each rail, so every M5 strap meets its rail's M6 within 2.7 um of any point and its middle within 1.9 um. The offset keeps the straps 0.4 um clear of both rows' channel-side pins, at 155.544 and 166.32 um, which the router reaches from M6.
- M7: 0.544 um every 10.8 um on each rail.
- M8 and M9: 2.0 um, the widest that the LEF allows, every 10 um on each rail, so that a bump's 16 um pad covers at least one M9 strap of its rail.
- Bumps: each rail every 50 um both ways, the two rails 25 um apart in x and y, VDD rows 8 um from the middle of each engine row. Each bump feeds every M9 strap of its rail under its pad, at points 4 um apart (``flow/bumps.py`` writes them from the grid and the settings in ``flow/dpi_cluster.tcl``).

Widths on M6 and M7 avoid multiples of 64 nm, since the deck's width rules on those layers forbid them, and M6 uses 0.544 um rather than 0.576. The straps take 20% of M6 and 10% of M7 over the whole cluster. Over the engines M6 and M7 carry power, the clock trunks and some of the cluster's test and scan wiring (about 14.6 mm of M6 and 5.2 mm of M7 in cluster-5, mostly over slots 0 and 7), and the rest of its wiring stays in the top strip and the channels. Global route of the first run with this grid had no overflow.

The solver's figures, 1.47% on VDD and 1.49% on VSS (so-cluster-ir), meet the aim of about 1.8%. They rest on its tie of each engine's pins to one node. A resistor model of M5 to M9 with an equal share of the current on every strap, still at its middle, gave about 1.9% on VDD, still inside the 2.2%, and the same model with the load spread over the engine, as its cells draw it, gave 0.7%. With the engine's own 0.61% (VDD) and 0.55% (VSS), each rail stays within the 3% of the requirements. The bump array itself is an assumption that chip integration confirms with the package: the drop holds for bumps at these offsets, and a shift of 25 um in y moved it by about 10% in that model.

Test
----

Full scan with clock gating. Each chain holds registers of one clock and at most 2,000 flip-flops. The engine has five ``clk`` chains and one ``ring_clk`` chain, each with its own cluster ports, and the top has three ``clk`` chains and one ``ring_clk`` chain. The first estimate of four and two chains did not hold: the synthesized engine has 8,219 ``clk`` flip-flops, which would put 2,055 in each of four chains, and the top has 4,709. Scan flops replace the functional flops after the floorplan, and chains are stitched by location after global placement. The reset synchronizers stay out of the chains, and no chain ends on a synchronizer's first stage. Clock gates use the ICG cell behind ``dpi_clock_gate``, with its test enable on ``scan_en``.

Engine bench
~~~~~~~~~~~~

The engine bench (``tb/dpi_engine_tb.sv``) drives the engine's ports alone and checks every record, credit, lane beat and ring word exactly, against the records that the reference model wrote into the test cases. A run is chosen with ``+test=NAME``. Every run below but ``parity`` belongs to the bench of the engine's design file, twelve runs in all, which is the most that the sign-off command takes, and that bench also runs on the netlists. The parity run reaches inside the engine, so it is an extra bench of the engine's sign-off configuration, together with ``tb/dpi_engine_internal.sv``, and counts for coverage and mutants but not at a release.

.. list-table:: Engine bench runs
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - the sustained workload and its throughput figure
   * - ``distances``
     - every copy distance from 1 to 8,192, and a punt at 8,193
   * - ``blocks``
     - stored, fixed and dynamic blocks, the copy rate of long copies, built gzip headers, short and unended streams
   * - ``malformed``
     - errors 0x01 to 0x0a, and a pause in the tail of a faulty stream
   * - ``far``
     - streams compressed with a 32 KiB window, which punt
   * - ``backpressure``, twice (seeds 1 and 2)
     - random ready and gaps on both links, long stalls, records held back and released at once
   * - ``lanes``
     - forward and return lanes at random and at full rate
   * - ``ring``
     - commands for other nodes, bad check bits, incomplete groups, writes while running and while paused, pause, DROPPED
   * - ``core_reset``, ``ring_reset``
     - each reset in the middle of a stream or a table load, at the minimum length, and the core reset in test mode
   * - ``both_resets``
     - both resets together at the minimum length, 24 times across a table write, from a random start state
   * - ``parity``
     - error 0x0b by fault injection into the class map, and the decoder's register checks

In release 1.1, error 0x0b cannot be caused at the ports, because the ring node makes the parity bit of every class-map row it writes. The parity run therefore uses a backdoor. ``tb/dpi_engine_internal.sv`` binds a small module into the class map's SRAM model (``fakeram7_64x21``), and on the bench's request that module reads or replaces a row of the model's array (``mem``) by a hierarchical reference. The run loads the tables over the ring and reads row 15 back (bytes 0x3c to 0x3f), which shows the parity bit that the node made. It then writes the row with bit 20 inverted and sends streams 0x4b00 to 0x4b03 of the parity case, with 0x4b02 once more behind them. A faulty stream must give its matches before the faulty byte and then a single error record of code 0x0b, slot 0, with the stream's tag and the number of bytes inflated before that byte as its offset. Its remaining beats must be taken and dropped (every link credit comes back), the next stream must run normally, and STATUS must read 0x0002 afterwards. The run then pauses the engine, writes row 15 over the ring, resumes, reads the row back with its parity restored, and sends stream 0x4b04, which must end normally. With ``+parity_bit=good`` the backdoor writes the correct bit, and the run fails at the first missing error record.

A copy's head byte can give 0x0b only if the row goes bad in the middle of a stream, because the first byte of that row that a stream inflates is always a literal. No run does that, so the head-byte case is untested.

The same file binds register checks into ``dpi_huffman``. The code-length codes (``cl_code``) may change only after a cycle in ``H_CL_ASSIGN``, and the match table's write entry (``match_write_distance``, ``match_write_symbol``, ``match_write_code``, ``match_write_length``) only after a cycle that places a symbol. A write outside those cycles is overwritten before it is read, so no port can see it, and the sign-off mutant check left two such mutants alive. That check simulates a flattened netlist in which these registers carry no name that a bench could reach, so the register checks catch the two changes only on the RTL. The project's own simulation of the parity run applies each change to a copy of the RTL and must fail.

Parity injection runs
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a ``parity_inject`` run to both benches. It comes with the ECO's bench patch, since the benches of release 1.1 stay as they are, so it runs only in the ECO configurations: as an extra bench of the engine's, whose design file already holds twelve runs, and as the ninth run of the cluster's design file. Both runs drive the ring and link ports alone, so error 0x0b now comes from the ports, and the ECO cluster's coverage takes in the parity fault without an exclusion.

The engine run writes ``PARITY_INJECT`` with ``ACCEPT_BASE`` in control row 0. The bit is set while the whole transition table is written, which must stay good, cleared for the class map, and set again before row 15, the row of the parity case. Streams 0x4b00 to 0x4b03 and 0x4b02 once more must then give exactly the records of the parity run. In 0x4b00, for example, three matches come first and then error 0x0b at offset 63, the first ``<``. Every link credit must come back, and STATUS must read 0x0002. With the bit cleared the row stays bad, so 0x4b01 still ends with 0x0b at offset 0, and once the row is written again 0x4b04 ends normally.

The resets use class-map rows 60 to 63, whose bytes (0xf0 to 0xff) appear in no stream of the short and workload cases. For row r the bench builds a fixed-code stream of literals, ``../../etc/passwd``, byte 4r + 1, then `` union select benchmark(1)``, 43 bytes in all. Over a good row it gives matches at offsets 2, 5, 15, 29 and 40 and ends at 43. Over a bad row it gives the first three and then error 0x0b at offset 16. Each reset starts 500 cycles into workload stream 0x1002 (4,395 bytes), with the bit set:

.. list-table:: Resets in the parity_inject runs
   :header-rows: 1

   * - Reset
     - Rows written with the bit set
     - Access in the first cycle after it
     - Checks afterwards
   * - core, 12 cycles
     - 62 and 63
     - a write of row 61 sent in the first ring cycle after ``rst_n`` rises, which lands, since the engine is paused
     - STATUS 0x05 (under mask 0xffe7). After a resume with no control write, row 61 is good, rows 62 and 63 are still bad, and the matches show ``ACCEPT_BASE`` kept.
   * - ring, 1,000 ring cycles
     - 61
     - a write of control row 0 with bit 8 set and ``ACCEPT_BASE`` 0xff, sent in the first ring cycle after ``ring_rst_n`` rises, which no node takes
     - The stream ends normally inside the reset, and STATUS reads 0x11 (under mask 0xfff7). Row 60 is then written and the engine resumed. Row 60 is good with all its matches, and rows 61 and 62 are bad.

The ring reset is that long so that the stream ends inside it and the engine is paused when the dropped write comes, because a running engine would discard the write anyway. The engine run then sends a control word with the bit set while 0x1002 runs, which must be discarded (STATUS 0x000a), writes rows 60 to 63 again and checks that their streams and 0x4b04 end normally.

The cluster run does the same in engine 5 (hop 6). ``PARITY_INJECT`` is set in that engine alone and the class-map rows go by broadcast, so a row is bad in engine 5 and good in the others. Every other slot takes clean streams at the same time (0x4b04, which carries the bytes of 0x4b00, then 0x4b02, and each row stream with the records of a good row) and must give exact records throughout. In the resets 0x1002 runs on every slot, the row written after the core reset goes to hop 6, and the dropped control word after the ring reset is a broadcast. The discarded control word while running is not repeated.

``make eco-tb-case`` runs both on the RTL of release 1.1 in the project's simulator. Each must fail at the fourth record of 0x4b00, the error record that does not come.

Release 1.3 adds ``parity_reset_sweep`` to both ECO benches, for the requirement that a reset may fall in any cycle of a transfer between the clocks. A control word sets ``PARITY_INJECT`` with ``ACCEPT_BASE`` 0xff, a class-map write of row 62 follows it, and a reset of minimum length (core, ring or both) falls in the crossing. Row 63 is written after the reset. Streams over rows 60, 62 and 63 then show whether the word landed and which rows took the bit. The bit must never land without its ``ACCEPT_BASE``, a word whose crossing has ended must never be lost, row 63 must be good unless the word reached the engine after the reset had ended, and row 62 must be bad if it landed with the bit set before the reset and good if the reset came first. The engine run places 69 resets, at every ``clk`` cycle from four before the control word's flip to the end of row 62's crossing and at every ring cycle. It is an extra bench of the engine's configuration, so the sign-off bench check leaves it out and ``make eco-tb-runs`` runs it. The cluster run broadcasts the word, so each of its 21 resets meets the engines at different points of their crossings, and it covers every cycle of the crossing only over the engines taken together. Where the interface leaves the outcome open the checks accept either, within a window of about 10 ``clk`` cycles.

Release 1.4 adds a ``decoder`` run to both benches, with the decoder repair's patch. It replays the decoder case of the test cases: streams that end inside a code of an incomplete literal/length, distance or code-length code, which must give 0x07 with their end beat and 0x0a at the same offset when the next header cuts them, and code-length codes that are full below 7 bits with more 7-bit codes, which must give 0x04. The engine's run also sends each stream one link half at a time, and the cluster's sends the first member on two slots, ended and cut. ``make decoder-tb-case`` runs both on release 1.2's RTL, where each must stop at the first record of stream 0xf100 (0x05 where 0x07 is due).

Reset tests
~~~~~~~~~~~

The resets are tested by runs of the cluster testbench, each named below by its ``+test`` plusarg. Every run checks the ports in every cycle. From the seventh cycle of a core reset ``in_link_up``, ``in_credit`` and ``out_valid`` must be 0, and ``in_link_up`` must stay 0 for three cycles after ``rst_n`` rises. Every ring word must leave ``ring_out`` exactly as predicted wherever no ring reset acts, and ``ring_out_valid`` must be 0 from the seventh ring cycle of a ring reset until the first words sent after it come out. Every reset below starts and ends at a falling edge of its own clock.

.. list-table:: Reset cases and the runs that cover them
   :header-rows: 1

   * - Case
     - Run
     - What the run does
   * - Core reset alone, in mid-traffic
     - ``resets``
     - A core reset of 12 cycles, 1,500 cycles after the workload streams were queued on every slot. Afterwards the cluster's DROPPED is kept, every engine reads PAUSED and CORE_RESET_SEEN with TABLES_VALID clear, streams queued before the resume give no record for 1,000 cycles, and after the resume they give exact records from the tables loaded before the reset.
   * - Ring reset alone, in mid-traffic
     - ``resets``
     - A ring reset of 8 cycles while every slot is in a stream of about 8 KiB. The streams end with exact records, DROPPED falls from 255 to 0, every engine reads PAUSE_REQUESTED with TABLES_VALID and CORE_RESET_SEEN clear, and no slot takes its next stream before a resume. A second ring reset cuts a broadcast write whose remaining words look like resume headers, and every engine must still read paused afterwards.
   * - An access in the first cycle after the core reset
     - ``resets``
     - An ingress header on a random slot in the cycle in which ``rst_n`` rises, which must be dropped, since the testbench expects no record and no credit for it, and a read of the cluster's STATUS sent in the first ring cycle after ``rst_n`` rises, which must return CORE_RESET_SEEN.
   * - An access in the first cycle after the ring reset
     - ``resets``
     - A broadcast write and ten broadcast resumes starting in the first ring cycle after ``ring_rst_n`` rises. No node has seen an idle word yet, so all are dropped and every engine stays paused with TABLES_VALID clear.
   * - Each reset at its minimum length, alone
     - ``resets``, ``reset_sweep``
     - In ``resets``, a core reset of 8 cycles in mid-traffic followed by a reload of ACCEPT_BASE, a resume and exact streams, and the ring resets above. In ``reset_sweep``, 21 core resets and 8 ring resets, all of minimum length (below).
   * - Both resets at their minimum length, together
     - ``resets``, ``reset_sweep``, ``reset_start +order=together``
     - In ``resets``, both pins fall within one ring cycle of each other, at three points of a table write 8 ``clk`` cycles apart. The cluster must then read STATUS 1 and DROPPED 0, every engine PAUSED, CORE_RESET_SEEN and PAUSE_REQUESTED with TABLES_VALID clear, and every slot must return its 4 credits. A reload of row 0, ACCEPT_BASE and a resume must then give exact streams. In ``reset_sweep``, 8 more pairs across a request crossing (below).
   * - From a random start state
     - ``reset_start`` (three runs), ``resets``
     - Every register and memory starts at a random value (``+verilator+rand+reset+2``). In ``reset_start`` each pin is low for exactly its minimum length from power-up, in three orders: both at once (``together``), the ring first and the core about 4 ring cycles after ``ring_rst_n`` rises (``core_last``), and the core first and the ring about 10 ``clk`` cycles after ``rst_n`` rises (``ring_last``). The domain whose pin is still high runs unreset until its own reset, and its ports are not judged until then. Afterwards ``in_link_up`` must rise within 8 cycles, every slot must return exactly 4 credits, the cluster must read ID 8, STATUS 1 and DROPPED 0, and every engine STATUS 0x15 (in ``ring_last`` CORE_RESET_SEEN is not judged, because requests from the unreset ring side may have cleared it). Then the transition rows that one fixed-code stream steps through, the class map and ACCEPT_BASE are loaded, and that stream must give exact records on every slot. The power-up of ``resets`` also starts from a random state, with both pins low for about 12 ring cycles.
   * - In each cycle of a transfer between ``clk`` and ``ring_clk``
     - ``reset_sweep``
     - Each reset at its minimum length, started in every cycle of one request crossing in the ring nodes, as described below.

The sweep uses one request crossing of the ring node, from the ring edge at which the node flips its request toggle to the third ring edge after it, by which the acknowledge is back on the ring side. Before each reset all engines are paused with valid tables, and one bad header is counted at the cluster's node. We then send a broadcast write of ACCEPT_BASE = 0xff and, two ring cycles after its last word, a broadcast resume. Engine 0 takes the write's last word 3.5 ring cycles after the write's header leaves the testbench, and engine s takes it s ring cycles later, so one reset meets the eight engines at eight points of their crossings.

.. list-table:: Reset starts in ``reset_sweep``
   :header-rows: 1

   * - Reset
     - Where its pin falls
     - Count
   * - Core alone
     - at each falling edge of ``clk`` from the fourth before engine 0's flip to the seventeenth after it, which spans the write's crossing and the resume's
     - 21
   * - Ring alone
     - half a ring cycle before each ring edge from two before engine 0's flip to five after it
     - 8
   * - Both
     - as the ring reset alone, with the core pin falling in the half ring cycle before the ring pin
     - 8

An ingress header is sent in the fourth cycle of every core reset and must be dropped. After each reset the testbench queues one fixed-code stream on every slot, reads every engine's STATUS and the cluster's registers, checks that no paused engine has given a record, resumes every engine and waits for the streams. The rules are these:

.. list-table:: Checks after each reset of the sweep
   :header-rows: 1

   * - Reset
     - Engine STATUS
     - Cluster
   * - Core alone
     - 0x15, or 0x02 in an engine that the resume reached after the core pin fell, since that resume may land after the release and leave the engine running
     - STATUS 1, DROPPED kept
   * - Ring alone
     - 0x11
     - DROPPED 0
   * - Both
     - 0x15, or 0x11 in an engine that the resume reached after the core pin fell, since a resume that lands between the two releases clears CORE_RESET_SEEN before the ring reset pauses the engine again
     - STATUS 1, DROPPED 0

A write that a reset cut short may or may not have landed, but it must land whole. The rule set has 253 states, so with ACCEPT_BASE = 0xff no byte gives a match, and the stream's records show which happened. The matches of the loaded tables come out if the write was lost, and the end record alone if it landed. Any other record fails the run, and so does a lost write whose crossing had ended (three ring cycles after the engine's flip) before the pin fell. A request seen twice shows as an engine left running or with the wrong STATUS. In the sign-off bench check's run of ``reset_sweep`` (seed 5), for example, a core pin that fell 0.85 ns after engine 0's flip let the write land in engines 0 and 4 to 7 and lost it in engines 1 to 3, which took it 4 to 12 ns after engine 0.

RTL freeze
----------

The RTL is frozen at its state in commit 418b6e0, whose last change halved the decoder's dynamic table build. The engine outline in the floorplan section comes from the area of that RTL at the start of placement. After freeze an RTL change needs a reason from a report, a review finding or a failing test, which its commit message names, and the outline stays as it is unless the change moves the engine's area by more than a point of utilization.

Size
----

The plan counted 28,000 cells for each engine and 16,000 for the top. The frozen RTL measures more in the engine and less in the top, because the dispatch buffers map to fewer, larger cells than estimated while the decoder's faster table build added logic. The table gives the cells of the runs that produced the current GDS. Tap, end-cap and filler cells are left out, and so are the SRAMs and, in the top, the eight engine instances.

.. list-table:: Cells of the frozen design (RTL of 418b6e0, layout of f8c3dae, runs engine-7 and cluster-3)
   :header-rows: 1

   * - Level
     - At synthesis
     - Placed, after scan stitching
     - Routed
     - SRAMs
   * - engine
     - 33,924 (8,723 registers)
     - 37,568
     - 40,575
     - 8
   * - top
     - 9,207 (4,776 registers)
     - 11,755
     - 16,472
     - 0
   * - cluster, top and eight engines
     - 280,599
     - 312,299
     - 341,072
     - 64

Synthesis of the frozen RTL gives the engine 21% more cells than the plan and the top 42% fewer. Repair during placement adds buffers, and the clock trees and hold repair add more, so the routed engine has 40,575 cells. The sign-off command's size check counts 33,810 engine cells and 9,202 top cells at synthesis without buffers and ties, 279,682 for the cluster (runs so-engine-3 and so-cluster-1).

The customer's figure for the cluster is about 240,000 cells and 64 SRAMs as placed. The cluster as placed has 312,299 cells, 30% over that figure, and 64 SRAMs. We keep the eight engines for three reasons:

- The 64 SRAMs are eight engines of eight macros each. Six engines would place 48.
- The throughput goal of 2.0 inflated bytes a cycle for each engine at 850 MHz gives 13.6 GB/s for eight engines and 10.2 GB/s for six.
- ``NUM_ENGINES`` was set by the count rule at the first synthesis of the whole RTL (the run record Cell count and the engine count), when eight engines gave 266,758 cells and six 200,325, and eight were nearer 240,000. The engine grew afterwards with the decoder's faster table build, and by the same rule six would now be nearer, but the rule is applied once and the count stands.

The design is neither padded nor cut to meet the cell figure. The cell budgets in the Budgets section below are the measured figures. The sign-off limits stay at twice the plan (56,000 and 32,000 cells at synthesis), which both levels meet.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - cells
     - engine 33,924, top 9,207 at synthesis, as measured in the Size section (the plan's 28,000 and 16,000 set the sign-off limits of 56,000 and 32,000)
   * - engine utilization
     - 56% at the start of placement
   * - channels
     - at most 12 um; SRAM gaps at least 14 um
   * - Vt
     - SLVT at most 32% of cells at each level, LVT free
   * - engine boundary
     - register to pin or pin to register within 353 ps
   * - latency
     - at most 6 registers each way for each 64-bit half
   * - IR drop
     - engine 0.8%, cluster 2.2%
   * - layers
     - engine M1 to M5, cluster M1 to M7, M8 and M9 power only
   * - throughput
     - 2.0 inflated bytes a cycle for each engine on the sustained workload

Six-engine derivative (release 1.3)
-----------------------------------

The customer accepts six engines where die area counts more than throughput. ``dpi_cluster6`` places six instances of the engine that the eight-engine cluster ships (release 1.2's ``PARITY_INJECT`` and release 1.4's decoder repair), with its GDS, abstract, timing models and port budgets unchanged. Only the top is implemented again. Its RTL is ``dpi_cluster`` at ``ENGINES`` = 6 under its own module name, with release 1.2's patch applied, so the package, the engine and the eight-engine top stay as they are. Throughput scales with the engine count: six engines at 2.0 bytes a cycle at 850 MHz give 10.2 GB/s.

Outline
~~~~~~~

The slots are two rows of three columns with the eight-engine cluster's strips and channels at the same height. The width is 25.056 + 3 x 168.912 + 2 x 11.664 + 5.184 = 560.304 um and the height 2 x 155.52 + 10.8 = 321.84 um, 180,328 um2 at 1.74:1, 24% below the eight-engine cluster's 238,445 um2. The west edge keeps its length and its port order, and the ingress, egress and ring ports keep their names. Keeping the 2.3:1 rule with six slots would need an engine of about 642 x 279 um at the frozen 26,305 um2, a new engine layout for the same area within 1%, so the derivative keeps the engine and its aspect ratio follows from it. The requirements ask for about 2.3:1, so this is a deviation that the plan accepts for the derivative, and its floorplan check holds it to 1.70 to 1.78 in place of 2.2 to 2.4. Slot numbering follows the eight-engine rule: column c of the north row holds slot c, and column c of the south row holds slot 5 - c.

::

   west edge: ingress, egress, ring and scan ports
   +-----+---------+--+---------+--+---------+--+
   | top |  N0 R0  |  |  N1 R0  |  |  N2 R0  |  |  slots 0, 1, 2
   |strip|---------+--+---------+--+---------+ti|
   |     |   center channel: clocks, ring    |e |
   |     |---------+--+---------+--+---------+  |
   |     |  S0 MX  |  |  S1 MX  |  |  S2 MX  |  |  slots 5, 4, 3
   +-----+---------+--+---------+--+---------+--+

Lanes and long buses
~~~~~~~~~~~~~~~~~~~~

The engine has three lanes each way, sized for four columns. With three columns at most two are needed, so at least one lane is unused in every slot.

.. list-table:: Lane assignment, north row (the south row is the same with slots 5 down to 3)
   :header-rows: 1

   * - Engine
     - Own link
     - Lane 0
     - Lane 1
     - Lane 2
   * - N0 (slot 0)
     - slot 0
     - slot 1
     - slot 2
     - tied
   * - N1 (slot 1)
     - slot 1
     - slot 2
     - tied
     - tied
   * - N2 (slot 2)
     - slot 2
     - tied
     - tied
     - tied

An unused lane's inputs are tied inactive at its slot, on both edges, and its outputs are left open, so no wire of it crosses a channel. Its valid bits, credits and readies then stay at their reset values, while the data fields of its forward stations, which have no reset, never load and keep whatever they held at power-up or after scan. Scan shifts through them as through any station, but a capture test cannot reach the logic behind their constant inputs, so its faults count as untestable. Each tie stands beside the pin it drives: a west-edge tie in the channel or top strip west of its engine, an east-edge tie in the channel or tie strip east of it. Column 0's unused lane 2 takes 71 ties on its west edge and 66 on its east edge, column 1's two unused lanes 142 and 132, and column 2's three lanes 213 and 198, so each row has 71 ties in the top strip, 208 in the first channel, 345 in the second and 198 in the tie strip (1,645 in the routed layout, counting one more in the top strip's south half). The bus plan page lists the unused lanes of every slot.

Dispatch feeds six 71-bit links and gathers six 66-bit result links, 822 wires into the column-0 engines. Each lane still has one station in each engine that it crosses, a forward register or a 2-entry return buffer, so the long buses keep the eight-engine plan with one column fewer: every channel crossing is a straight wire on M4 between facing pins, and no segment spans more than one channel. The ring, resets, ``scan_en``, ``test_mode`` and the engines' scan wires run in the center channel, whose far end is 560 um from the west edge against 741 um. As in the eight-engine cluster they need a repeater at least every 150 um to stay inside the 320 ps slew limit, and the flow's repair places them, so the sign-off slew check holds that rule. M6 and M7 over the engines carry the cluster's power straps and clock trunks. The bus plan page gives, from the routed layout, each bus's stations, repeater sites, layers, feedthrough ports and worst flat slack.

Latency
~~~~~~~

The farthest engine is one column nearer than in the eight-engine cluster, so both directions pass one station fewer. The interface page (Latency) gives the counts, and all are within the limit of 6.

Clock, ring and test
~~~~~~~~~~~~~~~~~~~~

``clk`` and ``ring_clk`` enter at the middle of the west edge and run along the center channel, and the tree balances the six engine clock pins within 20 ps. The ring runs from the top strip through N0 to N2, crosses the center channel and comes back through S2 to S0 (slots 3 to 5), then through one register to ``ring_out``: 8 cycles. The scan ports are 6 x 6 + 4 = 40, chain c of slot s at bit 6s + c and the top's four chains at bits 36 to 39.

The engine is not timed again. Its port budgets hold unchanged in all six slots, and the top must meet the outside share of every engine link, lane and ring segment. Flat timing with extracted parasitics checks that in every slot, in both modes at SS and FF.

Bench
~~~~~

The cluster testbench runs at six engines with every run of the ECO's eight-engine bench: the sustained workload, ``every_slot``, ``load_while_streaming``, ``resets``, ``reset_sweep``, the three ``reset_start`` orders, ``parity_inject`` and ``parity_reset_sweep``. Its checks follow the engine count: the ID register reads 6, the ring delay is 8 cycles, the farthest slot's latency is 2 x (columns - 1) cycles behind the nearest's, and a reset of the sweep meets six engines at six points. ``absent_slots`` causes every case of the interface's table for slots 6 and 7. Reads, writes and pauses sent to hops 7 and 8 must leave ``ring_out`` 8 cycles later with the count 7 lower, new check bits and their data unchanged, while running engines stay running without WRITE_DROPPED. Writes and resumes to those hops must reach no paused engine. Streams on ``in_slot`` 6 and 7, sent while idle and in the middle of traffic, must leave every record exact and every credit matched to a real beat.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the eight-engine cluster's, with the same straps, pitches and offsets over a narrower die, and the bump array follows the same rules (each rail every 50 um both ways, VDD rows 8 um from the middle of each engine row): 66 VDD and 77 VSS bumps. Six engines draw about 340 mA on each rail, three quarters of the eight-engine cluster's current, over the same grid density, so the drop per engine path is that of the eight-engine cluster and the 2.2% limit holds with the same margin. The sign-off run's figure is in the run record of the derivative.

Size
~~~~

The top's own logic is planned at 12,000 cells, three quarters of the eight-engine top's 16,000, and the sign-off limit is twice that, 24,000. The cells as placed, the SRAM count (48) and the area against the eight-engine cluster are in the derivative's run record.

