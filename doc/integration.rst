Integration
===========

``melodica_nr`` is a hardened block for the camera ISP, placed between demosaic and tone mapping. It
contains four hardened copies of ``stripe_denoiser`` and 72 SRAM macros, runs on one supply, and
takes its power from bumps over its whole area. You place it as one macro. Its ports and registers
are given in :doc:`interface`, and its design in :doc:`specification`.

Views
-----

Every view is built from a clean checkout into ``build/`` and never committed. The Makefile builds
each level stage by stage (``make LEVEL=stripe_denoiser gds abstract``, then ``make LEVEL=melodica_nr
gds``), and the partition's final database gives the abstract that the top reads. ``make views``
then writes the top's own abstract and timing models from its final database for your floorplan and
timing.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - View
     - File
     - State
   * - constraints
     - ``flow/constraints/melodica_nr_MODE.sdc``, ``flow/constraints/stripe_denoiser_MODE.sdc``
     - one for each mode (func, mbist, shift, capture), committed with the flow; they find ports,
       pins and nets by query in Tcl loops whose variables (``name``, ``end``, ``start``, ``phase``,
       ``pin``, ``port`` and others) stay set at global scope, so read them where your own scripts
       keep nothing under those names
   * - partition abstract
     - ``build/stripe_denoiser/stripe_denoiser.lef``
     - pins and obstructions, from the partition's final database (``make abstract``)
   * - partition timing model
     - ``build/stripe_denoiser/stripe_denoiser_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one Liberty file for each corner, from the final database with that corner's SPEF, each in a
       session of its own and from constraints without a driving cell
   * - placed netlist and DEF
     - ``build/LEVEL/4_place.v``, ``build/LEVEL/4_place.def``
     - with the scan chains stitched, partitions as instances at the top
   * - layout, final netlist, parasitics
     - ``build/LEVEL/6_final.gds``, ``6_final.v``, ``6_final_SS.spef`` (and TT, FF)
     - built by ``make LEVEL=... gds``
   * - top abstract
     - ``build/melodica_nr/melodica_nr.lef``
     - pins, obstructions and the M9 supply straps, from the top's final database (``make views``)
   * - top timing model
     - ``build/melodica_nr/melodica_nr_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the func mode, one Liberty file for each corner, each in a session of its own and from
       constraints without a driving cell (``make views``)

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, and FF at 0.77 V
and 0 C. Setup is signed off at SS with OCV, and hold at SS and FF, in every mode. The kit has one
set of RC rules, so one SPEF serves every corner. The sign-off reports, the IR drop figures and the
final-netlist MBIST and shift simulations are kept as run records with the table of runs.

The top's timing models hold the func mode with ``test_mode`` and the retimed scan enables free, so
every input except ``test_mode``, which is static, has setup and hold arcs to ``clk`` or ``aclk``.
On top-finish-16 the slowest clock-to-output is 993.7 ps at SS (``scan_out[32]``) and 620.1 ps at FF
(``scan_out[69]``). These times count from the ``clk`` pin and include the block's clock insertion.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Signal
     - What you provide
   * - ``clk``
     - 0.943 ns (1.0604 GHz), running whenever either reset is asserted and during a test session
   * - ``aclk``
     - clk divided by two, each rising edge on a rising edge of clk, from the same source. At the
       block's pins each aclk edge must lie within 40 ps of its clk edge, early or late, so your
       tree must make up the divider's clock-to-output. It is not used in shift and capture.
   * - ``rst_n``
     - synchronous to clk, active low, at least 8 clk cycles
   * - ``aresetn``
     - synchronous to aclk, active low, at least 2 aclk cycles
   * - ``test_mode``
     - 0 in normal operation and BIST, 1 for a whole test session

Nothing in the block is asynchronous, and it has no reset synchronizer, so both resets must leave
your reset logic already synchronous to their clocks. You may assert either one alone. What that does
is given in :ref:`if-clocks`.

The block's clock insertion delay is budgeted at 600 ps at SS from the ``clk`` pin, 300 ps in the
top and 300 ps in a partition. On the extracted final views of top-finish-16 and stripe-finish-13
the registers of both levels lie at most 544.8 ps from the pin, with 88.9 ps of skew. The port
budgets (400 ps on the pixel input, 470 ps on the pixel output, 1,000 ps on AXI4-Lite, 1.5 ns on
every port in shift and capture) count from the mean clock arrival at the block's registers, so your
side must meet them against the same arrival. ``s_axis_tready`` comes from a register and
does not depend on the beat offered in the same cycle (see :ref:`if-frame-start`).

Pins and placement
------------------

