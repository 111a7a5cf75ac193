Top: eleventh sign-off, the rebuild on the repeatable partition, top-route-9 to top-signoff-15
=============================================================================================

What was built
--------------

The partition's flow now repeats itself exactly (:doc:`flow-repeat`), and its signed-off database
stripe-finish-12 (stripe-signoff-11) gives the views on which the top was rebuilt from placement:
top-place-18, top-cts-16 and top-grt-17 (:doc:`stripe-signoff-sixth`), then ``make
LEVEL=melodica_nr gds`` through detailed routing (top-route-9) and the ECO rule.

The ECO rule stopped twice at the same place, in the capture pass of its second round:

.. code-block:: text

   [WARNING STA-0363] pin 'scan_in[77]' not found.
   [ERROR STA-2200] get_property object is null.
   Error: eco_capture.tcl, 144 STA-2200

On the first round's extraction the input port ``scan_in[77]`` stood at 264.7 ps of slew at SS,
above the pass's report threshold of 80% of the 320 ps limit, and the pass took every name in the
report for a pin. Commit f64ed12 names an input port in that report and leaves it as it is, since
its driver is outside the block, and skips an output port, which is a load. The first round's
capture pass had found no port in the report, so the rule's steps from the second round's capture
pass on ran by hand with the rule's commands (``make -n`` printed them), the ECO stamp was then
written for the new inputs and the database marked current (``make -t``). This is top-eco-15:

.. code-block:: text

   eco: round 1, before repair       corner SS: setup -20.0 ps, hold -20.4 ps   corner FF: setup 224.4 ps, hold -12.4 ps
   eco: 1768 cells added, 3850 nets changed
   eco_capture: input port scan_in[77] at 264.7 ps, driven from outside, left as it is
   eco: round 2, before repair       corner SS: setup 4.7 ps, hold 12.5 ps      corner FF: setup 171.5 ps, hold 7.1 ps
   eco: round 3, before repair       corner SS: setup 5.6 ps, hold 39.3 ps      corner FF: setup 173.0 ps, hold 16.1 ps
   eco: round 3, setup and hold met at every corner, nothing repaired
   eco_shift: SS, 3 hold buffers added   (hold -2.2 ps before, 23.9 ps after, on the extraction)
   eco_shift: FF, 17 hold buffers added  (hold -28.8 ps before, 10.6 ps after)
   [INFO DRT-0199]   Number of violations = 30.   (the reroute of every net, first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   route_check: 24102 routed nets, 9 markers on a grid of 10 um, report build/melodica_nr/5_3_eco_check_2.rpt
   eco_drc: 9 markers, 9 naming one net, 0 nets to route again
   route_check: no marker between two sources left

The nine markers name ``net7295`` or ``net5156`` alone, on M3 between x = 284.004 and 284.022 um,
the edge of one of the check's 10 um windows, where top-signoff-9 and top-signoff-10 had seen the
same kind of single-net markers with no fault in sign-off's routing or DRC check.

``make LEVEL=melodica_nr gds`` and ``make views`` then finished the database (top-finish-14):

.. code-block:: text

   corner SS: setup 10.2 ps, hold 39.6 ps
   corner FF: setup 180.0 ps, hold 16.3 ps
   tns max 0.0
   Design area 160648 um^2 79% utilization.
   abstract_top: slow view: slowest clock-to-output 1017.7 ps at scan_out[68]; fast over slow 0.61

Sign-off run top-signoff-14
---------------------------

``signoff run -j 8 signoff/melodica_nr.toml`` on top-finish-14, with stripe-signoff-11's run in
place, in 58 minutes with the machine's load between 9 and 24 (a clean clone's build of the top and
the own checks beside it):

.. code-block:: text

   FAIL  slack        64 of 66 items passed, 1208 s
           fail hold/shift/SS: -0.000758 ns (at least 0), s_axil_wdata[10] to u_csr.write_data[10]$_DFFE_PP_/D; 1 of 6773 endpoints miss, by 0.000758 ns in all
           fail hold/capture/SS: -0.000758 ns (at least 0), s_axil_wdata[10] to u_csr.write_data[10]$_DFFE_PP_/D; 1 of 9535 endpoints miss, by 0.000758 ns in all
   PASS  ir           2 of 2 items passed, 1812 s
   PASS  routing      6 of 6 items passed, 2480 s
   OPEN  mutants      1 of 2 items passed, 2825 s
   PASS  drc          3 of 3 items passed, 3479 s
           note: the deck ran on 415 of the die's 2072 windows; --seed draws others
   SIGNOFF FAIL melodica_nr (not signed off): 28 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func and mbist
     - +10.2 / +138.4 / +203.2
     - +39.6 / +25.5 / +16.3
   * - shift and capture
     - +59.4 / +281.7 / +396.0
     - -0.8 / +2.1 / +3.3

