Mutants check: first runs
=========================

The first mutants check stopped before drawing any mutant, because the bench failed on the RTL as
Yosys reads it, with no mutant on:

.. code-block:: text

   error run: with no mutant on, run test=workload of melodica_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL 120213 checks failed, first: output frame 0 row 0 column 0: got tuser 1
   tlast 0 data 513, expected tuser 1 tlast 0 data 510

The original RTL passed the same run from random register values, so the cause was the reading.
Writes to a part-select at a variable base, such as ``collect[n][14 * forward_index[1:0] +: 14]`` in
``detail_delay`` and the pixel assembly in ``row_merger``, are read by Yosys as shifts. Its written
Verilog turns them into selects that start below bit 0, which Verilator evaluates so that only lane 0
is written. Every such write (in ``detail_delay``, ``row_merger``, ``lift_column_inverse`` and
``shrink_scheduler``) now compares the index with each lane and writes through a constant
part-select. The flattened Verilog of the whole design then has no select below bit 0, and the
unmutated runs pass.

The check then drew its mutants. The same result came from the working tree (1,124 s) and from the
CI run at commit 532ac50 (1,071 s):

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Needed
     - State
   * - all modules
     - 22 of 30
     - 26
     - open
   * - control logic
     - 15 of 20
     - 14
     - met

Two bench checks were then added from rules of the interface specification that the RTL already
kept: the AXI4-Lite response outputs hold their last response while their valid is low (OKAY and 0
from ``aresetn``), and in shift every output but ``scan_out`` changes only after a ``phase0`` edge.
They catch the inverted reset value of ``bresp`` in ``csr`` (``+test=malformed``) and the register
clock mux's select stuck at 0 (``+test=shift``). The next check (988 s) gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Needed
     - State
   * - all modules
     - 24 of 30
     - 26
     - open
   * - control logic
     - 15 of 20
     - 14
     - met

The remaining survivors, with why none of them changes a port in any run, as read from the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port changes
   * - ``lift_row_forward``, ``!last_pending`` stuck at 0 (level 2)
     - changes only the first level-2 pair's smooth value, which reaches stripe samples 0 to 10,
       inside the apron that the crop drops
   * - ``weight_store``, reset value of ``request_done`` inverted
     - ``request_seen`` is reset at the same edge and clears it at the next one
   * - ``lift_row_inverse``, ``out_first`` stuck at 1
     - the output stage then takes the row's flags at every sample, and they are steady long before
       the row's first kept sample
   * - ``detail_delay``, bit 4 of a ring address constant inverted
     - the wrap branch it feeds is never taken: the sum stays at or below 743
   * - ``row_splitter``, a chip-select term stuck at 1
     - adds idle reads only
   * - ``clock_control``, ``gate_enable`` stuck at 1
     - power only: a partition without a slot does nothing while clocked, and edges still come in
       groups of four
   * - ``lift_row_forward``, ``sample_odd`` stuck at 1
     - the odd sample register already holds x[2n+1] when the detail is formed
   * - ``shrink_scheduler``, ``word < count`` stuck at 1
     - the schedule never fetches a word before it is written, so the interlock never acts (not
       traced in full)
   * - ``shrink_scheduler``, ``shrink2 && real_pair2`` stuck at 1
     - the extra copy reads fall in a phase that level 1 does not use, and the word is read again
       before use (not traced in full)
   * - ``mbist_controller``, ``bist_we`` stuck at 1
     - the RAM model returns the old word on a write, so the March compares still pass
   * - ``stripe_output``, a row-start condition inverted
     - as for ``out_first`` above

The item stays open in the pending list. Several survivors are redundant or power-only logic, which
only a proof of equivalence or a power check would see; the two not traced in full may hide a
missing test.
