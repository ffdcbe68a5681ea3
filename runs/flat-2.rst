Flat timing run flat-2: dangling drivers, slot pins and long-bus segments
========================================================================

Run flat-2 is ``make flat-timing THREADS=4`` at commit 79d6363 on the exported netlists and SPEF of so-engine-3
(folder ``dpi_engine``, verdict PASS) and so-cluster-1 (folder ``dpi_cluster``, verdict FAIL for its IR drop and
M4.W.3 markers). so-cluster-1 and so-cluster-early are both runs on cluster-3, and every group slack of flat-2 equals
the one of flat-1. The four sessions took 2 min 58 s together. Timing through the SRAMs rests on their typical-only
views, so every figure here is an estimate.

The 429 dangling drivers
------------------------

Every flat-1 table counted 429 dangling drivers, which were the unannotated drivers whose net has no load. We listed
them and found two classes, each inside one level:

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Why it dangles
   * - ``FAx1`` carry output ``CON``
     - 29 in the top, 26 in each slot (208)
     - synthesis used the full adder for its sum alone, so the inverted carry is left on a net of its own
   * - ``rd_out[31:8]`` of the symbol table (``fakeram7_256x32``)
     - 24 in each slot (192)
     - the Huffman decoder writes ``{24'd0, literal}`` and reads back the low byte only

No net of these reaches a slot pin, so none of them is an open at a slot boundary. The count had missed the engine
outputs that nothing in the top reads, because the engine's SPEF annotates their nets up to the pin. The script now
takes every leaf driver whose net has no load anywhere in the flat design (1,283), and judges every slot pin from
both sides.

.. code-block:: text

   dangling drivers 1283 by class:
       208  engine FAx1/CON
       192  engine fakeram7_256x32/rd_out[*]
       426  slot output, east edge of the last column
        32  slot output, slot field of a result record, written by merge
       396  slot output, west-edge lane 2 of a later column
        29  top FAx1/CON
   slot pins left open or tied by class:
       396  input tied, east edge of the last column
       426  input tied, west-edge lane 2 of a later column
       426  output unloaded, east edge of the last column
        32  output unloaded, slot field of a result record, written by merge
       396  output unloaded, west-edge lane 2 of a later column

Every unread slot output is driven by the engine's own output buffer, and every tied input by a ``TIELOx1`` in the
top. The counts are the ones that the lane plan gives. Slots 3 and 4 leave their east-edge lane outputs
(3 x 70 bits) and ``rlane_in_ready`` unread and have their east-edge inputs tied (3 x 66 bits). Slots 1 to 6 leave
lane 2 of ``dlane_in_credit`` and of the return lane (66 bits) unread and have lane 2 of the forward lane and
``rlane_out_ready`` tied (71 bits). Slots 0 and 7 deliver bits 59:56 of each result link and of each return lane to
merge, which overwrites that slot field, so these 4 x 4 bits are read by nothing. No slot pin is undriven, and every
slot input reaches a load inside its slot. We found no open at a slot boundary.

The check fails on any slot output that nothing outside reads, unless the lane plan leaves it open, on any slot
pin without a driver, on a slot input with no load inside, and on a tied slot input that the plan feeds. The plan's
open and tied pins follow from the slot's column, so the rule holds for any number of engines. A dangling driver
whose net leaves its slot must be at a pin that the boundary list names. The case ``flat_timing_cut_credit`` moves
slot 2's ``dl_credit`` to a net of its own in a copy of the cluster netlist, and the real session then fails on
both ends of the cut net:

.. code-block:: text

   FAIL func at slow: open at slot boundary, input u_engine[1]/dlane_out_credit[0] has no driver
   FAIL func at slow: open at slot boundary, output u_engine[2]/dl_credit is read by nothing outside its slot (net cut_credit)
   FAIL func at slow: credit2 slot2.link>slot1.lane0 has no setup path

Reports and inputs
------------------

Each session now writes its whole report to ``build/flat/reports/timing_MODE_CORNER.rpt`` (about 1.3 MB each). It
holds the worst path of each clock group in every group (top, every slot's inside, inputs and outputs, ingress,
egress, the ring, each clock pair and all paths), clock network expanded, with slew, load, fanout and nets. The check
reads it back and fails where a group has no section or its worst slack is not the table's. The table's header names
each input with its run folder and that run's name, verdict and commit (the sign-off command writes no commit into
``report.json``, so that field is ``-``), and the commit of the constraints and scripts.

.. list-table::
   :header-rows: 1

   * - Item
     - flat-1
     - flat-2
   * - Dangling drivers
     - 429, counted only
     - 1,283, each named with its net and class
   * - Slot pins judged
     - none
     - 8,088 (854 unread by plan, 822 tied by plan, no open)
   * - Whole reports
     - none
     - 66 group sections in each of 4 sessions
   * - Long-bus rows
     - none
     - 284, in ``excerpts/flat-2-bus.txt``
   * - Check cases
     - 12
     - 29 (25 patched tables, a missing table and three sessions on bad inputs)

Long-bus segments
-----------------

A segment runs from one register station to the next, or between a station and a cluster port, and is found by the
slot pins where it enters the level that captures it. For example, link 3 has four segments (dispatch to the lane 2
station of slot 0, then lane 1 of slot 1, lane 0 of slot 2, and the link input of slot 3), and its credit comes back
over the same stations. The table gives the worst setup slack at SS and hold slack at FF of every segment in both
modes. Clocks have their arrival and slew at each slot pin, and ``scan_en`` and ``test_mode`` their delay from the
port and their slew, taken after their case analysis is released at the end of the session. The worst of each group:

.. list-table:: Worst segment of each net group, ps (setup at SS, hold at FF, functional mode)
   :header-rows: 1

   * - Net group
     - Setup
     - Hold
     - Worst setup segment
   * - dispatch links
     - +319.1
     - +54.0
     - link4, dispatch to slot 7 lane 2
   * - link credits
     - +580.5
     - +64.0
     - credit6, slot 7 lane 0 to dispatch
   * - result links
     - +559.0
     - +63.8
     - result6, slot 7 lane 0 to merge
   * - result readies
     - +356.3
     - +71.3
     - ready4, merge to slot 7 lane 2
   * - ingress ports
     - +239.0
     - +6.7
     - ports to dispatch
   * - egress ports
     - +240.1
     - +12.9
     - ``out_ready`` to merge
   * - ring
     - +1313.1
     - +25.8
     - ``ring_in`` to the ring controller
   * - ``rst_n``
     - +430.7
     - +21.3
     - synchronizer to the top's registers
   * - ``ring_rst_n``
     - +2035.7
     - +19.0
     - pin to the synchronizer
   * - scan chains
     - +727.2
     - +20.0
     - ``scan_in[18]`` to its first flop

The clock pins of the slots see ``clk`` at 256.6 to 269.2 ps and ``ring_clk`` at 260.3 to 267.3 ps at SS, with
slews up to 24.6 ps. ``scan_en`` reaches slots 3 and 4 1,499 ps after its port at SS (630 ps at FF) with a slew of
at most 137.8 ps, and ``test_mode`` 844 ps with at most 224.3 ps, both under the 320 ps limit. In shift mode every
setup slack of the links is 8,824 ps larger, the difference of the periods, and hold is the same.

What is not checked
-------------------

The delay of ``scan_en`` and ``test_mode`` is reported but not judged, since neither mode bounds it. The boundary
rule checks that every tie is one that the plan asks for, but not that every planned tie is there, and it does not
check which slot pin a net joins beyond the segment that the timing finds through it. The clock-skew tables do not
yet name their input runs.
