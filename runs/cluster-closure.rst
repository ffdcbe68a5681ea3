Cluster closure: DRC trace and the power grid above M5
=======================================================

Run so-cluster-1 failed two checks of the cluster: the deck's rule M4.W.3 with 11,285 markers, and static IR drop
at 5.44% on VDD and 5.81% on VSS against the cluster's 2.2%. Both were traced to their cause before anything was
changed. Every layout run used 8 threads.

M4.W.3 in the cluster's GDS
---------------------------

The first marker, at (48.40, 131.88) um over ``u_engine[7]``, is the M4 landing pad of one of the engine's own via
arrays, ``VIA_via4_5_216_96_2_1_250_58`` inside the cell ``dpi_engine``, 0.216 x 0.096 um on the VDD strap at
x = 48.18 to 48.396 um. The rule flags a vertical M4 edge whose length is a multiple of 48 nm on a shape narrower
than 481 nm, and the pad's ends are 96 nm long. These arrays join the engine's M5 straps to the SRAMs' supply pins,
which are M4 strips 0.096 um tall across each macro. The SRAMs have no layout in the kit, so the GDS merge leaves
their cells empty, and the pad stood alone in the cluster's GDS.

We mapped every marker of so-cluster-1 into the engine's own coordinates (each slot's placement and orientation from
the cluster's DEF): all 11,285 lie inside an SRAM outline, at the x positions of the M5 straps, 2,216 in bank 0 down
to 10 in the class map. None come from routed wires, the 0.288 um channel-side pins, non-default rules, fill or the
24 nm offset of the south row.

The engine's own run is clean because the sign-off command takes a black box at the level it checks as its LEF pins
and leaves its outline out of the deck's windows: in so-engine-3, 25 of the 55 windows touched an SRAM, and in the one
we read (window 8) the M4 stopped at the SRAM's edge. One level up, the same SRAMs sit inside the engine's GDS, where the command does not know them
as black boxes. So the shapes are the engine's, and they are right for any SRAM whose supply pins are where its LEF
puts them.

We tried to fix it in the GDS merge, by drawing the pins of its LEF (M4, drawing and pin layers, no obstructions)
into each empty SRAM cell, so that the pads land on metal as they will on the real macro. Three tries, all
undone:

.. list-table:: SRAM pins drawn into the GDS
   :header-rows: 1

   * - Try
     - Result
   * - supply pins in the cluster's copy of the engine alone (first release run, commit 7e8e7e2)
     - no M4.W.3 marker left, but the cluster's lvs failed (``dpi_engine is not drawn as in its library``), since the
       sign-off holds the engine inside the cluster to the engine's own GDS. The same deck run found 1,108 markers of
       M4.S.2, all inside SRAM outlines
   * - supply pins in the engine's GDS too
     - the engine's lvs failed with 1,376 open nets, each an SRAM signal pin ``with no placed shape``: once an SRAM
       cell holds any shape, the sign-off traces its pins by their shapes
   * - every pin of the LEF at both levels (commit 512a249)
     - the engine's lvs passed (``--only lvs``). The M4.S.2 markers come from the LEF itself, whose supply strips
       end 24 nm from the signal pins at the macro's edge, where the routed wire to each pin begins. No real SRAM
       layout would have them, so drawing the LEF as layout only moves the fault. The run was stopped

So the GDS keeps the SRAMs as black boxes, as the engine's own sign-off takes them, and the item is listed as a
fault of the sign-off command (``dpi_cluster:drc`` in the pending list, a ``tool:`` row): it leaves a black box out
of the deck at the level that places it, but not inside a hardened block one level up. ``make drc-blackbox`` stands
in. It reads the cluster run's report and markers, fails on any failing drc item other than the rules that the
black boxes explain (M4.W.3), and fails on any of their markers outside an SRAM outline of a slot. On so-cluster-1
it places all 11,285 markers inside SRAMs, and ``make drc-blackbox-case`` fails on a marker between the slots.

Before taking the engine as clean we ran its deck on two more draws of windows: so-engine-drc-2 (``--seed 2``) and
so-engine-drc-3 (``--seed 3``), 55 windows each, on the GDS of engine-7. Both passed, with 20,898 and 22,669
markers in the nine rules that stock blocks break too. With so-engine-3 that is three draws of 55 of the engine's
272 windows, at most 165 windows, since draws may overlap (we did not count the overlap).

Static IR drop
--------------

