Partition clock tree and the inferred clock gates
=================================================

These trial trees were built on the partition's placement stripe-place-12 (commit 1d01d42), whose
synthesis had inferred 120 register clock gates (``clockgate -min_net_size 8``, 4,731 of the 9,108
flops behind a gate) beside the 17 SRAM wrapper gates. Arrivals are at the SS corner with placement
parasitics, clock wires estimated on M5, and the port driven by ``BUFx2`` as in the func
constraints. They were scratch runs of ``clock_tree_synthesis`` and ``flow/clock_gates.tcl`` in its
early forms; the figures are what each run printed.

Stock tree
----------

``clock_tree_synthesis`` with its latency balancing put every gate on a tree of its own, apart from
the registers ("Clock net "clk" for macros has 137 sinks"), and then inserted eight ``BUFx12`` delay
buffers at the root of the register tree ("inserted 116 delay buffers"). The registers arrived at 500
to 575 ps. That is 75 ps of skew, but nearly twice the partition's 300 ps insertion share, and the
whole design's limit is 600 ps with the top's trunk in front.

Without latency balancing
-------------------------

With ``-no_insertion_delay`` the ungated registers arrived at 281 to 325 ps and the gated ones at
400 to 475 ps: the gates hung on a sparse tree of long wires (189 um a sink), and each gate drove a
subtree of its own. Skew was about 200 ps.

Moving the gates
----------------

The next runs kept the tree and moved the gates:

- Each gate moved to the tree buffer whose arrival would land its branch on the ungated registers'
  mean. Three passes did not settle: the ungated mean moved between 300 and 442 ps as gates loaded
  the upper nets, and the latest register stayed at 484 to 625 ps.
- Each gate split into copies of at most 12 to 24 registers within 20 to 40 um, each driving its
  registers directly and hoisted one tree level up. Gate copies numbered 275 to 429; registers ran
  from 267 to 550 ps. The gates of the engine's pipeline stood so close together that one level-four
  net took 103 of them, and a gate's wire to registers spread along a lane added up to 76 ps.

Decision
--------

Synthesis now infers clock gates only at the top (``flow/synth.tcl``). Without them the partition
synthesizes to 48,294 cells against 39,219 and 19,005.5 um2 against 18,160.5 um2 (4.7% more), and
placement fills 55.8% of the core against 54%. The SRAM wrapper gates stay, since they are what stops
a macro's clock between accesses.

On that placement the stock tree without latency balancing gave 305.5 to 362.6 ps at the registers.
The SRAM clocks then came 59 to 92 ps after the registers' mean, against the 50 ps lead that their
hold needs. Hanging the SRAM gates on an earlier tree buffer directly brought the SRAMs to -2 to 52
ps of lead, but the wires to them slowed the registers under those buffers to 402 ps. Feeding each
SRAM gate through a ``BUFx4`` beside the chosen tree buffer gave leads of -1.4 to 54.8 ps and
registers at 310.8 to 372.4 ps. That is the form ``flow/cts.tcl`` and ``flow/clock_gates.tcl`` now
take.

Idle power on the trees
-----------------------

``flow/idle_power.py`` on both levels' clock-tree netlists (stripe-cts-2 and top-cts-1, written from
their databases, wires estimated from placement, commit 86bfe08 and later) printed a full load of
100.880 mW of standard cells (clock network 25.145 mW) with the SRAMs' 34.180 mW apart, preview rows
at 50.331 mW, and blanking at 6.469 mW. Preview at 1080p30, one 4,000-cycle row in every 32,730, is
11.73% of full load and blanking 6.41%, within the 15% limit. A development run of the same script
on an earlier clock tree, before the row scheduler stopped a flushing stripe's clock once its last
row had left, gave 46.9% and 45.9%, with stripes 0 and 1 clocked 1,995 cycles after the last output
pixel.
