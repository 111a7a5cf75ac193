Specification
=============

Melodica-NR removes noise from the 12-bit luma stream of a camera ISP in the wavelet domain. It sits
between demosaic and tone mapping and takes one pixel per clock at 1.06 GHz, for rows up to 3840
pixels wide whose starts are at least 4,000 cycles apart, which carries 4K UHD at 120 frames a
second. The block is built in ASAP7 as one top level, ``melodica_nr``, that holds four hardened
copies of one partition, ``stripe_denoiser``. Each partition denoises one vertical stripe of 960
pixels, with a 16-pixel apron on each side, at one pixel every four cycles.

Design
------

.. _spec-dataflow:

Data flow
~~~~~~~~~

A row enters from the west at one pixel per cycle and is written into one half of the input
ping-pong pair, two ``sram_256x256`` macros of 16 pixels a word (4,096 pixels, enough for 3,840).
When the row is complete, a row slot starts. During the slot each partition reads its 992 samples
from that half at one sample every four cycles, and writes the 960 centre pixels of an earlier row
into the output ping-pong pair. In the next slot the output row leaves east at one pixel per cycle
while the following row is written. A slot lasts 3,984 cycles, and a new slot starts only when its
input row is complete and the output half that it will write has been sent.

The pipeline runs across frame boundaries. Each row carries a frame tag and first-row and last-row
flags, so the forward stages can start frame f+1 while the inverse stages finish frame f. Frame
size, noise level and weight bank are copied at each frame start and travel with the frame's tag up
to the merger. The tag has two bits. A frame is at least 16 rows high and the latency is at most 20
row times, so at most ceil((16 + 20) / 16) = 3 frames are in flight at once at the row period. A
frame is in flight from its start until its last output pixel has been taken, and a frame start
waits while the tag that it would take is still in flight. A partition holds at most two frames at
once.

The sustained rate follows from these numbers. At 4K120 a frame lasts 1.0604 GHz / 120 = 8.837
million cycles, and 2,160 rows at 4,000 cycles take 8.640 million, which leaves about 197,000 cycles
of blanking. A partition takes 992 samples at four cycles each, 3,968 cycles, and the slot of 3,984
cycles leaves 16 cycles of the 4,000-cycle row period for the slot change.

.. _spec-units:

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Top unit
     - Function
   * - ``pixel_input``, ``pixel_output``
     - AXI4-Stream ports, frame and row markers, input repair and width check
   * - ``row_splitter``, ``row_merger``
     - the input and output ping-pong pairs of ``sram_256x256``, aprons and edge reflection
   * - ``row_scheduler``
     - row slots, flush slots, frame tags
   * - ``csr``
     - AXI4-Lite registers on aclk
   * - ``weight_broadcast``
     - writes one weight word to all four partitions at once
   * - ``clock_control``
     - one clock gate beside each partition's clock pin, the phase counter and decode, the top's
       own gate, and the aclk test mux
   * - ``reset_control``
     - staged synchronous resets to each partition
   * - ``mbist_controller``
     - BIST of the four row buffers and sequencing of the partitions' BIST engines

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Partition unit
     - Function
   * - ``stripe_input``, ``stripe_output``
     - partition ports, row slot timing, centre crop
   * - ``lift_row_forward``, ``lift_column_forward``
     - level 1 on 992 columns, level 2 on 496
   * - ``detail_delay``
     - level-1 details awaiting level 2
   * - ``window_rows``
     - the int8 copy of the last shrunk row of each subband for the 3x3 windows, and the rows kept
       by both inverse stages
   * - ``stripe_schedule``
     - the frames in flight in the partition, their slot counts, and the start of every pass
   * - ``shrink_scheduler``
     - engine starts for level 2 first and for the level-1 backlog
   * - ``shrink_engine``
     - the network on ``ceil(11 * HIDDEN_CHANNELS / 4)`` multiply-accumulates, the ReLU, the output
       gain, and the gain times the coefficient
   * - ``weight_store``
     - the ``sram_64x256`` of weights, read in every cycle of a coefficient, written by broadcast
   * - ``lift_column_inverse``, ``lift_row_inverse``
     - level 2, then level 1
   * - ``mbist_engine``
     - March test of the partition's 17 macros

.. _spec-algorithm:

Algorithm
---------

The algorithm below is exact to the bit, and the reference model (``model/melodica.py``) computes
it. Division is floor division and ``>>`` is an arithmetic shift of a signed integer. The transform
is the usual separable one, rows then columns, with the low band decomposed again at the second
level (A Low Power Application-Specific Integrated Circuit (ASIC) Implementation of Wavelet
Transform/Inverse Transform, section 2.2), built from 5/3 lifting steps.

Stripes
~~~~~~~

Stripe s (0 to 3) is used when 960 s < W. Its sample i (0 to 991) is image column c = 960 s - 16 + i,
folded into the frame by c -> -c for c < 0 and c -> 2 (W - 1) - c for c >= W, repeated until
0 <= c < W. One fold is enough for every width except stripe 1 at widths 961 to 968, whose right
apron folds past column 0. Samples 16 to 975 of stripe s become image columns 960 s to 960 s + 959,
and the merger sends the first W columns. Each stripe is transformed on its own, with its own mirror
at its ends, and the output is defined that way.

