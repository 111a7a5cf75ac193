Mutants check: third runs, the clock gate checks (withdrawn)
============================================================

The checks below caught survivors 20 and 21 and brought the top's mutants check to 26 of 30, but
sign-off's design check fails a bench that reaches inside the design, which these checks do by
binding probes into the design's modules. They were withdrawn at commit 91ea86b, and the top's
mutants check stands at 24 of 30 again, on the pending list. This record keeps what was tried and
measured.

After top-signoff-10 the top's mutants check was the one open item: 24 of 30 general mutants caught
(80%, at least 85), control 15 of 20, with the six survivors that :doc:`mutants-second` traces
(3, 8, 13, 15, 20, 21). Two of them change what the specification says about power, which the bench
did not check:

- survivor 21, ``clock_control``'s gate enables held at 1, clocks every partition in every cycle,
  while the specification (Clocks and resets) has each gate stop its partition between row slots
  and while its stripe is unused;
- survivor 20, the write term of a row buffer's chip select held at 1 in ``row_splitter``, clocks
  that macro in every cycle, while the same section has each SRAM's gate stop the macro's clock in
  cycles without an access.

The draw and the design are unchanged. The bench gained two checks, both in ``+test=preview``, for
as long as they stood.

Partition clocks in preview
---------------------------

A probe (``tb/partition_clock_probe.sv``) counts the rising edges of each partition's clock. The
preview run then requires, from the first input beat to the end of the stream, no edge at the two
partitions that no frame uses, and at the used ones no more than the first frame's row periods allow:
the span less W - 4 cycles before the first slot and 8 cycles at each of the later slot changes
(one slot of 3,984 cycles a 4,000-cycle row period, with the gates moving in groups of four).

The bench reaches the clock in three kinds of build, and the probe is bound so that it finds it in
each:

.. list-table::
   :header-rows: 1

   * - Build
     - What it keeps
     - Where the probe counts
   * - bench and coverage (RTL)
     - the partition instances and the top's clock gate cells
     - at the partition's clock pin
   * - sign-off's gate-level runs
     - the partitions as instances ``u_u_stripeS``; the top's cells turned into expressions
     - at the partition's clock pin
   * - the mutants check's design
     - one flattened module, with the kit's clock gate cells
     - at the output of the top's gate ``u_gate_stripeS``

A first version probed ``dut.u_stripeS.clk`` and did not build at gate level; a second bound the
probe into ``stripe_denoiser`` alone, and in the mutants check's flattened design it found no
partition, counted no edge and so could not fail: that run left survivor 21 alive. The version that
stands binds the probe into ``stripe_denoiser`` and into every clock gate cell of the kit, counts at
the pin where the build keeps one, else at the gate, and fails when no probe sees a partition.

A run of its own (Verilator, the bench's sources) showed each failure:

.. code-block:: text

   clock_control with its gate enables held at 1, +test=preview:
   CHECK FAILED at cycle 203407: u_stripe2, which no frame uses, took 200419 clock edges from cycle 2987 to 203407
   CHECK FAILED at cycle 203407: u_stripe3, which no frame uses, took 200419 clock edges from cycle 2987 to 203407
   CHECK FAILED at cycle 203407: u_stripe0 took 60000 clock edges in 15 row periods of frame 0, limit 57972
   CHECK FAILED at cycle 203407: u_stripe1 took 60000 clock edges in 15 row periods of frame 0, limit 57972

   the bench of commit dc12ee0 with its bind statements taken out, +test=preview:
   CHECK FAILED at cycle 203455: u_stripe0 has 0 clock probes at its pin and 0 at its gate, expected one of either
   (and the same for u_stripe1 to u_stripe3)

On the RTL the used partitions take 57,848 edges against the limit of 57,972.

Idle clocks after the stream
----------------------------

Once every output beat has been taken, FRAME_BUSY has read 0 and a quarter row has passed, nothing
is in flight and no weight word, BIST or reset is pending. The run then counts, over a further
quarter row period (1,000 cycles), the edges of every partition and of the top's four row buffer
macros, through a second probe (``tb/sram_clock_probe.sv``) bound into the row buffer model, and
requires none. On the RTL:

.. code-block:: text

   progress: idle clock edges from cycle 203455 to 204455, partitions 0 0 0 0, row buffers 0 0 0 0

A copy of ``row_splitter`` with the write term of both chip selects held at 1 fails it:

.. code-block:: text

   progress: idle clock edges from cycle 203455 to 204455, partitions 0 0 0 0, row buffers 1000 1000 0 0
   CHECK FAILED at cycle 204455: input buffer 0 took 1000 clock edges with no frame in flight
   CHECK FAILED at cycle 204455: input buffer 1 took 1000 clock edges with no frame in flight

Results
-------

``make bench`` passed all twelve runs. ``signoff run -j 8 signoff/melodica_nr.toml --only
bench,gatesim,coverage,mutants`` into a folder of its own, at commit 25fd6a5:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  gatesim      24 of 24 items passed, 204 s
   FAIL  mutants      2 of 3 items passed, 654 s
           fail pending/*: nothing fails under the pending row melodica_nr:mutants: remove the row

   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

At commit dc12ee0, with the partition clock check alone, the same command caught 25 of 30
(83.333%). That command leaves out sign-off's design check. The full partition run at commit
25fd6a5 (stripe-signoff-9) then failed it, as did the landing checks of ``.ci/run`` from a fresh
clone of commit 6a31d2a:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 61 s
           fail bench/inside: 32 places where the bench reaches inside the design: tb/melodica_tb.sv:210 bind stripe_denoiser, tb/melodica_tb.sv:211 bind ICGx1_ASAP7_75t_R, tb/melodica_tb.sv:212 bind ICGx1_ASAP7_75t_L, tb/melodica_tb.sv:213 bind ICGx1_ASAP7_75t_SL, tb/melodica_tb.sv:214 bind ICGx2_ASAP7_75t_R and 27 more
   SIGNOFF FAIL stripe_denoiser (not signed off): 26 passed; failed: design

Both mutants change only which clock edges reach a partition or a row buffer, which no port shows,
so a bench that keeps to the ports cannot catch them. Their effect is on power: the own idle power
script measures the unmutated design's preview and blanking power (``make idle_power``), which
would rise with either mutant, but it is not part of the mutants check and was not run on them.

Commit 91ea86b restores the bench, the design files, the idle power script's sources and the
specification's bench table of commit f6a4664, on which stripe-signoff-8 and top-signoff-10 ran, and
puts the top's mutants row back on the pending list. The six general survivors are those that
:doc:`mutants-second` traces: four change no output in any run, and two (8 and 21) move a write
response or a row start by one cycle inside what the interface allows, 20 and 21 also changing the
power as above.
