Top: fifth sign-off, top-place-15 to top-signoff-5
==================================================

What changed after top-signoff-4
--------------------------------

- Scan pins: the 160 scan pins of the partitions' chains moved from the south edge, under the
  lower partitions, to the spine's west edge (``u_stripe0``, ``u_stripe2``) and east edge
  (``u_stripe1``, ``u_stripe3``). Under a partition no cell can stand, so each of those nets rose
  about 140 um on M7 without a buffer, and top-signoff-4b read 93 pins over the slew limit, worst
  533 ps. In the spine, each pin has its buffer beside it, and repair buffers the rest of the net.
- Partition insertion: the top's tree aimed its registers at each partition's clock pin plus the
  partition's mean insertion, which the partition's finishing stage measured with the BUFx2 of the
  flow's constraints at clk (306.9 ps). Flat timing read 229.9 to 230.3 ps after each pin. The
  abstract stage now writes the mean from the views' constraints, which have no driving cell:
  249.6 ps, late arrivals as the tree builder reads them. The LEF and Liberty views came out byte
  for byte as before.
- Trunk: the tree no longer puts delay stages in front of a partition's trunk. Placement estimates
  read the long trunks up to 50 ps slow and the delay chains up to 18 ps fast, so the two partitions
  that were delayed at the tree ended 88 ps after the others in top-signoff-4.
- Clock trim (``flow/eco_clock.tcl``): the ECO's first step reads the routed extraction at SS alone
  and adds BUFx12 stages in front of each early partition's clock gate and after the top's delay
  chain, until the partition pins meet the latest one and the top's registers stand the partition's
  insertion after them.
- Shift hold: ``flow/eco_shift.tcl`` runs again on the extraction of the ECO's first round, whose
  setup repair and clock leaf sizing had left the port path s_axil_wdata[22] at -6.4 ps in
  top-signoff-4.

Stages
------

