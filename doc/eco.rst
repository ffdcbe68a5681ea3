Engine patches: parity injection and the decoder repair
=======================================================

The RTL of release 1.1 is frozen, so what ships carries its changes as patches that make applies, in order, to a copy of the RTL in ``build/eco/rtl``: ``eco/rtl.patch`` adds ``PARITY_INJECT`` (release 1.2, bit 8 of an engine's control row 0, described with the ring commands of the interface page), and ``eco/decoder.patch`` mends two faults of the Huffman decoder. Release 1.1 still builds from ``rtl/`` as it was, and its engine, whose cluster layout is the start of what ships, still has both decoder faults. The shipping engine is laid out from the patched copy by release 1.1's own flow, scripts and settings in ``build/eco/dpi_engine``. It keeps release 1.1's outline, ports and pins, so release 1.1's cluster layout takes it in every slot and keeps every cell and wire of its own, and the six-engine derivative places it too.

Parity injection
----------------

All of it is in ``dpi_ring_node``. Three registers are new and one register gets a new next-state function:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Next state
   * - ``held_inject``
     - ``ring_clk``
     - bit 8 of the last word of each write group, loaded with ``held_data``
   * - ``tbl_inject``
     - ``clk``
     - ``held_inject``, captured with ``tbl_data``
   * - ``parity_inject``
     - ``clk``
     - ``tbl_inject`` where ``ACCEPT_BASE`` is loaded; 0 in a core reset and while the core sees a ring reset
   * - ``tbl_data[20]``
     - ``clk``
     - ``held_data[20]`` inverted on capture when ``parity_inject`` is set and ``held_table`` is the class map

``held_inject`` is one more bit of the held request, so it crosses to the core the way ``held_*`` does: it is written on the ring edge that flips the request toggle and captured one core edge after the synchronized flip. ``tbl_data`` drives the SRAMs' data pins, so bit 8 of a control word travels in ``tbl_inject`` and not in ``tbl_data[8]``. With ``parity_inject`` at 0 the engine does exactly what release 1.1 does.

Decoder repair
--------------

Both faults touch only malformed or cut streams.

The first is a stream that ends inside a code of an incomplete code. Each decode step states the bits it needs (``need``), and near the end of a stream one cycle checks them against the bits delivered, so that a step short of bits gives 0x07, or 0x0a when the stream is cut. A step whose code matched nothing stated 0 bits, so the check never fired and the step gave 0x05 from window bits past the end of the data. The interface asks for 0x05 only at the first bit after which no code can begin with the bits read. The codes of a canonical code fill the left-justified 15-bit code space from 0 up to its limit, so that bit is the first bit in which the window differs from the last used code, the limit less one. The literal/length and distance codes give their limit at 15 bits (``code_space``, which the build pass already holds), and the code-length code its sum at 7 bits, moved up by 8. A code with no lengths needs no bit, and 0x05 comes at once. One shared circuit (``open_need``) serves the three codes, since only one is decoded at a time.

The second is an over-subscribed code-length code that is full below 7 bits. Its first codes (``cl_first``) were 7 bits wide, so a code full at fewer than 7 bits gave a first code of 128 at 7 bits, which wrapped to 0, and the check at 7 bits never saw the 7-bit codes overfill the space. ``cl_first`` and its sums are one bit wider now.

Three registers get a new next state, and none is added:

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
   * - ``checked_need[5:0]``
     - the bits of an unmatched code as above
   * - ``state``
     - no step from ``H_CL_CODES`` to ``H_CL_ASSIGN`` for a code full below 7 bits with more codes at 7 bits
   * - ``result_fault``
     - set for that code, which now gives 0x04

Layout
------

Release 1.2 placed its patch into release 1.1's routed engine as a functional ECO: the fan-in cones of the changed registers were copied from the patched synthesis, the walk stopping at any net of the routed engine with the same registers behind it and the same values on 4,096 random patterns. That match cannot serve the decoder repair, because the old and new over-subscription checks differ only for counts that fill the code space exactly below 7 bits, which random patterns almost never give, so a match by simulation could take the old net for the new one. The engine is therefore laid out again from the patched copy. The scripts of release 1.2's ECO (``flow/eco_patch.py``, ``flow/eco_parity.tcl``, ``flow/eco_parity_route.tcl``, ``eco/edit_netlist.py`` for its proof against release 1.1 and ``eco/drc_windows.py`` for its DRC windows) stay in the tree outside the build and CI. They run at commit 0fc16ec, where ``make eco`` builds that ECO and ``make eco-proof`` and ``make eco-proof-case`` prove it.

The frozen check of ``signoff/dpi_engine_eco.toml`` holds the engine's outline, ports, pins and pin order to release 1.1's routed engine, which the cluster's layout was built around.

The cluster's layout was also sized for the load of each engine pin. In release 1.1's engine, timing-driven placement had already buffered about 170 inputs before the port buffers went in, and those buffers stayed where placement put them, up to 80 um inside, so some pins carry up to 31 fF. A new layout puts such buffers behind other pins, and the first layout of the patched engine gave 36 engine pins in the cluster a slew over their limit at SS (``dlane_in_data[99]`` 0.48 ns against 0.20 ns). The patched engine's make therefore sets ``KEEP_PORT_BUFFERS``, and its placement moves every input's first buffer to its port and gives ``scan_en`` and ``test_mode``, which feed several pins, a buffer of their own there. Every input pin but the clocks then carries at most 2.5 fF (``rlane_out_ready[1]``), ``clk`` 6.3 fF and ``ring_clk`` 3.6 fF, though some pins that carried 0.6 fF in release 1.1's engine now carry up to 2.5 fF. Release 1.1's engine is built without the setting and comes out as released.

Verification
------------

The decoder repair has its own runs in both benches (``+test=decoder``, on the decoder case of the test cases): the engine's is an extra bench of ``dpi_engine_eco``, and the cluster's is in the design files of ``dpi_cluster_eco`` and ``dpi_cluster6``. ``make decoder-tb-runs`` runs both in the project's simulator, and ``make decoder-tb-case`` runs them on release 1.2's RTL, where each must stop at the first record of stream 0xf100 (error 0x05 where 0x07 is due).

``make signoff`` runs the sign-off command on the patched engine (``dpi_engine_eco``) and on the cluster that holds it (``dpi_cluster_eco``), and the project's own checks on them (``SIGNOFF_ORDER`` in the Makefile, ``ECO_SIGNOFF_STEPS`` in ``eco/``). Each step is release 1.1's rule, run by a make of its own with the patched design's inputs:

.. list-table::
   :header-rows: 1

   * - Step
     - Inputs
   * - ``eco-flat-timing``, ``eco-clock-skew``
     - netlists and SS and FF SPEF exported by the two sign-off runs (``build/signoff/dpi_engine_eco`` and ``dpi_cluster_eco``), tables in ``build/eco/flat``
   * - ``eco-routed-check``
     - final DEF, netlist and abstract of ``build/eco/dpi_engine``, the DEF of ``build/eco/dpi_cluster`` and the cluster netlist of its sign-off run
   * - ``eco-latency-check``
     - the routed engine netlist, with release 1.1's synthesized cluster
   * - ``eco-scan-shift``, ``eco-scan-paths``
     - the netlists exported by the two sign-off runs, and the patched engine's abstract
   * - ``eco-reset-x``, ``eco-internal-checks``
     - the patched RTL in ``build/eco/rtl``
   * - ``eco-tb-netlist``
     - the engine bench's ``parity_inject`` run on ``build/eco/dpi_engine/final.v`` with the kit's cell models

The routed check takes the engine's start of placement from ``build/eco/dpi_engine``, and latency is read on the routed engine netlist. Most steps read the exports of the two sign-off runs, so those runs must come ahead of them in ``ECO_SIGNOFF_STEPS``.

Hand-off
--------

The hand-off carries the patched engine's views. ``make eco-handoff-source`` gathers the shipping layouts in ``build/eco/handoff_source``: the engine's database and GDS as built, the cluster's GDS, and the cluster's database written again by the router from the same DEF with the patched engine's abstract, since the database above is in the sign-off's format. ``make handoff handoff-compare HANDOFF_SOURCE=build/eco/handoff_source HANDOFF_DIR=build/eco/handoff HANDOFF_FLAT_DIR=build/eco/flat`` then writes and checks the views. ``make integration-tables`` runs on this build with ``INTEGRATION_BUILD=build/eco``, ``INTEGRATION_STITCH_BUILD=build``, the two sign-off runs (``ENGINE_SIGNOFF_DIR``, ``CLUSTER_SIGNOFF_DIR``), ``INTEGRATION_FLAT=build/eco/flat`` and ``INTEGRATION_CHAIN_REPORT=build/signoff/steps/eco-routed-check.log``, whose engine chain lengths, those of the patched engine, replace the ones of release 1.1's stitching.
