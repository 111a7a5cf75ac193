Partition data path and storage
===============================

Each ``stripe_denoiser`` runs a fixed schedule that is timed from its own slot cycle counter. Every
stage works in passes over the columns of a row, one column pair every 8 cycles at level 1 and every
16 cycles at level 2, so each pass takes 3,968 cycles whether the slot carries samples or not. A pass
starts at a fixed slot cycle and may run a few cycles into the next slot. Because 3,968 is less than
the slot length of 3,984, a pass always ends before the same stage's next pass begins. Flush slots
run the same passes without input, which is how a frame's last rows at each level are produced.

The stages are, in the order a sample meets them:

- ``lift_row_forward`` (992 samples) and the level-1 instance of ``lift_column_forward``, which keeps
  the last even and odd row of every one of the 992 columns and produces one level-1 row every two
  slots.
- ``lift_row_forward`` (496 samples) on LL1 and the level-2 instance of ``lift_column_forward``,
  which produces one level-2 row every four slots and feeds its windows straight to the engine.
- ``detail_delay``, which holds the raw level-1 details until they are shrunk and the shrunk values
  until the level-1 inverse has read them twice.
- ``window_rows``, which holds the int8 copy of the last shrunk row of each subband, and the rows
  kept by both inverse stages.
- ``shrink_scheduler``, which gives level 2 three of every four engine starts during a level-2 pass
  and the rest to the level-1 backlog.
- ``stripe_schedule``, which keeps the frames in flight (at most two), counts each frame's slots, and
  starts every pass with its mode.
- ``lift_column_inverse`` at level 2 and ``lift_row_inverse`` (496 samples), which rebuild LL1', and
  ``lift_column_inverse`` at level 1 and ``lift_row_inverse`` (992 samples), which rebuild the
  stripe row for ``stripe_output``.

Value widths
------------

The widths are the bounds proved by the width model over every position and edge of 12-bit input,
with every shrunk detail anywhere between zero and its raw value. The kept rows of the inverse stages
are even rows only. The partition keeps one bit more than proved for LL1' and the level-1 kept rows,
from an earlier, looser bound; the words still close and the spare bit costs no storage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Value
     - Proved bound
     - Bits
     - Kept bits
   * - L1, and LL1, LH1, HL1, HH1
     - -8,190 to 8,191
     - 14
     - 14
   * - H1
     - -4,095 to 4,095
     - 13
     - 13
   * - L2, H2, LL2
     - -7,681 to 7,681
     - 14
     - 14
   * - LH2, HL2, HH2, raw or shrunk
     - -12,803 to 12,803
     - 15
     - 15
   * - level-2 kept even row, L2'
     - -4,513 to 8,610
     - 15
     - 15
   * - level-2 kept even row, H2'
     - -11,207 to 11,208
     - 15
     - 15
   * - LL1'
     - -16,166 to 20,262
     - 16
     - 17
   * - level-1 kept even row, L'
     - -17,451 to 21,546
     - 16
     - 17
   * - level-1 kept even row, H'
     - -7,167 to 7,168
     - 14
     - 15

.. _partition-storage:

Storage table
-------------

