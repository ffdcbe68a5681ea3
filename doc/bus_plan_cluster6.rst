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
section Six-engine derivative). This page gives the stations, the lane use of every slot with its ties, the channel
crossings, and each net group's segments with their worst flat slack.

How the figures were taken
--------------------------

.. begin generated bus-layout-runs, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet, so the layouts are named in each table.

.. end generated bus-layout-runs

Segment lengths are Manhattan distances between the centroids of the launching and capturing register groups in
cluster coordinates, measured as for the eight-engine cluster (Chamoli-DPI bus plan and budgets, section How the
figures were taken).

.. begin generated bus-flat-runs, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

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

Because the stations sit 113 to 145 um from the west edge, a hop from a station in one column to the station of the next lane in the next column is one column pitch (180.576 um) plus the change in height between the lanes, 177 to 198 um in all (eco-parity, cluster6-f4a7ada). The plan's estimate of at most about 180 um holds only for a lane whose station stays at the same height. The last hop into an own link is 71 um, because the link input buffer sits at the west edge.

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

In cluster6-f4a7ada the 1,644 inputs of the unused lanes are tied low, each by a ``TIELOx1_ASAP7_75t_L`` of its own beside its slot, and their 1,644 outputs are left open. No wire of an unused lane crosses a channel.

.. list-table:: Lane use by slot (forward and return lane i carry the same link, run cluster6-f4a7ada)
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

No flat run of the derivative has been read yet.

.. end generated tied-lanes

Channel crossings
-----------------

The channels between columns are 11.664 um wide, and the tie strip lies east of the last column.

.. begin generated channel-crossings, written by make integration-tables: do not edit by hand

Between columns the lane wires cross the channel from an east-edge pin to the west-edge pin at the same height. In cluster6-f4a7ada the wires that cross a channel number 274 east of column 0 and 137 east of column 1 in each row, since every column needs one lane fewer than the column before it. Of the wires of a channel, 92 to 158 are one straight piece of M4 and the rest jog on M2, M3, M5 and M6 near the pins. 0 to 34 wires of a channel have a repeater. The unused lanes end at their slots' edges (see Lanes and their ties).

.. end generated channel-crossings

Dispatch links
--------------

Each link is 70 wires east (valid, header, end, 3 byte-count bits, 64 data bits) and one credit west. Segments are
listed from the top strip outward, and the lane named is the feedthrough pair ``dlane_in_*[i]`` (west edge) to
``dlane_out_*[i]`` (east edge) of that engine. Dispatch feeds six links, 822 wires into the column-0 engines.

.. begin generated dispatch-links, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated dispatch-links

.. begin generated link-worst, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated link-worst

.. begin generated dispatch-credits, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated dispatch-credits

Result links
------------

Each result link is 65 wires west (valid and 64 data bits) and one ready east. Segments are listed from the engine
toward the merge, and a return station is a 2-entry buffer, so the ready is registered in every station as well.

.. begin generated result-links, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated result-links

.. begin generated result-readies, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated result-readies

Ring, clocks, resets and test
-----------------------------

The ring runs from the top strip through N0 to N2, crosses the center channel and comes back through S2 to S0, then
through one register to ``ring_out``, 8 ``ring_clk`` cycles in all.

.. begin generated channel-routes, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated channel-routes

.. begin generated channel-nets, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated channel-nets

The clocks and the two test controls have no segment slack. ``scan_en`` and ``test_mode`` are held by case analysis
in both modes, so the timer sees them as constants.

.. begin generated test-controls, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated test-controls

Engine port budgets
-------------------

The engine is not timed again: its port budgets hold unchanged in all six slots, since every engine port is
registered inside the engine and the slots differ only in the wire outside. They are the eight-engine cluster's
(Chamoli-DPI bus plan and budgets, section Engine port budgets), and the table gives the derivative's flat figures.

.. begin generated engine-port-budgets, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated engine-port-budgets

Flat timing by slot
-------------------

The budgets are checked flat, with both levels timed together and every slot read from the routed engine's netlist
and parasitics, under the cluster's SDC and the engine's own crossings and SRAM derates.

.. begin generated flat-slots-intro, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated flat-slots-intro

.. begin generated flat-slots, written by make integration-tables: do not edit by hand

No flat run of the derivative has been read yet.

.. end generated flat-slots

What was not checked
--------------------

- The segment lengths are centroid distances, which can differ from one bit's segment by the spread of a station's
  registers, up to about 70 um.
- The slacks rest on the SRAMs' typical-only views and are estimates wherever a group's worst path touches an SRAM.
