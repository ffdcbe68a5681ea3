Chamoli-DPI interface
=====================

This is what is seen at the ports and registers of ``dpi_cluster`` and ``dpi_engine``. A testbench must be able to check the design from this page and the reference model alone, so every rule that decides an outcome is stated here once.

All core ports are sampled and driven on the rising edge of ``clk``. Ring ports use the rising edge of ``ring_clk``. ``clk`` must run at more than twice the frequency of ``ring_clk``. Bytes are little-endian: the first byte of a beat is in bits 7:0. N is the engine count: 8 in ``dpi_cluster`` and 6 in the derivative ``dpi_cluster6`` (see the six-engine cluster below). The engine is the same in both and has ``LANES`` = 3 lanes each way, as many as eight engines need.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``in_up``
     - in
     - 1
     - ``clk``
     - the sender is out of reset and counts credits
   * - ``in_link_up``
     - out
     - 1
     - ``clk``
     - the cluster is out of reset and returns credits
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - an ingress beat is present
   * - ``in_sop``
     - in
     - 1
     - ``clk``
     - the beat is a stream header
   * - ``in_eop``
     - in
     - 1
     - ``clk``
     - the beat is the last of its stream
   * - ``in_slot``
     - in
     - 3
     - ``clk``
     - engine slot of the beat, 0 to N-1
   * - ``in_bytes``
     - in
     - 4
     - ``clk``
     - valid bytes in an ``in_eop`` beat, less one
   * - ``in_data``
     - in
     - 128
     - ``clk``
     - header or stream bytes
   * - ``in_credit``
     - out
     - N
     - ``clk``
     - bit s pulses for one cycle to return one credit of slot s
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a result record is present
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the packet buffer takes the record
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - result record
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring words from the previous node on the die
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring words to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6N + 4
     -
     - one bit for each scan chain

Scan chain c of engine slot s is bit 6s + c (chains 0 to 4 on ``clk``, chain 5 on ``ring_clk``). Bits 6N to 6N + 2 are the top's ``clk`` chains and bit 6N + 3 its ``ring_clk`` chain. In the functional mode ``scan_en`` and ``test_mode`` are 0.

Ingress link
------------

A beat moves when ``in_valid`` is 1 at a rising edge. There is no ready signal. The sender keeps a credit count for each slot, spends one credit for each beat of that slot, and sends a beat only when it holds a credit for its slot. Each slot has a buffer of 4 beats in the cluster. A credit stands for one free place in it.

Link state:

- ``in_link_up`` is 0 while the cluster is in core reset and for one cycle after it, and 1 otherwise.
- ``in_up`` is the sender's own state. The sender drives it to 0 during its reset and holds no credits while it is 0.
- While ``in_link_up`` is 0 the sender must clear its credits and send nothing.
- The cluster keeps for each slot the number of credits that the sender holds. While ``in_up`` is 0 it sets that number to 0 and returns no credit.
- While ``in_up`` is 1, the cluster returns one credit for a slot in a cycle in which the slot's buffered beats plus the sender's credits are fewer than 4. So after the cluster leaves reset 4 credits arrive for each slot, one a cycle, and after the sender leaves reset the slot's free places do.
- A credit pulse counts only in a cycle in which ``in_up`` is 1, and the sender may spend it from the next cycle on. The cluster's count follows the sender's by the same rule.
- A beat that arrives while ``in_up`` is 0, for a slot whose sender credit count is 0, or for a slot number of N or more, is dropped.

A reset of either end alone so loses no accepted beat and no credit. A stream that the sender was sending when it went down is cut: see the rule on a header without an end below. The engine keeps such a stream open until the next header on its slot, so a pause of that engine completes only then.

Stream framing:

- A stream is one header beat (``in_sop`` = 1) followed by data beats carrying one gzip member. The header beat's ``in_data[15:0]`` is the stream tag and the rest of it is ignored. A header beat is never an end beat.
- Data beats carry 16 bytes each, except the ``in_eop`` beat, which carries ``in_bytes`` + 1 bytes.
- All beats of a stream go to one slot. Streams on one slot are processed in order. Streams on different slots are independent.
- The sender must never let a slot without credits hold back a beat for another slot.

Result link and records
-----------------------

``out_data`` moves when ``out_valid`` and ``out_ready`` are both 1 at a rising edge. While ``out_valid`` is 1 and ``out_ready`` is 0, ``out_valid`` and ``out_data`` hold. ``out_valid`` is 0 during core reset.

