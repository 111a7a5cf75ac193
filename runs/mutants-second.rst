Mutants check: second runs
==========================

The first runs of the mutants check left six of the 30 general mutants alive, and the bar needs 26
caught. The draw is fixed by the text of each expression, and the check drew the same 50 mutants
again at commit 162ff6c, with the same six general survivors:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1694 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Each survivor was then run through all eleven bench runs of that commit in the mutated design that
the check builds, with every output port folded into a hash at every clk edge. Where a run's hash
left that of the unmutated design, the ports were printed cycle by cycle around the first
difference. The table gives what each survivor changes at the ports and why no check of the bench
can fail it.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Mutant
     - Seen at the ports
     - Reason
   * - 3: ``lift_row_forward``, ``!last_pending`` stuck at 0 (level 2 of ``u_stripe2``)
     - nothing, in all eleven runs
     - Only the smooth of a level-2 row's first pair takes d[-1] from the row before. That value
       spreads to level-2 columns 0 and 1 through the windows and to stripe samples 0 to 7 through
       both inverses, all inside the 16-sample apron that the crop drops.
   * - 8: ``weight_store``, ``request_done`` (``u_stripe2``)
     - the write response to every WEIGHT_ADDR write one aclk cycle later, in every run
     - The inverted value is that of the clear after a request, merged by Yosys with the hold, not
       the reset value that the first record assumed. ``request_done`` then stands at 1 while no
       request is held, so stripe 2 stores each word one cycle later and stores it a second time
       two cycles after that. The request keeps the gate open through the second store, which
       writes the same word to the same address. The interface gives no latency for the write
       response.
   * - 13: ``lift_row_inverse``, ``out_first`` stuck at 1 (level 1 of ``u_stripe1``)
     - nothing, in all eleven runs
     - The output stage then takes the row's frame flags and tag at every sample instead of the
       first. They are set at the slot start and hold for the whole row.
   * - 15: ``detail_delay``, bit 4 of the ring size in the subtraction of ``write_smooth_address``
     - nothing, in all eleven runs
     - The smooth ring holds exactly six rows of 124 words, so its row base is a multiple of 124
       and base plus word stays at or below 743. The wrap branch that carries the mutant is never
       taken.
   * - 20: ``row_splitter``, the write term of one macro's chip select stuck at 1
     - nothing, in all eleven runs
     - The macro then reads in every idle cycle. A read word is used only in the cycle after a
       read that the original makes too, and BIST drives the macro through its own port.
   * - 21: ``clock_control``, ``gate_enable`` stuck at 1
     - the first output row of a 3840-pixel frame one cycle earlier (cycle 62,953 instead of
       62,954 in ``+test=workload``), in ``+test=workload``, ``identity``, ``switch`` and
       ``weights``
     - Every partition is then clocked in every cycle, which costs power only. The merger gets the
       last pixel of a partition's row a cycle sooner, and the interface leaves the start of an
       output row free within the latency of 20 rows.

So four survivors change no output in any run, and as argued above in any input, and the other two
move a response or a row start by one cycle inside what the interface allows. A check on those
cycles would test the implementation, not the interface, and would break on any retiming.

The bench still gained checks from this work, although none of them catches a survivor:

- ``+test=shift`` holds ``rst_n`` low over one capture and checks that the top's clk domain resets
  at that phase0 edge, with the phases unchanged. A copy of ``clock_control`` whose phase counter
  the staged reset also clears fails it with 1,040 failed checks.
- ``+test=resets`` applies ``rst_n`` while an output pixel waits for ``m_axis_tready`` and an input
  row is half taken, and writes CTRL while a weight word from before ``aresetn`` is pending, which
  must wait for WEIGHT_PENDING to read 0.
- ``+test=switch`` writes every WEIGHT_DATA register in single byte lanes and reads it back,
  writes the height of FRAME_SIZE alone, and leaves a write response waiting for BREADY.
- ``+test=sizes`` sends a frame of width 964, at which the right apron of stripe 1 folds past
  column 0 and back.
- ``+test=malformed`` first sends a frame of two rows, whose start must be refused with ERROR bit 3
  and no output.
- ``+test=mbist`` starts a second BIST while its frame is in flight, which must wait until the
  frame has left, and ``+test=switch`` leaves a read response waiting for RREADY.

After the last run below, ``+test=malformed`` gained a second refused frame, 300 pixels wide.

