Ports and registers
===================

``melodica_nr`` takes 12-bit luma pixels on an AXI4-Stream slave port, removes noise from them in
the wavelet domain and sends the result on an AXI4-Stream master port, one pixel per clk cycle in
each direction. You set the frame size, the noise level and the weights of the shrinkage network
through 32-bit AXI4-Lite registers on aclk. The value of every output pixel follows from the input,
the noise level and the weights by the algorithm in :ref:`spec-algorithm`.

.. _if-ports:

Ports
-----

An input budget is the delay outside the block after the clock edge. An output budget is the time
that the receiver outside needs before the next clock edge. Both count from the mean clock arrival at
the block's registers. In shift and capture every port has a budget of 1.5 ns against the phase that
clocks it, and the ports listed on aclk are clocked by ``phase0``. Every output comes straight from
a register.

.. list-table::
   :header-rows: 1
   :widths: 22 9 8 16 12 33

   * - Port
     - Direction
     - Width
     - Clock
     - Side
     - Budget
   * - ``clk``
     - input
     - 1
     -
     - south, centre
     - period 0.943 ns
   * - ``aclk``
     - input
     - 1
     -
     - south, centre
     - period 1.886 ns, every rising edge within 40 ps of a rising edge of clk
   * - ``rst_n``
     - input
     - 1
     - clk
     - south, centre
     - half the period
   * - ``aresetn``
     - input
     - 1
     - aclk
     - south, centre
     - half the period
   * - ``test_mode``
     - input
     - 1
     - static
     - south
     - held constant for a whole test session
   * - ``scan_en``
     - input
     - 1
     - ``phase0`` to ``phase3``, retimed
     - south
     - 1.5 ns, changed only with clk held low (see :ref:`if-test`)
   * - ``scan_in[N-1:0]``
     - input
     - N
     - phase of the chain
     - west, east
     - 1.5 ns
   * - ``scan_out[N-1:0]``
     - output
     - N
     - phase of the chain
     - west, east
     - 1.5 ns
   * - ``s_axis_tdata[11:0]``
     - input
     - 12
     - clk
     - west
     - 400 ps
   * - ``s_axis_tvalid``
     - input
     - 1
     - clk
     - west
     - 400 ps
   * - ``s_axis_tuser``
     - input
     - 1
     - clk
     - west
     - 400 ps
   * - ``s_axis_tlast``
     - input
     - 1
     - clk
     - west
     - 400 ps
   * - ``s_axis_tready``
     - output
     - 1
     - clk
     - west
     - 400 ps
   * - ``m_axis_tdata[11:0]``
     - output
     - 12
     - clk
     - east
     - 470 ps
   * - ``m_axis_tvalid``
     - output
     - 1
     - clk
     - east
     - 470 ps
   * - ``m_axis_tuser``
     - output
     - 1
     - clk
     - east
     - 470 ps
   * - ``m_axis_tlast``
     - output
     - 1
     - clk
     - east
     - 470 ps
   * - ``m_axis_tready``
     - input
     - 1
     - clk
     - east
     - 470 ps
   * - ``s_axil_awaddr[7:0]``
     - input
     - 8
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_awvalid``
     - input
     - 1
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_awready``
     - output
     - 1
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_wdata[31:0]``
     - input
     - 32
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_wstrb[3:0]``
     - input
     - 4
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_wvalid``
     - input
     - 1
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_wready``
     - output
     - 1
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_bresp[1:0]``
     - output
     - 2
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_bvalid``
     - output
     - 1
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_bready``
     - input
     - 1
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_araddr[7:0]``
     - input
     - 8
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_arvalid``
     - input
     - 1
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_arready``
     - output
     - 1
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_rdata[31:0]``
     - output
     - 32
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_rresp[1:0]``
     - output
     - 2
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_rvalid``
     - output
     - 1
     - aclk
     - south
     - 1,000 ps
   * - ``s_axil_rready``
     - input
     - 1
     - aclk
     - south
     - 1,000 ps

