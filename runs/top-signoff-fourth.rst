Top: fourth sign-off, top-place-12 to top-signoff-4
===================================================

What changed after top-signoff-3
--------------------------------

- Gate-level runs: the RTL's checks arm at the fifth reset edge in a row (commit 0570c5b), so the
  top was built again on the partition of stripe-signoff-6 (:doc:`stripe-signoff-fourth`).
- Exceptions: the twelve rst_n cross-phase false paths of shift and capture name the launch phase
  and the endpoints of the other phases, found by ``get_fanout`` from the pin (four in phase0's
  domain, each partition's rst_n pin in its own). A copy of sign-off's own audit of top-signoff-3's
  layout, run with the new constraints, found 2 or 8 paths for each of the twelve, where the old
  form with a launch clock and a through point found none.
- Flat netlist: each partition's scan inputs are held from the gate pin that drives the
  partition's clock pin, a leaf in the flat netlist too, instead of the module pin.
- Shift hold: ``flow/eco_shift.tcl`` reads the shift constraints on the routed design and repairs
  hold, once at SS and once at FF, since the phases are generated clocks whose latency mixes corners
  in one session. A first try with both corners loaded read -150.9 ps on 2,052 endpoints; at FF a
  margin of 20 ps reached the buffer limit after 1,407 buffers, so FF takes 10 ps.
- ECO: the scan output buffers are sized to BUFx12f, the clock trunk takes the default width on M6
  (M6.W.3), and the top repairs in two rounds, the second on the extraction of the first one's
  routing. A second repair on global route's estimate was tried on top-route-3's database and read
  hold at -140 ps with a cut route on one net (RSZ-0074); placement estimates under the extraction
  stop repair (EST-0104).
- Scan port slew: a trial of the ECO's first round on top-route-3 showed the scan inputs' far ends
  at up to 341 ps even from a BUFx12 driver; the segment on M7 alone is 4,299 ohm in the
  extraction. A 0.16 um M7 rule on the 172 scan data nets made global route overflow, with the pins
  as the pin placer left them (top-grt-10: 41 pins within 10 um; the router dropped the rule from
  77 nets in three rounds) and with the pins spread 1.49 um apart (top-grt-11: 15 nets a round).
  Both were stopped, and the rule and the spread were taken out again (commit 60b6cf6).

The flow reached GDS with the constraints of those commits, which drove the scan inputs from a
BUFx12. The sign-off's constraint check fails that, since the specification has a BUFx2 at every
input, and commit c4ddae0 takes it out (see the run table's notes).

Stages
------

top-place-14 to top-finish-5 ran in a second working tree with the files of commit 7b4a3e4, whose
floorplan equals that of commit 60b6cf6. Placement -380.3 ps with ideal clocks; tree SS setup -18.3 ps,
hold +11.9 ps; global route with no overflow, SS setup +5.3 ps, hold +10.1 ps; detailed route 9
markers after the last iteration; the ECO as in the run table; finishing SS setup +12.7 ps, hold
+24.8 ps, FF +189.3 and +18.6 ps.

Sign-off
--------

``signoff run signoff/melodica_nr.toml -j 8 --record`` on top-finish-5:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 340 s
           fail pending/*: nothing fails under the pending row melodica_nr:gatesim: remove the row
   OPEN  electrical   13 of 25 items passed, 855 s
           fail slew/func/SS: 48 pins over; worst input5797/A 0.388 ns (at most 0.32), wire3893/A 0.3728 ns (at most 0.32)
   OPEN  slack        60 of 66 items passed, 855 s
           fail hold/shift/SS: -0.006374 ns (at least 0), s_axil_wdata[22] to u_csr.write_data[22]$_DFFE_PP_/D; 1 of 6773 endpoints miss
   FAIL  exceptions   3 of 4 items passed, 1148 s
           fail pending/*: nothing fails under the pending row melodica_nr:exceptions: remove the row
   FAIL  sdc          35 of 39 items passed, 1148 s
           fail driver/func: scan_in[0], scan_in[10], scan_in[11] and 83 more: driven by BUFx12_ASAP7_75t_R, and the specification has BUFx2_ASAP7_75t_R
   OPEN  mutants      1 of 2 items passed, 1778 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   FAIL  drc          3 of 4 items passed, 2008 s
           fail pending/*: nothing fails under the pending row melodica_nr:drc: remove the row
   SIGNOFF FAIL melodica_nr (not signed off): 22 passed; failed: gatesim, drc, sdc, exceptions; open: mutants, slack, electrical

So gate-level runs, DRC and the exceptions now pass; they fail only because their pending rows
stood, and the rows are taken out. The sdc failure is the BUFx12 driver, since taken out.
``signoff run --only electrical,sdc --out build/signoff/melodica_nr.elec`` on the same layout at
commit c4ddae0 (top-signoff-4b) passed the constraint check (39 of 39 items) and read 93 pins over
the slew limit at SS, worst 533 ps at input5797/A, with the specification's BUFx2 at the scan
inputs. The full run at that commit has not been made.

Own scripts on this build
-------------------------

``make clock_report`` (with top-signoff-4's parasitics) failed: clk insertion 629.6 ps against 600,
skew 138.1 ps against 100, over 38,799 registers at SS. Each partition is within its 300 ps inside
(mean 229.9 to 230.3 ps), but the trunk brings their clock pins at 284.1 (u_stripe0), 307.8, 361.5
and 372.3 ps (u_stripe3), over its 300 ps share and 88 ps apart, while the top's registers stand at
546.1 to 610.6 ps. In shift the phase3 to phase0 edges are 804.9 ps apart, under 843 ps.
``make flat_timing FLAT_MODES="func shift"`` read func at SS setup -2.6 ps (TNS -5.1 ps) and hold
+28.3 ps, func at FF passing, and shift at SS setup +14.5 ps and hold -52.8 ps (TNS -419.5 ps),
at FF hold -24.5 ps (TNS -127.2 ps); capture and mbist were not run. The trunk's spread accounts
for the skew; the paths of the flat shift hold miss were not read in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-signoff-4
   * - func setup SS, TT, FF (ps)
     - -7.9, +149.6, +209.4
     - +12.7, +145.9, +209.2
   * - func hold SS, TT, FF (ps)
     - +18.7, +16.9, +1.6
     - +24.8, +25.1, +13.9
   * - shift and capture setup SS, TT, FF (ps)
     - +82.8, +233.6, +314.3
     - +25.6, +263.0, +352.5
   * - shift and capture hold SS, FF (ps)
     - -57.6 (78 endpoints), -41.6
     - -6.4 (1 endpoint, a port path), -2.1
   * - pins over the slew limit at SS
     - 101, worst 483 ps
     - 48, worst 388 ps (with the BUFx12 driver)
   * - DRC markers, router markers
     - 12 (M6.W.3), 0
     - 0, 0
   * - static drop at the workload's power
     - 0.61% (4.24 mV), 237.73 mW
     - 0.62% (4.33 mV), 237.99 mW
   * - clock insertion SS, skew, clock pin slew
     - not recorded here, 86.4 ps, 39.0 ps
     - 578.7 ps, 69.9 ps, 30.8 ps
   * - synthesized and placed cells, utilisation
     - 15,450 and 22,060, 79.3%
     - 15,432 and 22,152, 79.3%
   * - mutants, control mutants
     - 24 of 30, 15 of 20
     - 24 of 30, 15 of 20 (75%)
   * - coverage, lines and branches
     - not recorded here
     - 99.82%, 99.25%

What stays open
---------------

- Slew at the far ends of the scan input nets (electrical): the nets cross a lower partition on M7
  with no room for a buffer. Not tried yet: a wider rule on M7 for these nets alone with its own
  pin widths, or pins on the channel with room kept for their buffers.
- Shift and capture hold of 6.4 ps on the port path ``s_axil_wdata[22]`` into the register
  interface (slack): the shift hold session repairs flop paths; its margin did not reach this port
  path after the reroute.
- Mutants: the six survivors of :doc:`mutants-second`.
- The own clock and flat timing scripts on this build: see the pending list.
