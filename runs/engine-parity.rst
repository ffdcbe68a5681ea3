Engine bench: error 0x0b and the decoder's register checks
==========================================================

Error 0x0b (class-map parity) could not be caused from the ports, because the ring node makes the parity bit of
every row it writes. The engine's coverage therefore left out the five points of the parity fault in
``dpi_copy_seq``, and no test showed the error record. The sign-off mutant check also left two control mutants
alive in the decoder, each a register written in cycles where nothing reads it.

We added a parity run to the engine bench. It writes class-map row 15 with its parity bit inverted through a
backdoor bound into the SRAM model, sends the parity case, and checks every record, the credits and STATUS, then
writes the row again over the ring and checks a clean stream. The bench of the design file may not reach inside
the engine and already holds twelve runs, so the run is an extra bench in the engine's sign-off configuration,
and the coverage exclusion of the parity points was dropped there. The same extra bench binds register checks
into ``dpi_huffman`` for the two surviving mutants.

Runs
----

so-engine-mut and so-engine-base ran on commit 1e12de5, before the change. so-engine-tb and so-engine-mut2 ran on
the branch with the parity run (the bench and configuration of commit e007db5). Each used ``-j 4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (so-engine-base, so-engine-mut)
     - After (so-engine-tb, so-engine-mut2)
   * - Coverage points left out in ``dpi_copy_seq``
     - 5 of 892
     - 0
   * - Lines
     - 100%, 1,416 of 1,416
     - 100%, 1,428 of 1,428 (99.2% by the design's own bench alone)
   * - Branches
     - 99.721%, 714 of 716
     - 99.723%, 719 of 721 (99.2% by the design's own bench alone)
   * - Mutants, all
     - 30 of 30
     - 30 of 30
   * - Mutants, control
     - 18 of 20, survivors 96 and 106
     - 18 of 20, survivors 96 and 106
   * - Bench runs passing
     - 12 of 12
     - 12 of 12, and the parity run in coverage and with no mutant on

The two uncovered branches are the same before and after (``dpi_bit_aligner.sv`` lines 249 and 280, both
``else``). The check's own lines on so-engine-tb:

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 162 s
           note: lines: 99.2% by the design's own bench alone, which is what binds at a release
           note: branches: 99.2% by the design's own bench alone, which is what binds at a release

Survivors
---------

Survivor 96 sets the enable of ``cl_code[2]`` to 1, so that entry is also written whenever ``cl_index`` is 2, and
survivor 106 loads the match table's write entry in every cycle. The mutant check ran the parity run on the four
mutants that the other runs left (21, 24, 96 and 106), and all four passed it:

.. code-block:: text

   note: survivor 96 (control): rtl/dpi_huffman.sv:954: u_huffman.cl_assign stuck at 1 in 'for (int s = 0; s < 19; s++) begin', in the logic of u_huffman.cl_code
   note: survivor 106 (control): rtl/dpi_huffman.sv:399: 'place_other || place_distance' stuck at 1 as the condition of 'if (place_other || place_distance) begin', in the logic of u_huffman.match_write_code

The mutant check simulates a flattened netlist of the engine. There ``dpi_huffman`` has no instance, so the
register checks bound into it are absent, ``match_write_code`` has no name at all, and ``cl_code`` survives only as
the flattened memory ``\u_huffman.cl_code``. No bench can reach them by one name in both the RTL and that netlist,
so the check cannot see these registers, and both mutants stay on the pending list. On the RTL the register checks
catch both. Each failing case below applies one of the two changes to a copy of the RTL:

.. code-block:: text

   $ make internal-checks-cl-code-case
   BENCH FAIL: cl_code[2] written outside H_CL_ASSIGN (test parity, cycle 15154, time 17821692)
   $ make internal-checks-match-case
   BENCH FAIL: match-table write entry loaded outside a place cycle (test parity, cycle 2, time 2940)

The parity check itself was seen to fail. With ``+parity_bit=good`` the backdoor writes the correct bit, and the
first faulty stream ends without its error record:

.. code-block:: text

   $ make internal-checks-parity-case
   BENCH FAIL: record mismatch on stream tag 4b00 record 3: got 104b00d6000000ec (kind 1 slot 0 tag 4b00 state d6 offset 236), expected 404b000b0000003f (kind 4 slot 0 tag 4b00 state 0b offset 63) (test parity, cycle 15666, time 18423216)

``make internal-checks`` passes on the RTL in four states, and the same run passes in Verilator under the sign-off
command (so-engine-tb, coverage).

Not checked
-----------

The cluster bench has no parity run, so the cluster's configuration still leaves the five points out. No run
corrupts a row in the middle of a stream, which is the only way a copy's head byte can meet a bad row. Extra
benches are not run on netlists, so the parity run has no gate-level run.
