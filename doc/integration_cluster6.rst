Chamoli-DPI six-engine integration notes
========================================

``dpi_cluster6`` is the six-engine derivative of the cluster, a hard block of 560.304 x 321.84 um for chips where die
area counts more than throughput. It holds six copies of the shipping engine ``dpi_engine`` (168.912 x 155.52 um,
with ``PARITY_INJECT`` and the decoder repair, one GDS) in two rows of three columns east of a 25 um top strip, with the
south row mirrored as in the eight-engine cluster. Its ports keep the eight-engine cluster's names, clocks and
meanings, and only the widths that follow from the engine count change: ``in_credit`` has 6 bits, and ``scan_in``
and ``scan_out`` have 40. Every port stands on the west edge where the eight-engine cluster's port of the same name
stands, so the chip's ingress and egress logic meets both clusters at the same place. Throughput is 2.0 bytes a
cycle for each engine, 10.2 GB/s at 850 MHz.

These notes give what the chip needs to place, connect, clock, reset, test and sign off the derivative. Where it
behaves exactly as the eight-engine cluster, they point to that cluster's notes (Chamoli-DPI integration notes). The
interface page describes what the derivative does with a field that names slot 6 or 7 (Chamoli-DPI interface,
section Six-engine cluster).

.. begin generated timing-runs, written by make integration-tables: do not edit by hand

The layouts are those of runs decoder-2 and cluster6-4 at commit efc3000. The power, IR drop, clock arrivals and port figures come from their sign-off runs so-engine-eco-r11 of the engine and so-cluster6-r11 of the cluster, and from run flat-c6-r11, which timed the sign-off runs' netlists and parasitics flat.

.. end generated timing-runs

Outline and placement on the die
--------------------------------

The width is the top strip, three engine columns, two channels and the tie strip, 25.056 + 3 x 168.912 + 2 x 11.664
+ 5.184 = 560.304 um. The height is two engine rows and the center channel, 2 x 155.52 + 10.8 = 321.84 um, as in the
eight-engine cluster. That gives 180,328 um2, 24% less than the eight-engine cluster's 238,445 um2, at an aspect
ratio of 1.74. The whole outline is a keep-out for the chip.

The bumps follow the eight-engine cluster's rules. Each rail has a bump every 50 um both ways, VDD at (35, 36.08) um
and VSS at (10, 11.08) um from the cluster's origin, modulo 50 um, and a cluster should stand with its origin on the
chip's bump grid at that offset. The height is unchanged, so the y offsets of the mirrored placements are too. The
x offsets follow from the new width: an MY cluster puts its local x = 35 um at chip x = origin + 560.304 - 35, which
must fall on 35 modulo 50, so its origin lies at 9.696 modulo 50.

.. list-table:: Cluster origin on the chip's bump array, modulo 50 um
   :header-rows: 1

   * - Orientation
     - x (um)
     - y (um)
   * - R0
     - 0
     - 0
   * - MY
     - 9.696
     - 0
   * - MX
     - 0
     - 0.32
   * - R180
     - 9.696
     - 0.32

A column of R0 clusters at a y pitch of 350 um keeps every cluster on the grid and leaves 28.16 um between
neighbours, as for the eight-engine cluster.

.. begin generated pin-span, written by make integration-tables: do not edit by hand

In cluster6-4 the 332 signal pins occupy the west edge from y 77.052 to 241.692 um. The south 77.1 um and the north 80.1 um of the west edge and the other three edges carry no signal pin.

.. end generated pin-span

Pins
----

.. begin generated pin-shapes, written by make integration-tables: do not edit by hand

Every signal pin of cluster6-4 is a rectangle of 84 x 24 nm on M4, touching the west edge, on a 0.48 um pitch, apart from ``clk`` and ``ring_clk``, and ``in_data`` alone spans 132 um.

.. end generated pin-shapes

``clk`` and ``ring_clk`` are fixed at the middle of the edge, facing the center channel. The table gives the span of
each port, and the PINS section of the cluster's DEF and the LEF abstract of the hand-off give every pin.

.. begin generated pins, written by make integration-tables: do not edit by hand

``make integration-tables`` wrote this table and the two below from the final DEF of run cluster6-4 and the engine's LEF abstract of run decoder-2 (``doc/layout_tables.py pins``).

