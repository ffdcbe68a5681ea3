Chamoli-DPI six-engine bus plan and budgets
===========================================

``dpi_cluster6`` keeps the eight-engine cluster's long-bus plan with one column fewer. A dispatch link for slot s
leaves the top strip, is registered once in every engine that it passes on the way out (a forward lane station),
and ends in the link input buffer of engine s. Its credit comes back through the same stations, a result link goes
the other way through the return lane stations to the merge, and its ready follows the dispatch direction. The ring
passes through a stage in every engine, and the resets, the clocks and the test wires run along the center channel
with repeaters only.

The engine is release 1.2's, with three lanes each way, sized for four columns. With three columns at most two are
needed, so every slot has at least one unused lane, which is tied inactive at its slot (Chamoli-DPI specification,
section Six-engine derivative).

How the figures were taken
--------------------------

.. begin generated bus-layout-runs, written by make integration-tables: do not edit by hand

Lengths and repeaters come from the routed layouts of runs eco-parity and cluster6-1 (commit f4a7ada).

.. end generated bus-layout-runs

Segment lengths are Manhattan distances between the centroids of the launching and capturing register groups in
cluster coordinates, measured as for the eight-engine cluster (Chamoli-DPI bus plan and budgets, section How the
figures were taken).

.. begin generated bus-flat-runs, written by make integration-tables: do not edit by hand

Slacks come from run flat-c6-1, which times the netlists and SPEF of the sign-off runs so-engine-eco-r5 and c6-layout together. Setup is at SS and hold at FF, in the functional mode unless a cell says otherwise. Besides the worst path of each slot group, flat-c6-1 writes a long-bus table with the worst setup and hold of every register-to-register segment of the plan in both modes. ``make integration-tables`` writes the tables and slack sentences of this page from that table and the slot groups (``doc/layout_tables.py bus`` and ``doc/timing_tables.py``), with the lengths, layers and repeaters of cluster6-1, and each names the runs that it was written from. Every slack is the figure of its own segment or group.

.. end generated bus-flat-runs

Every figure through an SRAM rests on the SRAMs' typical-only views and is an estimate. No segment of this page
passes through an SRAM.

Stations inside the engine
--------------------------

The engine's layout is the one that the ECO of release 1.2 changed, and the ECO moved no station.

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

Because the stations sit 113 to 145 um from the west edge, a hop from a station in one column to the station of the next lane in the next column is one column pitch (180.576 um) plus the change in height between the lanes, 177 to 198 um in all (eco-parity, cluster6-1). The plan's estimate of at most about 180 um holds only for a lane whose station stays at the same height. The last hop into an own link is 71 um, because the link input buffer sits at the west edge.

.. end generated station-hops

Lanes and their ties
--------------------

Lanes 0 and 1 of column 0 carry the links of columns 1 and 2, and lane 0 of column 1 carries the link of column 2.
Every other lane of an engine is unused: its inputs (forward data, valid, header, end and byte count and the return
ready from the west, and the credit and return data and valid from the east) are tied low at its slot, and its
outputs are left open. Its stations then hold their reset state. N0 to N2 are slots 0 to 2, and S0 to S2 are
slots 5 to 3 (column 0 to column 2 of the south row).

``make integration-tables`` writes the table from the derivative's final DEF and stops if a lane that the plan
leaves unused has an input that no tie cell beside its slot drives, or an output that reaches anything, or if a lane
that carries a link is tied.

.. begin generated unused-lanes, written by make integration-tables: do not edit by hand

In cluster6-1 the 1,644 inputs of the unused lanes are tied low, each by a ``TIELOx1_ASAP7_75t_L`` of its own beside its slot, and their 1,644 outputs are left open. No wire of an unused lane crosses a channel.

.. list-table:: Lane use by slot (forward and return lane i carry the same link, run cluster6-1)
   :header-rows: 1

   * - Engine
     - Lane 0
     - Lane 1
     - Lane 2
     - Ties
   * - N0 (slot 0)
     - link 1
     - link 2
     - unused
     - lane 2: west inputs in the top strip and east inputs in the channel east of N0
   * - N1 (slot 1)
     - link 2
     - unused
     - unused
     - lanes 1 and 2: west inputs in the channel west of N1 and east inputs in the channel east of N1
   * - N2 (slot 2)
     - unused
     - unused
     - unused
     - lanes 0, 1 and 2: west inputs in the channel west of N2 and east inputs in the tie strip
   * - S0 (slot 5)
     - link 4
     - link 3
     - unused
     - lane 2: west inputs in the top strip and east inputs in the channel east of S0
   * - S1 (slot 4)
     - link 3
     - unused
     - unused
     - lanes 1 and 2: west inputs in the channel west of S1 and east inputs in the channel east of S1
   * - S2 (slot 3)
     - unused
     - unused
     - unused
     - lanes 0, 1 and 2: west inputs in the channel west of S2 and east inputs in the tie strip