.. list-table:: Result record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - kind
     - 1 match, 2 end, 3 punt, 4 error
   * - 59:56
     - slot
     - slot that scanned the stream
   * - 55:40
     - tag
     - the stream's tag
   * - 39:32
     - state
     - match: the accepting state; error: the error code; end and punt: 0
   * - 31:0
     - offset
     - match: offset of the byte in the inflated stream, from 0; end: inflated length; punt and error: bytes inflated before the fault

For every stream the cluster gives its match records in increasing offset, then exactly one end, punt or error record. Matches before a punt or error are reported. Records of different slots interleave in any order.

A match is reported for each inflated byte after which the DFA's state is accepting, a state at or above the ``ACCEPT_BASE`` register.

Punt and errors
---------------

A copy whose distance is over 8,192 punts the stream: the punt record's offset is the number of bytes inflated before that copy, and the rest of the stream is read and dropped. A distance of 1 to 8,192 that reaches before the stream's first byte is an error. A copy is judged once its distance's extra bits are in, so data that ends inside them gives 0x07, or 0x0a when cut.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0x01
     - gzip header
     - ID1 and ID2 not 0x1f 0x8b, CM not 8, or a reserved FLG bit set
   * - 0x02
     - block type
     - BTYPE 3
   * - 0x03
     - stored length
     - NLEN is not the complement of LEN
   * - 0x04
     - code lengths
     - more than 286 literal/length codes or more than 30 distance codes (an HLIT or HDIST field over 29), an over-subscribed code, or a repeat code with no length before it or past the end of the lengths
   * - 0x05
     - symbol
     - literal/length symbol 286 or 287, distance symbol 30 or 31, or bits that match no code
   * - 0x06
     - distance
     - a copy that reaches before the stream's first byte
   * - 0x07
     - truncated
     - the ``in_eop`` beat came before the end of the gzip trailer
   * - 0x08
     - trailing
     - bytes follow the gzip trailer in the stream
   * - 0x09
     - size
     - ISIZE is not the inflated length modulo 2^32
   * - 0x0a
     - cut
     - a header beat came for the slot before the current stream's end beat
   * - 0x0b
     - parity
     - a class-map row read with wrong parity, for a byte that steps the DFA (a literal or a copy's head byte)

The first fault in stream order decides the record, with one exception: ISIZE is compared only once the end beat has followed the trailer, so bytes after the trailer give 0x08 whatever the ISIZE. The optional gzip fields FEXTRA, FNAME, FCOMMENT and FHCRC are skipped. The trailer's CRC-32 is read and not checked, because the engine scans the inflated bytes and never delivers them. Length symbol 284 with extra bits 31 copies 258 bytes. An incomplete Huffman code is accepted, and bits that fall outside it give error 0x05 at the first bit after which no code can begin with the bits read (0x07 if the end beat comes first). When a stream is cut (0x0a), every symbol whose bits were all delivered is decoded and counted in the offset.

DFA tables
----------

The DFA has 256 states and starts each stream in state 0. For each inflated byte, ``class = CLASS[byte]`` (5 bits) and ``state = TRANS[state][class]``.

- Transition table: two memories of 256 rows of 128 bits. ``TRANS[s][c]`` is in the low half for c < 16 and the high half otherwise, in row s, bits 8(c mod 16) + 7 to 8(c mod 16).
- Class map: 64 rows of 21 bits. Row r holds the classes of bytes 4r to 4r + 3 in bits 4:0, 9:5, 14:10 and 19:15, and bit 20 is the even parity of bits 19:0, made by the engine when the row is written.
- ``ACCEPT_BASE`` (8 bits): states at or above it are accepting. A rule compiler numbers accepting states last.

Ring
----

The ring carries one 16-bit word a ``ring_clk`` cycle, with a valid bit. A cycle with the valid bit at 0 is an idle word. Every node registers the words it passes on, so a node adds one cycle. Inside a cluster the ring runs from ``ring_in`` through the cluster's own node, then through the engines in slot order, then through one register to ``ring_out``: N + 2 cycles in all.

A command is a header word followed by data words in consecutive cycles, and it ends at the first idle word. Commands are separated by at least one idle word.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - opcode: 1 write, 2 read, 3 pause, 4 resume; others are passed on by the addressing rules and ignored
   * - 11:6
     - hop count
   * - 5:4
     - 0
   * - 3:0
     - check: bits 15:12 XOR 11:8 XOR 7:4 XOR 0xA

Addressing. A node acts on a command whose hop count is 0 when it arrives, and passes it on with the count set to 62. A count from 1 to 61 is passed on less one, and 62 is passed on unchanged, so a command acts once. A count of 63 is a broadcast: it is passed on unchanged and every engine acts on it. The cluster's own node is the first node of the cluster (hop 0), and the engine in slot s follows it (hop s + 1). The next node on the die after this cluster has hop N + 1.

Checks. A header whose check bits are wrong is dropped with all its data words (the node passes idle words in their place) and counted in the node's DROPPED register. After its reset a node passes idle words and acts on nothing until it has seen one idle word, so it never reads a command from its middle. A command whose header reaches ``ring_in`` 8 or more ring cycles after ``ring_rst_n`` rises, after an idle word, is taken, and an earlier one is taken whole or dropped whole.

Commands:

- Write (1). Data word 1: bits 15:14 select the table (0 transition low half, 1 transition high half, 2 class map, 3 control), bits 7:0 give the first row. Then the data, in groups that each write one row, the row counting up after each group. A transition row is 8 words, word j holding bits 16j + 15 to 16j. A class-map row is 4 words, word k holding the class of byte 4r + k in bits 4:0. A control row is 1 word: row 0 of an engine is ``ACCEPT_BASE`` in bits 7:0 and, from release 1.2, ``PARITY_INJECT`` in bit 8 (below), and row 0 of the cluster's node clears the STATUS bits where the word has ones. An incomplete last group is discarded. Rows beyond a table's end are discarded and never set WRITE_DROPPED.
- Read (2). Data word 1 holds the register address in bits 7:0, and data word 2 is a place holder that the target replaces with the register's value. The reply travels on to ``ring_out``. A broadcast read is passed on unchanged.
- Pause (3), header only. The engine finishes its current stream and then takes no new one. Whether the engine takes a stream whose header enters the cluster within 6 ring cycles after the pause passed its node is free, and a later one waits for a resume.
- Resume (4), header only. The engine marks its tables valid, clears CORE_RESET_SEEN, WRITE_DROPPED and its pause request, and takes streams again.

Bits of a data word that no field names are ignored (for example bits 15:8 of a read's data word 1, bits 13:8 of a write's data word 1 and bits 15:5 of a class-map word).

An engine writes its tables only while it is paused (STATUS.PAUSED = 1). A group that arrives while it is not is discarded and sets WRITE_DROPPED. Writes and pauses to one engine take effect in ring order. A broadcast write lands in the engines that are paused and is discarded with WRITE_DROPPED in the others.

Parity injection
~~~~~~~~~~~~~~~~

From release 1.2 an engine can be told to write bad class-map rows, so that chip validation and the driver can test the path of error 0x0b. Bit 8 of control row 0 is ``PARITY_INJECT``. Bits 15:9 of that word stay unused and are ignored. Release 1.1 ignored bits 15:8, so a driver written for it must write bit 8 as 0.

.. list-table:: Engine control row 0
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``ACCEPT_BASE``
   * - 8
     - ``PARITY_INJECT``: while 1, every class-map row is written with bit 20 equal to the inverse of the even parity of bits 19:0
   * - 15:9
     - unused

The two fields are written by the same word, so a driver that sets or clears ``PARITY_INJECT`` must write ``ACCEPT_BASE`` again with it. Like every table write, the word lands only while the engine is paused. A control write that is discarded (engine not paused, WRITE_DROPPED set) changes neither field.

A class-map row takes the value of ``PARITY_INJECT`` that holds when the engine takes the row's write request off the ring. Writes to one engine land in ring order, so every class-map group that follows the control word on the ring is affected, and no group before it. For example, a write command of control row 0 with 0x0180 (``ACCEPT_BASE`` 0x80, ``PARITY_INJECT`` 1), then a write of class-map row 15, gives row 15 a bad parity bit, and a byte 0x3c to 0x3f that steps the DFA in a later stream then ends that stream with error 0x0b at the offset of that byte. Writing control row 0 again with bit 8 clear ends the injection. Rows written while it was set stay bad until they are written again.

A reset of either domain clears ``PARITY_INJECT`` and leaves ``ACCEPT_BASE`` and the tables as they are:

.. list-table:: Resets and parity injection
   :header-rows: 1

   * - Reset
     - ``PARITY_INJECT``
     - Rows already written
   * - core (``rst_n``)
     - cleared at the third ``clk`` edge after the engine's ``rst_n`` falls, one edge after the engine's synchronizer asserts the reset; at the cluster's ``rst_n``, the fifth
     - unchanged; a bad row stays bad
   * - ring (``ring_rst_n``)
     - cleared once the core sees the ring reset: 2 ``ring_clk`` edges after the engine's ``ring_rst_n`` falls and then 3 ``clk`` edges; at the cluster's ``ring_rst_n``, 4 ``ring_clk`` edges and then 3 ``clk`` edges
     - unchanged
   * - both
     - cleared
     - unchanged

Each count assumes that the pin meets the setup time of the first edge. A pin that falls closer to an edge can take one more edge of each synchronizer's clock. After a reset the first class-map write that lands has the good parity, whatever was written before the reset. A group in flight when a reset meets it lands whole or not at all (see the resets of the specification's test section), and a group that lands before the core sees a ring reset takes the value that held before the reset.