.. list-table:: Cluster signal pins (y from the south-west corner, um)
   :header-rows: 1

   * - Edge
     - Layer
     - Port
     - Dir
     - Pins
     - y
   * - west
     - M4
     - ``clk``
     - input
     - 1
     - 159.900
   * - west
     - M4
     - ``in_bytes``
     - input
     - 4
     - 161.052 to 177.852
   * - west
     - M4
     - ``in_credit``
     - output
     - 6
     - 159.132 to 164.892
   * - west
     - M4
     - ``in_data``
     - input
     - 128
     - 93.372 to 225.372
   * - west
     - M4
     - ``in_eop``
     - input
     - 1
     - 160.092
   * - west
     - M4
     - ``in_link_up``
     - output
     - 1
     - 160.572
   * - west
     - M4
     - ``in_slot``
     - input
     - 3
     - 162.492 to 166.332
   * - west
     - M4
     - ``in_sop``
     - input
     - 1
     - 154.812
   * - west
     - M4
     - ``in_up``
     - input
     - 1
     - 166.812
   * - west
     - M4
     - ``in_valid``
     - input
     - 1
     - 167.292
   * - west
     - M4
     - ``out_data``
     - output
     - 64
     - 85.212 to 170.172
   * - west
     - M4
     - ``out_ready``
     - input
     - 1
     - 170.652
   * - west
     - M4
     - ``out_valid``
     - output
     - 1
     - 171.132
   * - west
     - M4
     - ``ring_clk``
     - input
     - 1
     - 161.916
   * - west
     - M4
     - ``ring_in_data``
     - input
     - 16
     - 171.612 to 179.292
   * - west
     - M4
     - ``ring_in_valid``
     - input
     - 1
     - 179.772
   * - west
     - M4
     - ``ring_out_data``
     - output
     - 16
     - 152.892 to 184.572
   * - west
     - M4
     - ``ring_out_valid``
     - output
     - 1
     - 185.052
   * - west
     - M4
     - ``ring_rst_n``
     - input
     - 1
     - 185.532
   * - west
     - M4
     - ``rst_n``
     - input
     - 1
     - 186.012
   * - west
     - M4
     - ``scan_en``
     - input
     - 1
     - 186.492
   * - west
     - M4
     - ``scan_in``
     - input
     - 40
     - 145.212 to 227.772
   * - west
     - M4
     - ``scan_out``
     - output
     - 40
     - 77.052 to 241.212
   * - west
     - M4
     - ``test_mode``
     - input
     - 1
     - 241.692

.. end generated pins

.. begin generated supply-pins, written by make integration-tables: do not edit by hand

The supply pins are the M9 straps, 56 for each net over the full height of the die, 2.0 um wide (cluster6-4). They run 9 nm past the north and south edges. The M8 and M6 straps and the M1 and M2 rails also end at the west and east edges as pin shapes, one at each end, so the 64 M8 shapes of a net are its 32 straps. M7 and M5 have no pin shapes.

.. list-table:: Cluster supply pin shapes
   :header-rows: 1

   * - Net
     - M9
     - M8
     - M6
     - M2
     - M1
   * - ``VDD``
     - 56
     - 64
     - 118
     - 1192
     - 1192
   * - ``VSS``
     - 56
     - 64
     - 120
     - 1194
     - 1194

.. end generated supply-pins

The chip connects at M9 only.

The engine's own pins are those of the eight-engine cluster's engine, since the patched engine keeps release 1.1's pins.

.. begin generated engine-pins, written by make integration-tables: do not edit by hand

.. list-table:: Engine signal pins (unmirrored, um along the edge)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - south
     - M5
     - 52
     - 74.700 to 91.740
   * - west
     - M4
     - 548
     - 1.980 to 57.372
   * - east
     - M4
     - 411
     - 1.980 to 43.260

.. end generated engine-pins

Power
-----

The grid is the eight-engine cluster's, with the same straps, pitches and offsets over the narrower die (Chamoli-DPI
specification, section Six-engine derivative). ``make integration-tables`` writes the table from the derivative's
final DEF.

.. begin generated power-grid, written by make integration-tables: do not edit by hand

.. list-table:: Power grid of the cluster as laid out (run cluster6-4)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each rail (um), first centre
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54, VSS at 0 and VDD at 0.27
     - rails on the edges of every 0.27 um row
   * - M5
     - vertical
     - 0.216
     - 5.4, VSS at 1.2 and VDD at 1.632
     - top strip, channels and tie strip, and the engines' own straps, which are their supply pins
   * - M6
     - horizontal
     - 0.544
     - 5.4, VSS at 2.726 and VDD at 5.426
     - whole die
   * - M7
     - vertical
     - 0.544
     - 10.8, VSS at 4 and VDD at 9.4
     - whole die
   * - M8
     - horizontal
     - 2.0
     - 10, VSS at 4 and VDD at 9
     - whole die
   * - M9
     - vertical
     - 2.0
     - 10, VSS at 4 and VDD at 9
     - whole die, the supply pins