Lifting
~~~~~~~

A forward step on x[0] to x[N-1] gives floor(N/2) details and ns = ceil(N/2) smooths::

   d[n] = x[2n+1] - (x[2n] + x[2n+2]) / 2        with x[N] = x[N-2] when N is even
   s[n] = x[2n] + (d[n-1] + d[n] + 2) / 4        with d[-1] = d[0], and d[ns-1] = d[ns-2] for odd N

The inverse step undoes them in reverse order with the same extensions::

   x[2n]   = s[n] - (d[n-1] + d[n] + 2) / 4
   x[2n+1] = d[n] + (x[2n] + x[2n+2]) / 2

Level 1 transforms each stripe row (N = 992) into L and H of 496 values, and then every one of the 992
columns over the frame's rows (N = H). The smooths and details of the L columns are LL1 and LH1, and
those of the H columns are HL1 and HH1. LL1 and HL1 have ceil(H/2) rows, LH1 and HH1 floor(H/2).
Level 2 does the same on LL1 (rows of N = 496, columns of N = ceil(H/2)) and gives LL2, LH2, HL2 and
HH2, 248 wide. The detail subbands are numbered B = 0 LH1, 1 HL1, 2 HH1, 3 LH2, 4 HL2 and 5 HH2.
LL2 is not changed.

Shrinkage
~~~~~~~~~

Every detail coefficient c at row m and column n of subband B is multiplied by a gain from a small
network::

   w[a][b] = q(raw[m+a][n+b])        a, b in -1, 0, 1, rows and columns reflected inside the subband
   q(v)    = clamp(v >> 3, -128, 127) at level 1, clamp(v >> 4, -128, 127) at level 2
   x[0..8] = w in row-major order from (-1, -1), x[9] = noise level (0 to 127)
   acc[h]  = sum over i of W[B][h][i] * x[i]                 h = 0 to HIDDEN_CHANNELS - 1
   hid[h]  = min(max(acc[h], 0) >> 6, 255)
   g       = sum over h of V[B][h] * hid[h]
   gain    = min(max(g, 0) >> 5, 256)
   shrunk  = (c * gain + 128) >> 8

The window reflects index -1 to 1 and index R to R-2 for R rows, and likewise for the 496 or 248
columns. It is always built from the raw values, never from shrunk ones. The weights W and V are
signed 8-bit values, laid out in the weight memory as :ref:`if-weights` shows.

The level-2 inverse (columns, then rows) takes the shrunk LH2, HL2 and HH2 and the raw LL2, and gives
LL1'. The level-1 inverse (columns, then rows) takes LL1' and the shrunk LH1, HL1 and HH1. Each output
pixel is the rebuilt value clamped to 0 to 4095.

Widths
~~~~~~

The widths of the stored values are bounds proved by the width model (``model/widths.py``) over
every position and edge of 12-bit input, and the random and extreme stripes that it runs stay inside
them.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Value
     - Range
     - Bits, signed
   * - input pixel
     - 0 to 4095
     - 12 unsigned
   * - L1 / H1
     - -1024 to 5119 / -4095 to 4095
     - 14 / 13
   * - LL1, LH1, HL1, HH1
     - -8190 to 8191 at most
     - 14
   * - L2, H2, LL2
     - -7681 to 7681 at most
     - 14
   * - LH2, HL2, HH2, raw and shrunk
     - -12803 to 12803 at most
     - 15
   * - window value
     - -128 to 127
     - 8
   * - accumulator
     - -162,560 to 163,585
     - 19
   * - hidden value
     - 0 to 255
     - 8 unsigned
   * - output sum at 8 (10) channels
     - -261,120 to 259,080 (-326,400 to 323,850)
     - 19 (20)
   * - gain
     - 0 to 256
     - 9 unsigned
   * - coefficient times gain plus 128
     - -3,277,440 to 3,277,696
     - 23

A shrunk value never exceeds its raw value in magnitude, so it keeps the raw width. The widths of the
inverse transform's kept rows are given with the storage table in :doc:`partition`.

.. _spec-slots:

Row slots
---------

A slot is 3,984 cycles of the partition clock. Cycle 0 of a slot carries ``slot_start``. A row slot
delivers its 992 samples with ``in_valid`` at slot cycles 16 + 4 i (i = 0 to 991), so the last one
arrives at cycle 3,980. A flush slot delivers none. A stripe that the frame uses gets a row slot for
each input row. A stripe that the frame does not use gets flush slots while it still holds rows of an
earlier frame, and no clock after that.

The row scheduler starts a slot when both of these hold:

- The slot's input row is complete, or a flush slot is due.
- The output half that the slot will write has been sent.

