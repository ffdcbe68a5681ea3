Chamoli-DPI integration notes
=============================

``dpi_cluster`` is a hard block of 740.880 x 321.84 um that the chip places four times. All of its signal pins are on the west edge on M4. Its supplies come in from above, through bumps that land on its own M9 straps. Inside, eight copies of the hardened engine ``dpi_engine`` (168.912 x 155.52 um, one GDS) stand in two rows of four east of a 25 um top strip, with the south row mirrored so that the SRAMs line the cluster's north and south edges and the engines' clock, ring and test pins face the center channel. The cluster routes signals on M1 to M7 over its whole outline and keeps M8 and M9 for its power mesh.

These notes give what the chip needs to place, connect, clock, reset, test and sign off the cluster. Figures name their run, and the open items are listed at the end.

.. begin generated timing-runs, written by make integration-tables: do not edit by hand

The layouts are those of runs decoder-2 and cluster-7 at commit efc3000. The power, IR drop, clock arrivals and port figures come from their sign-off runs so-engine-eco-r11 of the engine and so-cluster-eco-r11 of the cluster, and from run flat-eco-r11, which timed the sign-off runs' netlists and parasitics flat.

.. end generated timing-runs

Outline and placement on the die
--------------------------------

The outline is a rectangle with its origin at the south-west corner, and the core fills the die. The whole outline is a keep-out for the chip, which places and routes nothing inside it (see Power).

The bump grid sets how the four clusters can stand. Each rail has a bump every 50 um both ways, VDD at (35, 36.08) um and VSS at (10, 11.08) um from the cluster's origin, modulo 50 um. The two rails are 25 um apart in x and y, and the VDD rows lie about 8 um from the middle of each engine row. The IR figures below hold for bumps at exactly these places, so a cluster should stand with its origin on the chip's 50 um bump grid at that offset.

For example, four R0 clusters in one column at a y pitch of 350 um keep every cluster on the grid. The column is 740.880 x 1,371.84 um, and each pair of neighbours is 28.16 um apart, which leaves a halo of 14.08 um on the north and south side of each cluster. All four west edges then face the same side, where the chip's ingress and egress logic stands. The halo on the west side holds the chip's drivers and loads of the signal pins and should be sized by the chip's own routing. Two clusters side by side have not been run through the DRC deck together.

Because the rails are half a pitch apart, a mirrored cluster also fits. Its bumps then land on the same points of its own layout as in an R0 cluster, and its drop is the same. With the chip's array counted so that an R0 cluster fits at an origin of (0, 0) modulo 50 um, the origins that fit are:

.. list-table:: Cluster origin on the chip's bump array, modulo 50 um
   :header-rows: 1

   * - Orientation
     - x (um)
     - y (um)
   * - R0
     - 0
     - 0
   * - MY
     - 29.12
     - 0
   * - MX
     - 0
     - 0.32
   * - R180
     - 29.12
     - 0.32

For example, an MX cluster with its origin at (0, 350.32) um has its top edge at chip y = 672.16 um. The chip's VDD bump row at y = 636.08 um lies 36.08 um below that edge, which is y = 36.08 um in the cluster's own coordinates, as in an R0 cluster.

A cluster at another offset still connects, since the M9 straps of each rail are 10 um apart and every 16 um pad covers at least one strap of its net wherever it lands on the outline. Its drop would differ. In the design review's resistor model a shift of 25 um in y moved the drop by +8% on VDD and -11% on VSS (Design review, PG-3). No requirement or package rule fixes this array yet, so the chip must confirm it with the package.

.. begin generated pin-span, written by make integration-tables: do not edit by hand

In cluster-7 the 358 signal pins occupy the west edge from y 0.732 to 241.692 um. The north 80.1 um of the west edge and the other three edges carry no signal pin.

.. end generated pin-span

Pins
----

.. begin generated pin-shapes, written by make integration-tables: do not edit by hand