.. end generated unused-lanes

.. begin generated tied-lanes, written by make integration-tables: do not edit by hand

flat-c6-1 finds the 1,644 tied lane inputs and 1,644 open lane outputs at the slot boundaries and times no path through them. The last column's output groups, whose lanes all stand unused, are timed from the slots' own result links (the worst setup of slot 2's and slot 3's, 654.9 and 655.4 ps, starts at ``u_match_report.rl_valid``).

.. end generated tied-lanes

Channel crossings
-----------------

The channels between columns are 11.664 um wide, and the tie strip lies east of the last column.

.. begin generated channel-crossings, written by make integration-tables: do not edit by hand

Between columns the lane wires cross the channel from an east-edge pin to the west-edge pin at the same height. In cluster6-1 the wires that cross a channel number 274 east of column 0 and 137 east of column 1 in each row, since every column needs one lane fewer than the column before it. Of the wires of a channel, 92 to 158 are one straight piece of M4 and the rest jog on M2, M3, M5 and M6 near the pins. 0 to 34 wires of a channel have a repeater. The unused lanes end at their slots' edges (see Lanes and their ties).

.. end generated channel-crossings

Dispatch links
--------------

Each link is 70 wires east (valid, header, end, 3 byte-count bits, 64 data bits) and one credit west. Segments are
listed from the top strip outward, and the lane named is the feedthrough pair ``dlane_in_*[i]`` (west edge) to
``dlane_out_*[i]`` (east edge) of that engine. Dispatch feeds six links, 822 wires into the column-0 engines.

.. begin generated dispatch-links, written by make integration-tables: do not edit by hand

.. list-table:: Dispatch links, forward wires (eco-parity, cluster6-1, flat-c6-1 at f4a7ada)
   :header-rows: 1

   * - Link
     - Stations (engine, lane)
     - Layers, repeaters to the first engine
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - none, ends in N0
     - M2 to M7, 0 to 1
     - 58
     - 242.6
     - 87.4
   * - 1
     - N0 lane 0
     - M2 to M7, 0 to 2
     - 168 / 71
     - 255.7 / 744.0
     - 105.2 / 59.1
   * - 2
     - N0 lane 1, N1 lane 0
     - M2 to M7, 0 to 2
     - 190 / 177 / 71
     - 277.5 / 710.1 / 742.0
     - 124.2 / 79.2 / 56.6
   * - 3
     - S0 lane 1, S1 lane 0
     - M2 to M7, 0 to 3
     - 176 / 177 / 71
     - 277.8 / 711.2 / 742.6
     - 120.2 / 79.2 / 56.6
   * - 4
     - S0 lane 0
     - M2 to M7, 0 to 2
     - 164 / 71
     - 282.3 / 744.4
     - 109.5 / 59.1
   * - 5
     - none, ends in S0
     - M2 to M7, 0 to 1
     - 54
     - 246.5
     - 86.1

.. end generated dispatch-links

.. begin generated link-worst, written by make integration-tables: do not edit by hand

Over every link segment in flat-c6-1, the worst setup is 242.6 ps, on the forward wires of link 0 from dispatch to slot 0's own link, and the worst hold is 56.6 ps, on the forward wires of link 2 from slot 1's lane 0 station to slot 2's own link and on the forward wires of link 3 from slot 4's lane 0 station to slot 3's own link.

.. end generated link-worst

.. begin generated dispatch-credits, written by make integration-tables: do not edit by hand