.. end generated power-grid

The bumps have 16 um pads, 66 for VDD at (35 + 50i, 36.08 + 50j) um with i = 0 to 10 and j = 0 to 5, and 77 for
VSS at (10 + 50i, 11.08 + 50j) um with i = 0 to 10 and j = 0 to 6. The next VSS column, at x = 560 um, would leave
the outline. The sign-off command feeds each bump on both M9 straps under its pad at five points 4 um apart along
each, 660 points for VDD and 770 for VSS.

.. begin generated power, written by make integration-tables: do not edit by hand

The cluster's power on the bench workload (test=workload) is 238.6 mW at TT (so-cluster6-r11). Each engine counts with the 39.55 mW of its own run so-engine-eco-r11, 237.3 mW in all.

.. end generated power

Six engines draw about 340 mA on each rail over the same grid density as the eight-engine cluster, so the
specification expects the drop of each engine's path to stay at the eight-engine cluster's figure. The IR-drop shares
are the same: 0.8% for the engine from its M5 pins and 2.2% for the cluster from the bumps.

.. begin generated ir-drop, written by make integration-tables: do not edit by hand

.. list-table:: Static IR drop against the shares
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - engine
     - 0.8%
     - 0.48%
     - 0.44%
     - so-engine-eco-r11, pass
   * - cluster
     - 2.2%
     - 1.41%
     - 1.46%
     - so-cluster6-r11, pass

The two levels together drop at most 1.89% on VDD and 1.90% on VSS. The cluster's worst points in so-cluster6-r11 are in ``u_engine[4]`` at (290.1, 119.2) um for VDD and in ``u_engine[1]`` at (290.2, 202.5) um for VSS.

.. end generated ir-drop

Clocks
------

``clk`` (850 MHz, 1,176 ps) and ``ring_clk`` (250 MHz, 4,000 ps) are asynchronous to each other, and both run at
100 MHz in the shift mode. In the functional mode ``clk`` must run at more than twice the frequency of ``ring_clk``.
Each has one tree from its pin along the center channel to the six engine clock pins, which it balances within
20 ps, and the engines' own trees take it from there. The far end of the channel is 560 um from the west edge,
against 741 um in the eight-engine cluster.

.. begin generated clocks, written by make integration-tables: do not edit by hand

.. list-table:: Clock arrival after the cluster's clock pin, in ps
   :header-rows: 1

   * - Clock, corner
     - Top's registers, mean
     - Every register of both levels
     - Engine clock pins
   * - ``clk``, SS
     - 424.7
     - 382.2 to 430.9, mean 399.7
     - 224.7 to 232.6
   * - ``clk``, TT
     - 331.2
     - not read
     - not read
   * - ``clk``, FF
     - 280.3
     - 244.8 to 290.4, mean 265.0
     - 150.1 to 160.1
   * - ``ring_clk``, SS
     - 320.3
     - 311.0 to 320.6, mean 316.3
     - 192.0 to 197.1
   * - ``ring_clk``, TT
     - 253.0
     - not read
     - not read
   * - ``ring_clk``, FF
     - 216.2
     - 214.0 to 224.5, mean 220.4
     - 134.8 to 137.6

``make integration-tables`` wrote the table from the clock check of the cluster's sign-off run so-cluster6-r11 (first column) and from the flat run flat-c6-r11 (the other columns), which has no TT session. Flat timing counts the port budgets from the register nearest the mean over both levels, 399.7 ps at SS, which is 25.0 ps earlier than the cluster alone counts them. Inside an engine the tree adds 168.1 to 168.2 ps at SS and 107.5 to 107.7 ps at FF after its pin (flat-c6-r11). The engine's own sign-off run so-engine-eco-r11 puts the mean of its registers 180.2 ps after its ``clk`` pin at SS, 135.1 ps at TT and 111.4 ps at FF.

.. end generated clocks

As in the eight-engine cluster, the chip clocks the registers that face the cluster's ports so that their edge
arrives when the top's registers see theirs on average. The SDC carries 35 ps of setup uncertainty and 8 ps of hold
uncertainty for that.