Every signal pin of cluster-7 is a rectangle of 84 x 24 nm on M4, touching the west edge, on a 0.48 um pitch, apart from ``clk`` and ``ring_clk``, and ``in_data`` alone spans 132 um.

.. end generated pin-shapes

``clk`` and ``ring_clk`` are fixed at the middle of the edge, facing the center channel. The pin placer placed the others by their connections, so the bits of a bus are not in order along the edge. The table gives the span of each port. The full list, pin by pin, is the PINS section of the cluster's DEF and the LEF abstract of the hand-off.

.. begin generated pins, written by make integration-tables: do not edit by hand

``make integration-tables`` wrote this table and the two below from the final DEF of run cluster-7 and the engine's LEF abstract of run decoder-2 (``doc/layout_tables.py pins``).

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
     - 8
     - 159.132 to 165.372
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
     - 52
     - 0.732 to 227.772
   * - west
     - M4
     - ``scan_out``
     - output
     - 52
     - 73.212 to 241.212
   * - west
     - M4
     - ``test_mode``
     - input
     - 1
     - 241.692

.. end generated pins

.. begin generated supply-pins, written by make integration-tables: do not edit by hand

The supply pins are the M9 straps, 74 for each net over the full height of the die, 2.0 um wide (cluster-7). They run 9 nm past the north and south edges. The M8 and M6 straps and the M1 and M2 rails also end at the west and east edges as pin shapes, one at each end, so the 64 M8 shapes of a net are its 32 straps. M7 and M5 have no pin shapes.

.. list-table:: Cluster supply pin shapes
   :header-rows: 1

   * - Net
     - M9
     - M8
     - M6
     - M2
     - M1
   * - ``VDD``
     - 74
     - 64
     - 118
     - 1192
     - 1192
   * - ``VSS``
     - 74
     - 64
     - 120
     - 1194
     - 1194

.. end generated supply-pins

The chip connects at M9 only.

For reference, the engine's own pins, which the chip never sees, are placed as the bus plan needs them. The west-edge group is the own link and three lanes, the east-edge group the same three lanes one station later, and the channel side holds the clocks, resets, ring and scan pins.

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

The grid runs from the cell rails on M1 and M2 to a mesh on M8 and M9, on which the chip's bumps land. The engines take their supplies at their own M5 straps, and the cluster's M6 straps cross every one of them. The widths and pitches were chosen to spread each engine's current before it climbs, and the specification derives them piece by piece (Chamoli-DPI specification, section Power grid above M5). ``make integration-tables`` writes the table from the cluster's final DEF, with the centre of the first strap of each rail.

.. begin generated power-grid, written by make integration-tables: do not edit by hand

.. list-table:: Power grid of the cluster as laid out (run cluster-7)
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

The bumps have 16 um pads on a 50 um grid both ways, 84 for VDD at (35 + 50i, 36.08 + 50j) um with i = 0 to 13 and j = 0 to 5, and 105 for VSS at (10 + 50i, 11.08 + 50j) um with i = 0 to 14 and j = 0 to 6. Every pad covers two M9 straps of its net, 10 um apart. The sign-off command feeds each bump on both straps at five points 4 um apart along each (840 points for VDD and 1,050 for VSS) and takes the supplies there as ideal. A bump counts only if its whole pad lies on the outline, which leaves out the VDD column at x = 735 um, whose pads would overhang the east edge by 2.12 um.

.. begin generated power, written by make integration-tables: do not edit by hand

The cluster's power on the bench workload (test=workload) is 318.2 mW at TT (so-cluster-eco-r11). Each engine counts with the 39.55 mW of its own run so-engine-eco-r11, 316.4 mW in all.

.. end generated power

That figure rests on the SRAMs' power as the specification states it (1.5 mW for each 256x128 and 0.5 mW for each smaller macro), so it is an estimate.

The chip may route nothing over the cluster. M1 to M7 carry the cluster's own wiring across the whole outline, and M8 and M9 carry its mesh. The chip's bumps land on the M9 straps at the bump points above.