.. list-table:: Dispatch links, credits from the engine back to dispatch (eco-parity, cluster6-1, flat-c6-1 at f4a7ada)
   :header-rows: 1

   * - Link
     - Stations
     - Layers, repeaters to dispatch
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - none
     - M2 to M7, 0
     - 50
     - 633.3
     - 69.0
   * - 1
     - N0 lane 0
     - M2 to M7, 0
     - 67 / 115
     - 833.6 / 612.8
     - 73.4 / 92.0
   * - 2
     - N1 lane 0, N0 lane 1
     - M3 to M5, 0
     - 67 / 183 / 150
     - 833.9 / 770.9 / 628.6
     - 75.3 / 119.3 / 92.0
   * - 3
     - S1 lane 0, S0 lane 1
     - M2 to M5, 0
     - 67 / 183 / 153
     - 833.3 / 771.2 / 617.4
     - 75.6 / 119.2 / 93.0
   * - 4
     - S0 lane 0
     - M2 to M7, 0
     - 67 / 107
     - 833.2 / 603.8
     - 73.6 / 99.0
   * - 5
     - none
     - M3 to M7, 0
     - 53
     - 634.5
     - 77.5

.. end generated dispatch-credits

Result links
------------

Each result link is 65 wires west (valid and 64 data bits) and one ready east. Segments are listed from the engine
toward the merge, and a return station is a 2-entry buffer, so the ready is registered in every station as well.

.. begin generated result-links, written by make integration-tables: do not edit by hand

.. list-table:: Result links, records from the engine to the merge (eco-parity, cluster6-1, flat-c6-1 at f4a7ada)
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
     - 88
     - 543.1
     - 80.4
   * - 1
     - N0 lane 0
     - M2 to M7, 0
     - 79 / 189
     - 654.5 / 541.2
     - 72.0 / 82.5
   * - 2
     - N1 lane 0, N0 lane 1
     - M2 to M7, 0 to 1
     - 79 / 198 / 205
     - 654.9 / 639.7 / 494.1
     - 73.7 / 74.7 / 85.1
   * - 3
     - S1 lane 0, S0 lane 1
     - M2 to M7, 0 to 1
     - 79 / 198 / 162
     - 655.4 / 640.7 / 438.0
     - 73.9 / 74.7 / 97.8
   * - 4
     - S0 lane 0
     - M2 to M7, 0 to 1
     - 79 / 155
     - 654.9 / 495.2
     - 72.0 / 99.7
   * - 5
     - none
     - M2 to M7, 0
     - 44
     - 453.5
     - 79.2

.. end generated result-links

.. begin generated result-readies, written by make integration-tables: do not edit by hand

.. list-table:: Result links, readies from the merge outward (eco-parity, cluster6-1, flat-c6-1 at f4a7ada)
   :header-rows: 1

   * - Link
     - Stations
     - Layers, repeaters to the first engine
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - none
     - M2 to M5, 2
     - 48
     - 627.4
     - 138.7
   * - 1
     - N0 lane 0
     - M2 to M5, 4
     - 124 / 67
     - 367.2 / 755.3
     - 245.4 / 81.9
   * - 2
     - N0 lane 1, N1 lane 0
     - M2 to M7, 4
     - 147 / 186 / 67
     - 363.2 / 647.7 / 753.8
     - 228.4 / 129.0 / 79.3
   * - 3
     - S0 lane 1, S1 lane 0
     - M2 to M7, 5
     - 152 / 186 / 67
     - 294.6 / 647.7 / 753.3
     - 273.2 / 129.0 / 79.5
   * - 4
     - S0 lane 0
     - M2 to M5, 4
     - 128 / 67
     - 385.6 / 754.8
     - 230.7 / 82.1
   * - 5
     - none
     - M2 to M7, 3
     - 52
     - 529.8
     - 172.3

.. end generated result-readies

Ring, clocks, resets and test
-----------------------------

The ring runs from the top strip through N0 to N2, crosses the center channel and comes back through S2 to S0, then
through one register to ``ring_out``, 8 ``ring_clk`` cycles in all.

.. begin generated channel-routes, written by make integration-tables: do not edit by hand

These nets leave the top strip in the center channel and reach each engine at its channel-side pins. The router ran them on M2 to M7, and repair put repeaters in the channel rows (y 157 to 166 um). The repeater sites below are x positions in um along the channel, in order from the top strip. On the resets the sites came out 4 to 101 um apart, against the plan's 150 um.

.. end generated channel-routes

.. begin generated channel-nets, written by make integration-tables: do not edit by hand

