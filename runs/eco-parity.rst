ECO parity-inject: the ECO on release 1.1's routed engine
=========================================================

This is the record of the layout ECO of release 1.2 (Release 1.2 ECO: parity injection) as release-5 built it:
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit ff9e29d, with an empty build folder and
the locked files beside the clone. The run rebuilt release 1.1's engine (the same layout as engine-8: 40,136 placed
cells, 358,514 um of wire) and ran the ECO stages on it. The ECO's layout is named eco-parity. Its sign-off run is
so-engine-eco-r5, against so-engine-r5 on release 1.1's engine in the same run. The cluster's are so-cluster-eco-r5
and so-cluster-r5 (release-1.2.rst).

Cells added, where and why
--------------------------

``flow/eco_patch.py`` walked the cones of the four registers that the RTL patch adds or changes, against release
1.1's routed netlist, and ``flow/eco_parity.tcl`` placed what it found. Each step found its cells and nets by name
and by query, never by coordinates. Its log (``build/eco/dpi_engine/logs/eco_parity.log``) gives:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Why
   * - ``u_ring_node.held_inject``
     - SDFHx1 (RVT)
     - 122.796, 62.100
     - the new ``ring_clk`` register: bit 8 of a write group's last word, held with ``held_data``
   * - ``u_ring_node.tbl_inject``
     - SDFHx1
     - 115.128, 66.420
     - the new ``clk`` register that captures ``held_inject`` with ``tbl_data``
   * - ``u_ring_node.parity_inject``
     - SDFHx1
     - 115.182, 66.690
     - the ``PARITY_INJECT`` bit, loaded with ``ACCEPT_BASE`` and cleared by either reset
   * - ``eco_0``, ``eco_1``
     - AO32, INV
     - 121.3, 65.1 and 121.0, 58.6
     - next state of ``held_inject``: ``ring_in_data[8]`` where a write request loads ``held_data``, else held
   * - ``eco_2``
     - OAI22
     - 123.714, 61.830
     - next state of ``tbl_inject``: ``held_inject`` on the capture, else held
   * - ``eco_3`` to ``eco_6``
     - INVx2 and OR2x2 (SLVT), AO221, OR2
     - 108.6, 45.1; 95.6, 25.1; 120.9, 57.8; 122.0, 62.1
     - next state of ``parity_inject``: ``tbl_inject`` under the ``ACCEPT_BASE`` write, else held, and 0 in
       either reset; ``eco_3`` and ``eco_4`` sit between the nets that they read, some of them far from the ring
       node
   * - ``eco_7`` to ``eco_9``
     - AO32, XOR2x2, OR3
     - 133.8, 85.9; 133.7, 97.5; 133.2, 85.9
     - ``tbl_data[20]``'s new next state: ``eco_9`` the inject condition (``parity_inject`` set and the held
       table the class map), ``eco_8`` the inversion of ``held_data[20]``, ``eco_7`` the capture

Each copied gate has the master of the synthesized gate that it copies (``build/eco/dpi_engine/patch.tcl``). One gate of release 1.1, ``_49134_``, fed only the
old D pin of ``tbl_data[20]`` and was removed; it is the one entry under ``except`` of the engine's ``[frozen]``
table. 219 fillers were removed around the new cells, and the final stage placed 154 fillers in the gaps that the new
cells left. Every other cell kept its place.

Clock and scan
--------------

Each new flop took the clock leaf and the scan enable of the nearest flop of its own clock whose clock reaches its port
through buffers only (review ECO-4), and joined that flop's chain right behind it:

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock leaf
     - Follows in its chain
     - Feeds the SI of
     - Distance to its logic
   * - ``held_inject``
     - ``clknet_leaf_2_ring_clk``
     - ``u_ring_node.stage.word_count[1]``
     - ``u_ring_node.acknowledge_synchronizer.sync_stage1``
     - 15.3 um
   * - ``parity_inject``
     - ``clknet_leaf_147_clk``
     - ``u_ring_node.accept_base[0]``
     - ``tbl_inject``
     - 2.4 um
   * - ``tbl_inject``
     - ``clknet_leaf_147_clk``
     - ``parity_inject``
     - ``u_ring_node.accept_base[2]``
     - 2.6 um

The engine keeps its 6 chains. The routed floorplan check of the ECO (``make eco-routed-check``), which traces the
chains in the final DEF, gives chain 4, the ``clk`` chain of ``accept_base``, 1,682 flops (1,680 in release 1.1's
stitching) and chain 5, the ``ring_clk`` chain, 324 (323); chains 0 to 3 keep 1,679. The longest scan load therefore
grows from 1,680 to 1,682 shift cycles in every slot, as review ECO-5 foresaw, and the integration notes take it from
that check. No chain ends on a synchronizer's first stage, and no new flop follows one (``held_inject`` comes before
``sync_stage1``, which already sat behind ``word_count[1]``). ``make eco-scan-shift`` shifted through all 6 chains of
the engine and all 52 of the cluster on the netlists that the ECO's sign-off runs exported.