The sixteen ``sram_256x64`` macros are numbered 0 to 15 in the partition, which is also their order
on the BIST read-data bus. Bit 0 is the least significant bit of a word, and a field written a:b
occupies bits a down to b. Pair n is a column pair of the row transform at level 1 (0 to 495), pair p
one at level 2 (0 to 247).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Macro
     - Wrapper instance in ``stripe_denoiser``
   * - 0, 1
     - ``g_state1[0].u_store``, ``g_state1[1].u_store``
   * - 2, 3
     - ``u_store2``, ``u_store3``
   * - 4, 5, 6
     - ``u_window_rows.u_copy``, ``u_window_rows.u_level2``, ``u_window_rows.u_level1``
   * - 7 to 15
     - ``u_detail_delay.g_ring[r].g_macro[k].u_store`` for macro 7 + 3 r + k (ring r: 0 LH1, 1 HL1,
       2 HH1)

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 10 18

   * - Macro
     - Contents
     - Word layout
     - Words used
     - Phases
   * - 0, 1
     - level-1 column state, pairs 0 to 255 in macro 0, 256 to 495 in macro 1 at n - 256
     - 13:0 L even, 26:14 H even, 40:27 L odd, 53:41 H odd
     - 256 + 240
     - read 0, write 2
   * - 2
     - level-2 column state, word p
     - 27:0 even row (13:0 L2, 27:14 H2), 55:28 odd row (41:28 L2, 55:42 H2), 63:56 int8 copy of
       HH2 at column p
     - 248
     - read 0, write 2
   * - 3
     - raw level-2 row awaiting its shrink, word p
     - 13:0 LL2, 28:14 LH2, 43:29 HL2, 58:44 HH2
     - 248
     - read 0, write 2
   * - 4
     - int8 copies: LH1 words 0 to 61, HL1 62 to 123, HH1 124 to 185 (column 8w + b in byte b);
       LH2 186 to 216, HL2 217 to 247 (same packing over 248 columns)
     - eight int8 a word, byte b = 8b+7:8b
     - 248
     - level-2 read 0 and write 2, level-1 read 1 and write 3
   * - 5
     - level-2 inverse state, word p
     - 14:0 L2' kept even row, 29:15 H2' kept even row, 44:30 shrunk LH2 of the last step, 59:45
       shrunk HH2 of the last step
     - 248
     - read 0, write 2
   * - 6
     - level-1 inverse kept even row, pairs 2w and 2w + 1 in word w
     - 16:0 L' and 31:17 H' of pair 2w, 48:32 L' and 63:49 H' of pair 2w + 1
     - 248
     - read 0, write 2
   * - 7, 8, 9
     - LH1 ring, 6 rows and a margin of 24 words
     - four 14-bit coefficients, column 4k + i in 14i+13:14i
     - 768
     - forward 0, shrink read 1, shrink write 2, inverse read 3
   * - 10, 11, 12
     - HL1 ring, exactly 6 rows
     - as LH1
     - 744
     - as LH1
   * - 13, 14, 15
     - HH1 ring, 6 rows and a margin of 24 words
     - as LH1
     - 768
     - as LH1

A ring row holds 124 words. Ring row r of a ring with A words starts at word 124 r mod A, and word a
lies in the ring's first macro plus a / 256, at address a mod 256. Each ring counts its own rows
across frame boundaries, so a frame of odd height, whose HL1 has one row more than LH1 and HH1,
leaves no hole in any ring.

Capacity closes. The sixteen macros hold 4,096 words, and the table uses 4,048 of them: 992 in
macros 0 to 3, 744 in macros 4 to 6 and 2,280 in macros 7 to 15. The remaining 48 words are 16 in
macro 1, 8 in each of macros 2 to 6, and 24 in the HL1 ring's last macro, and nothing is placed there.

Bandwidth closes, because every client of a macro owns one phase of the four-cycle schedule (phase =
slot cycle mod 4) and needs at most one access in four cycles on it:

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Client
     - Accesses
     - Rate on its phase
   * - level-1 column forward
     - read and write of its state word for every pair
     - one each every 8 cycles
   * - level-1 column forward, rings
     - raw row write, and for LH1 and HH1 a read of the row before
     - one each every 32 cycles, in different four-cycle groups
   * - level-2 column forward
     - read and write of macros 2 and 3 for every pair, copy words in macro 4
     - one each every 16 cycles, a copy word every 128 cycles
   * - level-1 shrink
     - two raw ring words and one copy word read, one ring word and one copy word written
     - at most one each every 48 cycles and subband
   * - level-2 inverse
     - read and write of macro 5 for every pair
     - one each every 16 cycles
   * - level-1 inverse
     - read and write of macro 6 every two pairs, and two ring words for each 4 pairs
     - one every 16 cycles, two every 32 cycles

Contents against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~

The plan gave the window rows three level-1 and two level-2 int8 rows. That leaves no room for the
kept rows of the two inverse stages, so the window group holds one int8 copy row a subband instead.
The other two window rows are taken on the fly: row m is read raw from the detail delay before its
shrunk value is written back, and row m + 1 is still raw. The copy of row m replaces the copy of row
m - 1 one word behind the shrink. The level-2 inverse state (macro 5) and the level-1 kept row (macro
6) take the two freed macros, and the copy of HH2 fills the free byte of the level-2 column state
(macro 2), which is read and written at the same pass as the copy is used. The level-1 inverse
re-reads its details from the delay rather than keeping its own copy. The HL1 ring needs no margin,
because row m of HL1 is last read by inverse step m, before its place is written again.