N is ``SCAN_CHAINS`` in ``melodica_pkg``, four times ``PART_SCAN_CHAINS`` (20) plus
``TOP_SCAN_CHAINS`` (6), so N = 86. Chain c of ``u_stripeS`` uses bit 20 S + c of ``scan_in`` and
``scan_out``, and the top's six chains use bits 80 to 85.

.. _if-clocks:

Clocks and resets
-----------------

clk runs at 0.943 ns (1.0604 GHz). aclk is clk divided by two outside the block, and each of its
rising edges falls on a rising edge of clk, so the two are synchronous and nothing in the block is
asynchronous. The paths between the two domains are timed for aclk edges up to 40 ps before or
after their clk edges at the pins. Both clocks must run while either reset is asserted. In shift and capture aclk is not
used.

Both resets are synchronous and active low. You may assert them in any order, together or alone.
Neither one clears an SRAM or the test phase counter.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Reset
     - Domain
     - Minimum width
     - Resets
   * - ``rst_n``
     - clk
     - 8 clk cycles
     - both pixel ports, the row buffers' control, the row scheduler, the four partitions, the weight
       broadcast, the memory BIST, and the registers of the clk domain (CTRL, STATUS, MBIST_FAIL)
   * - ``aresetn``
     - aclk
     - 2 aclk cycles
     - the AXI4-Lite port and the registers of the aclk domain (FRAME_SIZE, NOISE, ERROR,
       WEIGHT_DATA0 to WEIGHT_DATA7)

No port accepts a transfer while the logic behind it is in reset. The clk domain takes ``rst_n``
through three stages. ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first clk edge that
samples ``rst_n`` low until the fourth clk edge that samples it high again, at which they can rise.
``m_axis_tvalid`` falls at that first edge even when its pixel has not been taken. At power-up
these ports, and the register interface under ``aresetn``, are defined one edge later, from the
second clk edge and the second aclk edge that sample the reset low, because the first edge can still
shift scan data into the registers while the scan enables' retiming registers hold no known value.

An access to CTRL, STATUS, MBIST_FAIL or WEIGHT_ADDR is answered with SLVERR when it is accepted at
an aclk edge from one clk period before the first clk edge that samples ``rst_n`` low up to the
first clk edge that samples it high again, both included. A write to CTRL or WEIGHT_ADDR that is
still waiting for its response at any time in that span also ends with SLVERR. An access accepted at
a later aclk edge is answered normally.

While ``aresetn`` is low, AWREADY, WREADY, ARREADY, BVALID and RVALID are low. You may offer a
request from the first aclk cycle after ``aresetn`` rises. ARREADY rises at the first aclk edge that
samples ``aresetn`` high, and AWREADY and WREADY rise at the first such edge at which AWVALID and
WVALID are both high.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While it is asserted
     - After it ends
   * - ``rst_n`` alone
     - Every frame in flight is discarded, and a weight write that is waiting for its response ends
       with SLVERR. Each partition then holds either the old or the new word at that address, so you
       must write the word again before you apply its bank. An error event that has not reached
       ERROR when the reset begins is lost. The stream ports and the clk-domain
       registers behave as given above. The other registers answer normally and keep their values.
     - The clk-domain registers hold their reset values, so ENABLE is 0 and both weight banks are
       invalid. Frames start again once you have loaded a bank, set APPLY and set ENABLE. Pixels of
       a frame that the reset cut off arrive with no frame open and are dropped (ERROR bit 4). The
       output resumes with the first pixel of the next frame, which carries TUSER.
   * - ``aresetn`` alone
     - AWREADY, WREADY, ARREADY, BVALID and RVALID are low. The pixel streams go on, and every frame
       in flight keeps the frame size, noise level and bank that it took at its start.
     - FRAME_SIZE, NOISE, ERROR and WEIGHT_DATA0 to WEIGHT_DATA7 hold their reset values, so you
       must write FRAME_SIZE and NOISE again before the next frame start. A weight write that was
       waiting for its response still completes in the clk domain, and its response is discarded.
       Until STATUS.WEIGHT_PENDING reads 0, a write to WEIGHT_ADDR is answered with SLVERR, and a
       write to CTRL waits for its response. CTRL and STATUS keep their values.