IR-drop shares
~~~~~~~~~~~~~~

The static drop allowed on each rail is 3% of the supply. The levels share it, because their drops add. The engine may drop 0.8% from its M5 supply pins to its cells, and the cluster 2.2% from the bumps to the engines' pins and its own cells. Both figures are measured from ideal supplies at the feed points, so the drop in the package and the bumps is not part of the 3%.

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
     - 1.47%
     - 1.48%
     - so-cluster-eco-r11, pass

The two levels together drop at most 1.95% on VDD and 1.92% on VSS. The cluster's worst points in so-cluster-eco-r11 are in ``u_engine[4]`` at (651.2, 119.2) um for VDD and in ``u_engine[3]`` at (651.4, 202.5) um for VSS.

.. end generated ir-drop

Like the power, these drops rest on the SRAMs' power as the specification states it and are estimates. Note that the sign-off's solver ties all pin shapes of an engine to one node and reports the drop at that node. With an equal share of the current on every M5 strap, a resistor model of M5 to M9 gave about 1.9% on VDD, still inside the 2.2% (Chamoli-DPI specification, section Power grid above M5).

Clocks
------

``clk`` (850 MHz, 1,176 ps) and ``ring_clk`` (250 MHz, 4,000 ps) are asynchronous to each other. In the functional mode ``clk`` must run at more than twice the frequency of ``ring_clk``. In the shift mode both run at 100 MHz and stay asynchronous. Each has one tree from its pin: a root buffer at the pin, a trunk on M6 and M7 along the center channel with double-spaced nets, and 7 buffers to each engine's clock pin. The engines' own trees take it from there.

The chip should expect the insertion delays below from the cluster's clock pins. The port budgets count from the mean arrival at the top's own registers, the first column, which is what the cluster's sign-off uses.

.. begin generated clocks, written by make integration-tables: do not edit by hand

.. list-table:: Clock arrival after the cluster's clock pin, in ps
   :header-rows: 1

   * - Clock, corner
     - Top's registers, mean
     - Every register of both levels
     - Engine clock pins
   * - ``clk``, SS
     - 535.9
     - 484.0 to 542.7, mean 503.8
     - 329.2 to 339.6
   * - ``clk``, TT
     - 419.4
     - not read
     - not read
   * - ``clk``, FF
     - 355.4
     - 317.2 to 363.9, mean 337.4
     - 226.0 to 237.3
   * - ``ring_clk``, SS
     - 387.6
     - 377.8 to 388.5, mean 383.6
     - 257.2 to 265.2
   * - ``ring_clk``, TT
     - 307.7
     - not read
     - not read
   * - ``ring_clk``, FF
     - 264.0
     - 258.6 to 274.4, mean 268.3
     - 178.5 to 187.3

``make integration-tables`` wrote the table from the clock check of the cluster's sign-off run so-cluster-eco-r11 (first column) and from the flat run flat-eco-r11 (the other columns), which has no TT session. Flat timing counts the port budgets from the register nearest the mean over both levels, 503.8 ps at SS, which is 32.1 ps earlier than the cluster alone counts them. Inside an engine the tree adds 164.9 to 165.5 ps at SS and 103.9 to 104.1 ps at FF after its pin (flat-eco-r11). The engine's own sign-off run so-engine-eco-r11 puts the mean of its registers 180.2 ps after its ``clk`` pin at SS, 135.1 ps at TT and 111.4 ps at FF.

.. end generated clocks

The cluster assumes that the chip clocks the registers facing its ports so that their clock edge arrives when the top's registers see theirs on average, the first column of the table. Its SDC carries 35 ps of setup uncertainty and 8 ps of hold uncertainty for that. Any further difference between the chip's edge and the cluster's mean arrival comes out of the outside share of the port budgets below.

.. begin generated port-registers, written by make integration-tables: do not edit by hand

