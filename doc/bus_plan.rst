Chamoli-DPI bus plan and budgets
================================

Every link wire that leaves the top strip of ``dpi_cluster`` for an engine slot is registered before it has crossed more than one engine. A dispatch link for slot s leaves the top strip, is registered once in every engine that it passes on the way out (a forward lane station), and ends in the link input buffer of engine s. Its credit comes back the same way, registered once more in each station. A result link goes the other way through the return lane stations to the merge, and its ready follows the dispatch direction. The ring passes through a stage in every engine, and the resets, the clocks and the test wires run along the center channel with repeaters only.

This page lists each of these net groups with its stations or repeater sites, its feedthrough ports, the length of every register-to-register segment and the worst flat slack of each segment. The plan behind it (two rows of four engines, ``LANES`` = 3, no bus over an engine) is in the specification (Chamoli-DPI specification, section Long-bus plan).

How the figures were taken
--------------------------

.. begin generated bus-layout-runs, written by make integration-tables: do not edit by hand

Lengths and repeaters come from the routed layouts of runs decoder-2 and cluster-7 (commit efc3000).

.. end generated bus-layout-runs

``doc/layout_tables.py segments`` reads the cluster's final DEF and the engine's final DEF, takes the centroid of each register group (a station's 70 output registers, say) and measures the Manhattan distance from the launching group to the capturing group in cluster coordinates. A segment length is therefore a register-to-register distance, not a wire length, and rounds off the spread of the bits. For the first segment of a dispatch link the farther of the two launching groups is taken (the ingress register for the low half and the slot buffer for the high half).

.. begin generated bus-flat-runs, written by make integration-tables: do not edit by hand

Slacks come from run flat-eco-r11, which times the netlists and SPEF of the sign-off runs so-engine-eco-r11 and so-cluster-eco-r11 together. Setup is at SS and hold at FF, in the functional mode unless a cell says otherwise. Besides the worst path of each slot group, flat-eco-r11 writes a long-bus table with the worst setup and hold of every register-to-register segment of the plan in both modes. ``make integration-tables`` writes the tables and slack sentences of this page from that table and the slot groups (``doc/layout_tables.py bus`` and ``doc/timing_tables.py``), with the lengths, layers and repeaters of cluster-7, and each names the runs that it was written from. Every slack is the figure of its own segment or group.

.. end generated bus-flat-runs

Every figure through an SRAM rests on the SRAMs' typical-only views and is an estimate. No segment of this page passes through an SRAM.

Stations inside the engine
--------------------------

.. begin generated stations, written by make integration-tables: do not edit by hand

The placer put the stations in the east half of the engine in decoder-2. The table gives the centroids in the engine's own coordinates (unmirrored, origin at the south-west corner, 168.912 x 155.52 um). In the south row the engine is mirrored about the x axis, so y counts down from the north edge there.

.. list-table:: Register groups of the bus plan in the engine (um, run decoder-2)
   :header-rows: 1

   * - Group
     - Lane 0
     - Lane 1
     - Lane 2
   * - forward station, data (70 registers)
     - 134.6, 8.5
     - 136.3, 18.1
     - 106.6, 50.7
   * - forward station, credit register
     - 85.8, 12.4
     - 95.6, 22.4
     - 99.6, 54.3
   * - return station, data (130 registers)
     - 128.1, 12.4
     - 121.2, 27.7
     - 100.9, 53.3
   * - return station, ready register
     - 144.6, 12.7
     - 120.1, 24.6
     - 102.8, 53.7

.. end generated stations

.. begin generated station-places, written by make integration-tables: do not edit by hand

The own link ends in the link input buffer at 16.4, 9.0 um and its credit starts at 8.4, 12.4 um. Records leave from the match reporter's output register at 3.9, 46.4 um, and ``rl_ready`` is taken at 7.2, 45.9 um. The ring stage is at 108.8, 54.9 um and the two reset synchronizers at 83.8, 1.1 um (core) and 82.2, 0.9 um (ring).

.. end generated station-places

.. begin generated station-hops, written by make integration-tables: do not edit by hand

Because the stations sit 86 to 145 um from the west edge, a hop from a station in one column to the station of the next lane in the next column is one column pitch (180.576 um) plus the change in height between the lanes, 181 to 243 um in all (decoder-2, cluster-7). The plan's estimate of at most about 180 um holds only for a lane whose station stays at the same height. The last hop into an own link is 63 um, because the link input buffer sits at the west edge.

.. end generated station-hops

Channel crossings
-----------------

The channels between columns are 11.664 um wide, and the tie strip lies east of the last column.

.. begin generated channel-crossings, written by make integration-tables: do not edit by hand

Between columns the lane wires cross the channel from an east-edge pin to the west-edge pin at the same height. In cluster-7, of the 411 wires of each channel, 214 to 222 are one straight piece of M4 and the rest jog on M2, M3, M5 and M6 near the pins. 74 wires of a channel have a repeater. The tie cells of unused lane inputs stand at x about 3, 204, 385, 565 and 737 um, 823 ``TIELOx1_ASAP7_75t_L`` in all.

.. end generated channel-crossings

Inside the engines the lane wires run on M2 to M5 between the edge pins and the stations, buffered by the engine's own repair. Between the top strip and the first engine of a row the router used M2 to M7, with the repeaters counted in the tables.

Dispatch links
--------------

Each link is 70 wires east (valid, header, end, 3 byte-count bits, 64 data bits) and one credit west. Segments are listed from the top strip outward, and the lane named is the feedthrough pair ``dlane_in_*[i]`` (west edge) to ``dlane_out_*[i]`` (east edge) of that engine.

.. begin generated dispatch-links, written by make integration-tables: do not edit by hand

.. list-table:: Dispatch links, forward wires (decoder-2, cluster-7, flat-eco-r11 at efc3000)
   :header-rows: 1

   * - Link
     - Stations (engine, lane)
     - Layers, repeaters to the first engine
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - none, ends in N0
     - M2 to M7, 1 to 2
     - 58
     - 278.8
     - 86.0
   * - 1
     - N0 lane 0
     - M2 to M7, 0 to 2
     - 176 / 63
     - 221.3 / 780.2
     - 115.4 / 62.6
   * - 2
     - N0 lane 1, N1 lane 0
     - M2 to M7, 0 to 2
     - 174 / 188 / 63
     - 247.7 / 672.2 / 791.2
     - 134.7 / 93.3 / 42.7
   * - 3
     - N0 lane 2, N1 lane 1, N2 lane 0
     - M2 to M7, 0 to 2
     - 124 / 243 / 188 / 63
     - 264.0 / 665.0 / 683.2 / 792.4
     - 120.7 / 118.3 / 72.4 / 50.2
   * - 4
     - S0 lane 2, S1 lane 1, S2 lane 0
     - M2 to M7, 0 to 2
     - 122 / 243 / 188 / 63
     - 239.4 / 665.4 / 680.4 / 790.4
     - 110.9 / 118.4 / 72.3 / 49.9
   * - 5
     - S0 lane 1, S1 lane 0
     - M2 to M7, 0 to 2
     - 172 / 188 / 63
     - 255.4 / 671.6 / 790.6
     - 125.8 / 92.6 / 42.4
   * - 6
     - S0 lane 0
     - M2 to M7, 0 to 2
     - 170 / 63
     - 236.1 / 778.4
     - 119.0 / 62.5
   * - 7
     - none, ends in S0
     - M2 to M7, 1 to 2
     - 52
     - 287.0
     - 81.4

.. end generated dispatch-links

N0 to N3 are slots 0 to 3, and S0 to S3 are slots 7 to 4 (column 0 to column 3 of the south row). A slot's own link ends in its link input buffer.

.. begin generated link-worst, written by make integration-tables: do not edit by hand

Over every link segment in flat-eco-r11, the worst setup is 221.3 ps, on the forward wires of link 1 from dispatch to slot 0's lane 0 station, and the worst hold is 42.4 ps, on the forward wires of link 5 from slot 6's lane 0 station to slot 5's own link.

.. end generated link-worst

.. begin generated dispatch-credits, written by make integration-tables: do not edit by hand

.. list-table:: Dispatch links, credits from the engine back to dispatch (decoder-2, cluster-7, flat-eco-r11 at efc3000)
   :header-rows: 1

   * - Link
     - Stations
     - Layers, repeaters to dispatch
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - none
     - M3 to M7, 0
     - 84
     - 637.8
     - 70.1
   * - 1
     - N0 lane 0
     - M3 to M7, 0
     - 103 / 36
     - 806.0 / 584.2
     - 75.9 / 93.6
   * - 2
     - N1 lane 0, N0 lane 1
     - M3 to M6, 0
     - 103 / 181 / 93
     - 783.6 / 748.5 / 549.5
     - 89.4 / 110.7 / 100.5
   * - 3
     - N2 lane 0, N1 lane 1, N0 lane 2
     - M2 to M5, 0
     - 103 / 181 / 208 / 115
     - 793.7 / 726.8 / 780.4 / 619.0
     - 89.6 / 123.8 / 102.9 / 92.5
   * - 4
     - S2 lane 0, S1 lane 1, S0 lane 2
     - M2 to M4, 0
     - 103 / 181 / 208 / 110
     - 793.9 / 726.8 / 779.9 / 630.6
     - 89.5 / 123.9 / 103.0 / 90.9
   * - 5
     - S1 lane 0, S0 lane 1
     - M3 to M7, 0
     - 103 / 181 / 85
     - 783.1 / 749.2 / 594.1
     - 89.7 / 110.2 / 100.6
   * - 6
     - S0 lane 0
     - M2 to M7, 0
     - 103 / 28
     - 806.0 / 556.3
     - 75.8 / 122.0
   * - 7
     - none
     - M3 to M7, 0
     - 97
     - 609.8
     - 76.7

.. end generated dispatch-credits

Result links
------------

Each result link is 65 wires west (valid and 64 data bits) and one ready east. Segments are listed from the engine toward the merge, and the lane named is the feedthrough pair ``rlane_in_*[i]`` (east edge) to ``rlane_out_*[i]`` (west edge). A return station is a 2-entry buffer, so the ready is registered in every station as well.

.. begin generated result-links, written by make integration-tables: do not edit by hand

.. list-table:: Result links, records from the engine to the merge (decoder-2, cluster-7, flat-eco-r11 at efc3000)
   :header-rows: 1

   * - Link
     - Stations (engine, lane)
     - Layers, repeaters to the merge
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - none
     - M2 to M7, 0 to 1
     - 111
     - 513.6
     - 83.3
   * - 1
     - N0 lane 0
     - M2 to M7, 0
     - 90 / 201
     - 653.3 / 486.7
     - 71.2 / 120.4
   * - 2
     - N1 lane 0, N0 lane 1
     - M2 to M7, 0 to 1
     - 90 / 203 / 210
     - 631.6 / 577.6 / 507.2
     - 84.5 / 85.1 / 95.9
   * - 3
     - N2 lane 0, N1 lane 1, N0 lane 2
     - M2 to M7, 0
     - 90 / 203 / 226 / 215
     - 641.6 / 555.0 / 651.6 / 492.4
     - 84.7 / 98.3 / 58.1 / 116.1
   * - 4
     - S2 lane 0, S1 lane 1, S0 lane 2
     - M2 to M7, 0 to 1
     - 90 / 203 / 226 / 151
     - 641.9 / 557.2 / 651.3 / 501.3
     - 84.3 / 98.4 / 57.5 / 94.5
   * - 5
     - S1 lane 0, S0 lane 1
     - M2 to M7, 0 to 1
     - 90 / 203 / 145
     - 631.9 / 579.3 / 503.3
     - 84.2 / 84.8 / 64.0
   * - 6
     - S0 lane 0
     - M2 to M7, 0 to 1
     - 90 / 166
     - 654.3 / 480.8
     - 70.5 / 85.5
   * - 7
     - none
     - M2 to M7, 0
     - 47
     - 521.8
     - 76.3

.. end generated result-links

.. begin generated result-readies, written by make integration-tables: do not edit by hand

.. list-table:: Result links, readies from the merge outward (decoder-2, cluster-7, flat-eco-r11 at efc3000)
   :header-rows: 1

   * - Link
     - Stations
     - Layers, repeaters to the first engine
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - none
     - M2 to M7, 3
     - 69
     - 549.9
     - 163.7
   * - 1
     - N0 lane 0
     - M2 to M7, 3
     - 134 / 76
     - 427.8 / 767.8
     - 217.9 / 84.8
   * - 2
     - N0 lane 1, N1 lane 0
     - M2 to M7, 4
     - 121 / 217 / 76
     - 319.2 / 567.9 / 779.0
     - 221.0 / 169.9 / 65.0
   * - 3
     - N0 lane 2, N1 lane 1, N2 lane 0
     - M2 to M7, 4
     - 133 / 227 / 217 / 76
     - 358.6 / 588.9 / 579.8 / 780.0
     - 228.8 / 119.5 / 149.7 / 72.4
   * - 4
     - S0 lane 2, S1 lane 1, S2 lane 0
     - M2 to M7, 5
     - 137 / 227 / 217 / 76
     - 312.4 / 587.3 / 579.8 / 779.5
     - 261.9 / 120.3 / 149.6 / 72.6
   * - 5
     - S0 lane 1, S1 lane 0
     - M2 to M5, 5
     - 125 / 217 / 76
     - 222.6 / 566.9 / 778.7
     - 255.6 / 170.5 / 65.1
   * - 6
     - S0 lane 0
     - M2 to M7, 5
     - 137 / 76
     - 329.7 / 767.0
     - 258.5 / 85.3
   * - 7
     - none
     - M2 to M5, 2
     - 73
     - 623.3
     - 132.1

.. end generated result-readies

Lanes and their ties
--------------------

Every engine has three forward and three return lanes, each with its credit or ready, so every slot carries the same 411 feedthrough pins on its east edge. The lanes that no link needs are still stations in the layout.

.. begin generated tied-lanes, written by make integration-tables: do not edit by hand

Their inputs are tied low, and their registers are timed like the others (the worst setup of slot 3's and slot 4's output groups, 565.7 and 567.2 ps in flat-eco-r11, starts in a return lane that no link uses).

.. end generated tied-lanes

.. list-table:: Lane use by slot (forward and return lane i carry the same link)
   :header-rows: 1

   * - Engine
     - Lane 0
     - Lane 1
     - Lane 2
     - Ties
   * - N0 (slot 0)
     - link 1
     - link 2
     - link 3
     - none
   * - N1 (slot 1)
     - link 2
     - link 3
     - unused
     - lane 2 inputs in the channel west of N1
   * - N2 (slot 2)
     - link 3
     - unused
     - unused
     - lanes 1 and 2 in the channel west of N2
   * - N3 (slot 3)
     - unused
     - unused
     - unused
     - west lane inputs in the channel, east inputs (result lanes, lane credits) in the tie strip
   * - S0 (slot 7)
     - link 6
     - link 5
     - link 4
     - none
   * - S1 (slot 6)
     - link 5
     - link 4
     - unused
     - lane 2 inputs in the channel west of S1
   * - S2 (slot 5)
     - link 4
     - unused
     - unused
     - lanes 1 and 2 in the channel west of S2
   * - S3 (slot 4)
     - unused
     - unused
     - unused
     - as N3

Ring, clocks, resets and test
-----------------------------

.. begin generated channel-routes, written by make integration-tables: do not edit by hand

These nets leave the top strip in the center channel and reach each engine at its channel-side pins. The router ran them on M2 to M7, and repair put repeaters in the channel rows (y 157 to 165 um). The repeater sites below are x positions in um along the channel, in order from the top strip. On the resets the sites came out 32 to 101 um apart, against the plan's 150 um.

.. end generated channel-routes

.. begin generated channel-nets, written by make integration-tables: do not edit by hand

.. list-table:: Ring, resets, clocks and test nets (decoder-2, cluster-7, flat-eco-r11 at efc3000)
   :header-rows: 1

   * - Net group
     - Width
     - Stations or repeater sites
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Ring (``ring_clk``)
     - 17 each way
     - a ring stage in every engine. Repeaters on each hop: top to N0 1; N0 to N1 1 to 2; N1 to N2 1 to 2; N2 to N3 1 to 2; N3 to S3 0; S3 to S2 2; S2 to S1 2; S1 to S0 2; S0 to top 0
     - top to N0 73; N0 to N1 181; N1 to N2 181; N2 to N3 181; N3 to S3 121; S3 to S2 181; S2 to S1 181; S1 to S0 181; S0 to top 77
     - 2,592.1 (S1 to S0) to 3,564.5 (S0 to top)
     - 46.9 (S0 to top) to 161.8 (S1 to S0)
   * - ``rst_n``
     - 1
     - cluster synchronizer at 122, 162, then repeaters at 123 (two), 199, 292, 380, 472, 573, branching to each slot
     - 18, 173, 353, 534 to N0 to N3, 21, 175, 356, 536 to S0 to S3
     - slots 0 to 7: 828.0, 681.9, 527.1, 440.5, 440.6, 527.1, 680.9, 828.2
     - 69.3 (slot 7) to 244.5 (slot 3)
   * - ``ring_rst_n``
     - 1
     - cluster synchronizer at 132, 164, then repeaters at 129 (two), 161, 259, 327, 425, 495, 582, branching to each slot
     - 27, 159, 339, 520 to N0 to N3, 35, 166, 346, 527 to S0 to S3
     - 3,051.3 (slot 4) to 3,586.5 (slot 0). In the shift mode, from the port: 4,858.8 (slot 4) to 5,405.9 (slot 0)
     - 86.9 (slot 0) to 324.0 (slot 4)
   * - ``clk``
     - 1
     - clock tree, 7 buffers from the pin to each engine pin, trunk on M6 and M7 along the center channel, double-spaced nets
     - 
     - 
     - 
   * - ``ring_clk``
     - 1
     - clock tree as ``clk``, 7 buffers to each engine pin
     - 
     - 
     - 
   * - ``scan_en``
     - 1
     - buffer tree of 19 sites from x 12 to 647, with 5 (N0) to 13 (N3, S3) buffers between the pin and an engine
     - 
     - constant in both modes, not timed
     - 
   * - ``test_mode``
     - 1
     - repeaters at 124, 194, 287, 362, 452, 513, 603, 1 (N0, S0) to 7 (N3, S3) on the way
     - 
     - constant in both modes, not timed
     - 
   * - Engine scan chains
     - 48 in, 48 out
     - repeaters only, 1 to 6 on a ``scan_in`` wire and 2 to 8 on a ``scan_out`` wire, each chain listed in the integration notes (Chamoli-DPI integration notes, section Test)
     - 121 to 681 from the port to the engine pin
     - shift mode, ``scan_out`` of the ``ring_clk`` chains: 5,860.5 (slot 3) to 6,451.1 (slot 0)
     - ``scan_in[42]`` 23.2, ``scan_in[43]`` 32.0, the others 35.2 or more

.. end generated channel-nets

The clocks and the two test controls have no segment slack. The clock trees are described with their arrival times in the integration notes (Chamoli-DPI integration notes, section Clocks). ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so the timer sees them as constants.

.. begin generated test-controls, written by make integration-tables: do not edit by hand

Their wires are checked for slew instead, and the worst pin of either in flat-eco-r11 is ``u_engine[7]/test_mode`` at 182.3 ps against the flat check's limit of 320 ps at SS. The ring's own port path, from ``ring_in_data[5]`` to the ring controller, has 1,263.7 ps of setup and is not an engine segment.

.. end generated test-controls

Engine port budgets
-------------------

One set of budgets holds in all eight slots, because every engine port is registered inside the engine and the slots differ only in the wire outside. The engine's SDC gives each port the outside share as its input or output delay, counted from the register nearest the mean clock arrival inside the engine. The figures below are the functional mode unless noted. Both modes assume a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.

.. begin generated engine-port-budgets, written by make integration-tables: do not edit by hand

``make integration-tables`` wrote the flat figures from the long-bus segments of flat-eco-r11. A segment's figure is the worst path of the whole segment, so a port group is given the segments whose worst path ends at a register of its kind.

.. list-table:: Engine port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Inside, outside
     - SDC delay
     - Reason
     - Flat figure (flat-eco-r11)
   * - ``dl_valid``, ``dl_sop``, ``dl_eop``, ``dl_bytes``, ``dl_data``, ``rl_ready``, ``dlane_in_sop``, ``dlane_in_eop``, ``dlane_in_bytes``, ``dlane_in_data``, ``dlane_out_credit``, ``rlane_in_data``
     - ``clk``
     - 30%, 70%
     - input 823 ps
     - the bus plan leaves the engine 353 ps from pin to register, and the rest covers the channel wire, 20 ps of slot-to-slot skew, 35 ps of uncertainty and OCV
     - Worst setup 221.3 ps (link 1, dispatch to slot 0's lane 0 station). Hold 42.4 ps (link 5, slot 6's lane 0 station to slot 5's own link)
   * - ``dlane_in_valid``, ``rlane_in_valid``, ``rlane_out_ready``
     - ``clk``
     - 40%, 60%
     - input 706 ps
     - these enable a station's clock gate, whose clock arrives about 100 ps ahead of the registers and which needs 65 ps of setup
     - Worst setup 222.6 ps (ready of link 5, the merge to slot 7's lane 1 station). No hold figure is reported for the gate enables on their own
   * - ``dl_credit``, ``rl_valid``, ``rl_data``, ``dlane_out_*``, ``dlane_in_credit``, ``rlane_out_valid``, ``rlane_out_data``, ``rlane_in_ready``
     - ``clk``
     - 30%, 70%
     - output 823 ps
     - as the link inputs
     - Worst setup 480.8 ps (result link 6, slot 7's lane 0 station to the merge). Hold 42.4 ps (link 5, slot 6's lane 0 station to slot 5's own link)
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[4]``
     - ``clk``
     - 30%, 70%
     - input 823 ps
     - as the link inputs. ``scan_en`` and ``test_mode`` are constants by case analysis
     - ``scan_in`` hold 23.2 ps (``scan_in[42]``, slot 7) and 32.0 ps (``scan_in[43]``, slot 7)
   * - ``scan_out[0]`` to ``scan_out[4]``
     - ``clk``
     - 30%, 70%
     - output 823 ps
     - as the link outputs. The cluster's SDC cuts ``scan_out`` in this mode, since nothing reads it
     - timed in the shift mode only
   * - ``rst_n``
     - ``clk``
     - one period from the outside edge, no hold
     - input 823 ps and ``set_max_delay`` 1,176 ps
     - the pin feeds the first stage of the engine's synchronizer and may change at any time
     - from the cluster's synchronizer, 440.5 ps (slot 3) to 828.2 ps (slot 7)
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``scan_in[5]``
     - ``ring_clk``
     - 30%, 70%
     - input 2,800 ps
     - the 70% share of the 4,000 ps ring period. ``ring_rst_n`` also has ``set_max_delay`` 4,000 ps and no hold
     - Worst setup 2,592.1 ps (ring, slot 6 to slot 7). Hold 65.3 ps (ring, the ring controller to slot 0)
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out[5]``
     - ``ring_clk``
     - 30%, 70%
     - output 2,800 ps
     - as the ring inputs
     - Worst setup 2,592.1 ps (ring, slot 6 to slot 7). Hold 46.9 ps (ring, slot 7 to the ring controller)
   * - every port, shift mode
     - both at 100 MHz
     - 70%, 30%
     - 3,000 ps of 10,000 ps
     - shift paths are short, so the outside gets a fixed 3 ns
     - worst setup 4,858.8 ps (``ring_rst_n`` into slot 4), hold as the functional mode

.. end generated engine-port-budgets

The sign-off configurations of the engine state the same budgets for their own check: in the functional mode 0 to 0.823 ns of outside delay on every ``clk`` input but the three gate enables (``dlane_in_valid``, ``rlane_in_valid``, ``rlane_out_ready``), which keep 0 to 0.706 ns, 0 to 0.823 ns on every output, 2.8 ns on the ring ports, and 3.0 ns in the shift mode.

The cluster's own port budgets face the chip. They are in the integration notes (Chamoli-DPI integration notes, section Port budgets).

Flat timing by slot
-------------------

The budgets are checked flat, with both levels timed together and every slot read from the routed engine's netlist and parasitics, under the cluster's SDC and the engine's own crossings and SRAM derates (``make flat-timing``).

.. begin generated flat-slots-intro, written by make integration-tables: do not edit by hand

In flat-eco-r11 every group of every slot met setup at SS and hold at FF, in both modes, and the flat timing check finds no fault in its tables. The inside setup ends at an SRAM pin (``u_window.banks[1].u_bank.macro/addr_in[7]``) and is an estimate.

.. end generated flat-slots-intro

.. begin generated flat-slots, written by make integration-tables: do not edit by hand

.. list-table:: Flat timing of the functional mode, worst slack in ps, setup at SS and hold at FF (flat-eco-r11)
   :header-rows: 1

   * - Slot
     - Inside, setup
     - Inside, hold
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - 0
     - +17.1
     - +10.5
     - +221.3
     - +35.2
     - +486.7
     - +62.6
   * - 1
     - +17.1
     - +10.5
     - +555.0
     - +62.6
     - +577.6
     - +42.7
   * - 2
     - +17.1
     - +10.5
     - +527.1
     - +42.7
     - +555.0
     - +50.2
   * - 3
     - +17.1
     - +10.5
     - +440.5
     - +50.2
     - +565.7
     - +71.6
   * - 4
     - +17.1
     - +10.5
     - +440.6
     - +49.9
     - +567.2
     - +71.3
   * - 5
     - +17.1
     - +10.5
     - +527.1
     - +42.4
     - +557.2
     - +49.9
   * - 6
     - +17.1
     - +10.5
     - +557.2
     - +62.5
     - +579.3
     - +42.4
   * - 7
     - +17.1
     - +10.5
     - +222.6
     - +23.2
     - +480.8
     - +46.9

The inputs of slots 0 and 7 have the least room in flat-eco-r11, since dispatch and merge in the top strip drive them. The engine clock pins of the slots lie within 10.4 ps of each other at SS and 11.3 ps at FF, against the 20 ps that the budget allows.

.. end generated flat-slots

What was not checked
--------------------

- The segment lengths are centroid distances. The registers of one station spread over up to 149 um in decoder-2 (return lane 1 runs from x 0.4 to 149.4 um, with three of its output registers within 60 um of the west edge, where its outputs leave; the other stations span 13 to 58 um), so one bit's segment can differ from the listed length by that much.
- The slacks rest on the SRAMs' typical-only views and are estimates wherever a group's worst path touches an SRAM (the inside setup of every slot).
- The hold of the clock-gate enables (``dlane_in_valid``, ``rlane_in_valid``, ``rlane_out_ready``) is not reported on its own, because no segment's worst hold path ends at a clock gate.
- The cluster's grid above M5 was redesigned for its IR-drop share, with straps that take 20% of M6 and 10% of M7. The ring, reset and test wires above are read from the layout that their table names, which carries that grid.
