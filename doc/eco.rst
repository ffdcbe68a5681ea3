Release 1.2 ECO: parity injection
=================================

Release 1.2 adds ``PARITY_INJECT`` (bit 8 of an engine's control row 0, described with the ring commands of the interface page) to every engine, as a functional ECO on the routed engine of release 1.1. The RTL of release 1.1 is frozen, so the change is a patch (``eco/rtl.patch``) that make applies to a copy of the RTL, and release 1.1 still builds from the same files. The cluster takes the new engine's views and GDS and keeps every cell and wire of its own.

RTL change
----------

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

Patch
-----

The patched RTL is synthesized with release 1.1's script and constraints. Synthesis does not repeat itself across a change (it kept two unused ``cl_next`` bits this time that it had dropped before), so the new netlist is not laid out again. Instead ``flow/eco_patch.py`` copies into the routed database only the fan-in cones of the four registers above. The walk through each cone stops at registers, ports, SRAM outputs, and at any gate output that the netlist of release 1.1 already gives with the same registers behind it and the same values on 4,096 random patterns, since that net is still in the routed database under its name from synthesis. The run on the release build gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - new scan flops (``SDFHx1``)
     - 3
   * - copied gates (AO32, OAI22, AO221, XOR2, OR2, OR3, inverters)
     - 10
   * - existing nets that the copies read
     - 10
   * - register whose D pin moves to a copy
     - 1 (``tbl_data[20]``)

A match by simulation is no proof. The sign-off equivalence check proves the ECO's netlist equal to the resynthesized one, and ``make eco-proof`` proves it equal to release 1.1's with ``parity_inject`` held at 0.

Placement, clock and scan
-------------------------

Every cell of release 1.1 keeps its place. Each new cell starts at the middle of the pins that it joins. The fillers under it are removed, every other cell is locked, and the detailed placer puts it on the nearest free sites. Fillers then close the gaps again.

Each new flop takes the clock leaf net and the scan enable net of the existing flop of its own clock that lies nearest to the cells that it reads and feeds, so it hangs on the tree of its own clock beside the sinks of its logic. It joins that flop's chain right behind it: its SI takes the net that fed the next flop's SI, and its QN feeds that SI. No chain is added, so the engine keeps its 6 chains, and the ring-clock flop goes into the ring chain. A chain never ends on a synchronizer's first stage, and no new flop follows one.

Routing
-------

The router works incrementally on the routed database. Only the nets that gain or lose a pin lose their wires and are routed again, so the other nets, among them the input ports whose hold margin is smallest (``rlane_in_data[146]`` read +3.7 ps in release 1.1), keep theirs unless the detailed router has to move one to clear a violation. Slack of the new paths is read after global routing, and hold misses on them get delay buffers on their own nets before detailed routing.

Estimates
---------

These were written down before the first ECO run, and the sign-off goals of the ECO stand at 1.5 times them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Basis
   * - ``cells_added``
     - 16
     - 24
     - 3 flops, 10 gates and up to 3 hold buffers on the new paths
   * - ``nets_rerouted``
     - 60
     - 90
     - 13 new nets, 10 nets that gain a load, the output nets of 5 registers and one port buffer that the copies read, 3 clock leaf nets, 3 scan enable nets, 3 scan nets that change ends, the old D net of ``tbl_data[20]``, and about 20 neighbours that the detailed router moves

The cluster keeps every cell and wire of its own (see the first paragraph), so its estimates are 0 cells and 0 nets, and its goals stand at 0 and 0.

Verification
------------

``make eco-proof`` proves the ECO's routed engine equal to release 1.1's with ``parity_inject`` held at 0. The equivalence tool holds only top inputs at a constant, so the register is held in a copy of the ECO netlist, where a tie cell drives its QN net high. The new flops sit in the scan chains, so ``scan_out`` is taken off both netlists and ``scan_en`` is held at 0. The tool's comparison runs one way, so it runs twice with the netlists swapped, and the proof passes only when both runs end in a proof. ``make eco-proof-case`` must find a difference twice: with ``parity_inject`` held at 1, and with it held at 0 and the patch's XOR2 made an XNOR2.

``make signoff`` runs the ECO's two sign-off runs and the project's own checks on the ECO after release 1.1's engine and before release 1.1's cluster (``SIGNOFF_ORDER`` in the Makefile, ``ECO_SIGNOFF_STEPS`` in ``eco/``). Each step is release 1.1's rule, run by a make of its own with the ECO's inputs:

.. list-table::
   :header-rows: 1

   * - Step
     - Inputs
   * - ``eco-flat-timing``, ``eco-clock-skew``
     - netlists and SS and FF SPEF exported by the ECO's sign-off runs (``build/signoff/dpi_engine_eco`` and ``dpi_cluster_eco``), tables in ``build/eco/flat``
   * - ``eco-routed-check``
     - final DEF, netlist and abstract of ``build/eco/dpi_engine``, the DEF of ``build/eco/dpi_cluster`` and the cluster netlist of its sign-off run
   * - ``eco-latency-check``
     - the ECO's routed engine netlist, with release 1.1's synthesized cluster
   * - ``eco-scan-shift``, ``eco-scan-paths``
     - the netlists exported by the ECO's sign-off runs, and the ECO's engine abstract
   * - ``eco-reset-x``, ``eco-internal-checks``
     - the patched RTL in ``build/eco/rtl``
   * - ``eco-proof``
     - ``build/eco/dpi_engine/final.v`` against ``build/dpi_engine/final.v``
   * - ``eco-tb-netlist``
     - the engine bench's ``parity_inject`` run on ``build/eco/dpi_engine/final.v`` with the kit's cell models

Two inputs stay those of release 1.1. The routed check takes the engine's start of placement from release 1.1, since the ECO was placed into its routed engine. Latency is read on the routed engine netlist, because the ECO's synthesized netlist is never laid out. Note that most steps read the exports of the ECO's sign-off runs, so those runs must come ahead of them in ``ECO_SIGNOFF_STEPS``.

Hand-off
--------

Release 1.2 hands on the ECO's views. ``make eco-handoff-source`` gathers the ECO's layouts in ``build/eco/handoff_source``: the engine's database and GDS as built, the cluster's GDS, and the cluster's database written again by the router from the same DEF with the ECO engine's abstract, since the database above is in the sign-off's format. ``make handoff handoff-compare HANDOFF_SOURCE=build/eco/handoff_source HANDOFF_DIR=build/eco/handoff HANDOFF_FLAT_DIR=build/eco/flat`` then writes and checks the views. ``make integration-tables`` runs on the ECO's build with ``INTEGRATION_BUILD=build/eco``, ``INTEGRATION_STITCH_BUILD=build``, the ECO's sign-off runs (``ENGINE_SIGNOFF_DIR``, ``CLUSTER_SIGNOFF_DIR``), ``INTEGRATION_FLAT=build/eco/flat`` and ``INTEGRATION_CHAIN_REPORT=build/signoff/steps/eco-routed-check.log``, whose engine chain lengths count the new flops.
