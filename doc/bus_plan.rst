Chamoli-DPI bus plan and budgets
================================

Every link wire that leaves the top strip of ``dpi_cluster`` for an engine slot is registered before it has crossed more than one engine. A dispatch link for slot s leaves the top strip, is registered once in every engine that it passes on the way out (a forward lane station), and ends in the link input buffer of engine s. Its credit comes back the same way, registered once more in each station. A result link goes the other way through the return lane stations to the merge, and its ready follows the dispatch direction. The ring passes through a stage in every engine, and the resets, the clocks and the test wires run along the center channel with repeaters only.

This page lists each of these net groups with its stations or repeater sites, its feedthrough ports, the length of every register-to-register segment and the worst flat slack of each segment. The plan behind it (two rows of four engines, ``LANES`` = 3, no bus over an engine) is in the specification (Chamoli-DPI specification, section Long-bus plan).

How the figures were taken
--------------------------

.. begin generated bus-layout-runs, written by make integration-tables: do not edit by hand

Lengths and repeaters come from the routed layouts of runs eco-parity and cluster-7 (commit ff9e29d).

.. end generated bus-layout-runs

``doc/layout_tables.py segments`` reads the cluster's final DEF and the engine's final DEF, takes the centroid of each register group (a station's 70 output registers, say) and measures the Manhattan distance from the launching group to the capturing group in cluster coordinates. A segment length is therefore a register-to-register distance, not a wire length, and rounds off the spread of the bits. For the first segment of a dispatch link the farther of the two launching groups is taken (the ingress register for the low half and the slot buffer for the high half).

.. begin generated bus-flat-runs, written by make integration-tables: do not edit by hand

Slacks come from run flat-eco-r5, which times the netlists and SPEF of the sign-off runs so-engine-eco-r5 and so-cluster-eco-r5 together. Setup is at SS and hold at FF, in the functional mode unless a cell says otherwise. Besides the worst path of each slot group, flat-eco-r5 writes a long-bus table with the worst setup and hold of every register-to-register segment of the plan in both modes. ``make integration-tables`` writes the tables and slack sentences of this page from that table and the slot groups (``doc/layout_tables.py bus`` and ``doc/timing_tables.py``), with the lengths, layers and repeaters of cluster-7, and each names the runs that it was written from. Every slack is the figure of its own segment or group.

.. end generated bus-flat-runs

Every figure through an SRAM rests on the SRAMs' typical-only views and is an estimate. No segment of this page passes through an SRAM.

Stations inside the engine
--------------------------

.. begin generated stations, written by make integration-tables: do not edit by hand

The placer put the stations in the east half of the engine in eco-parity. The table gives the centroids in the engine's own coordinates (unmirrored, origin at the south-west corner, 168.912 x 155.52 um). In the south row the engine is mirrored about the x axis, so y counts down from the north edge there.

.. list-table:: Register groups of the bus plan in the engine (um, run eco-parity)
   :header-rows: 1

   * - Group
     - Lane 0
     - Lane 1
     - Lane 2
   * - forward station, data (70 registers)
     - 128.0, 8.1
     - 140.4, 17.2
     - 138.5, 45.3
   * - forward station, credit register
     - 129.1, 11.9
     - 132.9, 18.1
     - 113.2, 51.0
   * - return station, data (130 registers)
     - 129.1, 11.7
     - 128.3, 28.2
     - 122.9, 48.9
   * - return station, ready register
     - 135.8, 10.8
     - 144.8, 25.4
     - 140.4, 48.6

.. end generated stations

.. begin generated station-places, written by make integration-tables: do not edit by hand

The own link ends in the link input buffer at 16.3, 9.8 um and its credit starts at 10.5, 7.0 um. Records leave from the match reporter's output register at 5.6, 33.3 um, and ``rl_ready`` is taken at 7.1, 25.6 um. The ring stage is at 102.8, 28.0 um and the two reset synchronizers at 85.9, 1.3 um (core) and 82.6, 1.1 um (ring).

.. end generated station-places

.. begin generated station-hops, written by make integration-tables: do not edit by hand

Because the stations sit 113 to 145 um from the west edge, a hop from a station in one column to the station of the next lane in the next column is one column pitch (180.576 um) plus the change in height between the lanes, 177 to 233 um in all (eco-parity, cluster-7). The plan's estimate of at most about 180 um holds only for a lane whose station stays at the same height. The last hop into an own link is 71 um, because the link input buffer sits at the west edge.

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

.. list-table:: Dispatch links, forward wires (eco-parity, cluster-7, flat-eco-r5 at ff9e29d)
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
     - 59
     - 264.9
     - 84.5
   * - 1
     - N0 lane 0
     - M2 to M7, 0 to 2
     - 169 / 71
     - 235.1 / 731.1
     - 110.8 / 72.1
   * - 2
     - N0 lane 1, N1 lane 0
     - M2 to M7, 0 to 2
     - 179 / 177 / 71
     - 256.7 / 698.8 / 741.6
     - 127.7 / 93.4 / 52.3
   * - 3
     - N0 lane 2, N1 lane 1, N2 lane 0
     - M2 to M7, 0 to 2
     - 161 / 211 / 177 / 71
     - 303.4 / 657.9 / 709.7 / 742.7
     - 119.0 / 109.4 / 72.4 / 59.7
   * - 4
     - S0 lane 2, S1 lane 1, S2 lane 0
     - M2 to M7, 0 to 2
     - 159 / 211 / 177 / 71
     - 271.1 / 658.0 / 707.0 / 743.5
     - 118.7 / 109.7 / 72.4 / 59.7
   * - 5
     - S0 lane 1, S1 lane 0
     - M2 to M7, 0 to 2
     - 177 / 177 / 71
     - 266.8 / 698.2 / 742.4
     - 123.5 / 92.7 / 52.2
   * - 6
     - S0 lane 0
     - M2 to M7, 0 to 2
     - 163 / 71
     - 253.7 / 731.1
     - 113.8 / 72.4
   * - 7
     - none, ends in S0
     - M2 to M7, 1 to 2
     - 53
     - 257.4
     - 86.1

.. end generated dispatch-links

N0 to N3 are slots 0 to 3, and S0 to S3 are slots 7 to 4 (column 0 to column 3 of the south row). A slot's own link ends in its link input buffer.

.. begin generated link-worst, written by make integration-tables: do not edit by hand

Over every link segment in flat-eco-r5, the worst setup is 235.1 ps, on the forward wires of link 1 from dispatch to slot 0's lane 0 station, and the worst hold is 52.2 ps, on the forward wires of link 5 from slot 6's lane 0 station to slot 5's own link.

.. end generated link-worst

.. begin generated dispatch-credits, written by make integration-tables: do not edit by hand

.. list-table:: Dispatch links, credits from the engine back to dispatch (eco-parity, cluster-7, flat-eco-r5 at ff9e29d)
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
     - 77
     - 635.5
     - 74.8
   * - 1
     - N0 lane 0
     - M3 to M7, 0
     - 67 / 78
     - 845.7 / 593.9
     - 60.2 / 98.9
   * - 2
     - N1 lane 0, N0 lane 1
     - M3 to M6, 0
     - 67 / 183 / 126
     - 823.3 / 783.0 / 554.9
     - 73.7 / 106.2 / 107.0
   * - 3
     - N2 lane 0, N1 lane 1, N0 lane 2
     - M2 to M5, 0
     - 67 / 183 / 233 / 126
     - 833.4 / 761.5 / 800.4 / 645.8
     - 73.9 / 119.3 / 104.8 / 87.4
   * - 4
     - S2 lane 0, S1 lane 1, S0 lane 2
     - M2 to M4, 0
     - 67 / 183 / 233 / 121
     - 833.7 / 761.4 / 800.4 / 657.5
     - 73.9 / 119.5 / 104.7 / 85.8
   * - 5
     - S1 lane 0, S0 lane 1
     - M3 to M7, 0
     - 67 / 183 / 118
     - 822.8 / 783.8 / 610.9
     - 74.1 / 105.7 / 103.7
   * - 6
     - S0 lane 0
     - M2 to M7, 0
     - 67 / 71
     - 845.6 / 566.6
     - 60.2 / 127.2
   * - 7
     - none
     - M3 to M7, 0
     - 89
     - 607.5
     - 81.4

.. end generated dispatch-credits

Result links
------------

Each result link is 65 wires west (valid and 64 data bits) and one ready east. Segments are listed from the engine toward the merge, and the lane named is the feedthrough pair ``rlane_in_*[i]`` (east edge) to ``rlane_out_*[i]`` (west edge). A return station is a 2-entry buffer, so the ready is registered in every station as well.

.. begin generated result-links, written by make integration-tables: do not edit by hand

.. list-table:: Result links, records from the engine to the merge (eco-parity, cluster-7, flat-eco-r5 at ff9e29d)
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
     - 100
     - 504.6
     - 87.9
   * - 1
     - N0 lane 0
     - M2 to M7, 0
     - 79 / 202
     - 666.3 / 504.2
     - 58.9 / 103.9
   * - 2
     - N1 lane 0, N0 lane 1
     - M2 to M7, 0 to 1
     - 79 / 198 / 217
     - 644.7 / 651.8 / 499.2
     - 72.0 / 61.6 / 109.8
   * - 3
     - N2 lane 0, N1 lane 1, N0 lane 2
     - M2 to M7, 0
     - 79 / 198 / 207 / 233
     - 654.7 / 629.6 / 667.0 / 510.0
     - 72.3 / 74.8 / 65.6 / 112.9
   * - 4
     - S2 lane 0, S1 lane 1, S0 lane 2
     - M2 to M7, 0 to 1
     - 79 / 198 / 207 / 168
     - 655.1 / 631.2 / 666.7 / 518.9
     - 72.4 / 74.8 / 65.4 / 91.5
   * - 5
     - S1 lane 0, S0 lane 1
     - M2 to M7, 0 to 1
     - 79 / 198 / 153
     - 645.1 / 653.2 / 495.9
     - 72.4 / 61.2 / 80.4
   * - 6
     - S0 lane 0
     - M2 to M7, 0 to 1
     - 79 / 168
     - 667.3 / 501.3
     - 58.5 / 75.7
   * - 7
     - none
     - M2 to M7, 0
     - 35
     - 512.8
     - 70.3

.. end generated result-links

.. begin generated result-readies, written by make integration-tables: do not edit by hand

.. list-table:: Result links, readies from the merge outward (eco-parity, cluster-7, flat-eco-r5 at ff9e29d)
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
     - 49
     - 558.8
     - 157.9
   * - 1
     - N0 lane 0
     - M2 to M7, 3
     - 123 / 67
     - 453.6 / 742.3
     - 205.3 / 94.9
   * - 2
     - N0 lane 1, N1 lane 0
     - M2 to M7, 4
     - 147 / 186 / 67
     - 361.5 / 632.8 / 753.4
     - 236.8 / 142.9 / 75.0
   * - 3
     - N0 lane 2, N1 lane 1, N2 lane 0
     - M2 to M7, 4
     - 166 / 208 / 186 / 67
     - 361.1 / 606.1 / 644.9 / 754.5
     - 230.5 / 141.2 / 122.7 / 82.5
   * - 4
     - S0 lane 2, S1 lane 1, S2 lane 0
     - M2 to M7, 5
     - 169 / 208 / 186 / 67
     - 317.7 / 604.4 / 644.8 / 753.9
     - 261.8 / 142.0 / 122.5 / 82.7
   * - 5
     - S0 lane 1, S1 lane 0
     - M2 to M5, 5
     - 150 / 186 / 67
     - 264.8 / 631.6 / 753.1
     - 275.7 / 143.6 / 75.1
   * - 6
     - S0 lane 0
     - M2 to M7, 5
     - 127 / 67
     - 355.6 / 741.5
     - 246.3 / 95.4
   * - 7
     - none
     - M2 to M5, 2
     - 53
     - 632.1
     - 127.1

.. end generated result-readies

Lanes and their ties
--------------------

Every engine has three forward and three return lanes, each with its credit or ready, so every slot carries the same 411 feedthrough pins on its east edge. The lanes that no link needs are still stations in the layout.

.. begin generated tied-lanes, written by make integration-tables: do not edit by hand

Their inputs are tied low, and their registers are timed like the others (the worst setup of slot 3's and slot 4's output groups, 640.1 and 641.2 ps in flat-eco-r5, starts in a return lane that no link uses).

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

.. list-table:: Ring, resets, clocks and test nets (eco-parity, cluster-7, flat-eco-r5 at ff9e29d)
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
     - top to N0 40; N0 to N1 181; N1 to N2 181; N2 to N3 181; N3 to S3 67; S3 to S2 181; S2 to S1 181; S1 to S0 181; S0 to top 44
     - 2,632.6 (S1 to S0) to 3,536.2 (S0 to top)
     - 51.0 (top to N0) to 163.7 (S1 to S0)
   * - ``rst_n``
     - 1
     - cluster synchronizer at 122, 162, then repeaters at 123 (two), 199, 292, 380, 472, 573, branching to each slot
     - 17, 175, 356, 536 to N0 to N3, 19, 177, 358, 538 to S0 to S3
     - slots 0 to 7: 836.6, 690.0, 536.4, 449.3, 449.4, 536.4, 689.0, 836.8
     - 61.4 (slot 7) to 237.4 (slot 3)
   * - ``ring_rst_n``
     - 1
     - cluster synchronizer at 132, 164, then repeaters at 129 (two), 161, 259, 327, 425, 495, 582, branching to each slot
     - 27, 159, 340, 520 to N0 to N3, 35, 166, 347, 527 to S0 to S3
     - 3,058.8 (slot 4) to 3,593.2 (slot 0). In the shift mode, from the port: 4,989.4 (slot 4) to 5,535.6 (slot 0)
     - 77.1 (slot 0) to 313.7 (slot 4)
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
     - shift mode, ``scan_out`` of the ``ring_clk`` chains: 5,895.4 (slot 3) to 6,486.0 (slot 0)
     - ``scan_in[42]`` 29.6, ``scan_in[43]`` 31.6, the others 35.3 or more

.. end generated channel-nets

The clocks and the two test controls have no segment slack. The clock trees are described with their arrival times in the integration notes (Chamoli-DPI integration notes, section Clocks). ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so the timer sees them as constants.

.. begin generated test-controls, written by make integration-tables: do not edit by hand

Their wires are checked for slew instead, and the worst pin of either in flat-eco-r5 is ``u_engine[7]/test_mode`` at 214.0 ps against the flat check's limit of 320 ps at SS. The ring's own port path, from ``ring_in_data[5]`` to the ring controller, has 1,260.3 ps of setup and is not an engine segment.

.. end generated test-controls

Engine port budgets
-------------------

One set of budgets holds in all eight slots, because every engine port is registered inside the engine and the slots differ only in the wire outside. The engine's SDC gives each port the outside share as its input or output delay, counted from the register nearest the mean clock arrival inside the engine. The figures below are the functional mode unless noted. Both modes assume a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.

.. begin generated engine-port-budgets, written by make integration-tables: do not edit by hand

``make integration-tables`` wrote the flat figures from the long-bus segments of flat-eco-r5. A segment's figure is the worst path of the whole segment, so a port group is given the segments whose worst path ends at a register of its kind.

.. list-table:: Engine port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Inside, outside
     - SDC delay
     - Reason
     - Flat figure (flat-eco-r5)
   * - ``dl_valid``, ``dl_sop``, ``dl_eop``, ``dl_bytes``, ``dl_data``, ``rl_ready``, ``dlane_in_sop``, ``dlane_in_eop``, ``dlane_in_bytes``, ``dlane_in_data``, ``dlane_out_credit``, ``rlane_in_data``
     - ``clk``
     - 30%, 70%
     - input 823 ps
     - the bus plan leaves the engine 353 ps from pin to register, and the rest covers the channel wire, 20 ps of slot-to-slot skew, 35 ps of uncertainty and OCV
     - Worst setup 235.1 ps (link 1, dispatch to slot 0's lane 0 station). Hold 52.2 ps (link 5, slot 6's lane 0 station to slot 5's own link)
   * - ``dlane_in_valid``, ``rlane_in_valid``, ``rlane_out_ready``
     - ``clk``
     - 40%, 60%
     - input 706 ps
     - these enable a station's clock gate, whose clock arrives about 100 ps ahead of the registers and which needs 65 ps of setup
     - Worst setup 264.8 ps (ready of link 5, the merge to slot 7's lane 1 station). No hold figure is reported for the gate enables on their own
   * - ``dl_credit``, ``rl_valid``, ``rl_data``, ``dlane_out_*``, ``dlane_in_credit``, ``rlane_out_valid``, ``rlane_out_data``, ``rlane_in_ready``
     - ``clk``
     - 30%, 70%
     - output 823 ps
     - as the link inputs
     - Worst setup 495.9 ps (result link 5, slot 7's lane 1 station to the merge). Hold 52.2 ps (link 5, slot 6's lane 0 station to slot 5's own link)
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[4]``
     - ``clk``
     - 30%, 70%
     - input 823 ps
     - as the link inputs. ``scan_en`` and ``test_mode`` are constants by case analysis
     - ``scan_in`` hold 29.6 ps (``scan_in[42]``, slot 7) and 31.6 ps (``scan_in[43]``, slot 7)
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
     - from the cluster's synchronizer, 449.3 ps (slot 3) to 836.8 ps (slot 7)
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``scan_in[5]``
     - ``ring_clk``
     - 30%, 70%
     - input 2,800 ps
     - the 70% share of the 4,000 ps ring period. ``ring_rst_n`` also has ``set_max_delay`` 4,000 ps and no hold
     - Worst setup 2,632.6 ps (ring, slot 6 to slot 7). Hold 51.0 ps (ring, the ring controller to slot 0)
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out[5]``
     - ``ring_clk``
     - 30%, 70%
     - output 2,800 ps
     - as the ring inputs
     - Worst setup 2,632.6 ps (ring, slot 6 to slot 7). Hold 54.2 ps (ring, slot 7 to the ring controller)
   * - every port, shift mode
     - both at 100 MHz
     - 70%, 30%
     - 3,000 ps of 10,000 ps
     - shift paths are short, so the outside gets a fixed 3 ns
     - worst setup 4,989.4 ps (``ring_rst_n`` into slot 4), hold as the functional mode

.. end generated engine-port-budgets

The sign-off configuration of the engine states the same budgets for its own check (input 0 to 0.706 ns and output 0 to 0.823 ns on every port in the functional mode, 2.8 ns on the ring ports, 3.0 ns in the shift mode). It gives the inputs the gate-enable bound of 0.706 ns throughout, which the SDC tightens for the ``clk`` data inputs to 0.823 ns of outside delay.

The cluster's own port budgets face the chip. They are in the integration notes (Chamoli-DPI integration notes, section Port budgets).

Flat timing by slot
-------------------

The budgets are checked flat, with both levels timed together and every slot read from the routed engine's netlist and parasitics, under the cluster's SDC and the engine's own crossings and SRAM derates (``make flat-timing``).

.. begin generated flat-slots-intro, written by make integration-tables: do not edit by hand

In flat-eco-r5 every group of every slot met setup at SS and hold at FF, in both modes, and the flat timing check finds no fault in its tables. The inside setup ends at an SRAM pin (``u_window.banks[1].u_bank.macro/addr_in[7]``) and is an estimate.

.. end generated flat-slots-intro

.. begin generated flat-slots, written by make integration-tables: do not edit by hand

.. list-table:: Flat timing of the functional mode, worst slack in ps, setup at SS and hold at FF (flat-eco-r5)
   :header-rows: 1

   * - Slot
     - Inside, setup
     - Inside, hold
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - 0
     - +47.5
     - +9.8
     - +235.1
     - +35.3
     - +499.2
     - +72.1
   * - 1
     - +47.5
     - +9.8
     - +606.1
     - +72.0
     - +616.9
     - +52.3
   * - 2
     - +47.5
     - +9.8
     - +536.4
     - +52.3
     - +618.3
     - +59.7
   * - 3
     - +47.5
     - +9.8
     - +449.3
     - +59.7
     - +640.1
     - +72.3
   * - 4
     - +47.5
     - +9.8
     - +449.4
     - +59.7
     - +641.2
     - +72.4
   * - 5
     - +47.5
     - +9.8
     - +536.4
     - +52.2
     - +617.4
     - +59.7
   * - 6
     - +47.5
     - +9.8
     - +604.4
     - +72.4
     - +616.5
     - +52.2
   * - 7
     - +47.5
     - +9.8
     - +253.7
     - +29.6
     - +495.9
     - +54.2

The inputs of slots 0 and 7 have the least room in flat-eco-r5, since dispatch and merge in the top strip drive them. The engine clock pins of the slots lie within 10.3 ps of each other at SS and 11.4 ps at FF, against the 20 ps that the budget allows.

.. end generated flat-slots

What was not checked
--------------------

- The segment lengths are centroid distances. The registers of one station spread over up to 70 um (return lane 1 runs from x 80.7 to 150.4 um), so one bit's segment can differ from the listed length by about that much.
- The slacks rest on the SRAMs' typical-only views and are estimates wherever a group's worst path touches an SRAM (the inside setup of every slot).
- The hold of the clock-gate enables (``dlane_in_valid``, ``rlane_in_valid``, ``rlane_out_ready``) is not reported on its own, because no segment's worst hold path ends at a clock gate.
- The cluster's grid above M5 was redesigned for its IR-drop share, with straps that take 20% of M6 and 10% of M7. The ring, reset and test wires above are read from the layout that their table names, which carries that grid.