.. begin generated port-registers, written by make integration-tables: do not edit by hand

At SS that mean is 424.7 ps after the ``clk`` pin. The cluster's own port registers (225 on ``clk`` and 61 on ``ring_clk``) lie within 13.4 ps of the mean of the top's registers at every corner (so-cluster6-r11).

.. end generated port-registers

Resets
------

The derivative has the eight-engine cluster's reset logic, pins and timing at the pins: 8 cycles of the pin's own
clock at least, one period from the outside edge and no hold check (Chamoli-DPI integration notes, section Resets).

Port budgets
------------

Both clusters read the same SDC, which counts the engines from the scan ports, so the port budgets are the
eight-engine cluster's. Each port has the outside share of its clock period as an input or output delay, counted
from the mean clock arrival at the top's registers, with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every
output. The Figure column gives the worst slack of each group, setup at SS and hold at FF, from flat timing and, where
its worst path names a port of the group, from the sign-off run.

.. begin generated port-budgets, written by make integration-tables: do not edit by hand

.. list-table:: Cluster port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (SDC delay)
     - Inside
     - Reason
     - Figure
   * - ``in_up``, ``in_valid``, ``in_sop``, ``in_eop``, ``in_slot``, ``in_bytes``, ``in_data``, ``out_ready``, ``scan_en``, ``test_mode``, ``scan_in`` of the ``clk`` chains
     - ``clk``
     - input 600 ps
     - 576 ps
     - the ingress and egress links of the specification's limits
     - setup 160.1 ps (flat-c6-r11, ``out_ready``) and 130.5 ps (so-cluster6-r11, ``out_ready``), hold 14.2 ps at FF (flat-c6-r11, ``in_data[59]``)
   * - ``in_link_up``, ``in_credit``, ``out_valid``, ``out_data``, ``scan_out`` of the ``clk`` chains
     - ``clk``
     - output 450 ps
     - 726 ps
     - as above. ``scan_out`` is cut in this mode, since nothing reads it while ``scan_en`` is low
     - setup 346.4 ps (flat-c6-r11, ``in_credit[0]``) and 411.5 ps (so-cluster6-r11, ``in_credit[0]``), hold 47.9 ps at FF (flat-c6-r11, ``out_data[53]``) and 54.3 ps (so-cluster6-r11, ``out_data[53]``)
   * - ``ring_in_valid``, ``ring_in_data``, ``scan_in`` of the ``ring_clk`` chains
     - ``ring_clk``
     - input 1,800 ps
     - 2,200 ps
     - the die's ring, registered at every node
     - setup 1,307.7 ps (flat-c6-r11, ``ring_in_data[10]``), hold 33.3 ps at FF (flat-c6-r11, ``ring_in_data[0]``)
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out`` of the ``ring_clk`` chains
     - ``ring_clk``
     - output 1,800 ps
     - 2,200 ps
     - as above
     - setup 1,830.4 ps (flat-c6-r11, ``ring_out_data[8]``), hold 72.6 ps at FF (flat-c6-r11, ``ring_out_data[2]``)
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - input 600 ps and 1,800 ps, from the clock's source
     - to one period
     - see Resets
     - setup 303.8 ps (``rst_n``) and 2,109.4 ps (``ring_rst_n``) at SS (flat-c6-r11), timed by ``set_max_delay`` alone and without hold, as the constraint check of so-cluster6-r11 reports
   * - every port, shift mode
     - both at 100 MHz
     - 3,000 ps of 10,000 ps
     - 7,000 ps
     - shift paths are short
     - setup 5,667.1 ps (flat-c6-r11, ``rst_n``) and 5,636.9 ps (so-cluster6-r11, ``rst_n``), hold 14.2 ps at FF (flat-c6-r11, ``in_data[59]``)

.. end generated port-budgets

``scan_in`` of a ``clk`` chain reaches only scan inputs that ``scan_en`` selects, so its functional paths carry a
two-cycle multicycle. The ``ring_clk`` chains are bits 5, 11, 17, 23, 29, 35 and 39. The engines' own port budgets
are in the derivative's bus plan (Chamoli-DPI six-engine bus plan and budgets, section Engine port budgets).

Test
----

The derivative has full scan with 40 chains, one port pair each, selected as in the eight-engine cluster
(``scan_en`` = 1 and ``test_mode`` = 1). Chain c of engine slot s is bit 6s + c, chains 0 to 4 on ``clk`` and
chain 5 on ``ring_clk``, and bits 36 to 39 are the top's own chains, the last on ``ring_clk``. The engine chains are
the same in every slot.