.. _if-streams:

Pixel streams
-------------

Frames
~~~~~~

A frame is H rows of W pixels, with 512 <= W <= 3840 and 16 <= H <= 4095, as set in FRAME_SIZE. Its
first pixel carries TUSER, and the last pixel of each row (pixel W-1) carries TLAST. A frame is open
at the input from its first pixel until the end of its row H-1.

The block takes one pixel per clk cycle. When the first beats of consecutive rows are at least 4,000
clk cycles apart and ``m_axis_tready`` is high, ``s_axis_tready`` stays high for every pixel except a
held frame start and the case below. A frame whose height is a multiple of four (1,080 or 2,160, for
example) may be followed by the next frame one row period after its last row, with no vertical
blanking. The block starts to empty its pipeline when no frame has started within 4,000 clk cycles
after the last pixel of a frame has left the input register. A frame that follows a frame of any
other height, whatever the blanking between them, or that starts after the block has begun to empty
its pipeline, waits unless the pipeline is empty by then, because its first row slot must come a
multiple of four slots after the previous frame's (see :ref:`spec-slots`). While it waits,
``s_axis_tready`` can go low at a row start early in the frame for less than four slot lengths
(15,936 cycles) in all, and no pixel is lost. The next frame may have a different size, noise level
and bank.

Rows that come closer together than 4,000 cycles are not lost either. ``s_axis_tready`` then goes low
at the start of a row until an input buffer half is free, which paces the rows to about one every
4,000 cycles.

Every beat enters a two-beat input register beside the pins. ``s_axis_tready`` is registered and
does not look at ``s_axis_tvalid`` in the same cycle: each case below that depends on the register's
fill counts the beat offered in the previous cycle both as taken, if ``s_axis_tready`` was high, and
as not taken, and ``s_axis_tready`` is low if either count meets the case. While no beat is offered it
may therefore drop for a cycle now and then. It is low in exactly these cases:

- The clk domain is in reset (see :ref:`if-clocks`).
- The input register is full, which happens while a short row is completed with copies of its last
  pixel and while a first pixel that has been taken waits for its frame start. After a short row,
  and after the beats that follow a missing TLAST have been dropped, the block can take the first
  two beats of the next row although the input half that the row enters is not free. They wait in
  the full register until it is.
- The next beat would begin a row, or the beats in the input register complete the current one, and
  the input half that the next row enters is not free. This holds whether or not a frame is open,
  but not while the beats after a missing TLAST are dropped, nor for the two beats of the case
  above.
- The beat carries TUSER, no frame will be open in the next cycle and no beats after a missing TLAST
  are being dropped, and a frame start was not allowed in the previous clk cycle (see
  :ref:`if-frame-start`).

The output carries the frames in the order in which they started, each as H rows of W pixels. The
first pixel of a frame carries TUSER, and pixel W-1 of each row carries TLAST. Once a row has begun,
its pixels are offered in consecutive cycles for as long as ``m_axis_tready`` is high.

Latency is counted from the first input beat of a row to the first output beat of the same row, in
row periods of the input (the time between the first beats of consecutive input rows). It is at most
20 row periods with ``m_axis_tready`` high. After the input stops, a row period counts as 4,000 clk
cycles.

.. _if-frame-start:

Frame start
~~~~~~~~~~~

A pixel with TUSER while no frame is open starts a frame. A frame start is allowed in a clk cycle in
which all of the following hold:

- CTRL.ENABLE is 1.
- The bank that the frame would use is valid, so STATUS.HOLD reads 0.
- STATUS.MBIST_BUSY reads 0.
- Fewer than four frames are in flight, because the frame tag has two bits. A frame is in flight from
  its start until one clk cycle after its last output pixel has been taken.
- The clk domain is out of reset.