IR 0.66% on VDD (4.60 mV) and 0.58% on VSS (4.06 mV) at 239.0 mW, each partition counted at the
52.62 mW of its own run; clock pin slew 32.4 ps at TT; port skew at most 43.0 ps (phase0 in shift
at SS, limit 188.6 ps); 22,778 cells placed; utilisation 79.3%; router violations 0; 0 DRC markers
in the drawn windows; mutants 24 of 30 (80%), control 15 of 20, the same six general survivors as
before; the bench's RTL simulation took 33.1 s.

The hold miss
-------------

A session of the flow's own (OpenROAD, the shift constraints at SS, the extraction of each
database) read the same path on two databases:

.. code-block:: text

   last shift pass's input (5_3_eco_3_shift_FF.odb, 5_3_eco_3.spef)
      input6948/Y (BUFx4f)   19.7 fF  512.4 ps     _16854_/Y (AO21x1)  107.9 ps  620.4 ps    slack +24.5 ps
   final routing (5_3_eco.odb, top-finish-14's SS extraction)
      input6948/Y (BUFx4f)   14.0 fF  514.7 ps     _16854_/Y (AO21x1)   80.6 ps  595.4 ps    slack -0.8 ps

The last shift pass judged this path at +24.5 ps and left it. ``flow/eco_route.tcl`` then routed every
signal net again, and the net from ``input6948`` to ``_16854_`` came out 5.7 fF lighter, which took
27 ps from the AO21 after it. top-signoff-8 had lost a port path of the same register interface
in the same way (-16.8 ps, ``s_axil_wdata[30]``), before the last shift pass existed.

``make flat_timing`` on the same netlists and extraction read shift and capture hold at SS as met
(+6.6 ps), as below; its sessions time the hierarchy flat from both levels' final views, and the
register interface's input delays there are not the same as in sign-off's run of the top alone.
Sign-off's figure stands.

Own checks on top-finish-14
---------------------------

On top-signoff-14's parasitics and final netlist with stripe-finish-12's:

.. code-block:: text

   shift: 86 passed, 0 failed
   shift: PASS
   gate: unknown PASS
   slvt: stripe_denoiser    53908 cells: SLVT 0, LVT 11994, RVT 41914, SRAM 0; SLVT 0.00% (physical 0, macros 17, partitions 0 apart)
   slvt: melodica_nr        22778 cells: SLVT 0, LVT 3643, RVT 19135, SRAM 0; SLVT 0.00% (physical 0, macros 4, partitions 4 apart)
   slvt: whole design      238410 cells: SLVT 0, LVT 51619, RVT 186791, SRAM 0; SLVT 0.00% (physical 0, macros 72, partitions 0 apart)
   clock_report: insertion max 552.3 ps, mean 520.0 ps, limit 600 ps
   clock_report: skew 61.9 ps (490.3 to 552.3 ps), limit 100 ps
   clock_report: top trunk to the partition clock pins 294.0 ps, within its share of 300 ps
   clock_report: PASS func
   clock_report: phase0 to phase1 spacing 932.3 ps between means, 881.4 ps from the latest to the earliest edge
   clock_report: PASS shift
   flat_timing: func SS setup WNS 9.5 ps TNS 0.0 ps, hold WNS 37.0 ps TNS 0.0 ps
   flat_timing: func SS slew, no pin over its limit
   flat_timing: shift SS setup WNS 56.4 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
   flat_timing: capture SS setup WNS 56.4 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 184.4 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 437.4 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps
   flat_timing: capture FF setup WNS 437.4 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps

``make mbist_sim`` wrote and read all 72 macros in every word with MBIST_FAIL at 0, and every flat
timing session passed, mbist as func. ``make idle_power`` (after ``make bench``, whose model it
needs: its first attempt in an empty build folder stopped on the missing bench) and ``make
shift_ir``:

.. code-block:: text

   idle: full_load     104.499 mW standard cells (clock network 28.264, sequential 55.443, combinational 20.793), SRAMs 34.180 mW apart; activity on 100.0% of 847798 pins
   idle: blanking        7.667 mW standard cells (clock network 2.877, sequential 3.590, combinational 1.200), SRAMs 9.281 mW apart; activity on 100.0% of 847798 pins
   idle: preview at 1080p30 is one row of 4000 cycles in every 32730: 13.175 mW
   idle: preview is 12.61% of full load, within the limit of 15%
   idle: blanking is 7.34% of full load, within the limit of 15%
   idle: PASS
   shift IR, stripe_denoiser_shift: 40.40 mW, 0.156% (1.09 mV)
   shift IR, melodica_nr_shift:    232.98 mW, 0.449% (3.14 mV), PASS  ir  2 of 2 items passed

The last hold step: top-eco-16 to top-signoff-15
------------------------------------------------

Commit ea5ac92 ends the top's ECO rule with ``flow/eco_hold_last.tcl``. The rule extracts its final
routing (``5_3_eco_6``), and the step times shift at SS on that extraction, repairs hold where it
misses 10 ps, and takes the wires off the new buffers' nets alone, so that every other net keeps the
wire that was timed; where a buffer went in, the rule checks the routing again. It ran by hand with
the rule's commands on top-eco-15's database, the ECO stamp was then written and its database marked
current (``make -t``), and ``make LEVEL=melodica_nr gds`` and ``make views`` finished it (top-eco-16,
top-finish-15):

.. code-block:: text

   eco_hold_last: on the final routing, shift at SS: setup 59.4 ps, hold -0.8 ps
   eco_hold_last: 1 hold buffers added: hold13497
   eco_hold_last: wires taken off 2 nets: net6947 net13486
   eco_hold_last: after repair, on the extraction and no wire for the new nets, shift at SS: setup 59.4 ps, hold 25.4 ps
   [INFO DRT-0199]   Number of violations = 118.   (first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   route_check: 24103 routed nets, 9 markers on a grid of 10 um, report build/melodica_nr/5_3_eco_check_4.rpt
   route_check: no marker between two sources left
   corner SS: setup 10.1 ps, hold 39.6 ps
   corner FF: setup 179.9 ps, hold 16.3 ps
   Design area 160648 um^2 79% utilization.
   abstract_top: slow view: slowest clock-to-output 1017.8 ps at scan_out[68]; fast over slow 0.61

The detailed route took 19 minutes, most of it in its first iteration over the whole die. The nine
markers of the check are those of top-eco-15. ``signoff run -j 12 signoff/melodica_nr.toml`` on
top-finish-15, with stripe-signoff-11's run in place (top-signoff-15), in 28 minutes beside the own
checks:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 1095 s
   OPEN  mutants      1 of 2 items passed, 1066 s
   PASS  routing      6 of 6 items passed, 1627 s
   PASS  drc          3 of 3 items passed, 1690 s
   SIGNOFF OPEN melodica_nr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func and mbist
     - +10.1 / +138.6 / +203.4
     - +39.6 / +25.5 / +16.3
   * - shift and capture
     - +58.9 / +281.4 / +395.7
     - +24.9 / +14.3 / +8.5

The worst shift hold at SS is now a chain path (``u_weight_broadcast.wgt_data[40]`` into the scan
input of ``setting_height[9]``). IR 0.66% on VDD (4.60 mV) and 0.58% on VSS (4.06 mV) at 239.0 mW;
clock pin slew 32.4 ps at TT; port skew at most 43.2 ps; 22,779 cells placed; utilisation 79.3%;
routing 0 violations, 0 shorts, 0 opens of 24,108 signal nets; mutants 24 of 30 (80%), control 15
of 20, the same six general survivors; the bench's RTL simulation took 32.9 s.

Own checks on top-finish-15, on top-signoff-15's netlist and parasitics with stripe-finish-12's:

.. code-block:: text

   shift: 86 passed, 0 failed
   gate: 72 macros, 72 written and read in every word
   gate: mbist PASS
   gate: unknown PASS
   slvt: melodica_nr        22779 cells: SLVT 0, LVT 3643, RVT 19136, SRAM 0; SLVT 0.00% (physical 0, macros 4, partitions 4 apart)
   slvt: whole design      238411 cells: SLVT 0, LVT 51619, RVT 186792, SRAM 0; SLVT 0.00% (physical 0, macros 72, partitions 0 apart)
   clock_report: insertion max 552.0 ps, mean 519.8 ps, limit 600 ps
   clock_report: skew 61.6 ps (490.4 to 552.0 ps), limit 100 ps
   clock_report: top trunk to the partition clock pins 293.7 ps, within its share of 300 ps
   clock_report: PASS func
   clock_report: phase0 to phase1 spacing 932.3 ps between means, 881.4 ps from the latest to the earliest edge
   clock_report: PASS shift

   flat_timing: func SS setup WNS 10.1 ps TNS 0.0 ps, hold WNS 37.0 ps TNS 0.0 ps
   flat_timing: func SS slew, no pin over its limit
   flat_timing: shift SS setup WNS 57.3 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
   flat_timing: capture SS setup WNS 57.3 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 185.4 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 438.0 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps
   flat_timing: capture FF setup WNS 438.0 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps

Every flat timing session passed, mbist as func. ``make idle_power`` was started on top-finish-15
and stopped unfinished to land these records; its figures above are those of top-finish-14.
``make shift_ir`` was not run again on top-finish-15; its figures above are those of top-finish-14,
which has one hold buffer less.
