Top: eighth sign-off, top-place-17 to top-signoff-8
===================================================

What changed after top-signoff-7
--------------------------------

top-signoff-7 met setup, hold and the drivers' slew in every mode, but flat timing found 561 cells
behind the partitions' input pins over the 320 ps slew limit at SS, up to 1,400.5 ps
(:doc:`top-signoff-seventh`): the partition's timing views gave their input pins no limit, so
neither the flow nor sign-off judged the far ends of the long top nets. Three commits change the
top's flow; the partition's stages and its sign-off run stripe-signoff-8 stand, since none of them
changes what the partition's stages read apart from its views:

- commit c64173a gives every input pin of the partition's three views a ``max_transition`` of
  320 ps (``flow/abstract.tcl``, 323 pins), and the top's placement stamp hashes the views;
- commit 4cb4f63 runs the top's placement without the detailed placement improvement step
  (``flow/place_top.tcl``, which replaces the command for its session and sources
  ``flow/place.tcl`` unchanged). On the limited views that step had raised the wire length by
  11.9% and left global route at -38.3 ps of setup at SS; a trial without it reached +10.3 ps
  (:doc:`top-signoff-seventh`);
- commit 9182c66 lets the ECO's slew step (``flow/eco_capture.tcl``) find a slow driver's cell
  through the timer. On the limited views the first slow driver that is not a buffer was a
  register's QN (``u_weight_broadcast.wgt_data[170]``, 367.6 ps at SS), whose bus bit the database
  keeps with escaped brackets, and the stage stopped there with an error; the step leaves such a
  driver to the ECO round's repair, as before.

Stages
------