The die is 553.07 x 369.90 um (:ref:`spec-floorplan` derives it).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Side
     - Ports
   * - west
     - pixel input, ``s_axis_*``, and the scan pins of ``u_stripe0``, ``u_stripe2`` and the top's
       chains 80 to 82, in the spine
   * - east
     - pixel output, ``m_axis_*``, and the scan pins of ``u_stripe1``, ``u_stripe3`` and the top's
       chains 83 to 85, in the spine
   * - south, centre
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, AXI4-Lite ``s_axil_*``, ``test_mode``, ``scan_en``

Place the block with demosaic to its west and tone mapping to its east. Each of those edges holds 102
pins in the spine, 16 for the pixel stream and 86 for scan. The 104 south pins, all on M7, stand in
the 12 um channel between ``u_stripe2`` and ``u_stripe3`` and 12 um under each of them. Keep the area
south of that region free for their routes. Signals inside the block route up to M7. M8 and M9 carry only power.

Power
-----

The block has one supply pair, VDD and VSS. It is fed from a bump array at 50 um pitch over its whole
area, with VDD and VSS bumps alternating, and its grid is designed for bumps on that pitch with each
bump on the M9 straps under its pad. Align the block to your bump array so that the bumps fall on
those straps. The static IR limit is 3% per rail at 1.25 times the power of the sustained 4K stream,
shared as 1.6% in the top and 0.8% in each partition at the workload's power, and the same limit
holds on the shift workload with random scan data. Sign-off measures the power on the activity of
the workload run: 238.9 mW at TT with 0.74% (5.15 mV) of static drop (top-signoff-17), and 233.1 mW
with 0.44% on the shift workload (``make shift_ir`` on top-finish-16). A partition alone draws 52.62 mW and drops
0.55% (stripe-signoff-12).

Test
----

Connect ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` to your test controller or to tester
pins. The block needs clk running during a session and derives the four shift phases from it, one
for each partition, so that no edge clocks every flop. :ref:`if-test` gives the tester protocol: the
first ``phase0`` edge after ``test_mode`` rises, the changes of ``scan_en`` with clk held low, and
the capture order. There are 86 chains: 20 in each partition of 455 or 456 flops and 6 at the top
of 459 or 460. The chains invert, and the placement stage writes the order of each chain beside the
netlist.

Memory BIST runs in normal mode at clk speed. You start it and read its result through the
registers, as :ref:`if-mbist` gives it, so it needs no test pins.

Estimates
---------

The kit's SRAM macros have a typical view only. Timing through them carries a 10% derate at every
corner, and every power and IR figure that includes them is an estimate. The required SRAM power
(1.5 mW for each 256x64 and 64x256 macro, 4 mW for each 256x256 macro) is added to their Liberty
power in every power and IR run.

The outline, cell counts and chain count were planned before the first synthesis and are now
fixed by it, as :ref:`spec-floorplan` and :ref:`spec-scan` derive them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Planned
     - Design
   * - partition die
     - about 253 x 127 um
     - 269.46 x 135.81 um
   * - top die
     - about 518 x 350 um
     - 553.07 x 369.90 um
   * - partition cells
     - 26,000
     - 48,139 synthesized, 53,599 on the final database
   * - top cells, without the partitions
     - 15,000
     - 22,940 placed on the final database
   * - scan chains N
     - 46
     - 86

Open points
-----------

- The partition is signed off as the flow now builds it (stripe-finish-13, stripe-signoff-12),
  and its registers' mean clock arrival at SS is 299.6 ps against the 300 ps share. The top,
  top-finish-16 on those views, is not signed off: top-signoff-18 passes every check but one, with
  setup and hold met in every mode at every corner, the slew limit met at every pin, and routing and
  DRC clean (DRC on a draw of 415 of 2,072 windows); the mutants bar (24 of 30 against 26) stays
  open.
- The partition's views give each input pin a slew limit of 320 ps, so the top's flow and sign-off
  judge the far ends of its long nets into the partitions. The partition was signed off with a
  BUFx2 driving each input.
- The clk insertion over both levels is 544.8 ps and the skew 88.9 ps, within 600 and 100 ps; the
  trunk to the partitions' clock pins, measured behind their gates, takes up to 286.6 ps against
  its share of 300 ps (top-finish-16).
- The partition synthesizes to about 48,000 cells against the estimate of 26,000, since no clock
  gates are inferred, so the block holds 238,322 cells over both levels as ``make slvt`` counts
  them on the final netlists of stripe-finish-13 and top-finish-16 (physical cells included),
  against the 119,000 planned.
- The open items are listed in ``signoff/pending`` with their figures.