.. list-table:: Ring, resets, clocks and test nets (eco-parity, cluster6-1, flat-c6-1 at f4a7ada)
   :header-rows: 1

   * - Net group
     - Width
     - Stations or repeater sites
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Ring (``ring_clk``)
     - 17 each way
     - a ring stage in every engine. Repeaters on each hop: top to N0 1; N0 to N1 1 to 2; N1 to N2 1 to 2; N2 to S2 0; S2 to S1 2; S1 to S0 2; S0 to top 0
     - top to N0 57; N0 to N1 181; N1 to N2 181; N2 to S2 67; S2 to S1 181; S1 to S0 181; S0 to top 66
     - 2,680.6 (S1 to S0) to 3,529.0 (S0 to top)
     - 47.0 (top to N0) to 166.9 (S2 to S1)
   * - ``rst_n``
     - 1
     - cluster synchronizer at 102, 162, then repeaters at 102 (3), 139, 240, 306, 401, branching to each slot
     - 15, 195, 376 to N0 to N2, 17, 198, 379 to S0 to S2
     - slots 0 to 5: 837.8, 694.8, 568.9, 568.9, 694.9, 837.6
     - 64.6 (slot 0) to 178.4 (slot 3)
   * - ``ring_rst_n``
     - 1
     - cluster synchronizer at 91, 164, then repeaters at 94, 98, 161, 259, 329, 422, branching to each slot
     - 20, 201, 381 to N0 to N2, 27, 207, 388 to S0 to S2
     - 3,243.3 (slot 2) to 3,566.7 (slot 5). In the shift mode, from the port: 5,281.0 (slot 2) to 5,606.7 (slot 5)
     - 92.8 (slot 5) to 234.7 (slot 2)
   * - ``clk``
     - 1
     - clock tree, 5 buffers from the pin to each engine pin, trunk on M6 and M7 along the center channel, double-spaced nets
     - 
     - 
     - 
   * - ``ring_clk``
     - 1
     - clock tree as ``clk``, 6 buffers to each engine pin
     - 
     - 
     - 
   * - ``scan_en``
     - 1
     - buffer tree of 10 sites from x 18 to 466, with 5 (N0, S0) to 9 (N2, S2) buffers between the pin and an engine
     - 
     - constant in both modes, not timed
     - 
   * - ``test_mode``
     - 1
     - repeaters at 102, 181, 272, 332, 422, 1 (N0, S0) to 5 (N2, S2) on the way
     - 
     - constant in both modes, not timed
     - 
   * - Engine scan chains
     - 36 in, 36 out
     - repeaters only, 1 to 5 on a ``scan_in`` wire and 2 to 6 on a ``scan_out`` wire, each chain listed in the integration notes (Chamoli-DPI six-engine integration notes, section Test)
     - 115 to 509 from the port to the engine pin
     - shift mode, ``scan_out`` of the ``ring_clk`` chains: 6,133.3 (slot 3) to 6,483.1 (slot 0)
     - ``scan_in[33]`` 37.8, ``scan_in[34]`` 38.0, the others 38.6 or more

.. end generated channel-nets

The clocks and the two test controls have no segment slack. ``scan_en`` and ``test_mode`` are held by case analysis
in both modes, so the timer sees them as constants.

.. begin generated test-controls, written by make integration-tables: do not edit by hand

Their wires are checked for slew instead, and the worst pin of either in flat-c6-1 is ``u_engine[0]/test_mode`` at 210.0 ps against the flat check's limit of 320 ps at SS. The ring's own port path, from ``ring_in_data[10]`` to the ring controller, has 1,317.6 ps of setup and is not an engine segment.

.. end generated test-controls

Engine port budgets
-------------------

The engine is not timed again: its port budgets hold unchanged in all six slots, since every engine port is
registered inside the engine and the slots differ only in the wire outside. They are the eight-engine cluster's
(Chamoli-DPI bus plan and budgets, section Engine port budgets), and the table gives the derivative's flat figures.

.. begin generated engine-port-budgets, written by make integration-tables: do not edit by hand

``make integration-tables`` wrote the flat figures from the long-bus segments of flat-c6-1. A segment's figure is the worst path of the whole segment, so a port group is given the segments whose worst path ends at a register of its kind.