The frame starts in the first cycle, from the cycle after its first pixel is taken, in which that
pixel heads the input register, a start is allowed and the input half that its first row enters is
free. Normally that is the cycle right after the one in which the pixel is taken. While no frame is open
and a start was not allowed in the previous cycle, ``s_axis_tready`` is low for every beat, with or
without TUSER, because the ready is registered and can't tell a first pixel from the others before
it comes. Pixels without TUSER that arrive while no frame is open are therefore dropped as pixels
outside a frame only while a start is allowed, and otherwise wait with ``s_axis_tready`` low.
Because the ready looks at the previous cycle, a first pixel can still be taken in the cycle in
which a start stops being allowed. It then waits in the input register, and one more beat can be
taken behind it.

In the cycle in which the frame starts, the block copies FRAME_SIZE and NOISE and fixes the frame's
weight bank. That bank is the load bank if APPLY is pending, which then becomes the active bank, and
the active bank otherwise. A frame whose copied width is outside 512 to 3840 or whose copied height
is under 16 is refused instead. Its first pixel is then dropped, ERROR bit 3 is set, no
frame opens, and the rest of that frame's pixels are dropped as pixels outside a frame, which sets
ERROR bit 4.

Backpressure
~~~~~~~~~~~~

While ``m_axis_tready`` is low the output holds its pixel. The block then starts no new row slot
until the output half that the slot would write has been sent, and the input pauses at row
boundaries once both input halves are full. No pixel is lost or reordered, and the output pixels are
the same as without backpressure.

.. _if-malformed:

Malformed input
~~~~~~~~~~~~~~~

The block repairs a malformed frame as the table shows and reports each repair in ERROR. The output
of a repaired frame is that of the repaired input.

.. list-table::
   :header-rows: 1
   :widths: 36 52 12

   * - Input
     - Action
     - ERROR bit
   * - TLAST on pixel L-1 of a row, L < W
     - The row is completed with W - L copies of pixel L-1. ``s_axis_tready`` may be low for up to
       W - L cycles meanwhile.
     - 0
   * - no TLAST on pixel W-1
     - The row ends at W pixels. Every following pixel up to and including the next one with TLAST
       is dropped, whatever its TUSER. The dropped pixels set no ERROR bit of their own, also after
       a frame's last row.
     - 1
   * - TUSER on a pixel of an open frame
     - TUSER is ignored and the pixel is used.
     - 2
   * - width or height out of range at a frame start
     - The frame is refused (see :ref:`if-frame-start`).
     - 3
   * - pixel without TUSER while no frame is open
     - The pixel is dropped.
     - 4

.. _if-registers:

Registers
---------

The registers are 32 bits wide at byte addresses on a word boundary. Bits 1:0 of an address are
ignored. The port serves one write and one read at a time. At the aclk edge that samples AWVALID and
WVALID both high, it raises AWREADY and WREADY together for one cycle, so it takes the write at the
next edge, and it accepts no further write until the response has been taken. ARREADY is high while
no read is in progress, so reads are served while a write waits for its response. A response is OKAY
(0b00) or SLVERR (0b10). A write answered with SLVERR changes nothing, except a weight write that
``rst_n`` ends, which some partitions may already have stored (see :ref:`if-clocks`). A read
answered with SLVERR returns 0. While BVALID is low, BRESP keeps the code of the last write
response, and while RVALID is low, RRESP and RDATA keep those of the last read response. From
aresetn until the first response they are OKAY and 0. Bytes whose WSTRB bit is 0 are not written,
and a command bit in such a byte has no effect. Reserved bits and addresses that are not listed read
0 and ignore writes, with OKAY. Writes to read-only registers are ignored, with OKAY.