``make LEVEL=melodica_nr gds`` at commit c1287ec, with the trim's fix of commit fc7c65a for the
ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - top-place-15
     - -383.6 ps with ideal clocks (the partitions' reset pins, as before), TNS -84,908.1 ps, mostly
       the BIST write data into the row buffers' 256-bit inputs through a chain of BUFx6f
   * - top-cts-12
     - SS setup -7.5 ps, hold +13.7 ps; 3 delay stages on the top's tree
   * - top-grt-13
     - no overflow, M7 at 0.13% (scan nets off it), SS setup +8.8 ps, hold -30.7 ps on scan inputs
       into ``u_stripe1``, which the ECO repairs
   * - top-route-5
     - 9 markers after the last iteration, which the ECO's reroute clears
   * - top-eco-6
     - see the run table; both rounds end with 0 violations
   * - top-finish-6
     - SS setup -7.9 ps (TNS -30.2 ps), hold +21.0 ps; FF setup +202.7 ps, hold +17.5 ps

The trim's first run stopped: a net's pins include its driver, so the search for the end of the
top's delay chain never found one. With that fixed (commit fc7c65a), it read:

.. code-block:: text

   eco_clock: u_stripe0/clk at 270.2 ps before the trim
   eco_clock: u_stripe1/clk at 301.1 ps before the trim
   eco_clock: u_stripe2/clk at 239.6 ps before the trim
   eco_clock: u_stripe3/clk at 258.1 ps before the trim
   eco_clock: top registers at 530.6 ps mean, the partitions' at their pin plus 249.6 ps
   eco_clock: 9 buffers added, top registers at 547.7 ps mean after the trim

Sign-off
--------

``signoff run -j 8 --record signoff/melodica_nr.toml`` on top-finish-6:

.. code-block:: text

   OPEN  electrical   17 of 25 items passed, 1092 s
           fail slew/func/SS: 18 pins over; worst input5696/A 0.4199 ns (at most 0.32), place5269/Y 0.3425 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst input5696/A 0.332 ns (at most 0.32)
   OPEN  slack        64 of 66 items passed, 1093 s
           fail setup/func/SS: -0.007869 ns (at least 0), setting_width[6]$_SDFFE_PN0P_/QN to u_weight_broadcast.wgt_data[214]$_DFFE_PP_/D; 9 of 7836 endpoints miss, by 0.03021 ns in all
   OPEN  mutants      1 of 2 items passed, 1979 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2218 s
   SIGNOFF OPEN melodica_nr (not signed off): 26 passed; open: mutants, slack, electrical

Shift and capture now meet hold at every corner (+13.6 ps at SS, +10.0 ps at FF), and the
exceptions, constraint, clock, gate-level, coverage, IR (0.70% at 238.2 mW) and DRC checks pass.

The slack miss is an aclk to clk path from the register block into the weight broadcast. Its data
passes ten hold buffers (256 ps at SS). Before the second round the worst setup slack read -36.8
ps on the first round's extraction, and after the second round's repair and reroute -7.9 ps. A
third round on the second one's extraction is the next step, and was not run in this session.

The slew miss is now at the top's own chains. input5696 buffers scan_in[81], whose pin stands on the
south edge 12 um under ``u_stripe2``; its buffer sits in the spine above, 140 um away on M7, as the
partitions' pins did before. The other is a BUFx3 (place5269) that drives a weight data bit to
``u_stripe0`` and ``u_stripe2``. Moving the top chains' twelve pins into the channel proper, or to
the spine's edges, is the next floorplan step.

Own checks
----------

``make clock_report`` on stripe-finish-7 and top-finish-6:

.. code-block:: text

   clock_report: insertion max 616.8 ps, mean 553.8 ps, limit 600 ps
   clock_report: skew 115.1 ps (501.7 to 616.8 ps), limit 100 ps
   clock_report: u_stripe0 clock pin at 328.4 ps; inside max 257.1 ps, mean 229.8 ps
   clock_report: u_stripe1 clock pin at 303.9 ps; inside max 257.3 ps, mean 230.0 ps
   clock_report: u_stripe2 clock pin at 359.7 ps; inside max 257.1 ps, mean 229.8 ps
   clock_report: u_stripe3 clock pin at 312.2 ps; inside max 257.1 ps, mean 229.8 ps
   clock_report: top registers 501.7 to 556.9 ps, mean 521.5 ps
   clock_report: phase3 to phase0 spacing 959.2 ps between means, 909.5 ps from the latest to the earliest edge
   clock_report: PASS shift

Insertion fell from 629.6 to 616.8 ps and skew from 138.1 to 115.1 ps; the shift phases now pass.
The trim aimed the partition pins at 289.3 to 310.7 ps with no wires on its new nets, and the routed
pins ended 56 ps apart. ``u_stripe2``'s pin, which the trim moved from 239.6 to 310.7 ps by that
estimate, ended at 359.7 ps. A second trim on the extraction of the first ECO round would read the
new stages with their wires, and was not run.

``make flat_timing FLAT_MODES="func shift"`` on both final netlists:

.. code-block:: text

   flat_timing: func SS setup WNS -7.9 ps TNS -30.2 ps, hold WNS 28.3 ps TNS 0.0 ps
   flat_timing: shift SS setup WNS 51.8 ps TNS 0.0 ps, hold WNS 28.3 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 183.9 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps

Flat shift hold at SS went from -52.8 to +28.3 ps with the partitions' clocks closer together.
``make flat_timing FLAT_MODES="capture mbist"`` gave capture the figures of shift, and mbist those
of func (setup -7.9 ps at SS, the same path).

On the final netlists of stripe-finish-7 and top-finish-6, the shift simulation passed 86 of 86
chains at the top and 20 of 20 in the partition, the MBIST run wrote and read all 72 macros
(MBIST_FAIL 0, done 5,596 cycles after the start), the four-state run left no control output
unknown, and ``make slvt`` counted no SLVT cell in 228,728. ``make idle_power`` on the netlists and
TT extraction of stripe-signoff-6 and top-signoff-5 read preview at 1080p30 at 12.64% and blanking
at 7.36% of the 103.62 mW full load, within 15%. ``make shift_ir`` read 0.17% of drop at 40.15 mW
in the partition (limit 0.8%) and 0.62% at 232.3 mW at the top (limit 1.6%).