At SS that mean is 535.9 ps after the ``clk`` pin. The cluster's own port registers (231 on ``clk`` and 61 on ``ring_clk``) lie within 8.1 ps of the mean of the top's registers at every corner (so-cluster-eco-r11).

.. end generated port-registers

Resets
------

Both resets are active low and asynchronous at the pins. Each level synchronizes assertion and release with two flip-flops, and every engine synchronizes the cluster's resets again, so a reset reaches the logic on a clean edge. The minimum lengths cover both synchronizer pairs, a clear cycle and the crossing of the ring reset into the core domain. In test mode (``test_mode`` = 1) the synchronizers are bypassed and the pins reset the logic directly.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum length
     - Timing at the pin
   * - ``rst_n``
     - 8 ``clk`` cycles
     - one ``clk`` period from the outside edge, input delay of 600 ps included, no hold check
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - one ``ring_clk`` period from the outside edge, input delay of 1,800 ps included, no hold check

In the shift mode both pins are bounded to one shift period (10,000 ps). The scan shift bench toggles them at random while every chain shifts and passes only if no chain loses a bit. What each reset clears and the behaviour of the ports during reset are in the interface page (Chamoli-DPI interface, section Resets).

Port budgets
------------

The cluster's SDC gives each port the outside share of its clock period as an input or output delay, counted from the mean clock arrival at the top's registers (see Clocks). Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF, in both modes. The chip must meet these budgets with its own driver and wire.

The Figure column gives the worst slack at the ports of each group, setup at SS and hold at FF, and the port on that path. Flat timing gives it for every group. The cluster's sign-off reports only its worst path into the registers and its worst path to the outputs, so its figure stands only in the group whose port such a path names.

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
     - setup 135.4 ps (flat-eco-r11, ``in_slot[1]``) and 100.8 ps (so-cluster-eco-r11, ``in_slot[1]``), hold 22.9 ps at FF (flat-eco-r11, ``in_sop``)
   * - ``in_link_up``, ``in_credit``, ``out_valid``, ``out_data``, ``scan_out`` of the ``clk`` chains
     - ``clk``
     - output 450 ps
     - 726 ps
     - as above. ``scan_out`` is cut in this mode, since nothing reads it while ``scan_en`` is low
     - setup 256.7 ps (flat-eco-r11, ``in_credit[0]``) and 336.3 ps (so-cluster-eco-r11, ``in_credit[0]``), hold 49.0 ps at FF (flat-eco-r11, ``out_data[20]``) and 58.3 ps (so-cluster-eco-r11, ``out_data[20]``)
   * - ``ring_in_valid``, ``ring_in_data``, ``scan_in`` of the ``ring_clk`` chains
     - ``ring_clk``
     - input 1,800 ps
     - 2,200 ps
     - the die's ring, registered at every node
     - setup 1,263.7 ps (flat-eco-r11, ``ring_in_data[5]``), hold 32.9 ps at FF (flat-eco-r11, ``ring_in_data[13]``)
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out`` of the ``ring_clk`` chains
     - ``ring_clk``
     - output 1,800 ps
     - 2,200 ps
     - as above
     - setup 1,766.6 ps (flat-eco-r11, ``ring_out_data[15]``), hold 91.3 ps at FF (flat-eco-r11, ``ring_out_data[3]``)
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - input 600 ps and 1,800 ps, from the clock's source
     - to one period
     - see Resets
     - setup 434.3 ps (``rst_n``) and 2,057.7 ps (``ring_rst_n``) at SS (flat-eco-r11), timed by ``set_max_delay`` alone and without hold, as the constraint check of so-cluster-eco-r11 reports
   * - every port, shift mode
     - both at 100 MHz
     - 3,000 ps of 10,000 ps
     - 7,000 ps
     - shift paths are short
     - setup 5,752.8 ps (flat-eco-r11, ``rst_n``) and 5,722.4 ps (so-cluster-eco-r11, ``rst_n``), hold 22.9 ps at FF (flat-eco-r11, ``in_sop``)