Row slot timeline
-----------------

Slot t counts the slots of a frame from its first row (t = 0 carries ``slot_first``), H is the
frame's height, level-1 rows are m, level-2 rows are j. ceil(H/2) is the number of LL1 and HL1 rows,
floor(H/2) the number of LH1 and HH1 rows, and N2 = ceil(H/2) the height of level 2.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Slot
     - Work
   * - t (row slot)
     - input row t; even t stores the even row, odd t the odd row of the level-1 column state
   * - 2m + 2
     - level-1 row m is produced and written raw to the rings; LL1 row m goes to the level-2 row
       transform
   * - 2m + 4
     - level-1 row m becomes shrinkable, because row m + 1 exists; the frame's last level-1 row
       becomes shrinkable when it is produced
   * - 4j + 6
     - level-2 row j is produced into macro 3
   * - 4j + 10
     - level-2 row j is shrunk in the same pass in which row j + 1 is produced, then level-2 inverse
       step j runs and gives LL1' rows 2j - 1 (now) and 2j (kept)
   * - 4j + 12
     - the level-2 row inverse runs again on the kept row and gives LL1' row 2j
   * - 2m + 12
     - level-1 inverse step m gives output row 2m - 1 and keeps row 2m
   * - 2m + 13
     - the level-1 row inverse runs again on the kept row and gives output row 2m

Output row y is therefore produced in slot y + 13 of its frame, one row in every slot from slot 13
to slot H + 12.

Frame edges
~~~~~~~~~~~

The top edge needs no work: the column stages apply d[-1] = d[0] when a frame's row 1 (at level 1)
or LL1 row 1 (at level 2) pairs with row 0, and the windows of row 0 take row 1 in place of row -1.

The bottom edge is handled at each level by a pass over the kept state, in the slot in which the
next row would have been produced, so production keeps its cadence. At level 1 the last row
ceil(H/2) - 1 is produced in slot 2 ceil(H/2). For even H that is slot H, from the kept even and odd
rows with x[H] = x[H - 2]. For odd H it is slot H + 1, and the row has LL1 and HL1 only, from the kept
even row and the raw LH1 and HH1 of the row before, read from the rings with d[ns - 1] = d[ns - 2].
Those raw details are still unshrunk, because the row before becomes shrinkable only when this last
row is produced. At level 2 the last row g = ceil(N2/2) - 1 is produced in the same way in slot 4g +
6 from macros 2 and 3, shrunk in slot 4g + 10 by a pass without production, and for even N2 a final
inverse step in slot 4g + 14 gives LL1' row N2 - 1 from the kept row and the last shrunk LH2 and HH2.

A frame's last rows at level 2 fall up to 9 slots after its last input row, and the next frame's
first rows at level 2 use the same words. They meet in the same pass, read before write, when the
next frame's first slot comes the smallest multiple of four slots after the frame's own first slot,
and later starts only move the next frame's first use of each word further out. The partition
therefore requires that a frame of height H be followed by at least (4 - H mod 4) mod 4 flush slots
before the next frame's first slot: none for heights that are a multiple of four (720, 1080, 2160),
and 3, 2 or 1 for H mod 4 = 1, 2 or 3. More flush slots may come, as when no frame follows within a
row period. With the smallest spacing, in every case:

- the last level-2 row of frame f is produced in the slot in which LL1 row 0 of frame f + 1 is
  stored in macro 2,
- frame f's last level-2 shrink reads macro 3 in the slot in which frame f + 1's first level-2 row
  is written there,
- frame f's last use of macro 5 (its final inverse step or its last rerun) is no later than frame f
  + 1's first inverse step, and the level-1 kept row in macro 6 passes from one frame to the next in
  the same way, because the output rows of consecutive frames follow one row a slot.

Without the spacing, the two frames would need a second copy of up to 248 x 59 bits of raw level-2
values, which sixteen macros cannot hold.

Pass timing
-----------