A read returns the value that the register holds just before the aclk edge after the one that
accepts the read, so an update made at that edge is not seen. RVALID rises at that edge. A change in
the clk domain is therefore seen by every read accepted at or after the clk edge of the change. A
write to an aclk register takes effect at the aclk edge after the one that accepts it, and BVALID
rises one aclk cycle later. A write to CTRL or WEIGHT_ADDR takes effect in the clk domain before its
response.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 16 12 32

   * - Address
     - Name
     - Access
     - Reset value
     - Domain
     - Reset by
   * - 0x00
     - ID
     - RO
     - 0x4D4E5231
     - aclk
     - constant
   * - 0x04
     - CTRL
     - RW
     - 0x00000000
     - clk
     - ``rst_n``
   * - 0x08
     - STATUS
     - RO
     - 0x00000002
     - clk
     - ``rst_n``
   * - 0x0C
     - FRAME_SIZE
     - RW
     - 0x00000000
     - aclk
     - ``aresetn``
   * - 0x10
     - NOISE
     - RW
     - 0x00000000
     - aclk
     - ``aresetn``
   * - 0x14
     - ERROR
     - W1C
     - 0x00000000
     - aclk
     - ``aresetn``
   * - 0x18
     - MBIST_FAIL
     - RO
     - 0x00000000
     - clk
     - ``rst_n``
   * - 0x20
     - WEIGHT_ADDR
     - WO, reads 0
     - none
     - clk
     - ``rst_n``
   * - 0x40 to 0x5C
     - WEIGHT_DATA0 to WEIGHT_DATA7
     - RW
     - 0x00000000
     - aclk
     - ``aresetn``

.. list-table::
   :header-rows: 1
   :widths: 14 8 16 8 54

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - CTRL
     - 0
     - ENABLE
     - 0
     - 1 lets frames start. Clearing it holds the next frame start and does not stop a frame that
       has started. Every CTRL write whose WSTRB bit 0 is 1 writes this bit, the writes that set
       APPLY or MBIST_START included.
   * - CTRL
     - 1
     - APPLY
     - 0
     - Write 1 to mark the load bank valid, whether or not all its words were written, and to make
       it active at the next frame start. Reads 1 while pending. Writing 0 has no effect.
   * - CTRL
     - 2
     - MBIST_START
     - 0
     - Write 1 to start the memory BIST. Reads 0.
   * - STATUS
     - 0
     - FRAME_BUSY
     - 0
     - 1 from a frame's start until one clk cycle after the last output pixel of every started
       frame has been taken. A refused frame does not set it.
   * - STATUS
     - 1
     - HOLD
     - 1
     - 1 while the bank that a frame starting now would use is not valid.
   * - STATUS
     - 2
     - MBIST_BUSY
     - 0
     - 1 from the write of MBIST_START, before its response, until the test ends.
   * - STATUS
     - 3
     - MBIST_DONE
     - 0
     - Set when the test ends, cleared by the next MBIST_START.
   * - STATUS
     - 4
     - MBIST_FAIL
     - 0
     - Set when the test ends with any macro failed, cleared by the next MBIST_START.
   * - STATUS
     - 5
     - APPLY_PENDING
     - 0
     - The value that CTRL.APPLY reads.
   * - STATUS
     - 6
     - ACTIVE_BANK
     - 0
     - The bank that a frame starting now uses while no APPLY is pending. The other bank is the
       load bank.
   * - STATUS
     - 7
     - BANK0_VALID
     - 0
     - Set by an APPLY that marks bank 0 valid. Cleared by a weight write to bank 0, at the end
       of the memory BIST and by ``rst_n``.
   * - STATUS
     - 8
     - BANK1_VALID
     - 0
     - The same for bank 1.
   * - STATUS
     - 9
     - WEIGHT_PENDING
     - 0
     - A write to WEIGHT_ADDR has been accepted and its word is not yet stored by all four
       partitions. A read accepted two aclk cycles or less before the write's BVALID rises already
       returns 0.
   * - FRAME_SIZE
     - 11:0
     - WIDTH
     - 0
     - Frame width W, taken at each frame start. Any value can be written.
   * - FRAME_SIZE
     - 27:16
     - HEIGHT
     - 0
     - Frame height H, taken at each frame start. Any value can be written.
   * - NOISE
     - 6:0
     - LEVEL
     - 0
     - Noise level, 0 to 127, taken at each frame start.
   * - ERROR
     - 0
     - TLAST_EARLY
     - 0
     - A row ended before pixel W-1.
   * - ERROR
     - 1
     - TLAST_LATE
     - 0
     - A row had no TLAST on pixel W-1.
   * - ERROR
     - 2
     - TUSER_INSIDE
     - 0
     - TUSER came inside an open frame.
   * - ERROR
     - 3
     - FRAME_SIZE
     - 0
     - A frame start was refused for its size.
   * - ERROR
     - 4
     - OUTSIDE
     - 0
     - A pixel came while no frame was open and was dropped.
   * - MBIST_FAIL
     - 3:0
     - TOP
     - 0
     - One bit for each top row buffer that failed: bits 0 and 1 the input pair, bits 2 and 3 the
       output pair.
   * - MBIST_FAIL
     - 7:4
     - STRIPE
     - 0
     - Bit 4 + s is set when any macro of ``u_stripe`` s failed. Both fields are written when the
       test ends and keep the previous result until then.
   * - WEIGHT_ADDR
     - 4:0
     - WORD
     -
     - A write sends WEIGHT_DATA0 to WEIGHT_DATA7 as one 256-bit word to this word of the load bank
       in all four partitions. Its response is sent once all four have stored it. A write whose
       WSTRB bit 0 is 0 sends no word.
   * - WEIGHT_DATAk
     - 31:0
     - DATA
     - 0
     - Bits 32k+31 to 32k of the weight word.