.. end generated port-budgets

``scan_in`` of a ``clk`` chain reaches only scan inputs that ``scan_en`` selects, so in the functional mode these paths carry a two-cycle multicycle, proved by ``make scan-paths`` on the stitched netlists. The ``ring_clk`` chains are bits 5, 11, 17, 23, 29, 35, 41, 47 and 51. The engines' own port budgets are in the bus plan (Chamoli-DPI bus plan and budgets, section Engine port budgets).

Test
----

The cluster has full scan with 52 chains, one port pair each. ``scan_en`` = 1 and ``test_mode`` = 1 select the shift mode, and both are 0 in the functional mode. ``scan_en`` also drives the test enable of every clock gate. Each chain holds registers of one clock and at most 2,000 flip-flops, and the text above the table below gives the longest chain and so the shift cycles of a full load. Chain c of engine slot s is bit 6s + c, chains 0 to 4 on ``clk`` and chain 5 on ``ring_clk``, and bits 48 to 51 are the top's own chains. The reset synchronizers are in no chain.

The table lists every chain with its flip-flops, its ports' places on the west edge, the repeaters between the ports and the engine's channel-side pins, and the distance from the ``scan_in`` port to the engine pin along those repeaters. The engine chains are the same in every slot.

.. begin generated chains, written by make integration-tables: do not edit by hand

