Integration
===========

``melodica_nr`` is a hardened block for the camera ISP, placed between demosaic and tone mapping. It
contains four hardened copies of ``stripe_denoiser`` and 72 SRAM macros, runs on one supply, and
takes its power from bumps over its whole area. You place it as one macro. Its ports and registers
are given in :doc:`interface`, and its design in :doc:`specification`.

Views
-----

``make views`` builds every hand-off view of both levels from a clean checkout and writes it under
``build/views/``. Views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - View
     - File
     - Note
   * - layout
     - ``build/views/melodica_nr.gds``
     - the top with the four partitions and every macro merged in
   * - abstract
     - ``build/views/melodica_nr.lef``
     - pins and obstructions for placement, power pins on M9
   * - timing model
     - ``build/views/melodica_nr_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one Liberty file for each corner
   * - netlist
     - ``build/views/melodica_nr.v``
     - the final netlist with scan, partitions as instances
   * - parasitics
     - ``build/views/melodica_nr.spef``
     - the kit has one set of RC rules, so one SPEF serves every corner
   * - constraints
     - ``flow/constraints/melodica_nr_MODE.sdc``
     - one for each mode (func, mbist, shift, capture), committed with the flow
   * - partition views
     - ``build/views/stripe_denoiser.*`` and ``flow/constraints/stripe_denoiser_MODE.sdc``
     - the same set for the partition, for flat timing and for debug

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.7 V and 25 C, and FF at 0.77 V
and 0 C. Setup is signed off at SS with OCV, and hold at SS and FF, in every mode.

The IR drop maps, the sign-off reports, and the final-netlist MBIST and shift simulations are kept as
run records under ``runs/``, with the table of runs.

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
     - clk divided by two, each rising edge on a rising edge of clk, from the same source. It is
       not used in shift and capture.
   * - ``rst_n``
     - synchronous to clk, active low, at least 8 clk cycles
   * - ``aresetn``
     - synchronous to aclk, active low, at least 2 aclk cycles
   * - ``test_mode``
     - 0 in normal operation and BIST, 1 for a whole test session

Nothing in the block is asynchronous, and it has no reset synchronizer, so both resets must leave
your reset logic already synchronous to their clocks. You may assert either one alone. What that does
is given in :ref:`if-clocks`.

The block's clock insertion delay is at most 600 ps at SS from the ``clk`` pin, 300 ps in the top
and 300 ps in a partition. Its port budgets (400 ps on the pixel input, 470 ps on the pixel output,
1,000 ps on AXI4-Lite, 1.5 ns on every port in shift and capture) count from the mean clock arrival
at its registers, so your side must meet them against the same arrival.

Pins and placement
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Side
     - Ports
   * - west
     - pixel input, ``s_axis_*``, near the spine
   * - east
     - pixel output, ``m_axis_*``, near the spine
   * - south, centre
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, AXI4-Lite ``s_axil_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``

Place the block with demosaic to its west and tone mapping to its east. The south pins come up the
channel between ``u_stripe2`` and ``u_stripe3``, so keep the area south of the block's centre free
for their routes. Signals inside the block route up to M7. M8 and M9 carry only power.

Power
-----

The block has one supply pair, VDD and VSS. It is fed from a bump array at 50 um pitch over its whole
area, with VDD and VSS bumps alternating, and its grid is designed for bumps on that pitch with each
bump on the M9 straps under its pad. Align the block to your bump array so that the bumps fall on
those straps. The static IR limit is 3% per rail at 1.25 times the power of the sustained 4K stream,
shared as 1.6% in the top and 0.8% in each partition at the workload's power, and the same limit
holds on the shift workload with random scan data. Sign-off measures the power on the activity of
the workload run, and the run records give the figures.

Test
----

Connect ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` to your test controller or to tester
pins. The block needs clk running during a session and derives the four shift phases from it, one
for each partition, so that no edge clocks every flop. :ref:`if-test` gives the tester protocol: the
first ``phase0`` edge after ``test_mode`` rises, the changes of ``scan_en`` with clk held low, and
the capture order. The chains invert, and their lengths come with the scan netlist.

Memory BIST runs in normal mode at clk speed. You start it and read its result through the
registers, as :ref:`if-mbist` gives it, so it needs no test pins.

Estimates
---------

The kit's SRAM macros have a typical view only. Timing through them carries a 10% derate at every
corner, and every power and IR figure that includes them is an estimate. The required SRAM power
(1.5 mW for each 256x64 and 64x256 macro, 4 mW for each 256x256 macro) is added to their Liberty
power in every power and IR run.

Until the first synthesis the outline and the chain count are planned values, derived in
:ref:`spec-floorplan` and :ref:`spec-scan`.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Planned value
   * - partition outline
     - about 253 x 127 um, up to 135 um tall
   * - top outline
     - about 518 x 350 um
   * - scan chains N
     - 46 (ten in each partition, six at the top)

Open points
-----------

- The outline and chain count are fixed by the first synthesis.
- The schedule depth D, and with it the measured latency, comes from the partition schedule.
- The IR split between the levels is re-balanced after the first IR runs at both levels.
- A capture simulation with ``rst_n`` driven low is planned.
- The block is signed off when one run gives a pass at every level. Until then every miss is listed
  with its figure in ``signoff/pending``, and the README states the status.