``make LEVEL=melodica_nr gds`` at commit 4cb4f63, then again at commit 9182c66 after the ECO stage
had stopped in its slew step (the stages before it were kept by their stamps). The partition's
abstract stage ran again for the new views (three corners, one session each) and left its GDS,
netlist and extraction as stripe-finish-10 wrote them. The top ran from its floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - What the log reports
   * - top-place-17
     - no detailed placement improvement step; wire length 287,693 um before legalisation and
       289,509 um after (+1%); repair found 387 slew misses and inserted 1,186 buffers in 389 nets,
       then 325 in 176 nets; ideal-clock SS setup -390.0 ps, hold +41.1 ps; design area 160,126 um2
       (79%)
   * - top-cts-15
     - the partitions' clock pins at 279.3 to 363.0 ps before the trim; the top's 2,367 registers at
       584.2 to 643.3 ps, mean 604.4 ps; 3,392 cells added by repair; SS setup -1.3 ps, hold +12.7
       ps; FF +141.6 and +9.9 ps
   * - top-grt-16
     - no overflow, M7 at 0.02%; 49 cells added by repair; SS setup +10.3 ps, hold +20.4 ps; FF
       +163.9 and +10.1 ps. These equal the trial's figures (:doc:`top-signoff-seventh`)
   * - top-route-8
     - 9 violations after the last iteration, which the ECO's reroute clears
   * - top-eco-10
     - clock trim pass 1 (partition pins 241.6 to 309.3 ps, aimed at 309.3 ps; 9 stages, 297.7 to
       318.7 ps without wires on the new nets); shift hold at SS (287 buffers, -47.2 to +20.0 ps)
       and FF (97 buffers, -6.8 to +10.0 ps); slew and capture (3 cells sized up; three register
       outputs over 256 ps, the worst ``u_weight_broadcast.wgt_data[170]`` QN at 367.6 ps, left to
       the round's repair; capture hold at the SE pins +13.8 to +27.1 ps with 1 buffer); round 1
       (SS setup +6.6 ps, hold +2.6 ps, FF hold -11.8 ps before repair; 15 slew misses and 17
       buffers, 1,802 hold buffers, every net routed again, 0 violations); clock trim pass 2 on
       round 1's extraction (pins 308.1 to 373.3 ps, 5 stages taken out, 304.5 to 326.1 ps); shift
       hold again (20 and 16 buffers); slew and capture again (no cell sized, SE hold +28.5 ps, no
       buffer); round 2 (SS setup -16.4 ps, hold +21.2 ps, FF hold +11.4 ps before repair; 7 slew
       misses and 7 buffers, 100 cells resized, 79 of them to another threshold, 126 hold buffers,
       every net routed again, 0 violations); round 3 on round 2's extraction found setup and hold
       met at every corner and repaired nothing
   * - top-finish-9
     - fill, extraction and GDS: SS setup +25.0 ps, hold +22.0 ps; FF setup +214.2 ps, hold +14.0
       ps; design area 160,659 um2 (79%)

The second make run, from the ECO's start to the GDS, took 56 minutes. Round 1 added 1,802 hold
buffers (1,919 in top-eco-9) and round 2 added 126 (265).

First sign-off run, top-signoff-8
---------------------------------

``signoff run -j 8 --record signoff/melodica_nr.toml`` on top-finish-9, with stripe-signoff-8's run
in place:

.. code-block:: text

   FAIL  slack        60 of 66 items passed, 883 s
           fail hold/shift/SS: -0.016768 ns (at least 0), s_axil_wdata[30] to u_csr.write_data[30]$_DFFE_PP_/D; 1 of 6773 endpoints miss, by 0.01677 ns in all
           fail hold/shift/TT: -0.012766 ns (at least 0), s_axil_wdata[30] to u_csr.write_data[30]$_DFFE_PP_/D; 1 of 6773 endpoints miss, by 0.01277 ns in all
           fail hold/shift/FF: -0.01095 ns (at least 0), s_axil_wdata[30] to u_csr.write_data[30]$_DFFE_PP_/D; 1 of 6773 endpoints miss, by 0.01095 ns in all
           fail hold/capture/SS: -0.016768 ns (at least 0), s_axil_wdata[30] to u_csr.write_data[30]$_DFFE_PP_/D; 1 of 9535 endpoints miss, by 0.01677 ns in all
           fail hold/capture/TT: -0.012766 ns (at least 0), s_axil_wdata[30] to u_csr.write_data[30]$_DFFE_PP_/D; 1 of 9535 endpoints miss, by 0.01277 ns in all
           fail hold/capture/FF: -0.01095 ns (at least 0), s_axil_wdata[30] to u_csr.write_data[30]$_DFFE_PP_/D; 1 of 9535 endpoints miss, by 0.01095 ns in all
   PASS  electrical   25 of 25 items passed, 883 s
   OPEN  mutants      1 of 2 items passed, 1742 s
   PASS  drc          3 of 3 items passed, 2006 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL melodica_nr (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``report.json``): func setup +25.0 ps at SS, +157.3 ps at TT, +221.6 ps at FF; func
hold +27.7, +21.0 and +13.8 ps; shift and capture setup +69.7 ps at SS; 22,979 placed cells, 79.3%
used; IR 0.62% (4.32 mV); 239.0 mW at TT; clock skew 66.7 ps and clock pin slew 31.1 ps as
sign-off counts them. Every other check passed, DRC and LVS among them.

One port path of the register interface missed hold in shift and capture at every corner. Its
launch is the port's input delay on phase0, whose latency sign-off takes at ``u_stripe0``'s clock
gate (269.6 ps at SS); its capture is ``u_csr.write_data[30]`` behind the register clock mux and its
subtree, at 596.0 ps. The flow's last shift hold repair ran before the ECO's second round and left
+20.5 ps of shift hold on the first round's extraction; the second round's setup repair (100 cells
resized, 79 of them to another threshold) and reroute followed, and the third round times func
alone. top-signoff-4 had the same kind of miss on ``s_axil_wdata[22]`` after one round.

``make clock_report`` and ``make flat_timing`` on this run's views:

.. code-block:: text

   clock_report: insertion max 570.7 ps, mean 532.0 ps, limit 600 ps
   clock_report: skew 70.4 ps (500.4 to 570.7 ps), limit 100 ps
   clock_report: top trunk to the partition clock pins 311.5 ps, over its share of 300 ps
   clock_report: PASS func
   clock_report: phase2 to phase3 spacing 928.2 ps between means, 876.0 ps from the latest to the earliest edge
   clock_report: PASS shift
   flat_timing: func SS setup WNS 9.1 ps TNS 0.0 ps, hold WNS 30.7 ps TNS 0.0 ps
   flat_timing: func SS slew, no pin over its limit
   flat_timing: shift SS setup WNS 59.1 ps TNS 0.0 ps, hold WNS -12.2 ps TNS -12.2 ps
   flat_timing: FAIL, negative slack in shift at SS
   flat_timing: capture SS setup WNS 59.1 ps TNS 0.0 ps, hold WNS -12.2 ps TNS -12.2 ps
   flat_timing: FAIL, negative slack in capture at SS
   flat_timing: func FF setup WNS 202.9 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 425.2 ps TNS 0.0 ps, hold WNS 0.5 ps TNS 0.0 ps

The views' input slew limit did what it was for: flat timing finds no pin over its slew limit in
func at SS, where top-signoff-7's views left 561. Flat timing misses shift and capture hold at SS on
one endpoint (its TNS equals its WNS), by -12.2 ps.

The ECO's last pass
-------------------

The ECO stage now ends with a shift pass on the third round's routing: ``make`` extracts that
routing (``5_3_eco_3.spef``), runs ``flow/eco_shift.tcl`` on it at SS and then FF, and, where those
add buffers, ``flow/eco_route.tcl`` gives every net a global route and routes every signal net again
(commit d22f884). Its steps were run by hand with the Makefile's commands on top-eco-10's
databases, whose earlier steps the Makefile's rule repeats unchanged:

.. code-block:: text

   eco_shift: before repair, shift at SS: setup 69.7 ps, hold -16.8 ps
   eco_shift: SS, 2 hold buffers added
   eco_shift: after repair, on the extraction and no wire for the new nets, shift at SS: setup 69.7 ps, hold 20.7 ps
   eco_shift: before repair, shift at FF: setup 414.4 ps, hold -27.7 ps
   eco_shift: FF, 8 hold buffers added
   eco_shift: after repair, on the extraction and no wire for the new nets, shift at FF: setup 414.4 ps, hold 10.8 ps

The flow's own extraction read the same -16.8 ps at SS as sign-off.

Second sign-off run, top-signoff-9
----------------------------------

``make LEVEL=melodica_nr gds`` then finished the new database (top-finish-10: SS setup +22.6 ps,
hold +20.0 ps; FF setup +216.3 ps, hold +19.0 ps), and ``signoff run -j 8 --record
signoff/melodica_nr.toml`` ran on it:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 1243 s
   PASS  slack        66 of 66 items passed, 1246 s
   PASS  ir           2 of 2 items passed, 1747 s
   OPEN  mutants      1 of 2 items passed, 2044 s
   FAIL  routing      5 of 7 items passed, 2266 s
           fail rules/Lef58EolKeepOut/M4: 1 in .../routing/violations.txt: VDD and _09622_ at 398.421 215.169 um
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and _09622_ at 398.421 215.169 um
   FAIL  drc          3 of 4 items passed, 2598 s
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (398.42, 215.18) in melodica_nr, (398.42, 215.16) in melodica_nr; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL melodica_nr (not signed off): 26 passed; failed: routing, drc; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Slack now passes in every mode at every corner (``report.json``): func setup +22.9 ps at SS, +156.8
ps at TT, +220.1 ps at FF, hold +26.5, +25.4 and +19.0 ps; shift and capture setup +72.1 ps at SS,
hold +15.4 ps at SS, +12.5 ps at TT and +9.8 ps at FF. IR 0.62% (4.32 mV), 239.0 mW at TT, 22,989
placed cells, 79.3% used. The last pass's full reroute, which its router ended at 0 violations,
left one M4 spacing fault between the VDD rail and net ``_09622_`` at (398.42, 215.17) um, which
sign-off's routing and DRC checks both find. Both items stand on the pending list. It has not been
repaired: the fault is one wire beside a rail, which a further scripted step on the routed database
(take the net's wires off and route it again) should clear, but that step and a new sign-off run
did not fit in this session.

Own checks on top-finish-10 with the sign-off parasitics of top-signoff-9 and the final netlist of
stripe-finish-10:

.. code-block:: text

   clock_report: insertion max 570.7 ps, mean 531.9 ps, limit 600 ps
   clock_report: skew 71.0 ps (499.7 to 570.7 ps), limit 100 ps
   clock_report: top trunk to the partition clock pins 311.5 ps, over its share of 300 ps
   clock_report: PASS func
   clock_report: phase2 to phase3 spacing 928.5 ps between means, 876.3 ps from the latest to the earliest edge
   clock_report: PASS shift
   flat_timing: func SS setup WNS 9.1 ps TNS 0.0 ps, hold WNS 26.5 ps TNS 0.0 ps
   flat_timing: func SS slew, no pin over its limit
   flat_timing: shift SS setup WNS 61.5 ps TNS 0.0 ps, hold WNS 19.9 ps TNS 0.0 ps
   flat_timing: capture SS setup WNS 61.5 ps TNS 0.0 ps, hold WNS 19.9 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 201.9 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 429.6 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps

Flat timing passes every mode at SS and FF, and no pin is over its slew limit, where
top-signoff-7's views left 561. The shift simulation passed 86 of 86 chains, the MBIST run wrote and
read all 72 macros in every word (MBIST_FAIL 0), the four-state run left no control output unknown,
and ``make slvt`` counted no SLVT cell among 237,385. ``make idle_power`` and ``make shift_ir`` were
not run on these netlists; their figures stay those of top-signoff-7's netlists.