Nets
----

The ECO stage touched 35 nets (``build/eco/dpi_engine/eco_nets.txt``): 13 new ones, the outputs of the 10 gates and
the QN of the 3 flops, the 2 clock leaves, and 20 existing nets, those that the copies read, the scan nets whose ends
changed and the old D net of ``tbl_data[20]``. Only these lost their wires. The router then routed incrementally, and
its detailed pass cleared its 33 violations to 0. The sign-off's frozen check counts 51 nets rerouted against release
1.1's final DEF; the record does not break that count down further.

Figures before and after
------------------------

"Before" is so-engine-r5 on release 1.1's engine, "after" so-engine-eco-r5 on the ECO, both in release-5. Flow figures
are the router's own timing in the ECO stage and in release 1.1's final stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Goal or limit
   * - cells added (frozen)
     - 
     - 13
     - at most 24 (1.5 times the plan's 16)
   * - cells removed, resized, moved (frozen)
     - 
     - 1 (``_49134_``, listed), 0, 0
     - listed under ``except``
   * - nets rerouted (frozen)
     - 
     - 51
     - at most 90 (1.5 times the plan's 60)
   * - ports, pins, pin order, outline, placement (frozen)
     - 
     - 0 changes each
     - 0
   * - placed cells
     - 40,136
     - 40,148
     - 
   * - wire length, vias
     - 358,514 um, 451,976
     - 359,083 um, 452,250
     - 
   * - setup at SS, func (sign-off)
     - +52.57 ps, ``copy_distance_held[10]`` to an SRAM's ``wd_in[37]``
     - +52.57 ps, the same path
     - at least 0
   * - hold at FF, func (sign-off)
     - +3.73 ps, ``rlane_in_data[146]`` into ``return_lane[2]``
     - +3.73 ps, the same path
     - at least 0
   * - setup at SS, shift (sign-off)
     - +864.6 ps
     - +815.9 ps, ``held_table[0]`` to ``tbl_data[20]``
     - at least 0
   * - worst setup and hold of the ECO's own endpoints (sign-off)
     - 
     - setup +279.3 ps at SS (``parity_inject`` D), hold +26.1 ps at FF (``parity_inject`` SI)
     - at least 0
   * - flow setup and hold, SS
     - +29.1 ps, +17.9 ps
     - +29.1 ps, +17.9 ps
     - 
   * - flow setup and hold, FF
     - +154.3 ps, +10.2 ps
     - +154.3 ps, +10.2 ps
     - 
   * - static IR drop, VDD and VSS
     - 0.509%, 0.457%
     - 0.509%, 0.457%
     - 0.8%
   * - power at TT on the workload
     - 39.658 mW
     - 39.662 mW
     - 
   * - DRC markers judged
     - 0 (55 of 272 windows)
     - 0 (55 of 272 windows)
     - none
   * - LVS
     - passes
     - passes, 0 of 41,776 nets open
     - passes
   * - crossings found
     - 150
     - 153, ``held_inject`` in the qualified crossing of ``held_*``
     - every one listed
   * - registers, synthesized cells
     - 8,723, 33,924
     - 8,728, 33,848 (the patched RTL's synthesis, which is not laid out)
     - 

Timing through the SRAMs rests on their typical-only views, so those figures are estimates. The engine's hold at its
own ports, the smallest margin of release 1.1, is unchanged: the ECO left the port nets' wires as they were.

Unchecked
---------

- DRC is judged on sampled windows, 55 of the engine's 272 in each draw. Of the 13 new cells, 3 lie wholly inside a
  window of so-engine-eco-r5's default draw (``eco_1`` and ``eco_5`` in one, ``eco_4`` in another), and none of the
  3 new flops does. Four more draws ran on the same layout beside release-5, eng-eco-drc-s2 to eng-eco-drc-s5
  (``signoff run signoff/dpi_engine_eco.toml --only drc --seed N`` with N from 2 to 5, 4 jobs, about 10 minutes each),
  and each passed with no marker. Over the five draws 12 of the 13 new cells lie wholly inside a judged window, the
  3 flops among them; ``eco_3`` is only touched by one (window 30 of ``--seed 5``). The counts come from
  ``eco/drc_windows.py``, which takes each window as the bounding box of its clip's V1 to V4 shapes. The cluster's
  runs judge the engine again in each slot (release-1.2.rst).
- The new cells' paths were timed by the sign-off command at every corner in both modes and by flat timing in every
  slot (release-1.2.rst). No extra hold margin was added on them in the ECO stage, since none needed it.
- The equivalence of the ECO's routed netlist with release 1.1's is proved with ``parity_inject`` held at 0 by a tie
  cell in a copy of the netlist (``make eco-proof``), not on the netlist as built.