Flush slots run for two reasons. First, while a frame is in flight, the next frame's first row slot
must come a multiple of four slots after that frame's own first row slot, because the two frames
then share the level-2 state words in the same pass, read before write (see :doc:`partition`). After
the last row slot of a frame of height H the row scheduler therefore runs (4 - H mod 4) mod 4 flush
slots at once, none when H is a multiple of four. Second, flush slots empty the pipeline after a
frame. They start when no new frame has started within 4,000 clk cycles after the last pixel of a
frame's last row was written into its input half, and they go on until no stripe holds a row of a
started frame. When a row arrives, the running flush slot finishes, and at most three more follow to
keep the multiple of four, before the row's slot.

A frame of height 2,160 or 1,080 needs no spacing, so the 4K and 1080p streams never wait for a flush
slot. A test frame of 17 rows followed at once by the next frame waits three slots. Rows 0 and 1 of
the new frame fill the two input halves meanwhile, and row 2 waits for a free half, which is where
``s_axis_tready`` goes low.

.. _spec-edges:

Edges
~~~~~

The left and right edges are made by ``row_splitter``, which folds every column at or beyond W (and
below 0) as the stripe rule says, so every stripe sees a complete row of 992 samples. The top and
bottom edges are made inside each column stage at its own level, by the extensions of the lifting
step. A level-1 column stage mirrors over the frame's rows, and a level-2 column stage over the
ceil(H/2) rows of LL1, each with its own even or odd height. The windows mirror inside each subband
with its own row count. Flush slots carry no pixels, because the last row of each level is produced
by a pass over the state that the column stage keeps, with the mirror rule, in a later row or flush
slot. Production therefore stays at one level-1 row every two slots and one level-2 row every four,
and :doc:`partition` gives the slot of each step at the frame edges.

.. _spec-schedule:

Engine schedule
---------------

Each hidden channel takes ten weights and one output weight, so one coefficient costs 11
multiply-accumulates a channel, 88 at eight channels. The engine starts one coefficient every four
cycles and spreads it over those four cycles, which gives ceil(11 * HIDDEN_CHANNELS / 4)
multiply-accumulates (17 at six channels, 22 at eight, 28 at ten). In each of the four cycles it reads
one 256-bit weight word, word 4 B + p in cycle p, which holds channels p and p + 4 (the layout is in
:ref:`if-weights`).

A slot has 3,984 / 4 = 996 engine starts. A level-1 row holds 3 x 496 = 1,488 detail coefficients
and comes every two input rows, 744 a row on average. A level-2 row holds 3 x 248 = 744 and comes
every four input rows, 186 a row. That is 930 coefficients a slot against 996 starts, a load of 93%.

The work comes in bursts. Level-1 row m can be shrunk once row m + 1 exists for its window, from slot
2m + 4, and level-2 row k from slot 4k + 10. Over the four-slot pattern the slots are offered 2,232
(1,488 + 744), 0, 1,488 and 0 coefficients against 996 starts each. Level 2 has strict priority, and
the level-1 backlog is a set of read pointers into the window rows and the detail delay, never a
queue of copied windows. Over four slots 3,984 starts meet 3,720 coefficients, so in steady state
264 starts in every four slots are idle, and a pending weight word is stored in one of them when the
engine is otherwise busy. The split of starts between the levels, the backlog bound at frame edges
and for odd and even heights, and the deadline of each level-1 row are given in :doc:`partition`,
where a slot-by-slot replay of the schedule proves them.

.. _spec-latency:

Latency
~~~~~~~

Row y is written into an input half during the slot before its own. Its output row is written into an
output half in slot y + D, and it is sent east in the next slot. The row takes up to one row time to
arrive, and slots y to y + D take D + 1 row times, so the first output beat comes about D + 2 row
times after the first input beat. The schedule depth D is 13 (see :doc:`partition`), which gives 15
row times. A new frame's first row slot can wait for the end of a running flush slot and for up to
three more that keep it on a multiple of four, less than four slots in all, so the worst case is
under 19 row times against the limit of 20.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Latency, first input beat to first output beat
     - Derived
     - Measured
   * - inside a frame at the row period (``+test=workload``)
     - about 15 row times
     - 14.98 row times
   * - worst case over frame spacing (schedule replay)
     - under 19 row times
     - 18.90 row times

The bench figure is ``bench_latency_rows`` of the top's sign-off configuration, which holds it to
20.

.. _spec-partition-ports:

Partition interface
-------------------

