Top: ninth sign-off, top-eco-12 to top-signoff-10
=================================================

What changed after top-signoff-9
--------------------------------

top-signoff-9 passed slack in every mode and corner and failed routing and drc on one fault: an M4
spacing and end-of-line fault between the VDD rail and net ``_09622_`` at (398.42, 215.17) um
(:doc:`top-signoff-eighth`). The ECO's last full reroute (``flow/eco_route.tcl``) had ended with the
router's count at zero:

.. code-block:: text

   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   eco_markers: 0 nets named by the markers in build/melodica_nr/5_eco_drc.rpt

A rule check of the same routed database with the router's own engine (``drt::check_drc``) found
the fault both on the ECO's database and on the finished one, so the router's count, not a later
stage, had missed it. The router's post-processing runs after its last count.

Commit e1a4f86 adds two steps to the end of the top's ECO rule, after the last reroute:

- ``flow/route_check.tcl`` checks the routed design with ``drt::check_drc`` on a grid of 10 um
  gcells (the router's own 0.57 um grid would take about an hour over the top) and writes each
  marker and the nets that it names. It changes no database, and it refuses a database with no
  routed signal net: on ``5_1_grt.odb`` it stopped with
  ``route_check: 5_1_grt.odb has no routed signal net``.
- ``flow/eco_drc.tcl`` reads that report, takes the wires off each signal net that a marker between
  two sources names (a clock net keeps its wire where a data net stands in the same marker), gives
  them a global route again and runs ``detailed_route`` over the design. A marker that names one net
  alone is listed in the log and left as it is.
- A second ``flow/route_check.tcl`` then checks the result, and make prints any marker between two
  sources that is left.

Both scripts are top-only, so the partition's stamps stand.

Stages
------

The new steps ran by hand on top-eco-11's database, with the rule's commands (``5_3_eco.odb`` copied
to ``5_3_eco_4.odb``); the ECO stamp was then written for the new rule's inputs and its database
marked current (``make -t``), since the rule's earlier steps repeat top-eco-11 unchanged. This is
run top-eco-12.

.. code-block:: text

   route_check: 24317 routed nets, 8 markers on a grid of 10 um, report build/melodica_nr/5_3_eco_check.rpt
   eco_drc: Corner Spacing between net7357 and clknet_leaf_87_top_clock_regs: routing net7357 again
   eco_drc: Corner Spacing between net7189 and net13711: routing net7189 and net13711 again
   eco_drc: left as it is, Metal Spacing on clknet_leaf_87_top_clock_regs alone
   eco_drc: Metal Spacing between _09622_ and VDD: routing _09622_ again
   eco_drc: Lef58EolKeepOut between _09622_ and VDD: routing _09622_ again
   eco_drc: 8 markers, 4 naming one net, 4 nets to route again
   [INFO DRT-0199]   Number of violations = 84.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 70.     (1st)
   [INFO DRT-0199]   Number of violations = 70.     (2nd)
   [INFO DRT-0199]   Number of violations = 0.      (3rd, guides tiles)
   route_check: 24317 routed nets, 4 markers on a grid of 10 um, report build/melodica_nr/5_3_eco_check_2.rpt
   route_check: no marker between two sources left

The first check took 6 minutes on eight threads, the detailed route 20 minutes 35 seconds, the
second check 6 minutes. The four markers that are left all name ``clknet_leaf_87_top_clock_regs``
alone, on M3 at (284.00, 176.68) um; top-signoff-9 and top-signoff-10 report no fault there, in
their routing or their DRC check. The two corner spacing markers that the first check found between
two nets were not among top-signoff-9's faults either; their nets were routed again all the same,
as the step's rule says.

``make LEVEL=melodica_nr gds`` then finished the database (top-finish-11), in 2 minutes 50 seconds:

.. code-block:: text

   corner SS: setup 23.1 ps, hold 20.4 ps
   corner FF: setup 214.6 ps, hold 19.6 ps
   tns max 0.0
   Design area 160659 um^2 79% utilization.

Sign-off run top-signoff-10
---------------------------

``signoff run -j 8 --record signoff/melodica_nr.toml`` on top-finish-11, with stripe-signoff-8's
run in place and the routing and drc rows taken off the pending list:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 786 s
   PASS  electrical   25 of 25 items passed, 786 s
   PASS  clocks       29 of 29 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  routing      6 of 6 items passed, 1501 s
   OPEN  mutants      1 of 2 items passed, 1764 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1968 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN melodica_nr (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Routing now reads 0 violations, 0 shorts and 0 opens of 24,322 signal nets, and the DRC deck's 258
rules leave no marker. Every check passes apart from mutants, which stays open at 24 of 30 general
mutants (control 15 of 20), the same survivors as before (:doc:`mutants-second`).

Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func and mbist
     - +23.1 / +164.6 / +219.9
     - +27.0 / +26.2 / +19.6
   * - shift and capture
     - +73.0 / +302.4 / +412.3
     - +14.9 / +12.5 / +9.9

IR 0.62% on VDD (4.32 mV) and 0.54% on VSS (3.77 mV) at 239 mW (workload at TT, each partition at
the 52.63 mW of its own run); clock pin slew 30.6 ps at TT; 14,110 cells by sign-off's count
(buffers and ties aside), 22,989 placed.

Own checks on top-finish-11
---------------------------

On top-signoff-10's parasitics and final netlist, with stripe-finish-10's:

.. code-block:: text

   flat_timing: func SS setup WNS 9.1 ps TNS 0.0 ps, hold WNS 27.0 ps TNS 0.0 ps
   flat_timing: func SS slew, no pin over its limit
   flat_timing: shift SS setup WNS 62.4 ps TNS 0.0 ps, hold WNS 19.5 ps TNS 0.0 ps
   flat_timing: capture SS setup WNS 62.4 ps TNS 0.0 ps, hold WNS 19.5 ps TNS 0.0 ps
   flat_timing: mbist SS setup WNS 9.1 ps TNS 0.0 ps, hold WNS 27.0 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 201.9 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 429.9 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   clock_report: insertion max 569.2 ps, mean 530.8 ps, limit 600 ps
   clock_report: skew 69.1 ps (500.1 to 569.2 ps), limit 100 ps
   clock_report: top trunk to the partition clock pins 309.9 ps, over its share of 300 ps
   clock_report: phase2 to phase3 spacing 929.5 ps between means, 877.3 ps from the latest to the earliest edge
   shift: 86 passed, 0 failed
   gate: mbist PASS          (MBIST_FAIL reads 0x00000000)
   gate: unknown PASS
   slvt: PASS, at most 0.00% SLVT against 28%   (237,385 cells)

``make shift_ir`` on the same final databases (sign-off's power and IR drop on the shift session, in
folders of their own):

.. code-block:: text

   stripe_denoiser_shift  power total | 40.38 mW on the run test=shift, mode shift, corner TT
   stripe_denoiser_shift  ir drop/VSS | 0.16143 % (at most 0.8), 1.13 mV at macro_clock_buffer_10 (180.009, 68.04)
   melodica_nr_shift      power total | 233.1 mW on the run test=shift, mode shift, corner TT
   melodica_nr_shift      ir drop/VDD | 0.62886 % (at most 1.6), 4.4 mV at clock_port_buffer_0 (273.132, 1.35)

``make idle_power`` on top-signoff-10's and stripe-signoff-8's netlists with their TT extraction:

.. code-block:: text

   idle: full_load     104.484 mW standard cells (clock network 28.278, sequential 55.450, combinational 20.757), SRAMs 34.180 mW apart; activity on 100.0% of 845752 pins
   idle: blanking        7.646 mW standard cells (clock network 2.862, sequential 3.590, combinational 1.194), SRAMs 9.281 mW apart; activity on 100.0% of 845752 pins
   idle: preview at 1080p30 is one row of 4000 cycles in every 32730: 13.155 mW
   idle: preview is 12.59% of full load, within the limit of 15%
   idle: blanking is 7.32% of full load, within the limit of 15%
   idle: PASS

Every flat timing run passes, at SS and FF in every mode, with no pin over its slew limit. The
partitions' clock pins stand at 293.5 to 309.9 ps, so the top's trunk stays 9.9 ps over the
specification's share of 300 ps while insertion and skew meet their limits; that row stays on the
pending list.

Run again, top-signoff-11
-------------------------

After the bench's clock gate checks were tried and withdrawn (:doc:`mutants-third`), the partition
was signed off again at commit 91ea86b (stripe-signoff-10, SIGNOFF PASS, 27 passed, the same
figures as stripe-signoff-8), and ``signoff run -j 12 --record signoff/melodica_nr.toml`` ran on
top-finish-11 at commit fb3f187 with it in place:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1440 s
   PASS  drc          3 of 3 items passed, 1441 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  mutants      1 of 2 items passed, 1016 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN melodica_nr (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal top-signoff-10's (setup slack 0.023144 ns, hold slack 0.009854 ns, 238.98 mW).
