Bench run time
==============

The eleven runs of the top-level bench took 46.4 s together in the sign-off bench check, against
the aim of 40 s. That was before the RTL stopped a flushing stripe's clock once its last row had
left. The same check at commit ab9c62c, with the machine's load average at 3.4, read:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 76 s
   rtl_simulation_s=36.948

The figure is the sum of the runs' walltimes, and it grows with the load of other jobs on the
machine. At a load average of 10 the same runs take up to half as long again.

Where the time goes
-------------------

A profile of ``+test=workload`` put 69% of the time in the evaluation of the four partitions and
most of the rest in the top level and the scheduler of the compiled model. The bench's own
processes did not show. A copy of the bench with every monitor and driver removed simulated an idle
stretch after reset at 4.9 us a clk cycle, against 4.8 us with them, and a wait of 200,000 cycles
written as one delay instead of a loop of clock edges made no difference beyond the spread of
repeated runs. Shorter idle waits therefore gain almost nothing, since the longest of them (the
six-row stall of ``+test=backpressure``) is 24,000 cycles, under 0.1 s.

The run time instead follows two counts, the clk cycles of a run and the clock edges that the four
partitions take, which a copy of the bench that samples the partitions' clock pins gave for every
run. A least-squares fit over the eleven runs of the check above gives 2.7 us a clk cycle and 6.4
us a partition edge, and it matches every run within 0.2 s. A frame keeps each partition that it
uses clocked for about 31 row periods (16 rows and the pipeline's latency of 15), so a 3840-pixel
frame clocks four times as many partition edges as a 960-pixel one.

Fix
---

The cases of four runs were narrowed where the run's purpose does not need the width. Every
scenario stays: the full-width frames of ``+test=workload`` and ``+test=weights``, the two-stripe
preview, the widths 512, 964, 1280 and 1920 with heights 16 to 19, and the first use of stripe 1
after ``rst_n`` in ``+test=resets``. No check of the bench changed.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Run
     - Before
     - After
   * - ``+test=identity``
     - 3840 x 18, 700 x 17
     - 1280 x 18, 700 x 17 (two stripes, with the right edge inside stripe 1)
   * - ``+test=switch``
     - 1920 x 16, 960 x 16, 3840 x 16
     - 960 x 16, 1280 x 16, 960 x 16 (stripe 1 still holds rows of frame 1 while frame 2 uses
       stripe 0 alone)
   * - ``+test=backpressure``
     - 1280 x 16, 1280 x 17
     - 960 x 16, 1280 x 17 (the long stall falls in frame 0's output while frame 1 is taken)
   * - ``+test=mbist``
     - 1280 x 16
     - 960 x 16

The cases come from the reference model's case generator as before. Its self checks pass (55
passed, 0 failed), and the other seven cases that it writes are identical to the committed ones.

Results
-------

Cycles and partition edges are exact counts. Times are the sign-off bench check's walltimes, which
vary with the machine's load.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 9 9 10

   * - Run
     - Cycles before (thousands)
     - Cycles after
     - Partition edges before (thousands)
     - Partition edges after
     - Time before (s)
     - Time after (s)
     - After, fitted at load 3.4 (s)
   * - ``+test=workload``
     - 191.6
     - 191.6
     - 717.9
     - 717.9
     - 5.19
     - 6.82
     - 5.09
   * - ``+test=preview``
     - 203.5
     - 203.5
     - 391.1
     - 391.1
     - 2.85
     - 3.45
     - 3.04
   * - ``+test=sizes``
     - 292.5
     - 292.5
     - 494.6
     - 494.6
     - 3.89
     - 5.79
     - 3.94
   * - ``+test=identity``
     - 208.2
     - 205.6
     - 570.5
     - 323.3
     - 4.18
     - 3.42
     - 2.62
   * - ``+test=switch``
     - 255.6
     - 249.9
     - 706.2
     - 359.5
     - 5.21
     - 3.93
     - 2.97
   * - ``+test=resets``
     - 346.4
     - 346.4
     - 431.2
     - 431.2
     - 3.73
     - 5.38
     - 3.69
   * - ``+test=weights``
     - 252.6
     - 252.6
     - 590.7
     - 590.7
     - 4.52
     - 5.76
     - 4.45
   * - ``+test=mbist``
     - 143.2
     - 142.6
     - 273.1
     - 157.5
     - 2.05
     - 2.33
     - 1.39
   * - ``+test=backpressure``
     - 210.6
     - 209.4
     - 367.1
     - 303.4
     - 2.80
     - 3.78
     - 2.50
   * - ``+test=malformed``
     - 139.0
     - 139.0
     - 116.1
     - 116.1
     - 1.30
     - 1.90
     - 1.12
   * - ``+test=shift``
     - 130.3
     - 130.3
     - 124.5
     - 124.5
     - 1.26
     - 1.46
     - 1.15
   * - all eleven
     - 2,373.4
     - 2,363.3
     - 4,783.1
     - 4,009.9
     - 36.95
     - 43.94
     - 31.96

"Time before" is the check at commit ab9c62c with a load average of 3.4. "Time after" is the same
check on this bench, ``signoff run -j 3 signoff/melodica_nr.toml --only lock,design,bench``, at a
load average of 11 to 12 from other jobs, which read:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 98 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   rtl_simulation_s=43.937

The last column applies the fit to the new counts. The partitions now take 16% fewer clock edges
over the eleven runs, which at the load of the first measurement comes to about 32 s, 13% less.
Under the load of the second measurement the runs stay over the 40 s aim. The unchanged runs took
between 1.2 and 1.5 times as long there as at the lighter load, so the aim can only be judged
together with the machine's load. A paired measurement of the old and new cases with one bench
binary at a load average of 11.5, two runs of each alternating, read 46.5 s and 41.5 s.

Coverage (sign-off coverage check) is unchanged at 99.649% of lines and 99.019% of branches.
