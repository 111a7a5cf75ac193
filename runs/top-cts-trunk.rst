Top clock tree and the partitions' trunk
========================================

The placement under these runs (top-place-5, commit 86bfe08) times the top's own paths, without
the partitions' pins and test_mode (``flow/top_paths.tcl``), at -48.1 ps and -332.1 ps TNS, on
``u_row_splitter.lane4`` into ``in_data``; the registered ``s_axis_tready`` no longer waits on
``s_axis_tvalid``, whose path read -207.7 ps on top-place-4.

These runs built the top's tree on the partition's clock-tree views: its LEF and per-corner Liberty
written by ``flow/abstract.tcl`` from the partition's tree stage with wires estimated from
placement, not from the routed partition. Arrivals are at SS with placement parasitics and clock
wires estimated on M5. The figures are what ``flow/clock_gates.tcl`` printed.

Stock tree with the partitions on it
------------------------------------

``clock_tree_synthesis`` reads each partition's clock insertion from the ``max_clock_tree_path``
arc of its Liberty and balanced the top's registers to it: with 94 delay buffers the top's
registers came at 729 to 812 ps, against the 600 ps limit on clk insertion. With the views written
before the tree (about 10 ns of clock path), the same step had inserted 2,258 delay buffers.

Partitions on a trunk of their own
----------------------------------

``flow/cts.tcl`` now takes the four partition gates off the clock before the tree is built, and
``build_trunk`` feeds them after it:

- The clock port drove the wire to the tree's root from the port's ``BUFx2`` driver and took 149 ps
  ("149.0 ^ clk (in)"). One ``BUFx12`` beside the pin now drives all the port's loads: 16.7 ps.
- A first trunk of one ``BUFx8`` per partition from the port, with the wire buffered by
  ``repair_clock_nets``, reached the partitions' clock pins at 270 to 365 ps. A trunk of ``BUFx12``
  repeaters at most 90 um apart, up the spine channel and then across, reaches them at 282 to 304
  ps, about 50 ps a repeater on the M5 estimate.
- The top's own tree then comes at 483 ps, against about 651 ps for the partitions' registers (pin
  plus the partition's 326.7 ps mean insertion), so a chain of seven ``BUFx12`` delays it, and one
  to three more stages even out the four trunks.

Inferred gates, aclk and test mode
----------------------------------

- With the top's inferred clock gates, the builder balanced their branches with up to ten delay
  buffers in front of the clock-control flops, and the top's registers spread from 574 to 697 ps.
  Synthesis no longer infers gates (see the partition's record); with only the wrapper gates the top's
  registers come at 610 to 668 ps.
- aclk's tree reached its registers at 306.5 ps, 343 ps before clk's. Paths between the two are
  timed as synchronous, and the first tree with repair drew 6,582 hold buffers, most of them in
  chains of about fifteen in front of scan inputs on paths from clk's registers into aclk's.
  ``align_clock`` now delays aclk by fourteen stages.
- With test_mode freed for the top gate, its paths into the partitions read -567 ps, and rst_n's
  path through the partitions' test-mode reset multiplexer read -477 ps. Both are static while the
  block runs, and the flow's constraints leave them untimed; sign-off times each mode with its own
  case analysis.

The partitions' registers therefore stand about 650 to 720 ps after the clock port, and the clk
insertion misses the 600 ps limit by that much: the partition's own tree (310.8 to 372.4 ps) and the
trunk (about 300 ps) each fill their share. The flat clock report on the final views gives the
figure that counts.

Global route
------------

The first global route of the top (top-grt-1) overflowed by 627, in gcells beside the clock port
where the chains of about 30 buffers stood among the south pins. With the chains at the die's
centre (top-cts-1), the second (top-grt-2) still overflowed, by 669 over 60 extra iterations, all
along the south edge between x = 230 and 270 um on M2 (361), M3 (176), M6 (87) and M4 (39): the
scan_in and scan_out pins there, about 280 of them around the channel between ``u_stripe2`` and
``u_stripe3``, and clk. Overall the top used 8.2% of its routing resources. The pin region, which
``flow/floorplan_top.tcl`` lets reach 24 um under each lower partition, has to spread further along
the south edge, or the pins move up to M7, before the top's detailed routing can start.
