Chamoli-DPI hand-off views
==========================

We hand on both levels as they closed: the engine partition ``dpi_engine`` (168.912 x 155.52 um) and the cluster
``dpi_cluster`` (740.880 x 321.84 um) with the engine in all eight slots. Every view is written from the routed,
filled database of its level (``final.odb``), so an integrator sees the same pins, wires and clock trees that our
own timing and sign-off saw. ``make handoff`` writes the views into ``build/handoff/LEVEL/`` and a manifest beside
them, reads every abstract and model back into the router, and checks the cluster's GDS. ``make handoff-compare``
then times each level's model against its flat netlist, port by port.

The six-engine derivative ``dpi_cluster6`` (560.304 x 321.84 um) is handed on the same way by ``make handoff6`` and
``make handoff6-compare``. Its folder, ``build/handoff6/``, holds release 1.2's engine, written from the ECO's
layouts as ``make eco-handoff-source`` leaves them, and the derivative with that engine in all six slots. The
derivative's top cell, macro and model are all named ``dpi_cluster6``, so both clusters can be read into one chip
library.

Files of a level
----------------

Each level's folder holds the files below. The cluster's files treat the engine as a cell, so the engine's own
files are read with them wherever the engine is needed as more than a black box.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ``LEVEL.gds``
     - layout with fillers, merged with the kit's cell layouts; the cluster's holds the engine's layout in every slot
     - the flow's GDS stage, copied
   * - ``LEVEL.lef``
     - abstract with every pin by layer, the supply pins and one obstruction per layer in use
     - views session at SS
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model of the functional mode at SS, TT and FF, one session a corner
     - views session of that corner
   * - ``LEVEL_lvs.v``
     - netlist with supply connections, fillers and taps, for LVS
     - views session at SS
   * - ``LEVEL_sim.v``
     - netlist without supplies and without physical-only cells, for simulation and timing
     - views session at SS
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - parasitics of the two extraction corners that sign-off uses, with coupling capacitances
     - views sessions at SS and FF
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as the router resolves them on the routed level
     - constraints session of that mode
   * - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - the project's constraints as written. Both clusters read ``dpi_cluster.func.sdc`` and ``dpi_cluster.shift.sdc``,
       which count the engines from the scan ports
     - copied

The top folder also holds ``manifest.toml`` and ``flat/``, which takes the flat timing tables and reports as they
lie in the flat timing folder.

Supply pins
-----------

The engine's VDD and VSS pins are its M5 straps, with the M1 and M2 rails as further shapes. The cluster's are its
M9 and M8 mesh, with shapes on M6, M2 and M1 as well, and the derivative's grid is the same over a narrower die. The
read-back check fails if a level has no power or ground pin on those layers (M5 for the engine, M8 and M9 for both
clusters).

Timing models
-------------

Each model was written from the functional SDC with its ``set_driving_cell`` lines taken out, because the model
would otherwise count the clock port's driving cell into every arc. A model covers the functional mode only. Scan
shift is timed from the netlist, the SPEF and the shift SDC.

The setup and hold checks at a model's inputs carry the functional OCV derates (0.95 early, 1.05 late), but its
clock-to-output arcs do not. A reader must therefore derate the cell delays of the model's instance, as our own
SDCs do for every cell:

.. code-block:: tcl

    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay

Read without these lines, the cluster's outputs came out up to 45.7 ps optimistic at SS (Hand-off runs, Cause and
fix). The model also leaves out the exceptions that name a ``-to`` clock, which here are the bounds of the
crossings between ``clk`` and ``ring_clk``. It can then be tighter than the netlist on those paths.

Every model is marked as an estimate in a comment under its first line, and in the manifest. No boundary data path
of the engine starts or ends at an SRAM, but both clock trees reach the SRAMs' clock pins, whose load comes from
their typical-only views at every corner. The cluster's boundary paths reach the engines' pins, which carry the
engine's estimate.

Parasitics and netlists
-----------------------

The kit has one set of extraction rules, so the SS and FF files carry the same capacitance on every net. Only the
split of a few coupling capacitances between the two files differs. To time the cluster flat, read both simulation
netlists, the cluster's SPEF, and the engine's SPEF once for each slot with ``read_spef -path u_engine[N]``.

The LVS netlists keep the fillers and taps (``FILLER*``, ``FILLERxp5*`` in all three Vt and ``TAPCELL_ASAP7_75t_R``),
and the simulation netlists leave them out. Both name the SRAMs as cells, and the cluster's name ``dpi_engine`` as
a cell too.

