Top: third build and sign-off run
=================================

top-signoff-2 missed at the top in shift and capture by about 600 ps, in two routing shorts, in
slew on 75 pins and in hold by up to 8.5 ps. Its paths traced most of that to the scan pins.

Scan pins under the lower partitions
------------------------------------

Each partition's scan pins stand on the south edge below the partition's scan ports, where no cell
can stand, so legalising put their port buffers in the centre channel and at the west die edge, up
to 120 um from their pins. The port nets then ran along the south edge on M2 to M4:

.. code-block:: text

   scan_out[66]: M2 254.2 um, M3 303.4 um, M4 179.3 um, M5 19.5 um, M7 0.05 um
   output5989/Y (BUFx4f_ASAP7_75t_R)   163.7 fF   0.094 ns
   scan_out[66] (out)                  slew 5.60 ns   1.872 ns        -0.597 ns slack (shift, SS)

Two scan inputs whose pins stood just west of the first M7 supply pair jogged on M6 inside
``u_stripe2`` into its supply pins, the two shorts.

The placement stage now moves the buffer of each scan pin under a lower partition into the spine
straight above its pin, so that its port net rises on M7 over the partition, and the grid stage
moves every south pin that stands under an M7 strap, or within two tracks of one, to the nearest
free track (39 of the 276 south pins).

Test-mode constraints
---------------------

- A partition's chains share their phase with no top register, so sign-off counts the phase's
  scan input delays from the partition's gate, about 280 ps ahead of the top's registers at SS.
  The flow repairs hold in func alone, so the functional constraints now also hold each
  partition's scan inputs from its clock pin. A first try held every scan input 600 ps ahead of
  the mean arrival (top-place-10 to top-grt-8, a trial on the views of stripe-finish-5); at FF
  that asked for far more than shift needs, and the tree's hold repair strung up to 40 BUFx2 on
  each scan input, which left -726.2 ps of setup against the functional bound.
- ``scan_en`` is budgeted on clk, whose retiming flops sample it. On phase3, which has no top
  register, it shifted phase3's mean arrival in sign-off's port check by 0.27 ns.
- The retimed scan enables get four clk periods into their domains in capture. Without that, a
  path from ``stripe_scan_en[0]`` into ``u_stripe0/scan_en`` read -583 ps at SS at global route.
- The twelve rst_n cross-phase false paths name the loads of the pin's net, since sign-off's
  exception check matched none of them through the port.
- In func and mbist the scan inputs are bounded by a phase of 3,772 ps instead of being left
  untimed, and are listed as static crossings.

Build
-----

top-place-11 to top-grt-9 ran with the views of stripe-finish-6. Global route had no overflow and
read +4.6 ps setup and +18.3 ps and +10.0 ps hold at SS and FF. Timed there in shift and capture
with wires from placement, every scan output met setup (+1,476 ps at the worst phase3 output, against
-597 ps), and capture met setup once the retimed scan enables had their four periods. Shift and
capture hold still missed by 45.7 ps at SS on chain paths into the register interface's flops,
which in test take phase0 through the register clock mux, up to 137 ps after the top's other flops.

A first ECO held the hold repair from clk into aclk 160 ps apart, for those register flops. It
found 2,102 endpoints below the margin and stopped with RSZ-0060 (maximum buffer count) after 2,810
hold buffers, with the worst still at -57.7 ps, and was dropped.

The next ECO (top-eco-3) let repair buffer every port net, as before. Repair put buffers
on the scan port nets, which legalising moved to the centre channel and the die edge, and the full
reroute left 60 markers, 50 of them shorts of eight scan inputs inside the lower partitions; the
marker step made it 104. The ECO now keeps the top's scan port nets from repair, and top-eco-4 ran
again from the routed database of top-route-3.

top-signoff-3
-------------

``signoff run --record signoff/melodica_nr.toml`` on top-finish-4 ended in SIGNOFF FAIL with
23 checks passed; DRC and exceptions failed, and slack, electrical, gate-level runs and mutants
stayed open. The layout now routes with no router marker and passes LVS; port budgets, crossings,
constraints and clocks pass in every mode, the static drop is 0.61% (4.24 mV) at 237.73 mW, and
the partition's own run (stripe-signoff-5) counts for it (levels).

