Design review
=============

The plan of Melodica-NR was reviewed before any design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it and recomputed
its budgets, and each finding below comes with the case that fails. The plan was then changed as the
fix column says, and :doc:`specification` is the plan in its fixed form. The table names no people
or meetings.

Bench runs are named by their plusargs (``+test=NAME``) and are described in :ref:`spec-verification`.
All twelve pass on the RTL. The schedule replay (``model/schedule.py``) passes with its own pass
offsets and with those of the RTL. A check marked planned has no run yet. Each figure below names
the run that gave it. The layouts as they now stand are stripe-finish-13 and top-finish-16, signed
off in stripe-signoff-12 (SIGNOFF PASS) and top-signoff-18 (SIGNOFF OPEN, mutants open).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The four column stages need six row-buffer macros if they keep 16-bit values (5,952 values
       against 4,096 words), and the 992 level-2 values of a row wait four input rows with nowhere
       to be kept.
     - serious
     - Values are kept at their true widths and packed. The level-1 inverse re-reads its details
       from the detail delay and keeps one row of its own, and raw level-2 details come from the
       level-2 forward state. The storage table in :doc:`partition` closes with sixteen 256x64
       macros.
     - The schedule replay checks every ring access against the ring writer and the hand-over of
       each state macro between frames. The assertions on each macro's address range and access
       phase in ``rtl/stripe/`` hold in every bench run.
   * - 2
     - The slot of input row 4k+2 is offered up to 2,232 coefficients against 996 engine starts. A
       queue of copied windows (about 109 kbit) overflows about 205 cycles into that slot.
     - serious
     - Level 2 has strict priority, and the level-1 backlog is a set of read pointers into the window
       rows and the detail delay.
     - The schedule replay proves the backlog bound slot by slot over the four-row pattern and at
       frame edges. The assertions that at most three level-1 rows wait (``shrink_scheduler``) and
       that no inverse step starts on a row that is not shrunk (``stripe_schedule``) hold in every
       bench run, ``+test=workload`` included.
   * - 3
     - At 4K120 the vertical blanking is about 1,093 cycles. Thirteen blocking flush slots (51.6k
       cycles) hold row 2 of the next frame off for about twelve rows, and its row 0 leaves after
       about 28 row times against 20.
     - serious
     - The pipeline runs across frames with frame tags. Flush slots run only when no frame starts
       within one row period after a frame's last row, and they give way to an arriving row.
     - ``+test=workload`` (back-to-back frames at the row period, 14.98 row times measured, input
       and output at one pixel a cycle, input pauses inside each frame under 15,936 cycles) and
       ``+test=sizes`` (rows and frames sent as fast as the block takes them).
   * - 4
     - Flush slots would read mirrored rows that the input pair no longer holds (output row 2157
       needs the mirror of row 2148 when only rows 2158 and 2159 are held), and row -1 cannot be
       mirrored before row 1 has arrived.
     - serious
     - Each column stage extends the top and bottom edges at its own level, and flush slots carry
       no pixels.
     - ``+test=sizes`` (heights 17, 18 and 19), the other runs (height 16) and ``+test=identity``,
       each against the reference model.
   * - 5
     - The single-port weight macro is read in every cycle of a slot. A partition whose clock is
       stopped (every partition after reset, stripes 2 and 3 in preview) loses a broadcast write,
       and a write inside a slot mixes old and new weights within one coefficient.
     - serious
     - Weights are double-banked. Each partition holds the pending word with its clock gate forced
       on and stores it in a cycle without an engine read. The write response follows when all
       four have stored it, and the banks swap at a frame start.
     - ``+test=weights`` (a load as the first accesses after reset, a load during a frame that
       leaves stripes 1 to 3 stopped followed by a full-width frame, and a load in mid-frame) and
       ``+test=switch``.
   * - 6
     - The gate's reset force ended with the reset, so a partition spent the first gated edge of a
       slot in reset and dropped a pixel. A one-cycle ``rst_n`` pulse gave a partition no edge at
       all. ``csr`` accepted writes to clk-domain targets during ``rst_n``, and ``aresetn`` in
       mid-frame changed the frame size under the row scheduler.
     - serious
     - The force starts at the first reset stage and holds for the reset depth plus two cycles.
       ``rst_n`` is at least 8 clk cycles wide. Clk-domain targets answer SLVERR during clk reset,
       and frame size and noise level are copied at each frame start.
     - ``+test=resets`` (each reset alone in mid-traffic, ``rst_n`` while an output pixel waits for
       ``m_axis_tready`` and an input row is half taken, an access in the first cycle after each
       reset, and ``rst_n`` during a 960-pixel frame, which leaves stripes 1 to 3 stopped).
   * - 7
     - At W = 1280 stripe 1 reads columns 944 to 1935, of which 1280 to 1935 are stale (unknown in
       the first frame), so about 13 output columns near the right edge are wrong. A width under 17
       gives a negative reflected index.
     - serious
     - ``row_splitter`` reflects every column at or beyond W, stripes that start at or beyond W are
       unused, the merger sends exactly W pixels, and the minimum width is 512.
     - ``+test=sizes`` (W = 512 and 1920, and W = 964, at which the right apron of stripe 1 folds
       past column 0), ``+test=backpressure`` (W = 1280) and ``+test=identity`` (W = 700), against the
       reference model. ``+test=malformed`` sends a frame of width 300, whose start must be refused.
   * - 8
     - In shift the reset-staging flops carry pattern data on a chain and force a partition's gate
       on in every clk cycle. The phase counter cannot be on a chain. One ``scan_en`` pin that feeds
       four phases 0.943 ns apart has 0.943 - 1.5 - 0.1 = -0.657 ns of slack.
     - serious
     - In ``test_mode`` a gate's enable is the decode of the phase counter alone, partition resets
       come from the ``rst_n`` pin, and the clock-control flops are not scanned. ``scan_en`` is
       retimed for each partition in its phase, and :ref:`if-test` gives the tester protocol.
     - ``+test=shift``, and the shift simulation through every chain (``flow/shift_sim.py`` with
       ``tb/shift/``), which passed on the placed netlists for the partition's 20 chains and for
       all 86 chains of the top, and on the final netlists (20 of 20 and 86 of 86, stripe-finish-5
       and top-finish-2; 20 of 20 and 86 of 86 again on stripe-finish-7 and top-finish-6). Sign-off
       shift and capture setup pass at both levels (+20.2 ps at SS in the partition, stripe-signoff-6;
       +60.9 ps at the top, top-signoff-5), and so does the top's hold (+13.6 ps at SS, +10.0 ps at
       FF, top-signoff-5). On the rebuilt stripe-finish-10 and top-finish-7 the simulation passed 20
       of 20 and 86 of 86 chains, shift setup is +14.3 ps (stripe-signoff-8) and +80.4 ps
       (top-signoff-6) at SS, and the top's shift hold +21.6 ps at SS. On top-finish-8 the
       simulation passed 86 of 86 chains, and top-signoff-7 reads shift setup +76.8 ps and hold
       +18.8 ps at SS. On stripe-finish-13 and top-finish-16 the simulation passes 20 of 20 and 86
       of 86 chains, and top-signoff-18 reads shift setup +60.5 ps and hold +21.3 ps at SS and
       +16.1 ps at FF.
   * - 9
     - Gate enable registers beside the gates on the trunk are clocked at about 250 ps while
       partition flops are clocked at about 490 ps, a skew of 240 ps against 100.
     - serious
     - The enable registers are clocked at the balanced leaf level, and the gating check keeps about
       520 ps of slack.
     - The partitions' gates hang on a trunk of their own from the clock port, and the top's tree,
       the enable registers included, is delayed by a chain until its registers meet the
       partitions' (``flow/clock_gates.tcl``): on top-cts-1 the top's registers stand at 631 to 752
       ps and the partitions' at about 648 to 745 ps. On the final views of stripe-signoff-3 and
       top-signoff-2 ``make clock_report`` reads 520.7 to 613.5 ps over every register at SS, 92.8 ps
       of skew within 100 ps, and insertion 13.5 ps over its 600 ps. On stripe-finish-7 and
       top-finish-6, after the ECO's clock trim (``flow/eco_clock.tcl``), it reads 501.7 to 616.8 ps,
       115.1 ps of skew, since the partitions' clock pins stand 56 ps apart. With the trim's second
       pass on the extraction of the ECO's first round, on stripe-finish-10 and top-finish-7, it
       reads 486.3 to 575.6 ps, 89.3 ps of skew, within both limits, and on top-finish-8 487.1 to
       574.2 ps, 87.1 ps of skew. On top-finish-13, with each trunk's first repeater taken out, it
       reads 482.9 to 556.4 ps, 73.6 ps of skew, and the partitions' pins stand at 275.9 to 297.2 ps.
       On stripe-finish-13 and top-finish-16 it reads 455.9 to 544.8 ps, 88.9 ps of skew, with the
       partitions' pins at 277.5 to 286.6 ps.
   * - 10
     - The kit's SRAM Liberty charges 1.345 pJ a clock edge (about 2.9 mW for a macro clocked every
       cycle), and sign-off adds the required macro power to it. The partition's SRAMs then draw
       about 50.7 mW from Liberty alone against 25.5 mW assumed, and a grid sized for 0.8% would
       measure about 1.6%.
     - serious
     - Both grids are sized for Liberty power plus the required figure, and the wrappers stop a
       macro's clock in every cycle without an access.
     - Sign-off power and static IR on the activity of ``+test=workload``: the partition draws
       52.45 mW with 0.62% of drop against its 0.8% (stripe-signoff-6); the top reads 0.70% at
       238.23 mW against 1.6% (top-signoff-5). On the
       shift workload the partition read 0.19% and the top 0.67% on the build before
       (``make shift_ir``).
   * - 11
     - Macro columns two high take 84 um of the 127 um height, so the 46.8 um weight macro cannot
       stand over the engine, and a direct path from the macro through a multiplier takes about
       1,020 ps against 943.
     - minor
     - The weight macro stands in the row nearest the engine, its word is registered at the macro
       and again at the multiply-accumulates, and the partition may grow to about 135 um.
     - Placed timing at SS, which the placement stage reports, and the floorplan check
       (``flow/check_floorplan.tcl``), which CI runs on the partition's placement. Sign-off setup
       at SS is met by +9.0 ps in func on the routed partition (stripe-signoff-8), and by +12.9 ps
       on the partition that the flow now builds (stripe-signoff-11).
   * - 12
     - Every fakeram input needs 50 ps of hold at every corner, about five buffers an input, which
       adds about 7,240 cells to each partition (28%).
     - minor
     - Each SRAM's gate stands beside the macro's clock pin and is fed through a buffer from the
       tree buffer that brings the macro's clock about 50 ps ahead of the registers' mean
       (``flow/clock_gates.tcl``).
     - On the partition's tree (run stripe-cts-1) the 17 SRAM clocks lead the registers' mean by
       -1.4 to 54.8 ps, against 59 to 92 ps behind it from the stock tree, and hold repair at SS
       and FF added 1,178 cells in all, against the 7,240 feared; the top's four row buffers lead by
       14 to 34 ps (top-cts-1). Sign-off hold in func at the partition is +15.6 ps at SS and +0.007 ps
       at FF with 380 hold buffers from the routed ECO (stripe-signoff-1).
   * - 13
     - The south edge lies entirely under ``u_stripe2``, ``u_stripe3`` and a plain channel, so a
       south pin cannot be registered next to its pin.
     - minor
     - South pins come up the centre channel and are registered where it meets the spine.
     - Pin sides in the floorplan check, which CI runs on the partition; the top's check passed on
       top-place-15 (0 ports off their side). The partitions' scan pins stand on the spine's west
       and east edges with a buffer beside each (finding 24). The top chains' pins, which stood under
       a lower partition and missed the 320 ps slew limit (420 ps at SS, top-signoff-5), now stand on
       the spine's edges too (top-place-16, held there by the floorplan check), and none misses in
       top-signoff-6. A check of the port register placement is planned.
   * - 14
     - Memory BIST leaves March data in the weight arrays, and the next frame runs on it without
       warning.
     - minor
     - BIST invalidates both banks, and a frame start is held until a bank is loaded and applied.
     - ``+test=mbist`` (BIST, then a frame presented before the reload).
   * - 15
     - In capture the paths between the top and a partition in the next phase get one clk period
       with 100 ps of uncertainty, 70 ps less margin than in func.
     - minor
     - Port paths in capture are budgeted for that, and the capture order is stated in
       :ref:`if-test` for pattern generation.
     - Sign-off timing in capture at both levels: the partition meets it with +20.2 ps at SS
       (stripe-signoff-6), and the top meets capture and shift setup with +60.9 ps at SS (top-signoff-5); the chain
       paths into the register interface's flops, which missed hold by 57.6 ps (top-signoff-3), now
       get hold buffers from a shift session of the ECO (``flow/eco_shift.tcl``), which runs again
       before the second round; the top meets shift and capture hold (+13.6 ps at SS, top-signoff-5),
       and flat timing passes capture at SS and FF on stripe-finish-7 and top-finish-6. In
       top-signoff-6, after the ECO's second clock trim, capture hold missed by 6.0 ps at SS on 2
       endpoints (the retimed scan enable of ``u_stripe0`` into the register block's SE pins), which
       the flow's ECO did not time. The ECO now repairs hold at the SE pins in capture at SS before
       its first two rounds (``flow/eco_capture.tcl``), and top-signoff-7 meets capture hold (+18.8
       ps at SS, +9.9 ps at FF), as flat timing does at SS and FF on stripe-finish-10 and
       top-finish-8. On top-finish-16, top-signoff-18 meets capture setup (+60.5 ps at SS) and hold
       (+21.3 ps at SS, +16.1 ps at FF), and flat timing on stripe-finish-13 and top-finish-16
       passes capture at SS and FF with the ``phase0`` paths into the upper partitions'
       reset-bearing port registers timed.
   * - 16
     - With VDD and VSS bumps alternating at 50 um, same-rail bumps are 100 um apart along a row,
       so the top's drop may be about twice that of a grid with 50 um between same-rail bumps
       (about 1.3% at 1.6 W/mm2). The partition's 0.8% share is about four times the drop of such
       a grid inside a block (about 0.2%), while finding 10 raises the partition's SRAM current.
     - minor
     - The split stays at 1.6% and 0.8% until the first IR runs at both levels. It is then
       re-balanced if one level has room, with the sum fixed at 2.4% at the workload's power.
     - Sign-off static IR on the workload: partition 0.69% (stripe-signoff-5), top 0.61%
       (top-signoff-3) with dense M8 and M9 meshes and bump sources along every strap under a pad
       (run record "Top power grid for static drop"); the shift workload read 0.19% and 0.67% on
       the build before. The split was not re-balanced; both levels now have room. On the
       layouts as they now stand the drop is 0.55% in the partition (stripe-signoff-12) and 0.74%
       at the top (top-signoff-18), and 0.16% and 0.44% on the shift workload.

Second review
-------------

A second review of the fixed plan found five more cases, and the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Because the pipeline runs across frames, the settings and weights of a new frame could reach
       the rows of the previous frame that are still in the pipeline.
     - serious
     - Frame size, noise level and bank travel with each frame's tag up to the merger. A weight
       write never lands in a bank that a frame in flight uses, and the stripes of the old frame
       stay clocked until it is done.
     - ``+test=switch`` (three frames that change width, noise level and weights).
   * - 18
     - After memory BIST a frame start was held until both banks were reloaded. Writes go only to
       the load bank, and the second bank becomes the load bank only after a frame start has made
       the first one active, so the block deadlocks.
     - serious
     - A frame start is released when the bank that it would use is valid. One complete load of the
       load bank followed by APPLY is enough, and the other bank stays invalid until it is loaded.
     - ``+test=mbist``.
   * - 19
     - A frame start in the middle of a weight load could activate a partly written bank.
     - minor
     - Banks swap only at a frame start after APPLY, and a frame start without a pending APPLY keeps
       the active bank.
     - ``+test=weights``.
   * - 20
     - A reset of one domain while a weight write waits for its response. After ``aresetn`` alone
       the clk side still holds the word, and its late completion could answer a new write. After
       ``rst_n`` alone the write would never get a response.
     - serious
     - After ``aresetn`` no weight write is accepted until the clk side reports no word pending, and
       old completions are discarded. ``rst_n`` ends an outstanding weight write with SLVERR.
     - ``+test=resets``.
   * - 21
     - The first ``phase0`` edge after ``test_mode`` rises was not defined, and a phase counter
       cleared by ``rst_n`` would shift the phases when a pattern drives ``rst_n`` in capture.
     - serious
     - The phase counter is cleared while ``test_mode`` is low and never by ``rst_n``, and
       :ref:`if-test` states which clk edge is the first ``phase0`` edge.
     - ``+test=shift``, whose second capture holds ``rst_n`` low over its four capture edges. The
       phase0 edge of that capture puts the top's clk domain into reset: ``s_axis_tready`` falls
       right after it, STATUS reads answer SLVERR while the reset stages run and then return the
       reset value, and every output still changes only after a phase0 edge, so the phases keep
       their numbering. The partitions take the reset at their own capture edges too, which the
       RTL's ports cannot show because the chains are inserted later. The same capture on the
       netlists, through the chains, is planned.

Changes after the review
------------------------

Two changes to the plan were made while the partition's storage table was written, and a third
when the scan chains fixed the top's pin count. Each one has its reason and its covering runs, and
all three await the same review as the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - #
     - Change
     - Reason
     - Covered by
   * - 22
     - The window rows hold one int8 copy row for each subband instead of three level-1 and two
       level-2 rows. The other window rows are read raw from the detail delay.
     - The kept rows of both inverse stages need the two macros that this frees, or storage does not
       close with sixteen 256x64 macros.
     - Every bench run against the reference model, and the schedule replay.
   * - 23
     - While a frame is in flight, the next frame's first row slot comes a multiple of four slots
       after that frame's first row slot, with up to three flush slots between them.
     - Two frames then share the level-2 state in the same pass, read before write. Any other
       spacing needs a second copy of up to 248 x 59 bits of raw level-2 values.
     - ``+test=sizes`` (heights 17, 18 and 19 at minimum blanking), ``+test=workload`` (two frames
       of 16 rows back to back) and the schedule replay,
       which also shows that frames without the spacing break the hand-over.
   * - 24
     - The scan pins of the partitions' chains stand on the spine's west edge for ``u_stripe0`` and
       ``u_stripe2`` and on its east edge for ``u_stripe1`` and ``u_stripe3``, and those of the top's
       chains 80 to 82 on the west edge and 83 to 85 on the east. The other pins stand
       on the south edge in the 12 um channel between ``u_stripe2`` and ``u_stripe3`` and 12 um under
       each of them, on M7.
     - The 86 scan chains bring about 280 pins, more than the channel holds at the pin pitch.
       Below the partitions, where no cell can stand, the scan nets rose about 140 um on M7 without
       a buffer and reached the spine at up to 533 ps against the slew limit of 320 ps
       (top-signoff-4b).
     - Fixed in the top's floorplan for the drivers, which misses the plan's south edge for the
       test pins, an open item of the top. With every south pin around the channel, global
       route overflowed along the south edge (top-grt-1 to top-grt-3). With the scan pins on the
       spine's edges, each has a buffer beside it and global route has no overflow (top-grt-13). The
       floorplan check holds each pin to its side. Open at the far end: the east column's scan nets
       run about 265 um along the spine from the buffer at the die's edge to the pins of
       ``u_stripe3`` and ``u_stripe1`` beside the centre channel, and flat timing on
       stripe-finish-10 and top-finish-8 reads their slew at the partition's first cell at up to
       1,400.5 ps against 320 ps (561 pins over in all, most of them weight data pins), since the
       partition's views gave their input pins no slew limit. The views now give each input pin
       320 ps, and on stripe-finish-10 and top-finish-13 flat timing finds no pin over its limit.