.. list-table:: Engine registers (read at hop s + 1)
   :header-rows: 1

   * - Address
     - Name
     - Bits
   * - 0
     - STATUS
     - 0 PAUSED, 1 TABLES_VALID, 2 CORE_RESET_SEEN, 3 WRITE_DROPPED, 4 PAUSE_REQUESTED; others 0
   * - 1
     - DROPPED
     - 7:0 headers dropped for their check bits, saturating at 255
   * - others
     -
     - 0

.. list-table:: Cluster registers (read at hop 0)
   :header-rows: 1

   * - Address
     - Name
     - Bits
   * - 0
     - ID
     - 7:0 N
   * - 1
     - STATUS
     - 0 CORE_RESET_SEEN
   * - 2
     - DROPPED
     - 7:0 headers dropped for their check bits, saturating at 255
   * - others
     -
     - 0

PAUSED is 1 when a pause is requested or the tables are invalid, and no stream is in progress in the engine. Each STATUS bit is sampled on its own, so a read that meets a change may see any mix of old and new bits. A read shows the effect of every command that passed the engine's node at least 8 ring cycles before the read's header.

Resets
------

Each reset is asserted by pulling its pin low and is synchronized in both directions, so it takes effect on a clean edge. Each level, the cluster and every engine, has its own synchronizers. The engine's reset pins are driven by the cluster's synchronized resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - dispatch buffers and credits, merge, lanes, every engine's streams, records and WRITE_DROPPED; sets every engine paused with tables invalid and CORE_RESET_SEEN, and the cluster's CORE_RESET_SEEN
     - ring words, DROPPED counters, table contents
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ring nodes and a half-received command, DROPPED counters and WRITE_DROPPED; every engine's pause request is set and its tables are marked invalid
     - streams in progress, which end normally, records, credits, every CORE_RESET_SEEN bit