Each partition has these ports.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 52

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - input
     - 1
     - gated clk in func and mbist, the partition's phase in shift and capture
   * - ``rst_n``
     - input
     - 1
     - staged reset from ``reset_control``, or the ``rst_n`` pin in ``test_mode``
   * - ``test_mode``, ``scan_en``
     - input
     - 1, 1
     - test mode and the retimed shift enable
   * - ``scan_in``, ``scan_out``
     - input, output
     - PART_SCAN_CHAINS (20)
     - the partition's chains
   * - ``slot_start``
     - input
     - 1
     - cycle 0 of a slot
   * - ``slot_row``
     - input
     - 1
     - 1 for a row slot of this stripe, 0 for a flush slot
   * - ``slot_first``, ``slot_last``
     - input
     - 1, 1
     - the slot's row is row 0, or the last row, of its frame
   * - ``slot_tag``
     - input
     - 2
     - frame tag
   * - ``slot_bank``, ``slot_noise``
     - input
     - 1, 7
     - the frame's weight bank and noise level, meaningful with ``slot_first``
   * - ``in_valid``, ``in_data``
     - input
     - 1, 12
     - one sample at slot cycles 16 + 4 i
   * - ``out_valid``, ``out_data``
     - output
     - 1, 12
     - one centre pixel at most every four cycles, 960 to a row
   * - ``out_row_start``
     - output
     - 1
     - with the first pixel of each output row
   * - ``out_frame_first``, ``out_frame_last``, ``out_tag``
     - output
     - 1, 1, 2
     - first and last row of a frame and its tag, valid with ``out_row_start``
   * - ``wgt_req``, ``wgt_addr``, ``wgt_data``
     - input
     - 1, 6, 256
     - a pending weight word, held by the top until ``wgt_ack``, with ``wgt_addr`` = {bank, word}
   * - ``wgt_ack``
     - output
     - 1
     - one-cycle pulse in the cycle after the word is written
   * - ``mbist_start``
     - input
     - 1
     - one-cycle pulse that starts the partition's BIST, registered at the port
   * - ``mbist_done``, ``mbist_fail``
     - output
     - 1, 1
     - levels, cleared at the second clock edge after the start pulse and held until the next one

The partition's clock gate opens and closes only on a group boundary of four clk cycles, so a
partition always receives its edges in groups of four and ``slot_start`` and ``in_valid`` always
arrive in its phase 0. The partition keeps its own 2-bit phase counter, reset by ``rst_n``, and
asserts that ``slot_start`` arrives with that counter at 0. The engine's start-to-result latency,
``ENGINE_LATENCY`` (16 partition clock cycles), is a localparam of ``shrink_engine``.

The slot fields and the sample are registered at the partition's ports, and so are ``wgt_req`` and
``mbist_start``. Because ``mbist_start`` reaches the registered copy of the BIST controls beside
every macro, the port register costs the BIST one cycle, and ``mbist_done`` and ``mbist_fail``
clear one cycle later than the pulse's own edge. The top ignores them for four cycles after the
pulse. The top counts ``wgt_ack`` and ``out_valid`` only in cycles in which the partition took a
clock edge.

.. _spec-port-budgets:

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is signed off on its own, so each of its ports carries a budget for the part of the
path that lies outside it, counted from the mean clock arrival at its registers. In func and mbist a
path between a top register and a partition register has one clk period of 943 ps. The top's share
is 300 ps, for its register, the route across the channel and the partition's pin, so every port has
a budget of 300 ps outside, and the partition keeps 943 - 300 = 643 ps less its own uncertainty.

In shift and capture the partition is clocked by its phase, with a period of 3,772 ps. A path between
the partition and the top or a partition in a neighbouring phase gets one clk period, because the two
edges are 943 ps apart. The budget counts from the partition's own edge, so the other ports get
3,772 - 943 + 300 = 3,129 ps, and the partition again keeps 643 ps. The scan ports run straight to
top-level pins, where the tester has 1.5 ns, and the route across the top takes 300 ps, so
``scan_in`` and ``scan_out`` get 1,500 + 300 = 1,800 ps in shift and capture.