.. _if-weights:

Weights
-------

Each partition holds two banks of 32 weight words of 256 bits, and word 4B + p of a bank (p = 0 to 3)
belongs to detail subband B (0 LH1, 1 HL1, 2 HH1, 3 LH2, 4 HL2, 5 HH2). Words 24 to 31 can be written
and are never read. Byte j of a word lies in bits 8j+7 to 8j, which is byte j mod 4 of WEIGHT_DATA
j/4, and every weight is a signed 8-bit value. W[B][h][i] is input weight i (0 to 9) of hidden
channel h, and V[B][h] its output weight, as the algorithm defines them.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Bytes of word 4B + p
     - Words
     - Contents
   * - 0 to 9
     - p = 0 to 3
     - W[B][p][0] to W[B][p][9]
   * - 10 to 19
     - p = 0 to 3
     - W[B][p+4][0] to W[B][p+4][9]
   * - 20 to 29
     - p = 0 and 1
     - W[B][p+8][0] to W[B][p+8][9], used when HIDDEN_CHANNELS is 9 or 10
   * - 20
     - p = 2 and 3
     - V[B][p+6], used when HIDDEN_CHANNELS is 9 or 10
   * - 30
     - p = 0 to 3
     - V[B][p]
   * - 31
     - p = 0 to 3
     - V[B][p+4]

Bytes that belong to a channel number of HIDDEN_CHANNELS or more are ignored, and so are the bytes
that the table does not list. With identity weights (W[B][0][9] = 127 and V[B][0] = 127 in every
subband, all other weights 0) and a noise level of 127, every gain is 256 and the output equals the
input exactly.

To load a set of weights, you write its 24 words to the load bank and then set APPLY:

1. Write the word to WEIGHT_DATA0 to WEIGHT_DATA7.
2. Write its number to WEIGHT_ADDR, and wait for the write response.
3. Repeat for words 0 to 23.
4. Write CTRL with APPLY and ENABLE set, because every CTRL write also writes ENABLE.

The next frame start then uses the new bank, ACTIVE_BANK changes, and APPLY reads 0 again. After
``rst_n`` both banks are invalid and ACTIVE_BANK is 0. After the memory BIST both banks are invalid
and ACTIVE_BANK keeps its value. In either case the next frame runs once you have loaded and applied
the load bank, and the other bank stays invalid until you load it and apply it.

A write to WEIGHT_ADDR goes to the bank that is the load bank when the write is accepted, and it
clears that bank's valid bit. A partition stores the word in a cycle in which its engine reads no
weight word, and only while no frame in flight in that partition uses that bank. A frame is in flight
in a partition from its start until its last output row has left that partition, and a frame that
does not use a stripe is never in flight in that stripe's partition. In a
partition with no such frame the word is stored within 16,000 clk cycles, because the engine schedule
leaves idle starts in every four consecutive slots of 4,000 cycles (see :ref:`spec-schedule`). A
frame therefore never sees a word of a weight write that was accepted after it started.

.. _if-mbist:

Memory BIST
-----------