During core reset ``out_valid``, ``in_credit`` and ``in_link_up`` are 0 and ingress beats are dropped. During ring reset ``ring_out_valid`` is 0 and ring words are dropped. After either reset every engine is paused with its tables marked invalid and takes no stream until a resume. A write group, pause or resume that reaches an engine while its core is in reset is dropped whole. A table write that a reset cut short may or may not have landed, so the host reloads every table after any reset. In test mode (``test_mode`` = 1) both synchronizers are bypassed and the pins reset the logic directly.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``dl_valid``, ``dl_sop``, ``dl_eop``
     - in
     - 1 each
     - west
     - dispatch link beat, header, last beat
   * - ``dl_bytes``
     - in
     - 3
     - west
     - valid bytes in a ``dl_eop`` beat, less one
   * - ``dl_data``
     - in
     - 64
     - west
     - header or stream bytes
   * - ``dl_credit``
     - out
     - 1
     - west
     - one credit returned
   * - ``rl_valid``, ``rl_data``
     - out
     - 1, 64
     - west
     - own result record
   * - ``rl_ready``
     - in
     - 1
     - west
     - result taken
   * - ``dlane_in_valid``, ``dlane_in_sop``, ``dlane_in_eop``, ``dlane_in_bytes``, ``dlane_in_data``
     - in
     - LANES x (1, 1, 1, 3, 64)
     - west
     - dispatch lanes for engines further east
   * - ``dlane_in_credit``
     - out
     - LANES
     - west
     - lane credits going west
   * - ``dlane_out_*``
     - out
     - as ``dlane_in_*``
     - east
     - the same lanes, one register later
   * - ``dlane_out_credit``
     - in
     - LANES
     - east
     - lane credits from the east
   * - ``rlane_in_valid``, ``rlane_in_data``
     - in
     - LANES x (1, 64)
     - east
     - result lanes from engines further east
   * - ``rlane_in_ready``
     - out
     - LANES
     - east
     - registered ready
   * - ``rlane_out_valid``, ``rlane_out_data``, ``rlane_out_ready``
     - out, out, in
     - LANES x (1, 64, 1)
     - west
     - the same lanes after their station
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - channel
     - clocks and resets
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 16
     - channel
     - ring
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 6, 6
     - channel
     - test