The check was run again with this bench at commit 1772e6b, and with the last two items at commit
da53b1c. Both drew the same mutants and left the same six general survivors and five control
survivors:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1590 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Time
   * - first record, last run
     - 24 of 30
     - 15 of 20
     - 988 s
   * - commit 162ff6c
     - 24 of 30
     - 15 of 20
     - 1,694 s
   * - commit 1772e6b
     - 24 of 30
     - 15 of 20
     - 1,682 s
   * - commit da53b1c
     - 24 of 30
     - 15 of 20
     - 1,590 s
   * - commit e4e15f8, narrowed cases
     - 24 of 30
     - 15 of 20
     - 1,709 s

The times of the last four runs were taken with the machine's load average between 9 and 14, the
last one with three cores (``signoff run -j 3 signoff/melodica_nr.toml --only mutants``).

Narrowed cases
--------------

The last run above followed the narrowing of four bench cases, which the bench run time record
describes. It drew the same 50 mutants and left the same survivors:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1709 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Mutant 11 (``u_stripe3.u_input.row_bank`` stuck at 0) is now caught by ``+test=workload`` instead of
``+test=identity``, which no longer uses stripe 3. Every other caught mutant fails a run as before.

The survivors that change something at the ports were then looked at again for a request sequence
in which the interface gives a different outcome:

- Mutant 8 stores the word one cycle late and a second time two cycles later. Only a change of the
  held word or its address between the two stores could show. The weight broadcast holds both from
  the acceptance of the WEIGHT_ADDR write until all four partitions have acknowledged, and the
  second store falls on the clk edge at which the broadcast answers the register block, before the
  write response. The register port takes no further write, a WEIGHT_DATA write included, until
  that response has been taken. Back-to-back WEIGHT_ADDR writes, with or without new WEIGHT_DATA
  between them, therefore store each word twice with the same data at the same address. ``rst_n``
  between the two stores ends the write with SLVERR and leaves both banks invalid, and ``aresetn``
  lets the clk domain finish the write. What remains is the response one aclk cycle later, and the
  interface gives the response no latency.
- Mutant 21 clocks every partition in every cycle. Apart from power, which no bench run can see,
  it moves the start of some output rows by one cycle and can store a weight word in a stopped
  partition a few cycles sooner. The interface leaves both free, since a row may start anywhere
  within the latency of 20 rows and the write response has no latency. No register value or
  response code changes.
- Mutant 20 lets an input row buffer read in idle cycles. The read word is used only after a read
  that the unmutated design makes too, and in BIST and test mode the wrapper selects its own port
  or holds the chip select low, so nothing at the ports changes.

No check was added for them, because each would have to time a response or a row start more
exactly than the interface specifies.

The general bar of 26 therefore stays out of reach with this draw. It can move only if the check's
proof of equivalence finishes on this design, which it does not within its time limit for any of
the six, or if the RTL changes under mutants that cannot show. The wrap branch of the smooth ring's
write address (mutant 15) is never taken, so it serves no function and could go. The item stays open
in the pending list.

Third look, at commit c1287ec
-----------------------------

Mutants 8 and 21 were applied by hand to a scratch copy of the RTL, in all four partitions, and the
bench was built against that copy and against the check's own mutated design
(``+signoff_mutant=N``). Every run of the bench passes on both. A scratch copy of the bench logged
every store into a weight macro and the time of every WEIGHT_ADDR response:

- With mutant 8, each partition's sequence of weight stores, repeats merged, equals the unmutated
  one in the weights, resets, switch and workload runs, and in a scratch sequence of 72 WEIGHT_ADDR
  writes to scattered addresses, each offered right after the previous response, with WEIGHT_DATA
  changed between rounds. The unmutated design answers the first WEIGHT_ADDR write of the workload
  run after 16 clk cycles and the other 23 after 18; the mutant answers all 24 after 18.
- With mutant 21 (the check's own mutant, one partition), output row 0 of the workload run starts at
  cycle 66,792 instead of 66,793. Applied to all four gates, weight responses take 16 cycles
  instead of 18 and the first frame starts 46 cycles sooner. Every change comes earlier, so no
  latency bound that the unmutated design meets can fail it. In preview, the SRAM models of the
  unused stripes 2 and 3 see the same number of clock edges as in the unmutated design.

The specification does require that each gate stops its partition between row slots and while its
stripe is unused. The bench cannot check it, because it may not reach inside ``dut``, and the
mutants check builds the bench against a flattened netlist whose internal names differ.
``make idle_power`` measures it on the final netlists, and the mutants check does not run it.
Control survivor 101 (the BIST write enable stuck at 1) could be caught only by another injected
SRAM fault in the bench's fixed list of runs.

No check was added in this look either, and the bench's twelve runs still take 34.0 s together.