Writing 1 to CTRL.MBIST_START starts a March C- test of all 72 SRAM macros, the four row buffers at
the top with a solid background and the seventeen in each partition with a solid and then a
checkerboard background. MBIST_BUSY rises before the write response, and every frame start is held
from then on. The test waits until FRAME_BUSY reads 0 and no row or flush slot is running or due,
and then runs in at most 100,000 clk cycles (the mbist bench run reads MBIST_DONE 5,616 clk cycles
after the write). A write to WEIGHT_ADDR while MBIST_BUSY reads 1 is answered with SLVERR. When it
ends, MBIST_BUSY falls, MBIST_DONE rises, STATUS.MBIST_FAIL and the MBIST_FAIL register show the
result, both weight banks are invalid and APPLY is cleared. The test overwrites every SRAM, so you
must load and apply a bank before the next frame.

.. _if-concurrent:

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - An AXI4-Lite read and write accepted in the same aclk cycle, to any addresses, the same one
       included
     - Both are served. The read returns the value from before the write.
   * - A read accepted after the response of a write to the same register, or a read of an aclk
       register accepted in any aclk cycle after the one that accepted a write to it
     - The read returns the register as that write left it.
   * - An error event against a write of 1 to its ERROR bit
     - An event reaches ERROR at the first aclk edge that comes two or more clk edges after the edge
       that takes its pixel, or later while the pixel waits in the input register. An event in the
       clk cycle after one that reaches ERROR for the same bit is merged into that one. The write
       clears the bit at the aclk edge after the one that accepts it, and an event that reaches
       ERROR at that same edge keeps the bit set.
   * - A write to FRAME_SIZE, NOISE or CTRL against a frame start
     - A write whose response was sent before the frame's first pixel is taken applies to that
       frame. A write accepted after the frame has started applies to the next frame. Between the
       two the order is free, and a frame start that waits (see :ref:`if-frame-start`) takes the
       registers as they are when it happens. An APPLY that applies to a frame clears in the cycle
       in which the frame starts.
   * - A weight write against engine reads in a partition
     - The word waits for a cycle without an engine read. The engine never reads the load bank for a
       frame in flight, so no coefficient sees a mix of old and new weights.
   * - A weight write to a bank that a frame in flight uses (the previous active bank, right after a
       swap)
     - The word waits in each partition until that frame is done there. The frame is processed with
       the old weights throughout, and the write response follows.
   * - A weight write while APPLY is pending
     - SLVERR, and nothing is written.
   * - A weight write while MBIST_BUSY reads 1
     - SLVERR, and nothing is written.
   * - A write to CTRL while WEIGHT_PENDING reads 1 (only possible after ``aresetn`` alone)
     - The write waits, with no response, until WEIGHT_PENDING reads 0, and then takes effect.
   * - APPLY set in the same write as MBIST_START, or while MBIST_BUSY reads 1
     - APPLY has no effect.
   * - MBIST_START while a frame is in flight or starting
     - The test waits until FRAME_BUSY reads 0 and no slot is running or due. A frame start that
       falls before the write's response may still happen, and no frame starts after it.
   * - MBIST_START while MBIST_BUSY reads 1
     - No effect. The running test goes on.
   * - A frame start while ENABLE is 0, HOLD is 1, MBIST_BUSY is 1 or four frames are in flight
     - The frame start is held (see :ref:`if-frame-start`).
   * - ``rst_n`` or ``aresetn`` against any request
     - As given in :ref:`if-clocks`.

.. _if-test:

Shift and capture
-----------------

``test_mode`` is 0 in normal operation and in the memory BIST, and 1 for a whole test session of
shift and capture. In a test session ``scan_en`` is 1 to shift and 0 to capture. The chains contain
every flop of both levels except the ten of the clock control (the phase counter, the gate enables
and the ``scan_en`` retiming), and no chain crosses a phase. Each partition has 20 chains of 455 or
456 flops and the top 6 chains of 459 or 460, and the order of every chain is written by the
placement stage with the netlist. Each flop of a chain inverts, so a bit leaves a chain of L flops
inverted when L is odd. The SRAMs are not selected while ``test_mode`` is 1, BIST included, and keep
their contents.