Lane i of a vector port is bits 64i + 63 to 64i (data), 3i + 2 to 3i (bytes) or bit i. ``dlane_out`` lane 0 feeds the next engine's own link, and lane i feeds its lane i - 1.

Dispatch link. A beat moves when ``dl_valid`` is 1. The engine returns 8 credits, one a cycle, once its reset has ended, then one for each beat that leaves its link buffer. A header goes as one link beat whose ``dl_data[15:0]`` is the tag. ``dl_bytes`` is read only on an end beat. Each 128-bit data beat goes as its low half, then its high half. An end beat of 8 bytes or fewer goes as its low half alone, with ``dl_eop`` and ``dl_bytes`` = ``in_bytes``; a longer one goes as a full low half and a high half with ``dl_eop`` and ``dl_bytes`` = ``in_bytes`` - 8.

A header beat for an engine whose current stream has not ended closes that stream with error 0x0a, at the offset reached, and starts the new one.

Result link. A record moves when ``rl_valid`` and ``rl_ready`` are both 1. The engine drives the slot field as 0, and the cluster's merge fills it in.

Lanes. A forward lane station registers every field of its beat, and its credit once more on the way back. A return lane station is a 2-entry buffer whose ``rlane_in_ready`` comes straight from a register. No combinational path runs from an input port of the engine to an output port.

Latency
-------

Counted in registers, for each 64-bit half of an ingress beat, from the ingress port to the link input register of the farthest engine: the low half passes 5 (ingress register, stations in three engines, link input register) and the high half 6. From an engine's result register to ``out_data`` a record passes 5 (result register, stations in three engines, egress register). In the six-engine cluster the farthest engine is one column nearer, so the figures are 4, 5 and 4.

Six-engine cluster
------------------

``dpi_cluster6`` is the cluster with N = 6 and the engine of release 1.2, which has ``PARITY_INJECT``. Its ports have the names, clocks and meanings of the table above. Only the widths that follow from N change: ``in_credit`` is 6 bits and ``scan_in`` and ``scan_out`` are 40 bits (6 x 6 engine chains and the top's 4, numbered by the rule above, so the top's chains are bits 36 to 39). ``in_slot`` stays 3 bits wide.

The engines stand in two rows of three columns. Column c of the north row holds slot c, and column c of the south row holds slot 5 - c. The ring runs through slots 0 to 5 in order, so it takes 8 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``.

A field of 3 bits can still name slots 6 and 7, which do not exist. The cluster treats them as follows.

.. list-table:: Slots 6 and 7 in the six-engine cluster
   :header-rows: 1

   * - Field
     - Outcome
   * - ``in_slot`` of an ingress beat
     - The beat is dropped in the ingress register, as for any slot number of N or more. No engine sees it, no credit is returned for it, and no other slot's buffer or credit count changes. The sender never holds a credit for these slots, so such a beat also breaks the link rule.
   * - slot field of a record
     - Never 6 or 7, since merge fills it from the slot whose record it takes.
   * - ring hop count 7 or 8 (slot 6 or 7 at hop s + 1)
     - No node of the cluster acts. The command leaves ``ring_out`` with the count lowered by 7 (0 or 1) and new check bits, so it addresses the next node on the die (hop N + 1 = 7) or the one after. A write lands nowhere in this cluster and sets no WRITE_DROPPED, and a read's data word 2 leaves unchanged. Note that a driver written for eight engines that sends hop 8 to reach slot 7 therefore writes, pauses or resumes the node after next on the die, which may be an engine of the next cluster. A driver must count hops from each cluster's ID register.
   * - ring broadcast (63)
     - Every one of the six engines acts, as in the eight-engine cluster.
   * - cluster register 0 (ID)
     - Reads 6.

The engine's lane pins serve three columns with fewer lanes than it has. Lanes 0 and 1 of column 0 carry the links of columns 1 and 2, and lane 0 of column 1 carries the link of column 2. Every other lane input of an engine (forward data, valid, header, end and byte count from the west, return ready from the west, credit and return data and valid from the east) is tied inactive at its slot, and the outputs of those lanes are left open. The eight-engine cluster keeps its own wiring, in which an unused lane of columns 2 and 3 takes the tied lane 2 of the column before.