.. code-block:: text

   OPEN  slack        58 of 66 items passed
           fail setup/func/SS: -0.007873 ns, u_stripe2/out_row_start to u_row_merger.half_tag[0]$_DFFE_PP_/D; 2 of 7836 endpoints miss
           fail hold/shift/SS: -0.057561 ns, error_toggle[3]$_SDFF_PN0_/QN to u_csr.error_seen[3]$_DFF_P_/SI; 78 of 6773 endpoints miss
   OPEN  electrical   13 of 25 items passed
           fail slew/func/SS: 101 pins over; worst wire1080/A 0.4834 ns (at most 0.32)
   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 17 exceptions match no path in any mode: set_false_path at flow/constraints/melodica_nr_ports.sdc:140
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.3: 12 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (274.68, 142.67) ...

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2
     - top-signoff-3
   * - func setup SS / TT / FF (ps)
     - +15.2 / +131.6 / +195.8
     - -7.9 / +149.6 / +209.4
   * - func hold SS / TT / FF (ps)
     - -8.5 / +1.6 / -3.5
     - +18.7 / +16.9 / +1.6
   * - shift and capture setup SS / TT / FF (ps)
     - -597.0 (shift), -602.5 (capture) at SS
     - +82.8 / +233.6 / +314.3
   * - shift and capture hold SS / TT / FF (ps)
     - -95.9 (shift) at SS
     - -57.6 / -47.7 / -41.6
   * - pins over the slew limit (SS)
     - 75
     - 101
   * - router markers, shorts, LVS
     - 4, 2, fail
     - 0, 0, pass
   * - DRC markers judged
     - 0
     - 12 (M6.W.3, clock trunk)
   * - static drop
     - 0.56% (VDD), 0.68% (VSS)
     - 0.61% (4.24 mV) at 237.73 mW
   * - placed cells without the partitions, utilisation
     - 20,560, 79.2%
     - 22,060, 79.3%
   * - port checks in capture (sdc)
     - scan_en and 40 phase3 scan ports 0.27 ns off
     - pass
   * - gate-level runs
     - every final case stops at cycle 1
     - the final cases from seed 1 stop on a partition RTL assertion; seeds 2, 3 and all-ones pass
   * - mutants
     - 24 of 30
     - 24 of 30, the same survivors

What this run shows
-------------------

- The scan port nets now run straight, so shift and capture setup pass with +82.8 ps at SS. Their
  slew does not: a port net rises about 140 um on M7 from its south pin to its buffer in the spine,
  and the buffer's pin on that net sees up to 483 ps at SS. No cell can stand under a partition, so
  this needs the pins in the centre channel, where the plan puts them, with room for their routes.
- Shift and capture hold miss on chain paths from the top's flops into the register interface's
  flops, which in test take phase0 through the register clock mux up to 137 ps later. The flow
  repairs hold in func, where those flops run on aclk; the tree's test branch or the chain order
  must change.
- Func setup misses by 7.9 ps on two endpoints behind ``u_stripe2/out_row_start``, lost in the
  ECO's reroute, which global route had read at +4.6 ps.
- The 12 DRC markers lie on the clock trunk (``net6240``), whose double-width rule the ECO keeps on
  M6 and M7: where the trunk runs up M6 at the top of the centre channel, a vertical M6 wire of
  twice the minimum width breaks M6.W.3. top-signoff-2 judged 0 markers in its windows.
- The exception check still counts the rst_n cross-phase false paths as matching nothing. Each
  endpoint that they touch stays timed from its own phase, so none is removed from timing.
- The own clock and flat timing scripts did not run on the func constraints, which reference the
  partitions' clock pins, module pins in the flat netlist (see the pending list). The shift run of
  ``make clock_report`` found phase3 to phase0 edges 839.6 ps apart, under the 843.0 ps it allows.

Own checks on these views: ``flow/shift_sim.py`` passed 20 of 20 chains of the partition and 86
of 86 of the top, ``flow/gate_sim.py mbist`` wrote and read every word of all 72 macros with
MBIST_FAIL 0, ``flow/gate_sim.py unknown`` left no control output unknown after reset, and
``make slvt`` counted 0% SLVT over 229,000 cells. ``make clock_report`` in func and
``make flat_timing`` did not run (see above). ``make shift_ir`` and ``flow/idle_power.py`` were not
run again on this build.