``make integration-tables`` wrote the table from the scan stitching of the layouts that the ECO of decoder-2 started from, with the engine chains' flops counted in decoder-2 by the routed floorplan check (``make routed-check``), and the cluster's final DEF (``doc/layout_tables.py chains``), which stops if a chain's ports do not reach the engine pins that their bit number names. The longest chain holds 1,680 flip-flops, so a full load takes 1,680 shift cycles.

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
     - 1 / 2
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
     - 139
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
     - 2 / 4
     - 350
   * - 7
     - slot 1, chain 1
     - ``clk``
     - 1,680
     - 226.812
     - 240.252
     - 2 / 4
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
     - 353
   * - 10
     - slot 1, chain 4
     - ``clk``
     - 1,680
     - 187.452
     - 228.732
     - 2 / 4
     - 313
   * - 11
     - slot 1, chain 5
     - ``ring_clk``
     - 324
     - 187.932
     - 229.212
     - 2 / 4
     - 314
   * - 12
     - slot 2, chain 0
     - ``clk``
     - 1,680
     - 188.412
     - 229.692
     - 4 / 6
     - 493
   * - 13
     - slot 2, chain 1
     - ``clk``
     - 1,680
     - 188.892
     - 230.172
     - 4 / 6
     - 493
   * - 14
     - slot 2, chain 2
     - ``clk``
     - 1,680
     - 189.372
     - 230.652
     - 4 / 6
     - 495
   * - 15
     - slot 2, chain 3
     - ``clk``
     - 1,680
     - 189.852
     - 231.132
     - 4 / 6
     - 497
   * - 16
     - slot 2, chain 4
     - ``clk``
     - 1,680
     - 190.332
     - 231.612
     - 4 / 6
     - 496
   * - 17
     - slot 2, chain 5
     - ``ring_clk``
     - 324
     - 190.812
     - 232.092
     - 4 / 6
     - 497
   * - 18
     - slot 3, chain 0
     - ``clk``
     - 1,680
     - 191.772
     - 232.572
     - 6 / 8
     - 677
   * - 19
     - slot 3, chain 1
     - ``clk``
     - 1,680
     - 192.252
     - 233.052
     - 6 / 8
     - 677
   * - 20
     - slot 3, chain 2
     - ``clk``
     - 1,680
     - 193.212
     - 234.012
     - 6 / 8
     - 680
   * - 21
     - slot 3, chain 3
     - ``clk``
     - 1,680
     - 193.692
     - 234.492
     - 6 / 8
     - 680
   * - 22
     - slot 3, chain 4
     - ``clk``
     - 1,680
     - 194.172
     - 234.972
     - 6 / 8
     - 681
   * - 23
     - slot 3, chain 5
     - ``ring_clk``
     - 324
     - 194.652
     - 235.452
     - 6 / 8
     - 681
   * - 24
     - slot 4, chain 0
     - ``clk``
     - 1,680
     - 152.412
     - 84.252
     - 6 / 8
     - 654
   * - 25
     - slot 4, chain 1
     - ``clk``
     - 1,680
     - 151.932
     - 83.772
     - 6 / 8
     - 655
   * - 26
     - slot 4, chain 2
     - ``clk``
     - 1,680
     - 151.452
     - 83.292
     - 6 / 8
     - 656
   * - 27
     - slot 4, chain 3
     - ``clk``
     - 1,680
     - 150.972
     - 82.812
     - 6 / 8
     - 657
   * - 28
     - slot 4, chain 4
     - ``clk``
     - 1,680
     - 150.492
     - 82.332
     - 6 / 8
     - 658
   * - 29
     - slot 4, chain 5
     - ``ring_clk``
     - 324
     - 150.012
     - 81.852
     - 6 / 8
     - 659
   * - 30
     - slot 5, chain 0
     - ``clk``
     - 1,680
     - 149.532
     - 81.372
     - 4 / 6
     - 476
   * - 31
     - slot 5, chain 1
     - ``clk``
     - 1,680
     - 149.052
     - 80.892
     - 4 / 6
     - 477
   * - 32
     - slot 5, chain 2
     - ``clk``
     - 1,680
     - 148.572
     - 80.412
     - 4 / 6
     - 479
   * - 33
     - slot 5, chain 3
     - ``clk``
     - 1,680
     - 148.092
     - 79.932
     - 4 / 6
     - 479
   * - 34
     - slot 5, chain 4
     - ``clk``
     - 1,680
     - 147.612
     - 79.452
     - 4 / 6
     - 480
   * - 35
     - slot 5, chain 5
     - ``ring_clk``
     - 324
     - 147.132
     - 78.972
     - 4 / 6
     - 481
   * - 36
     - slot 6, chain 0
     - ``clk``
     - 1,680
     - 146.652
     - 78.492
     - 2 / 4
     - 299
   * - 37
     - slot 6, chain 1
     - ``clk``
     - 1,680
     - 146.172
     - 78.012
     - 2 / 4
     - 299
   * - 38
     - slot 6, chain 2
     - ``clk``
     - 1,680
     - 145.692
     - 77.532
     - 2 / 4
     - 301
   * - 39
     - slot 6, chain 3
     - ``clk``
     - 1,680
     - 145.212
     - 77.052
     - 2 / 4
     - 302
   * - 40
     - slot 6, chain 4
     - ``clk``
     - 1,680
     - 144.732
     - 76.572
     - 2 / 4
     - 302
   * - 41
     - slot 6, chain 5
     - ``ring_clk``
     - 324
     - 144.252
     - 76.092
     - 2 / 4
     - 303
   * - 42
     - slot 7, chain 0
     - ``clk``
     - 1,680
     - 143.772
     - 75.612
     - 1 / 2
     - 121
   * - 43
     - slot 7, chain 1
     - ``clk``
     - 1,680
     - 143.292
     - 75.132
     - 2 / 2
     - 122
   * - 44
     - slot 7, chain 2
     - ``clk``
     - 1,680
     - 142.812
     - 74.652
     - 2 / 3
     - 123
   * - 45
     - slot 7, chain 3
     - ``clk``
     - 1,680
     - 142.332
     - 74.172
     - 2 / 3
     - 124
   * - 46
     - slot 7, chain 4
     - ``clk``
     - 1,680
     - 141.852
     - 73.692
     - 2 / 2
     - 125
   * - 47
     - slot 7, chain 5
     - ``ring_clk``
     - 324
     - 84.732
     - 73.212
     - 2 / 3
     - 182
   * - 48
     - top
     - ``clk``
     - 1,569
     - 2.172
     - 236.892
     - -
     - -
   * - 49
     - top
     - ``clk``
     - 1,570
     - 1.692
     - 237.372
     - -
     - -
   * - 50
     - top
     - ``clk``
     - 1,570
     - 1.212
     - 238.332
     - -
     - -
   * - 51
     - top
     - ``ring_clk``
     - 63
     - 0.732
     - 238.812
     - -
     - -