.. list-table:: Engine port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Inside, outside
     - SDC delay
     - Reason
     - Flat figure (flat-c6-1)
   * - ``dl_valid``, ``dl_sop``, ``dl_eop``, ``dl_bytes``, ``dl_data``, ``rl_ready``, ``dlane_in_sop``, ``dlane_in_eop``, ``dlane_in_bytes``, ``dlane_in_data``, ``dlane_out_credit``, ``rlane_in_data``
     - ``clk``
     - 30%, 70%
     - input 823 ps
     - the bus plan leaves the engine 353 ps from pin to register, and the rest covers the channel wire, 20 ps of slot-to-slot skew, 35 ps of uncertainty and OCV
     - Worst setup 242.6 ps (link 0, dispatch to slot 0's own link). Hold 56.6 ps (link 2, slot 1's lane 0 station to slot 2's own link)
   * - ``dlane_in_valid``, ``rlane_in_valid``, ``rlane_out_ready``
     - ``clk``
     - 40%, 60%
     - input 706 ps
     - these enable a station's clock gate, whose clock arrives about 100 ps ahead of the registers and which needs 65 ps of setup
     - Worst setup 294.6 ps (ready of link 3, the merge to slot 5's lane 1 station). No hold figure is reported for the gate enables on their own
   * - ``dl_credit``, ``rl_valid``, ``rl_data``, ``dlane_out_*``, ``dlane_in_credit``, ``rlane_out_valid``, ``rlane_out_data``, ``rlane_in_ready``
     - ``clk``
     - 30%, 70%
     - output 823 ps
     - as the link inputs
     - Worst setup 438.0 ps (result link 3, slot 5's lane 1 station to the merge). Hold 56.6 ps (link 2, slot 1's lane 0 station to slot 2's own link)
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[4]``
     - ``clk``
     - 30%, 70%
     - input 823 ps
     - as the link inputs. ``scan_en`` and ``test_mode`` are constants by case analysis
     - ``scan_in`` hold 37.8 ps (``scan_in[33]``, slot 5) and 38.0 ps (``scan_in[34]``, slot 5)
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
     - from the cluster's synchronizer, 568.9 ps (slot 2) to 837.8 ps (slot 0)
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``scan_in[5]``
     - ``ring_clk``
     - 30%, 70%
     - input 2,800 ps
     - the 70% share of the 4,000 ps ring period. ``ring_rst_n`` also has ``set_max_delay`` 4,000 ps and no hold
     - Worst setup 2,680.6 ps (ring, slot 4 to slot 5). Hold 47.0 ps (ring, the ring controller to slot 0)
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out[5]``
     - ``ring_clk``
     - 30%, 70%
     - output 2,800 ps
     - as the ring inputs
     - Worst setup 2,680.6 ps (ring, slot 4 to slot 5). Hold 65.8 ps (ring, slot 5 to the ring controller)
   * - every port, shift mode
     - both at 100 MHz
     - 70%, 30%
     - 3,000 ps of 10,000 ps
     - shift paths are short, so the outside gets a fixed 3 ns
     - worst setup 5,281.0 ps (``ring_rst_n`` into slot 2), hold as the functional mode

.. end generated engine-port-budgets

Flat timing by slot
-------------------

The budgets are checked flat, with both levels timed together and every slot read from the routed engine's netlist
and parasitics, under the cluster's SDC and the engine's own crossings and SRAM derates.

.. begin generated flat-slots-intro, written by make integration-tables: do not edit by hand

In flat-c6-1 every group of every slot met setup at SS and hold at FF, in both modes, and the flat timing check finds no fault in its tables. The inside setup ends at an SRAM pin (``u_window.banks[1].u_bank.macro/addr_in[7]``) and is an estimate.

.. end generated flat-slots-intro

.. begin generated flat-slots, written by make integration-tables: do not edit by hand

.. list-table:: Flat timing of the functional mode, worst slack in ps, setup at SS and hold at FF (flat-c6-1)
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
     - +242.6
     - +47.0
     - +494.1
     - +59.1
   * - 1
     - +47.5
     - +9.8
     - +647.7
     - +59.1
     - +639.7
     - +56.6
   * - 2
     - +47.5
     - +9.8
     - +568.9
     - +56.6
     - +654.9
     - +73.7
   * - 3
     - +47.5
     - +9.8
     - +568.9
     - +56.6
     - +655.4
     - +73.9
   * - 4
     - +47.5
     - +9.8
     - +647.7
     - +59.1
     - +640.7
     - +56.6
   * - 5
     - +47.5
     - +9.8
     - +246.5
     - +37.8
     - +438.0
     - +59.1

The inputs of slots 0 and 5 have the least room in flat-c6-1, since dispatch and merge in the top strip drive them. The engine clock pins of the slots lie within 6.0 ps of each other at SS and 6.4 ps at FF, against the 20 ps that the budget allows.

.. end generated flat-slots

What was not checked
--------------------

- The segment lengths are centroid distances, which can differ from one bit's segment by the spread of a station's
  registers, up to about 70 um.
- The slacks rest on the SRAMs' typical-only views and are estimates wherever a group's worst path touches an SRAM.