clk runs during a session, and the block derives four phases from it, so every flop of the block
takes one edge in four. The phase counter is cleared while ``test_mode`` is 0 and counts from the
first clk rising edge after ``test_mode`` rises. If you number the clk rising edges from that one as
1, 2, 3 and so on, ``phaseP`` passes edges 4j + P + 1 (j = 0, 1, 2 and so on).

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Scan domain
     - Phase
     - Edges
     - ``scan_in`` and ``scan_out`` bits
   * - ``u_stripe0`` and the top
     - ``phase0``
     - 1, 5, 9 and so on
     - 0 to 19, and the top's 80 to 85
   * - ``u_stripe1``
     - ``phase1``
     - 2, 6, 10 and so on
     - 20 to 39
   * - ``u_stripe2``
     - ``phase2``
     - 3, 7, 11 and so on
     - 40 to 59
   * - ``u_stripe3``
     - ``phase3``
     - 4, 8, 12 and so on
     - 60 to 79

A chain takes ``scan_in`` at each edge of its phase. Drive it within 1.5 ns after the previous edge
of that phase and hold it until the next. ``scan_out`` changes after each edge of its phase and is
valid from 2.27 ns after that edge (the 3.772 ns phase period less the 1.5 ns budget) until the
next. Outside a test session each ``scan_out`` bit carries the last flop of its chain, which may be
a data flop without a reset, so it is not defined until that flop is written. Outside a test session
no ``scan_out`` bit is to be sampled and every ``scan_in`` bit is ignored, so the functional modes
leave the setup of both untimed; their hold stays timed. The top's registers take ``phase0``, so every other output changes only after a ``phase0`` edge.

The scan pins of ``u_stripe0`` and ``u_stripe2`` (bits 0 to 19 and 40 to 59) and of the top's chains
80 to 82 stand on the west edge of the spine, and those of ``u_stripe1`` and ``u_stripe3`` (bits 20
to 39 and 60 to 79) and of the top's chains 83 to 85 on its east edge. Each partition chain's pin
has a buffer beside it in the spine.

Each scan domain takes ``scan_en`` through a retiming flop that samples the pin at the domain's own
edges, and the domain's flops use the sampled value at their next edge, one phase period later. The
top's flops use the value retimed for ``u_stripe0``. Change ``scan_en`` only while clk is held low
after an edge 4j + 4 (a ``phase3`` edge), and keep clk low for at least 2.3 ns after the change. The
retimed values are held at 0 while ``test_mode`` is 0, so edges 1 to 4 capture in every domain. Raise
``scan_en`` together with ``test_mode``, and the first full chain load of the session shifts from edge
5 on.

A single capture goes as follows, with the last shift of a load in edges 4j + 1 to 4j + 4:

1. Hold clk low after edge 4j + 4, set ``scan_en`` to 0, and run edges 4j + 5 to 4j + 8, which still
   shift.
2. Hold clk low after edge 4j + 8, set ``scan_en`` to 1, and run clk on.
3. Each domain captures once: the top and ``u_stripe0`` at edge 4j + 9, ``u_stripe1`` at 4j + 10,
   ``u_stripe2`` at 4j + 11 and ``u_stripe3`` at 4j + 12. Shifting resumes at edge 4j + 13.

Capture therefore runs in phase order, and a path from one domain into the next gets one clk period.
Hold ``rst_n`` and ``aresetn`` high while you shift. In a session the partitions' resets come
straight from the ``rst_n`` pin, so a pattern may drive it in capture. Every domain samples
``rst_n`` at its own edges. Change it, like ``scan_en``, only while clk is held low after an
edge 4j + 4 (a ``phase3`` edge), so that every domain takes one value at its capture. The outputs of
the stream and register ports come from flops on the chains, so in a session they carry pattern
data, apart from ``s_axis_tready`` and ``m_axis_tvalid``, which a capture with ``rst_n`` low holds
low until the next ``phase0`` edge. A session overwrites every register of the register map, the
bank state in STATUS included, while the SRAMs keep their contents. After a session, lower
``test_mode`` and assert both resets before normal operation, because every flop holds pattern data.