.. end generated chains


The scan shift simulation (``make scan-shift`` on the sign-off command's routed netlists) shifted through all 52 chains and the 6 of the engine. No shift-mode simulation with timing was run.

Views and corners
-----------------

``make handoff`` writes the views of each level under ``build/handoff/LEVEL/``, and the hand-off description lists every file (Chamoli-DPI hand-off views, section Files of a level).

.. begin generated handoff, written by make integration-tables: do not edit by hand

``make handoff-compare`` timed each level's model of run handoff-eco-r11 against its flat netlist at every functional port at SS and FF: the models lie within 1.2 ps of flat timing, at most 0.1 ps optimistic.

.. end generated handoff

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Notes
   * - GDS
     - 
     - the cluster's GDS holds the engine's GDS in every slot
   * - LEF abstract
     - 
     - pins as in the Pins section, obstructions over the used layers
   * - Liberty timing model
     - SS, TT, FF
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
   * - netlist with physical cells
     - 
     - with supply pins, taps and fillers, for LVS
   * - netlist without physical cells
     - 
     - for simulation and timing
   * - SPEF
     - SS, FF
     - the kit has one set of extraction rules, so the two files hold the same values
   * - SDC
     - func, shift
     - each mode as resolved on the routed level, naming the port reference register
   * - manifest
     - 
     - the files with their checksums and the commit and runs that made them

The SRAMs have a typical Liberty view only, which serves at every corner. Every figure and view that carries timing or power through them is therefore an estimate:

- every path into or out of an SRAM, which includes the engine's worst setup path (below) and its minimum period check at the class map,
- the engine's Liberty models at every corner, which were made with the SRAMs' typical view (the engine's SDC derates the SRAMs by 10% each way instead of 5%),
- the engines' clock insertion, which includes the SRAM clock pins,
- the power and static IR drop, which add the specification's 1.5 and 0.5 mW for each macro to what the views state.

.. begin generated sram-paths, written by make integration-tables: do not edit by hand

The engine's worst setup path in flat-eco-r11 ends at ``u_window.banks[1].u_bank.macro/addr_in[7]`` in every slot, +17.1 ps flat at SS. Timed alone in so-engine-eco-r11, the engine finds its worst setup at ``u_window.banks[1].u_bank.macro/addr_in[7]``, +18.8 ps at SS.

.. end generated sram-paths

Open items
----------

The cluster as it ships, the patched engine of decoder-2 in every slot of the cluster-7 layout, is signed off in release-11 (commit efc3000): the sign-off command gives SIGNOFF PASS on the engine (so-engine-eco-r11) and on the cluster (so-cluster-eco-r11), flat timing closes in every slot in both modes (flat-eco-r11), and every project script passes. The hand-off views are those of run handoff-eco-r11, written from the same layouts.

.. begin generated drc, written by make integration-tables: do not edit by hand

The sign-off's drc check passes on the engine in so-engine-eco-r11 (0 judged markers) and passes on the cluster in so-cluster-eco-r11 (0 judged markers).

.. end generated drc

These stand open:

- Four mutant survivors, two in each level (96 and 106 in so-engine-eco-r11, 7 and 108 in so-cluster-eco-r11), change
  nothing that a test at the ports can see; the project's register checks and probe bench catch them on the RTL.
- Timing, power and IR drop through the SRAMs are estimates on typical-only views.
- Two clusters side by side, and the cluster with the chip's bumps, have not been checked.