``scan_en`` is timed in capture alone, since shift holds it high. The top retimes it with a clk
register that samples the pin on the same clk edge that clocks the partition, so it changes just
after the partition's own edge and has the whole phase of 3,772 ps before the next one. It takes the
scan ports' 1,800 ps, far more than the top's register and route need, and the partition's scan
enable tree keeps 1,972 ps less its uncertainty. With the 3,129 ps of the other ports, the tree to
9,108 scan flops missed capture by 69.6 ps (stripe-signoff-3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition ports
     - func and mbist
     - shift and capture
   * - ``scan_in``, ``scan_out``
     - 300 ps
     - 1,800 ps
   * - ``scan_en``
     - 300 ps
     - 1,800 ps in capture
   * - every other port
     - 300 ps
     - 3,129 ps

Every budget has a minimum of 0 for hold, and the ports are driven by a ``BUFx2_ASAP7_75t_R`` and
loaded with 5 fF, as the top drives and loads them.

.. _spec-weights:

Weight protocol
---------------

Weights are double-banked, 32 words a bank, so that a broadcast never meets a frame that uses the same
bank. The registers and the order of requests are given in :ref:`if-weights` and
:ref:`if-concurrent`. Inside the block a write of WEIGHT_ADDR goes as follows.

1. ``csr`` passes the 256-bit word and {load bank, word} to ``weight_broadcast``, which holds the
   word and raises ``wgt_req`` at each partition as soon as no frame in flight there uses that bank.
   A frame is in flight in a partition from its start until its last output row has left that
   partition.
2. The request forces the partition's clock gate on, and the partition stores the word in a cycle
   in which its engine reads no weight word and no frame in flight in it uses that bank.
3. The partition pulses ``wgt_ack``. ``weight_broadcast`` drops the request to each partition that
   has answered, and reports the word done when all four have.
4. ``csr`` sends the write response.

The bank that a frame uses is fixed at its start and travels with its tag, so a swap at a frame start
never changes the weights of a frame already in the pipeline. Memory BIST overwrites the weight
arrays, so it leaves both banks invalid, and a frame start waits until the bank that it would use has
been loaded and applied.

.. _spec-memories:

Memories
--------

Every SRAM sits behind a wrapper that adds the BIST port, holds chip select low in ``test_mode`` (BIST
included, so that scan data in the BIST registers never clocks a macro), and stops the macro clock
in each cycle without an access. Each macro of a partition gets its own registered copy of the BIST
controls, placed beside it, because one register that fanned out to every macro pin did not meet
the period. The kit's macros have a typical view only, so timing through them carries a 10% derate
and every power or IR figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 30 16

   * - Wrapper
     - Macro
     - Size (um)
     - In each partition
     - At the top
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 16: column state 4, window group 3, detail delay 9
     -
   * - ``sram_64x256``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1: weights
     -
   * - ``sram_256x256``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     -
     - 4: input pair, output pair

That is 17 macros in each partition, 68 in the four partitions and 4 at the top, 72 in all. The
sixteen 256x64 macros of a partition hold 16 x 16,384 = 262,144 bits. Values are kept at the widths
above and packed, and each raw detail in the detail delay is overwritten in place by its shrunk
value. The storage table in :doc:`partition` gives each macro's contents, packing, and read and write
slots in the four-cycle schedule, and shows that capacity and single-port bandwidth both close.

The fakeram inputs need 50 ps of hold at every corner. To avoid thousands of hold buffers, the clock
tree is to feed the macro clock pins early, by a planned amount, from a branch of their own.

.. _spec-clocks:

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Clock
     - Period
     - Setup uncertainty
     - Use
   * - ``clk``
     - 0.943 ns
     - 30 ps
     - every register, in func and mbist
   * - ``aclk``
     - 1.886 ns
     - 55 ps
     - ``csr`` and the AXI4-Lite port
   * - ``phase0`` to ``phase3``
     - 3.772 ns
     - 100 ps
     - shift and capture, one phase for each partition, ``phase0`` for the top

Hold uncertainty is 8 ps for every clock. The period of 0.943 ns is 1.0604 GHz, so it is never
slower than 1.06 GHz. aclk is divided from clk outside the block and edge-aligned with it, and paths
between the two are timed as synchronous, with 40 ps more uncertainty for setup and hold in both
directions (95 and 70 ps of setup, 48 ps of hold). The integration notes give the chip those 40 ps
between the two pins, because the divider's clock-to-output and the chip's trees set aclk's edges
apart from clk's.

clk enters at the south centre and runs as a trunk along the spine to four clock gates, one beside
each partition's clock pin. The figures below are budgets at SS; the run records give what the
trees reach.

Inside the partition, clk drives one tree of BUFx12 and BUFx8 buffers (``flow/cts.tcl``) with no
gated branches. Synthesis infers no clock gates at either level: in the partition, 120 inferred
gates put about half of the registers 100 to 175 ps behind the others after the tree, which neither
the tree builder's own balancing (which added 200 ps to every register) nor moving the gates up the
tree brought under the skew limit, and at the top the builder balanced their branches with up to ten
delay buffers. The enables stay as multiplexers, which costs the partition 9,075 cells and 4.7% of
its area. Clock gates stand only behind the clock gate wrapper: the four partition gates and the
top's gate, and one gate for each SRAM, which stops the macro's clock in cycles without an access.
The SRAM's gate stands beside the macro's clock pin, and ``flow/clock_gates.tcl`` feeds it through a
buffer beside the register tree's buffer whose arrival brings the macro's clock about 50
ps ahead of the registers' mean, so that the macro's 50 ps of hold is met without hold buffers on its
inputs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - Top
     - Partition
   * - clk insertion delay
     - up to 300 ps to the partition clock pin
     - up to 300 ps inside
   * - clk skew over every register of both levels
     - 100 ps
     -

The two insertion budgets add up to the limit of 600 ps, and the skew of 100 ps is small against the
943 ps spacing of the shift phases, so the phases keep their order. Each gate stops its partition
between row slots and while its stripe is unused, so that idle power stays under 15% of full
load. The gate's enable is the row slot, a pending weight word, BIST, reset, or the draining of an
earlier frame. The enable registers are clocked at the balanced leaf level like every other top
register, so they stay within the 100 ps skew. The gate's clock arrives a partition insertion delay
earlier than the leaf, so the enable has one period less that delay and the setup uncertainty,
943 - 300 - 30 = 613 ps, from which the register's clock-to-output and the gate's setup leave about
520 ps of slack in the gating check.

In 1080p30 preview the row period is at least 1.0604 GHz / (30 x 1080) = 32,700 cycles, so each of
the two used partitions is clocked for one slot of 3,984 cycles in each row period, about 12% of the
time, and the two unused partitions are stopped. Standard-cell power in preview is therefore expected
under the 15% limit, which ``make idle_power`` checks on the bench's preview activity.

Resets
~~~~~~

``reset_control`` passes ``rst_n`` through three stages on clk, and the third stage resets the top's
clk domain and, through a copy for each partition, the partitions. The reset forces every partition
gate on from the first stage until two cycles after the third stage releases, and the gate then
closes only at the next boundary of four cycles, so that the partition sees edges throughout its
reset and enters its first slot out of reset. ``rst_n`` must be at least 8 clk cycles wide. In
``test_mode`` the partition resets come straight from the ``rst_n`` pin, so that no staging flop on
a chain can force a gate or a reset while patterns shift. The behaviour of each reset alone is
given in :ref:`if-clocks`.

Shift and capture clocking
~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift and capture the same gates make the four phases, because the tester supply cannot take every
flop on one edge. In ``test_mode`` a gate's enable is the decode of the 2-bit phase counter on clk
alone, so ``phase0`` to ``phase3`` rise one clk period apart and each flop sees one edge in four. The
phase counter is cleared while ``test_mode`` is low and never by ``rst_n``. The counter and the enable
flops run on the free clock and are not scanned. The top's registers shift on ``phase0`` through a
gate of their own, and aclk is replaced by ``phase0`` behind a static test mux. ``scan_en`` is retimed
for each partition by a flop on clk that is enabled in that partition's phase and is not scanned, so
that the pin needs no timing across phases. The tester protocol, with the edge numbering and the
capture order, is in :ref:`if-test`.

In capture the paths between the top and a partition in the next phase get one clk period with the
100 ps shift uncertainty, 70 ps less margin than in func, and the port paths are budgeted for that.

.. _spec-power:

Power and IR drop
-----------------

Static IR drop may be at most 3% per rail at 1.25 times the power of the sustained 4K stream. The drop
is linear in current, so that is 3% / 1.25 = 2.4% at the workload's power. The drops of the two levels
add, so the 2.4% is shared between them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Static IR per rail at the workload's power
     - Top
     - Partition
   * - share of the 2.4%
     - 1.6%
     - 0.8%

The same limits hold for a second power run on the shift workload with random scan data. Sign-off
adds the required SRAM power, 1.5 mW for each 256x64 and 64x256 macro and 4 mW for each 256x256
macro, to the macro's own Liberty power. The kit's views charge 1.345 pJ on every clock edge, rising
and falling, which is about 2.9 mW for a macro clocked in every cycle at 1.06 GHz. A partition's 17
macros would draw about 49 mW from Liberty if each were clocked in every cycle, against 17 x 1.5 =
25.5 mW of required power, so the wrappers stop a macro's clock in every cycle without an access and
both grids are meant to carry the sum. These figures rest on typical-only SRAM views and are
estimates. No power or IR run has been made yet, because both need the routed levels. The split
between the levels is re-balanced after the first IR runs if one level has room, with the sum kept
at 2.4%.

The supply comes from a bump array at 50 um pitch over the whole block, VDD and VSS alternating, and
each bump enters sign-off as a source on the M9 straps under its pad. The partition's grid has
rails on M1 and M2 and straps on M5 and M6, and its M6 straps are the supply pins that the top's
grid joins from M7. The top's grid adds straps on M7, M8 and M9. M8 and M9 carry power only.

.. _spec-floorplan:

Floorplan
---------

Utilization is the area of standard cells, taps and macros over the core area, as OpenROAD reports
it, and is held at 54% in the partition. The core area is therefore

   A = (cell area + macro area) / 0.54

and at an aspect of 2:1 the core is sqrt(2 A) wide and sqrt(A / 2) tall. The macros of a partition
cover 16 x 16.72 x 42.0 + 33.25 x 46.8 = 12,792 um2. The plan assumed 4,500 um2 of cells, which gave
about 253 x 127 um. The first synthesis, with every flop replaced by its scan flop, gave 6,498 um2
of cells, so A = (6,498 + 12,792) / 0.54 = 35,722 um2, and the core is 267.30 x 133.65 um on the
site and row grid. Four rows of 0.27 um between core and die carry the pins, so the die is
269.46 x 135.81 um. Later floorplans measure about 6,400 um2 of cells, which with the macros fill
just under 54% of the core.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Size
     - Estimate
     - Design
   * - partition cells
     - 26,000
     - about 41,000 placed, 9,108 of them flops
   * - top cells, without the partitions
     - 15,000
     - about 14,200 synthesized
   * - partition die
     - about 253 x 127 um
     - 269.46 x 135.81 um
   * - top die
     - about 518 x 350 um
     - 553.07 x 369.90 um

The partition's signal ports and its clock pin lie on the long edge that faces the spine, on M5,
with the pixel ports and the clock within 20 um of its middle. Its SRAMs stand in columns two
high along the far edge, 2 x 42.0 = 84 um of the 133.65 um height, mirrored in pairs so that their
pin edges face a shared channel. Eight columns of 256x64 macros and the weight macro leave
267.30 - 8 x 16.72 - 33.25 - 2 x 2.16 = 95.97 um for five channels, which gives 19.17 um a channel
on the site grid, more than the 14 um that about 560 nets need. From west to east the row holds the
column state macros, four detail delay macros, two window macros, the weight macro, the third
window macro with a detail delay macro, four more detail delay macros and the last column state
macros. The level-1 column state therefore stands at the west end, and the level-2 column state and
raw row at the east end. The weight macro's top is level with that of the near row of 256x64
macros, so it reaches 4.8 um further toward the logic band, nearest the engine. Its word is
registered at the macro and again at the multiply-accumulates, because a direct path from the
macro through a multiplier does not fit one period. A 2 um keep-out surrounds every macro, and logic
fills the band along the spine edge. Partition signals route on M2 to M6, and the partition's grid
ends at M6.

The top is two partitions wide with a channel between them. 2 x 269.46 + 12 = 550.92 um, rounded
down to the site grid, gives a core 550.91 um wide and a channel of 11.99 um. The spine holds the
four 84 um tall ``sram_256x256`` macros with 6 um above and below, 96.12 um on the row grid, so the
core is 2 x 135.81 + 96.12 = 367.74 um tall, and with the same four rows of margin the die is
553.07 x 369.90 um. ``u_stripe0`` and ``u_stripe1`` stand above the spine, and ``u_stripe2`` and
``u_stripe3`` below it, mirrored about the x axis. The input pair of row buffers stands west of
centre and the output pair east of centre, each pair mirrored so that its pins face a 14 um
channel, and each partition's clock gate stands in the spine beside the partition's clock pin.
Channels between partitions, and between a partition and the die edge, are plain and at most 12 um
wide.

Pixels enter west and leave east, in the spine. Each partition's chains run straight to top pins,
and its scan ports stand together on its spine edge (scan inputs about 0 to 20 um and scan outputs
about 117 to 121 um from its west end). The scan pins of the west column of partitions stand on the
spine's west edge and those of the east column on its east edge, so that their buffers stand in the
spine. The top's chains 80 to 82 start and end on the west edge and 83 to 85 on the east edge. Each
of those edges holds 102 pins, 16 for the pixel stream and 86 for scan. This misses the plan's
south edge for the test pins, because from south pins the scan nets rose about 140 um on M7 over a
lower partition, where no buffer can stand, and reached the spine at up to 533 ps against the 320 ps
slew limit (:doc:`design_review`, entry 24). The 104 AXI4-Lite, test,
clock and reset pins lie on the south edge, all on M7, which crosses the partitions. They are more
than the 12 um channel between ``u_stripe2`` and ``u_stripe3`` holds, so they lie in the channel and
12 um under each lower partition, and come up the channel to the spine, where their registers are
meant to stand. Placement does not yet hold the port registers by the channel. Top signals route up
to M7, which also crosses the partitions.

.. _spec-scan:

Scan
----

Every flop of both levels is on a chain except the ten clock-control flops at the top (the 2-bit
phase counter, the four gate enables and the four ``scan_en`` retiming flops), which make the phases
and sample ``scan_en`` while the chains shift. Resets are synchronous, so the design is fully
scanned. In the floorplan stage of each level, scan replacement (``flow/scan_replace.tcl``) swaps
each of the other flops for the scan flop of the same drive and threshold voltage. In the
placement stage, stitching (``flow/scan_stitch.tcl``) orders each chain by location.
No chain
crosses a phase. Each partition's chains run from its own scan ports straight to top-level pins,
and the top's chains hold only top registers. A chain has at most 500 flops, and every chain of both
levels is within 5% of the same length.

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Level
     - Scan flops
     - Chains
     - Flops a chain
   * - ``stripe_denoiser``
     - 9,108
     - ``PART_SCAN_CHAINS`` = 20
     - 455 to 456
   * - ``melodica_nr``, own
     - 2,756
     - ``TOP_SCAN_CHAINS`` = 6
     - 459 to 460

The flop counts are those of the last placement of each level. ``SCAN_CHAINS`` = 4 x 20 + 6 = 86,
and the longest chain is 5 flops, 1.1%, longer than the shortest. The counts start at
ceil(F / 500) for F scan flops at each level, and the level whose chains come out longer gets one
more chain at a time until the two lengths are within 5%. They were fixed when the partition had
9,352 scan flops, for which 19 chains of 493 would have been 7% longer than the top's 459. With the
9,108 flops of the last placement, 19 chains of 479 to 480 would also meet both targets, so the
chain count check (``make scan_plan``) now reports one partition chain more than it derives. ASAP7
scan flops have only an inverted output, so the chains invert.

In shift every flop toggles. Each phase clocks one partition (and ``phase0`` the top as well) on its
own clk edge, so the current of one edge is that of about a quarter of the block, which is why shift
runs in phases.

.. _spec-modes:

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 38

   * - Mode
     - ``test_mode``, ``scan_en``
     - Clocks
     - Function
   * - ``func``
     - 0, 0
     - clk, aclk
     - pixel streams and registers
   * - ``mbist``
     - 0, 0
     - clk, aclk
     - memory BIST at clk speed, started and read through ``csr``
   * - ``shift``
     - 1, 1
     - ``phase0`` to ``phase3`` from clk
     - chains shift, one phase for each scan domain
   * - ``capture``
     - 1, 0
     - ``phase0`` to ``phase3`` from clk
     - one capture in each domain, in phase order

Each mode has its own constraints at each level, and timing is to be signed off in every mode, setup
at SS (0.63 V, 100 C) with OCV and hold at SS and FF. SLVT cells may be at most 28% of the cells.
Synthesis and placement read only the LVT and RVT libraries, so neither level has an SLVT cell.

.. _spec-verification:

Verification
------------

The reference model generates the inputs and expected outputs of every bench case
(``model/gen_cases.py``, into ``tests/cases/``). The self-checking testbench of the top compares the
output stream beat for beat with the model and checks the registers as :doc:`interface` gives them.
The workload run measures the stated throughput and latency and gives the activity for power. All
twelve runs pass on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Case
   * - ``+test=workload``
     - two 3840 x 16 frames back to back with rows exactly 4,000 cycles apart, input and output pixels
       per cycle and latency in rows
   * - ``+test=preview``
     - two 1920 x 16 frames with vertical blanking, two stripes unused
   * - ``+test=sizes``
     - 512 x 17, 1920 x 18 and 964 x 19, whose stripe 1 apron folds twice, with minimum blanking
   * - ``+test=identity``
     - 3840 x 18 and 700 x 17 with identity weights, output equal to input
   * - ``+test=switch``
     - three frames that change width, noise level and weights
   * - ``+test=resets``
     - frames of 960 and 1280 pixels, one cut by ``rst_n`` while an output pixel waits, an input row
       is half taken and a weight write is outstanding, one with ``aresetn`` pulsed mid-frame while a
       weight write waits for a bank in use, accesses in the first cycle after each reset, and then
       ``rst_n`` falls at each clk edge from two before the acceptance of a CTRL or WEIGHT_ADDR write
       to 16 after it, or to four after its response time without a reset if that is later. Every
       response that rises in the reset span must be SLVERR, and every earlier one OKAY
   * - ``+test=weights``
     - a weight load right after reset, a load during a 960-pixel frame, a write refused while APPLY
       is pending, and a load in mid-frame without APPLY
   * - ``+test=mbist``
     - memory BIST, a second BIST that waits for a frame in flight, a frame held until a reload and
       APPLY, then the frame
   * - ``+test=mbist_faults``
     - memory BIST with faults injected into the SRAM models by ``+sram_faultN`` (a stuck-at-0 bit in a
       weight macro of ``u_stripe0``, a neighbourhood pattern fault in a detail delay macro of
       ``u_stripe1``, a coupling fault within one word of a window row macro of ``u_stripe2``, a
       stuck-at-1 bit in one input row buffer and a coupling fault between two addresses of one output
       row buffer); MBIST_FAIL must read 0x76, so the clean macros of ``u_stripe3`` and the other row
       buffers must pass
   * - ``+test=backpressure``
     - two frames with random ``m_axis_tready`` and a stall of six row periods, then two 512 x 16
       frames, each sent alone after a reset with rows 4,000 cycles apart, with ``m_axis_tready`` low
       from 4,000 cycles before the last input pixel for 8,000 and for 30,000 cycles. Each must leave
       completely within 100,000 cycles after ``m_axis_tready`` rises, with the latency limit counted
       over the cycles in which it is high, and FRAME_BUSY must then read 0
   * - ``+test=malformed``
     - early and late TLAST, TUSER inside a frame, pixels outside a frame, and two refused frame sizes
   * - ``+test=shift``
     - a shift session in ``test_mode`` with a capture under ``rst_n`` low, a reset, then a frame

The project's own scripts add the checks below. The findings of the design review and the runs that
cover them are listed in :doc:`design_review`.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - State
   * - schedule replay (``model/schedule.py``)
     - passes, with its own pass offsets and with the RTL's
   * - shift simulation through every chain (``make shift``)
     - passes on the placed and clock-tree netlists, 20 chains of the partition and all 86 of the top;
       the run records say which final netlists it has run on
   * - chain counts against the package (``make scan_plan``)
     - reports 19 partition chains against the package's 20 (see :ref:`spec-scan`)
   * - placed design against this floorplan and the scan targets (``make check``)
     - runs in CI on the partition
   * - four-state simulation in which no control output is unknown after reset (``make xsim``)
     - written (``tb/gate/``); scan_out is judged only in a test session
   * - flat timing across the hierarchy, every mode at SS and FF (``make flat_timing``), and clk
       insertion and skew over every register of both levels (``make clock_report``)
     - written; they need the final netlists and SPEF of both levels
   * - idle power on the preview and blanking activity (``make idle_power``), SLVT share (``make slvt``)
     - written; the run records give the figures
   * - memory BIST of every macro on the netlists (``make mbist_sim``)
     - passes on the placed and clock-tree netlists of both levels
   * - line and branch coverage over every bench run (``make coverage``, and sign-off's coverage
       check in CI)
     - 98.42% of lines and 98.56% of branches (``flow/coverage.sh``)