The current map of so-cluster-1 (``ir/VDD.current.csv``) showed where the drop came from. The solver takes each
engine's current at the middle of its M5 pin straps. In the north row the nearest M6 strap of the rail was 4.3 um
from there, behind a four-cut V5 array, M7 then carried the current up to 16 um to an M8 strap, and one M8 strap fed
each bump, which put 8.3 mA in one M8 segment. The specification's section on the power grid above M5 derives the
new grid piece by piece. To try grids quickly we ran the same static analysis on the power-grid stage alone (about a
minute a rail), first on the old grid, where it gave 5.44% on VDD exactly as so-cluster-1 did, then on candidates:

.. list-table:: Static drop on the power-grid stage, engines at 39.66 mW each
   :header-rows: 1

   * - Candidate
     - VDD
     - VSS
   * - old grid
     - 5.91% (5.44% with the old bump file)
     - 5.81%
   * - M8 and M9 at 2.0 um every 10 um, bumps fed under 16 um pads
     - 3.02%
     - 3.21%
   * - and M7 every 10.8 um
     - 2.34%
     - 2.51%
   * - and M6 0.576 um every 5.4 um, M7 every 21.6 um
     - 1.94%
     - 1.72%
   * - M6 0.576 um every 5.4 um and M7 every 10.8 um
     - 1.50%
     - 1.30%
   * - the same with M6 at 0.544 um (0.576 um is a multiple of 64 nm, which the deck's M6 width rule forbids)
     - 1.49%
     - 1.31%
   * - and the M6 offset moved to 2.726 um
     - 1.47%
     - 1.49%

The first layout run with the new grid, cluster-4, routed without overflow at global route but left 315 router
markers: M5 signal wires shorted to the north row's channel-side pins and V6 cuts too close, all at y = 166.24 to
166.61 um, and the cluster's M5 VDD straps in the center channel within 75 nm of the south row's M5 pin ends at
155.553 um. An M6 strap lay 0.1 um from the north row's pins, and a V5 array in the channel had pulled an M5 strap end
down to 155.628 um. Moving the M6 offset from 2.0 to 2.726 um keeps every M6 strap 0.4 um or more clear of both rows'
pins. The second run, cluster-5, routed clean.

Flat timing of cluster-5 (first release run) then missed hold by 0.1 ps at FF from ``scan_in[48]`` to the first
flop of its chain, ``u_merge.out_data[62]``, in both modes, while the cluster's own run read +15.3 ps. Port delays
are counted from the register nearest the mean clock arrival, and flat timing takes that mean over every register,
the slots' included, which came about 15 ps later than the cluster's own. The cluster now repairs hold to 25 ps
instead of 10. cluster-6 routed clean with 4,562 more cells (hold buffers), setup +127.1 ps and hold +25.2 ps at the
router's timing, and flat timing on its exported netlist and SPEF (``--only parasitics``) read hold +6.4 ps and
setup +56.5 ps worst.

.. list-table:: Cluster layout and sign-off figures
   :header-rows: 1

   * - Run
     - cluster-3, so-cluster-1
     - cluster-5, so-cluster-ir
   * - Grid above M5
     - M6 0.288/10.8, M7 0.544/21.6, M8 and M9 1.6/50 um
     - M6 0.544/5.4, M7 0.544/10.8, M8 and M9 2.0/10 um
   * - Global route overflow
     - 0
     - 0
   * - Router markers after routing
     - 0
     - 0
   * - Setup at SS, router's timing after routing
     - +212.1 ps
     - +129.2 ps
   * - Hold at FF, router's timing after routing
     - +17.4 ps
     - +16.4 ps
   * - Static IR drop, VDD and VSS
     - 5.44%, 5.81%
     - 1.47%, 1.49%
   * - Largest segment current
     - 8.30 mA (M8)
     - 3.12 mA

Setup lost 83 ps at the flow's own timing, since the straps now take about 20% of M6 and M7 and some top-strip wires
detour. It keeps a margin of 129 ps.

so-cluster-ir is ``signoff run --only power,ir`` on cluster-5 at commit 4556550. Its IR check failed only because
the pending list still held the row for the drop, which the command requires to be removed once nothing fails under
it. The power check passed at 319.2 mW.

The whole sign-off of cluster-6 is the release run of ``make signoff`` (release.rst). The faults that an
independent review of the grid found are in the design review (PG-1 to PG-6).