.. begin generated chains, written by make integration-tables: do not edit by hand

``make integration-tables`` wrote the table from the scan stitching of run cluster6-4 and of the engine layout that the ECO of decoder-2 started from, with the engine chains' flops counted in decoder-2 by the routed floorplan check (``make eco-routed-check``), and the cluster's final DEF (``doc/layout_tables.py chains``), which stops if a chain's ports do not reach the engine pins that their bit number names. The longest chain holds 1,680 flip-flops, so a full load takes 1,680 shift cycles.

.. list-table:: Scan chains at the cluster's ports
   :header-rows: 1

   * - Bit
     - Chain
     - Clock
     - Flops
     - scan_in y (um)
     - scan_out y (um)
     - Repeaters in / out
     - Port to engine pin (um)
   * - 0
     - slot 0, chain 0
     - ``clk``
     - 1,680
     - 186.972
     - 228.252
     - 2 / 2
     - 130
   * - 1
     - slot 0, chain 1
     - ``clk``
     - 1,680
     - 192.732
     - 233.532
     - 2 / 2
     - 136
   * - 2
     - slot 0, chain 2
     - ``clk``
     - 1,680
     - 195.132
     - 235.932
     - 2 / 2
     - 140
   * - 3
     - slot 0, chain 3
     - ``clk``
     - 1,680
     - 195.612
     - 236.412
     - 2 / 2
     - 140
   * - 4
     - slot 0, chain 4
     - ``clk``
     - 1,680
     - 196.572
     - 237.852
     - 2 / 2
     - 141
   * - 5
     - slot 0, chain 5
     - ``ring_clk``
     - 324
     - 225.852
     - 239.292
     - 2 / 2
     - 171
   * - 6
     - slot 1, chain 0
     - ``clk``
     - 1,680
     - 226.332
     - 239.772
     - 4 / 4
     - 350
   * - 7
     - slot 1, chain 1
     - ``clk``
     - 1,680
     - 226.812
     - 240.252
     - 4 / 4
     - 351
   * - 8
     - slot 1, chain 2
     - ``clk``
     - 1,680
     - 227.292
     - 240.732
     - 4 / 4
     - 352
   * - 9
     - slot 1, chain 3
     - ``clk``
     - 1,680
     - 227.772
     - 241.212
     - 4 / 4
     - 354
   * - 10
     - slot 1, chain 4
     - ``clk``
     - 1,680
     - 187.452
     - 228.732
     - 4 / 4
     - 314
   * - 11
     - slot 1, chain 5
     - ``ring_clk``
     - 324
     - 187.932
     - 229.212
     - 4 / 4
     - 314
   * - 12
     - slot 2, chain 0
     - ``clk``
     - 1,680
     - 188.412
     - 229.692
     - 6 / 6
     - 493
   * - 13
     - slot 2, chain 1
     - ``clk``
     - 1,680
     - 188.892
     - 230.172
     - 6 / 6
     - 494
   * - 14
     - slot 2, chain 2
     - ``clk``
     - 1,680
     - 189.372
     - 230.652
     - 6 / 6
     - 495
   * - 15
     - slot 2, chain 3
     - ``clk``
     - 1,680
     - 189.852
     - 231.132
     - 6 / 6
     - 496
   * - 16
     - slot 2, chain 4
     - ``clk``
     - 1,680
     - 190.332
     - 231.612
     - 6 / 6
     - 497
   * - 17
     - slot 2, chain 5
     - ``ring_clk``
     - 324
     - 190.812
     - 232.092
     - 6 / 6
     - 498
   * - 18
     - slot 3, chain 0
     - ``clk``
     - 1,680
     - 191.772
     - 232.572
     - 6 / 6
     - 505
   * - 19
     - slot 3, chain 1
     - ``clk``
     - 1,680
     - 192.252
     - 233.052
     - 6 / 6
     - 505
   * - 20
     - slot 3, chain 2
     - ``clk``
     - 1,680
     - 193.212
     - 234.012
     - 6 / 6
     - 508
   * - 21
     - slot 3, chain 3
     - ``clk``
     - 1,680
     - 193.692
     - 234.492
     - 6 / 6
     - 508
   * - 22
     - slot 3, chain 4
     - ``clk``
     - 1,680
     - 194.172
     - 234.972
     - 6 / 6
     - 509
   * - 23
     - slot 3, chain 5
     - ``ring_clk``
     - 324
     - 194.652
     - 235.452
     - 6 / 6
     - 510
   * - 24
     - slot 4, chain 0
     - ``clk``
     - 1,680
     - 152.412
     - 84.252
     - 3 / 4
     - 293
   * - 25
     - slot 4, chain 1
     - ``clk``
     - 1,680
     - 151.932
     - 83.772
     - 3 / 4
     - 294
   * - 26
     - slot 4, chain 2
     - ``clk``
     - 1,680
     - 151.452
     - 83.292
     - 3 / 4
     - 296
   * - 27
     - slot 4, chain 3
     - ``clk``
     - 1,680
     - 150.972
     - 82.812
     - 3 / 4
     - 296
   * - 28
     - slot 4, chain 4
     - ``clk``
     - 1,680
     - 150.492
     - 82.332
     - 3 / 4
     - 297
   * - 29
     - slot 4, chain 5
     - ``ring_clk``
     - 324
     - 150.012
     - 81.852
     - 3 / 4
     - 297
   * - 30
     - slot 5, chain 0
     - ``clk``
     - 1,680
     - 149.532
     - 81.372
     - 2 / 2
     - 115
   * - 31
     - slot 5, chain 1
     - ``clk``
     - 1,680
     - 149.052
     - 80.892
     - 2 / 2
     - 116
   * - 32
     - slot 5, chain 2
     - ``clk``
     - 1,680
     - 148.572
     - 80.412
     - 2 / 2
     - 118
   * - 33
     - slot 5, chain 3
     - ``clk``
     - 1,680
     - 148.092
     - 79.932
     - 2 / 2
     - 119
   * - 34
     - slot 5, chain 4
     - ``clk``
     - 1,680
     - 147.612
     - 79.452
     - 2 / 2
     - 119
   * - 35
     - slot 5, chain 5
     - ``ring_clk``
     - 324
     - 147.132
     - 78.972
     - 2 / 2
     - 120
   * - 36
     - top
     - ``clk``
     - 1,199
     - 146.652
     - 78.492
     - -
     - -
   * - 37
     - top
     - ``clk``
     - 1,200
     - 146.172
     - 78.012
     - -
     - -
   * - 38
     - top
     - ``clk``
     - 1,200
     - 145.692
     - 77.532
     - -
     - -
   * - 39
     - top
     - ``ring_clk``
     - 63
     - 145.212
     - 77.052
     - -
     - -