Every cycle below counts from the cycle after ``slot_start`` (cycle 0), in which ``stripe_input``
presents the registered slot fields, and the phase of the four-cycle schedule is that count mod 4. Pair n is a level-1 column pair (0 to 495), pair p a level-2 pair (0 to 247), word k a ring word
(0 to 123) and word w a copy word (0 to 30 at level 2). A pass that runs past cycle 3,983 goes on in
the first cycles of the next slot, and never meets the same stage's next pass.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Stage
     - Access or event
     - Cycle
   * - ``lift_row_forward`` (992)
     - sample i in, pair n out
     - 16 + 4 i, 29 + 8 n
   * - level-1 column forward
     - macro 0 or 1 read, write of pair n
     - 32 + 8 n, 34 + 8 n
   * -
     - LH1 and HH1 ring read of the row before, word k
     - 32 + 32 k
   * -
     - ring write of the produced row, word k
     - 68 + 32 k
   * - level-2 column forward
     - macros 2 and 3 read of pair p, macro 2 write, macro 3 write
     - 64 + 16 p, 66 + 16 p, 70 + 16 p
   * -
     - macro 4 read of LH2 and HL2 copy word w
     - 64 + 128 w, 68 + 128 w
   * -
     - macro 4 write of LH2 and HL2 copy word w
     - 194 + 128 w, 198 + 128 w
   * - level-2 shrink
     - engine start of LH2, HL2, HH2 at column c (c < 247)
     - 88 + 16 c, 92 + 16 c, 96 + 16 c
   * -
     - the same at column 247
     - 4,036, 4,040, 4,044
   * - level-2 column inverse
     - macro 5 read, write of pair p
     - 112 + 16 p, 118 + 16 p
   * - level-1 column inverse
     - LH1 and HH1 ring read of row m - 1, then LH1, HL1 and HH1 of row m, word k
     - 123 + 32 k, 127 + 32 k
   * -
     - macro 6 read of pairs 2w and 2w + 1, write
     - 128 + 16 w, 142 + 16 w
   * - ``stripe_output``
     - first pixel of a row at the port
     - 205
   * -
     - last pixel of a row at the port, in the next slot
     - 60
   * - level-1 shrink
     - ring reads, ring write-back, macro 4 copy read, copy write
     - any cycle in phase 1, 2, 1 and 3

The level-1 shrink is the only client whose accesses move with the backlog. It owns phase 1 and phase
2 of the rings, where no other client reads or writes, and phases 1 and 3 of macro 4.

Engine schedule
---------------

During a level-2 shrink pass, level 2 takes the engine starts listed above, 744 of the 996 starts of
the slot, from cycle 88 to cycle 4,044. Level 1 takes the other 252 (cycles 64 to 84, and 68 + 16 p
for p = 2 to 247), and every start of a slot without a level-2 shrink. Level 2 therefore never waits,
and its results return at fixed cycles (start + 16) to the level-2 inverse, which reads them 2 cycles
after its pair read. A column whose subband is absent (LH2 and HH2 in the last level-2 row of an odd
N2) leaves its starts unused.

The level-1 backlog is the queue of released rows and the read pointers (row, column, subband) of
the row being shrunk. A row is released at the start of the slot that produces the row after it, or
that produces it when it is the frame's last row, and the ring bases of both rows travel with it. The
shrink fetches ring word k of a row only once the production pass has written it (the ring's write
pointer and count of written words tell), and it keeps two words of each row and subband ahead of
the window, so fetches rarely hold a start back. Replayed slot by slot over back-to-back frames of
every height from 16 to 23 and of 2,160, 2,161 and 4,095 rows, with the spacing above and the pass
cycles of the table above, at most three level-1 rows are shrinkable and unfinished at a slot start
(3,236 coefficients), and row m is finished by the end of slot 2m + 6, six slots before inverse step
m reads it in slot 2m + 12. The partition asserts that no more than three rows wait, and that no
inverse step starts on a row that is not finished.

Latency
-------

The schedule depth is D = 13: output row y is written in slot y + 13. At the partition's ports the
first pixel of output row y leaves 13 slots and about 190 cycles after the first sample of input row y
(cycle 205 of slot y + 13), and the last pixel in cycle 60 of slot y + 14. The clock must therefore
run for 64 cycles after the slot of a frame's last output row, or the next slot must start, before
that row is complete. With the specification's latency rule the first output beat comes about D + 2 =
15 row times after the first input beat, within the limit of 20, and the workload run of the top's
testbench measures 14.98 row times.
