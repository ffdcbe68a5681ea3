Chamoli-DPI six-engine bus plan and budgets
===========================================

``dpi_cluster6`` keeps the eight-engine cluster's long-bus plan with one column fewer. A dispatch link for slot s
leaves the top strip, is registered once in every engine that it passes on the way out (a forward lane station),
and ends in the link input buffer of engine s. Its credit comes back through the same stations, a result link goes
the other way through the return lane stations to the merge, and its ready follows the dispatch direction. The ring
passes through a stage in every engine, and the resets, the clocks and the test wires run along the center channel
with repeaters only.

The engine is the patched one (release 1.2's parity injection and the decoder repair), with three lanes each way, sized for four columns. With three columns at most two are
needed, so every slot has at least one unused lane, which is tied inactive at its slot (Chamoli-DPI specification,
section Six-engine derivative).

How the figures were taken
--------------------------

.. begin generated bus-layout-runs, written by make integration-tables: do not edit by hand

Lengths and repeaters come from the routed layouts of runs decoder-2 and cluster6-4 (commit efc3000).

.. end generated bus-layout-runs

Segment lengths are Manhattan distances between the centroids of the launching and capturing register groups in
cluster coordinates, measured as for the eight-engine cluster (Chamoli-DPI bus plan and budgets, section How the
figures were taken).

.. begin generated bus-flat-runs, written by make integration-tables: do not edit by hand

Slacks come from run flat-c6-r11, which times the netlists and SPEF of the sign-off runs so-engine-eco-r11 and so-cluster6-r11 together. Setup is at SS and hold at FF, in the functional mode unless a cell says otherwise. Besides the worst path of each slot group, flat-c6-r11 writes a long-bus table with the worst setup and hold of every register-to-register segment of the plan in both modes. ``make integration-tables`` writes the tables and slack sentences of this page from that table and the slot groups (``doc/layout_tables.py bus`` and ``doc/timing_tables.py``), with the lengths, layers and repeaters of cluster6-4, and each names the runs that it was written from. Every slack is the figure of its own segment or group.

.. end generated bus-flat-runs

Every figure through an SRAM rests on the SRAMs' typical-only views and is an estimate. No segment of this page
passes through an SRAM.

Stations inside the engine
--------------------------

The engine was laid out from the patched RTL (decoder-2), and its stations stand where that layout put them.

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

Because the stations sit 86 to 145 um from the west edge, a hop from a station in one column to the station of the next lane in the next column is one column pitch (180.576 um) plus the change in height between the lanes, 181 to 217 um in all (decoder-2, cluster6-4). The plan's estimate of at most about 180 um holds only for a lane whose station stays at the same height. The last hop into an own link is 63 um, because the link input buffer sits at the west edge.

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

In cluster6-4 the 1,644 inputs of the unused lanes are tied low, each by a ``TIELOx1_ASAP7_75t_L`` of its own beside its slot, and their 1,644 outputs are left open. No wire of an unused lane crosses a channel.

.. list-table:: Lane use by slot (forward and return lane i carry the same link, run cluster6-4)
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

flat-c6-r11 finds the 1,644 tied lane inputs and 1,644 open lane outputs at the slot boundaries and times no path through them. The last column's output groups, whose lanes all stand unused, are timed from the slots' own result links (the worst setup of slot 2's and slot 3's, 651.7 and 657.9 ps, starts at ``u_match_report.rl_valid``).

.. end generated tied-lanes

Channel crossings
-----------------

The channels between columns are 11.664 um wide, and the tie strip lies east of the last column.

.. begin generated channel-crossings, written by make integration-tables: do not edit by hand

Between columns the lane wires cross the channel from an east-edge pin to the west-edge pin at the same height. In cluster6-4 the wires that cross a channel number 274 east of column 0 and 137 east of column 1 in each row, since every column needs one lane fewer than the column before it. Of the wires of a channel, 92 to 183 are one straight piece of M4 and the rest jog on M2, M3, M5 and M6 near the pins. No channel wire has a repeater. The unused lanes end at their slots' edges (see Lanes and their ties).

.. end generated channel-crossings

Dispatch links
--------------

Each link is 70 wires east (valid, header, end, 3 byte-count bits, 64 data bits) and one credit west. Segments are
listed from the top strip outward, and the lane named is the feedthrough pair ``dlane_in_*[i]`` (west edge) to
``dlane_out_*[i]`` (east edge) of that engine. Dispatch feeds six links, 822 wires into the column-0 engines.

.. begin generated dispatch-links, written by make integration-tables: do not edit by hand

.. list-table:: Dispatch links, forward wires (decoder-2, cluster6-4, flat-c6-r11 at efc3000)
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
     - 57
     - 274.4
     - 85.4
   * - 1
     - N0 lane 0
     - M2 to M7, 0 to 1
     - 175 / 63
     - 239.1 / 793.6
     - 118.8 / 54.5
   * - 2
     - N0 lane 1, N1 lane 0
     - M2 to M7, 0 to 2
     - 186 / 188 / 63
     - 259.9 / 685.7 / 781.6
     - 129.5 / 84.1 / 61.1
   * - 3
     - S0 lane 1, S1 lane 0
     - M2 to M7, 0 to 2
     - 166 / 188 / 63
     - 287.3 / 680.8 / 785.5
     - 125.6 / 83.0 / 62.3
   * - 4
     - S0 lane 0
     - M2 to M7, 0 to 1
     - 170 / 63
     - 248.6 / 787.0
     - 116.9 / 53.1
   * - 5
     - none, ends in S0
     - M2 to M7, 0 to 1
     - 52
     - 290.3
     - 81.6

.. end generated dispatch-links

.. begin generated link-worst, written by make integration-tables: do not edit by hand

Over every link segment in flat-c6-r11, the worst setup is 239.1 ps, on the forward wires of link 1 from dispatch to slot 0's lane 0 station, and the worst hold is 53.1 ps, on the forward wires of link 4 from slot 5's lane 0 station to slot 4's own link.

.. end generated link-worst

.. begin generated dispatch-credits, written by make integration-tables: do not edit by hand

.. list-table:: Dispatch links, credits from the engine back to dispatch (decoder-2, cluster6-4, flat-c6-r11 at efc3000)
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
     - 61
     - 633.7
     - 72.7
   * - 1
     - N0 lane 0
     - M3 to M7, 0
     - 103 / 63
     - 801.9 / 555.4
     - 88.9 / 113.6
   * - 2
     - N1 lane 0, N0 lane 1
     - M3 to M7, 0
     - 103 / 181 / 87
     - 804.1 / 744.4 / 596.6
     - 76.9 / 123.6 / 105.5
   * - 3
     - S1 lane 0, S0 lane 1
     - M2 to M7, 0
     - 103 / 181 / 93
     - 809.1 / 739.0 / 576.5
     - 83.0 / 118.1 / 97.4
   * - 4
     - S0 lane 0
     - M2 to M7, 0
     - 103 / 63
     - 795.8 / 567.7
     - 83.7 / 113.1
   * - 5
     - none
     - M3 to M7, 0
     - 59
     - 638.7
     - 72.6

.. end generated dispatch-credits

Result links
------------

Each result link is 65 wires west (valid and 64 data bits) and one ready east. Segments are listed from the engine
toward the merge, and a return station is a 2-entry buffer, so the ready is registered in every station as well.

.. begin generated result-links, written by make integration-tables: do not edit by hand

.. list-table:: Result links, records from the engine to the merge (decoder-2, cluster6-4, flat-c6-r11 at efc3000)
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
     - 99
     - 473.5
     - 75.9
   * - 1
     - N0 lane 0
     - M2 to M6, 0
     - 90 / 189
     - 648.9 / 559.5
     - 84.1 / 92.1
   * - 2
     - N1 lane 0, N0 lane 1
     - M2 to M7, 0 to 1
     - 90 / 203 / 198
     - 651.7 / 573.4 / 536.2
     - 72.1 / 98.4 / 68.8
   * - 3
     - S1 lane 0, S0 lane 1
     - M2 to M7, 0 to 1
     - 90 / 203 / 156
     - 657.9 / 569.2 / 445.0
     - 77.4 / 92.7 / 90.4
   * - 4
     - S0 lane 0
     - M2 to M7, 0 to 1
     - 90 / 154
     - 644.1 / 488.3
     - 78.5 / 97.5
   * - 5
     - none
     - M2 to M6, 0
     - 57
     - 466.8
     - 76.7

.. end generated result-links

.. begin generated result-readies, written by make integration-tables: do not edit by hand

.. list-table:: Result links, readies from the merge outward (decoder-2, cluster6-4, flat-c6-r11 at efc3000)
   :header-rows: 1

   * - Link
     - Stations
     - Layers, repeaters to the first engine
     - Segments (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 0
     - none
     - M2 to M6, 2
     - 60
     - 667.9
     - 119.6
   * - 1
     - N0 lane 0
     - M2 to M5, 3
     - 164 / 76
     - 393.1 / 781.1
     - 229.8 / 76.8
   * - 2
     - N0 lane 1, N1 lane 0
     - M2 to M7, 2
     - 152 / 217 / 76
     - 454.2 / 607.4 / 769.5
     - 160.4 / 150.8 / 83.4
   * - 3
     - S0 lane 1, S1 lane 0
     - M2 to M7, 4
     - 161 / 217 / 76
     - 310.3 / 601.8 / 773.7
     - 222.4 / 150.3 / 84.9
   * - 4
     - S0 lane 0
     - M2 to M6, 2
     - 173 / 76
     - 467.6 / 776.2
     - 201.8 / 75.9
   * - 5
     - none
     - M2 to M7, 2
     - 69
     - 614.3
     - 139.6

.. end generated result-readies

Ring, clocks, resets and test
-----------------------------

The ring runs from the top strip through N0 to N2, crosses the center channel and comes back through S2 to S0, then
through one register to ``ring_out``, 8 ``ring_clk`` cycles in all.

.. begin generated channel-routes, written by make integration-tables: do not edit by hand

These nets leave the top strip in the center channel and reach each engine at its channel-side pins. The router ran them on M2 to M7, and repair put repeaters in the channel rows (y 157 to 242 um). The repeater sites below are x positions in um along the channel, in order from the top strip. On the resets the sites came out 1 to 90 um apart, against the plan's 150 um.

.. end generated channel-routes

.. begin generated channel-nets, written by make integration-tables: do not edit by hand

.. list-table:: Ring, resets, clocks and test nets (decoder-2, cluster6-4, flat-c6-r11 at efc3000)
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
     - top to N0 90; N0 to N1 181; N1 to N2 181; N2 to S2 121; S2 to S1 181; S1 to S0 181; S0 to top 98
     - 2,599.9 (S1 to S0) to 3,546.4 (S0 to top)
     - 50.9 (S0 to top) to 166.5 (S2 to S1)
   * - ``rst_n``
     - 1
     - cluster synchronizer at 203, 181, then repeaters at 152, 204, 206, 207, 249, 322, 412, branching to each slot
     - 107, 100, 281 to N0 to N2, 120, 113, 294 to S0 to S2
     - slots 0 to 5: 712.5, 719.9, 542.6, 542.4, 715.5, 711.9
     - 114.6 (slot 4) to 202.3 (slot 3)
   * - ``ring_rst_n``
     - 1
     - cluster synchronizer at 89, 164, then repeaters at 97, 100, 166, 256, 316, 406, branching to each slot
     - 22, 202, 383 to N0 to N2, 28, 209, 389 to S0 to S2
     - 3,190.5 (slot 2) to 3,529.2 (slot 5). In the shift mode, from the port: 5,117.7 (slot 2) to 5,461.4 (slot 5)
     - 117.6 (slot 5) to 262.2 (slot 2)
   * - ``clk``
     - 1
     - clock tree, 5 buffers from the pin to each engine pin, trunk on M6 and M7 along the center channel, double-spaced nets
     - 
     - 
     - 
   * - ``ring_clk``
     - 1
     - clock tree as ``clk``, 5 buffers to each engine pin
     - 
     - 
     - 
   * - ``scan_en``
     - 1
     - buffer tree of 11 sites from x 0 to 407, with 5 (S0) to 10 (N2, S2) buffers between the pin and an engine
     - 
     - constant in both modes, not timed
     - 
   * - ``test_mode``
     - 1
     - repeaters at 0, 89, 204, 287, 2 (N0, S0) to 4 (N2, S2) on the way
     - 
     - constant in both modes, not timed
     - 
   * - Engine scan chains
     - 36 in, 36 out
     - repeaters only, 2 to 6 on a ``scan_in`` wire and 2 to 6 on a ``scan_out`` wire, each chain listed in the integration notes (Chamoli-DPI six-engine integration notes, section Test)
     - 115 to 510 from the port to the engine pin
     - shift mode, ``scan_out`` of the ``ring_clk`` chains: 6,059.6 (slot 2) to 6,465.5 (slot 5)
     - ``scan_in[31]`` 41.4, ``scan_in[30]`` 45.3, the others 51.7 or more

.. end generated channel-nets

The clocks and the two test controls have no segment slack. ``scan_en`` and ``test_mode`` are held by case analysis
in both modes, so the timer sees them as constants.

.. begin generated test-controls, written by make integration-tables: do not edit by hand

Their wires are checked for slew instead, and the worst pin of either in flat-c6-r11 is ``u_engine[0]/scan_en`` at 156.9 ps against the flat check's limit of 320 ps at SS. The ring's own port path, from ``ring_in_data[10]`` to the ring controller, has 1,307.7 ps of setup and is not an engine segment.

.. end generated test-controls

Engine port budgets
-------------------

The engine is not timed again: its port budgets hold unchanged in all six slots, since every engine port is
registered inside the engine and the slots differ only in the wire outside. They are the eight-engine cluster's
(Chamoli-DPI bus plan and budgets, section Engine port budgets), and the table gives the derivative's flat figures.

.. begin generated engine-port-budgets, written by make integration-tables: do not edit by hand

``make integration-tables`` wrote the flat figures from the long-bus segments of flat-c6-r11. A segment's figure is the worst path of the whole segment, so a port group is given the segments whose worst path ends at a register of its kind.

.. list-table:: Engine port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Inside, outside
     - SDC delay
     - Reason
     - Flat figure (flat-c6-r11)
   * - ``dl_valid``, ``dl_sop``, ``dl_eop``, ``dl_bytes``, ``dl_data``, ``rl_ready``, ``dlane_in_sop``, ``dlane_in_eop``, ``dlane_in_bytes``, ``dlane_in_data``, ``dlane_out_credit``, ``rlane_in_data``
     - ``clk``
     - 30%, 70%
     - input 823 ps
     - the bus plan leaves the engine 353 ps from pin to register, and the rest covers the channel wire, 20 ps of slot-to-slot skew, 35 ps of uncertainty and OCV
     - Worst setup 239.1 ps (link 1, dispatch to slot 0's lane 0 station). Hold 53.1 ps (link 4, slot 5's lane 0 station to slot 4's own link)
   * - ``dlane_in_valid``, ``rlane_in_valid``, ``rlane_out_ready``
     - ``clk``
     - 40%, 60%
     - input 706 ps
     - these enable a station's clock gate, whose clock arrives about 100 ps ahead of the registers and which needs 65 ps of setup
     - Worst setup 310.3 ps (ready of link 3, the merge to slot 5's lane 1 station). No hold figure is reported for the gate enables on their own
   * - ``dl_credit``, ``rl_valid``, ``rl_data``, ``dlane_out_*``, ``dlane_in_credit``, ``rlane_out_valid``, ``rlane_out_data``, ``rlane_in_ready``
     - ``clk``
     - 30%, 70%
     - output 823 ps
     - as the link inputs
     - Worst setup 445.0 ps (result link 3, slot 5's lane 1 station to the merge). Hold 53.1 ps (link 4, slot 5's lane 0 station to slot 4's own link)
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[4]``
     - ``clk``
     - 30%, 70%
     - input 823 ps
     - as the link inputs. ``scan_en`` and ``test_mode`` are constants by case analysis
     - ``scan_in`` hold 41.4 ps (``scan_in[31]``, slot 5) and 45.3 ps (``scan_in[30]``, slot 5)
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
     - from the cluster's synchronizer, 542.4 ps (slot 3) to 719.9 ps (slot 1)
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``scan_in[5]``
     - ``ring_clk``
     - 30%, 70%
     - input 2,800 ps
     - the 70% share of the 4,000 ps ring period. ``ring_rst_n`` also has ``set_max_delay`` 4,000 ps and no hold
     - Worst setup 2,599.9 ps (ring, slot 4 to slot 5). Hold 60.4 ps (ring, the ring controller to slot 0)
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out[5]``
     - ``ring_clk``
     - 30%, 70%
     - output 2,800 ps
     - as the ring inputs
     - Worst setup 2,599.9 ps (ring, slot 4 to slot 5). Hold 50.9 ps (ring, slot 5 to the ring controller)
   * - every port, shift mode
     - both at 100 MHz
     - 70%, 30%
     - 3,000 ps of 10,000 ps
     - shift paths are short, so the outside gets a fixed 3 ns
     - worst setup 5,117.7 ps (``ring_rst_n`` into slot 2), hold as the functional mode

.. end generated engine-port-budgets

Flat timing by slot
-------------------

The budgets are checked flat, with both levels timed together and every slot read from the routed engine's netlist
and parasitics, under the cluster's SDC and the engine's own crossings and SRAM derates.

.. begin generated flat-slots-intro, written by make integration-tables: do not edit by hand

In flat-c6-r11 every group of every slot met setup at SS and hold at FF, in both modes, and the flat timing check finds no fault in its tables. The inside setup ends at an SRAM pin (``u_window.banks[1].u_bank.macro/addr_in[7]``) and is an estimate.

.. end generated flat-slots-intro

.. begin generated flat-slots, written by make integration-tables: do not edit by hand

.. list-table:: Flat timing of the functional mode, worst slack in ps, setup at SS and hold at FF (flat-c6-r11)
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
     - +239.1
     - +51.7
     - +473.5
     - +54.5
   * - 1
     - +17.1
     - +10.5
     - +607.4
     - +54.5
     - +573.4
     - +61.1
   * - 2
     - +17.1
     - +10.5
     - +542.6
     - +61.1
     - +651.7
     - +72.1
   * - 3
     - +17.1
     - +10.5
     - +542.4
     - +62.3
     - +657.9
     - +77.4
   * - 4
     - +17.1
     - +10.5
     - +601.8
     - +53.1
     - +569.2
     - +62.3
   * - 5
     - +17.1
     - +10.5
     - +248.6
     - +41.4
     - +445.0
     - +50.9

The inputs of slots 0 and 5 have the least room in flat-c6-r11, since dispatch and merge in the top strip drive them. The engine clock pins of the slots lie within 7.9 ps of each other at SS and 10.0 ps at FF, against the 20 ps that the budget allows.

.. end generated flat-slots

What was not checked
--------------------

- The segment lengths are centroid distances, which can differ from one bit's segment by the spread of a station's
  registers, up to about 70 um.
- The slacks rest on the SRAMs' typical-only views and are estimates wherever a group's worst path touches an SRAM.