Constraints
-----------

Our SDCs count the port budgets from the register whose clock arrives nearest the mean arrival of its clock, which
a helper of the sign-off command finds when the SDC is read. An integrator has no such helper, so we also hand on
the constraints as resolved on the routed level at SS, where that register is named. In the cluster's functional
file, for example, the ``clk`` ports count from ``u_dispatch.per_slot[6].per_entry[2].stored_bytes[2]$_DFF_P_/CLK``
and the ring ports from ``u_ring_ctrl.ring_out_data[5]$_SDFF_PP0_/CLK``. These registers exist in both netlists of
the level.

Manifest
--------

``manifest.toml`` names the run, the source folder and the SHA-256 of each level's routed database. Each file has
an entry with its stage, run, checksum and the commit of the step that made it, marked dirty where tracked files
differed from that commit, and a model also says whether it is an estimate. A file that a later ``make handoff``
did not need to write again keeps the commit of the step that wrote it. The copied GDS files also carry the run of
the source folder, which is given by hand (``HANDOFF_SOURCE_RUN``), since the flow records no commit in its
databases.

The manifest is written only after every file is present and the checks below pass. It also fails when a routed
database changed after the sessions that read it had started, or when the flow's GDS changed after it was copied.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
   * - Read-back (``make handoff``)
     - any error or warning of the LEF or Liberty reader, a LEF without a macro of the level's name or with a class
       other than BLOCK, missing supply pin shapes on the layers named above, a model whose pins differ from the
       abstract's signal pins
   * - GDS (``make handoff``)
     - a top cell other than the level, a cluster with other than its own count of ``dpi_engine`` instances (eight in
       ``dpi_cluster``, six in ``dpi_cluster6``), an empty engine cell
   * - Stamps (``make handoff``)
     - a routed database or flow GDS that changed during the hand-off
   * - Comparison (``make handoff-compare``)
     - a missing input, a table that cannot be read, or tables that list different ports; the differences are
       reported, not judged

``make handoff-case`` runs each check on the bad inputs in ``tests/cases/checks/handoff`` and passes only if every
listed fault is reported. Two of them belong to the derivative: a six-engine abstract and a six-engine GDS that both
keep the eight-engine cluster's name, and a ``dpi_cluster6`` GDS with eight engines.

The comparison sets every input and output delay to 0 from the clock's edge at its port, with 5 fF on each output
and no uncertainty. Both sides take the functional derates, and the flat side the SRAM derates and the slot
crossings of the flat SDC. Input hold slacks are negative by construction, because the data arrives with the clock
edge while the registers see it after the tree's latency.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``HANDOFF_LEVELS``
     - ``dpi_engine dpi_cluster``
     - the engine and one cluster; ``make handoff6`` sets ``dpi_engine dpi_cluster6``
   * - ``HANDOFF_SOURCE``
     - ``$(BUILD)``
     - folder with ``dpi_engine/`` and the cluster's folder of the routed levels; with the default, make builds them
       first
   * - ``HANDOFF_SOURCE_LEVEL``
     - empty
     - a folder of its own for one level (``HANDOFF_SOURCE_dpi_engine``); ``make handoff6`` sets it to the ECO's
       hand-off source
   * - ``HANDOFF6_DIR``, ``HANDOFF6_FLAT_DIR``
     - ``$(BUILD)/handoff6``, ``$(BUILD)/cluster6/flat``
     - output folder and flat timing folder of ``make handoff6``
   * - ``HANDOFF_DIR``
     - ``$(BUILD)/handoff``
     - output folder
   * - ``HANDOFF_RUN``, ``HANDOFF_SOURCE_RUN``, ``FLAT_RUN``
     - ``handoff``, empty, empty
     - run names written into the manifest
   * - ``HANDOFF_FLAT_DIR``
     - ``$(FLAT_DIR)``
     - folder whose ``timing_*.txt``, ``skew_*.txt`` and ``reports/*.rpt`` are handed on

``make handoff`` never runs flat timing, so that the views can be handed on without it. ``make handoff-flat`` runs
``make flat-timing clock-skew`` first and then ``make handoff``, and ``make handoff6-flat`` runs the derivative's
``make cluster6-flat-timing cluster6-clock-skew`` and then ``make handoff6``.