.. end generated chains

Views and corners
-----------------

``make handoff6`` writes the derivative's views and those of the patched engine under ``build/handoff6/``, with the
files, corners and checks of the eight-engine hand-off (Chamoli-DPI hand-off views, section Files of a level). The
derivative's top cell, abstract and models are named ``dpi_cluster6``.

.. begin generated handoff, written by make integration-tables: do not edit by hand

``make handoff6-compare`` timed each level's model of run handoff-c6-r11 against its flat netlist at every functional port at SS and FF: the models lie within 1.0 ps of flat timing, at most 0.1 ps optimistic.

.. end generated handoff

The SRAMs have a typical Liberty view only, so every figure and view that carries timing or power through them is
an estimate, as in the eight-engine cluster.

.. begin generated sram-paths, written by make integration-tables: do not edit by hand

The engine's worst setup path in flat-c6-r11 ends at ``u_window.banks[1].u_bank.macro/addr_in[7]`` in every slot, +17.1 ps flat at SS. Timed alone in so-engine-eco-r11, the engine finds its worst setup at ``u_window.banks[1].u_bank.macro/addr_in[7]``, +18.8 ps at SS.

.. end generated sram-paths

Open items
----------

.. begin generated drc, written by make integration-tables: do not edit by hand

The sign-off's drc check passes on the engine in so-engine-eco-r11 (0 judged markers) and passes on the cluster in so-cluster6-r11 (0 judged markers).

.. end generated drc

The figures above come from so-cluster6-r11, a whole sign-off run of the derivative (SIGNOFF PASS), from the
engine's own run so-engine-eco-r11 (SIGNOFF PASS) and from flat-c6-r11, flat timing on their netlists and parasitics. The
hand-off views are those of run handoff-c6-r11, written from the same layouts. These stand open:

- Two clusters side by side, and the cluster with the chip's bumps, have not been checked.
- Timing, power and IR drop through the SRAMs are estimates on typical-only views.
