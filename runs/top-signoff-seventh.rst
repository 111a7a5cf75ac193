Top: seventh sign-off, top-cts-14 to top-signoff-7
==================================================

What changed after top-signoff-6
--------------------------------

top-signoff-6 left two open items of the top's own making: capture hold at SS (-6.0 ps on the SE
pins of two register block flops, from the retimed scan enable of ``u_stripe0``) and slew at ten
driver pins (worst place5164/Y at 352.5 ps against 320 ps). A scratch session on top-finish-7's
databases read the same ten pins on the flow's own extraction, so the flow saw them too: on the
extraction of the first ECO round, place4893/Y already stood at 330.7 ps, and the second round's
``repair_design`` found its slew misses there but judged its fixes on pin loads alone (EST-0027),
leaving it at 330.3 ps; place5164/Y read 307.7 ps before the second round and 352.5 ps after that
round had routed every net again.

Commit 384a4af adds ``flow/eco_capture.tcl``, which ``make`` runs at SS after the shift hold repair
ahead of each of the first two ECO rounds:

- it sizes each buffer or inverter whose slew on the extraction of the routing that stands is above
  80% of the limit (256 ps) up one size at a time, timing each step on that extraction, until none
  is above it or none can grow, so that the reroute of the round that follows has 20% to take;
- it reads the capture constraints and repairs hold on the scan enable (SE) pins alone, with the
  ECO's top margin of 20 ps, every other register input and every output taken from the hold check,
  so that no functional D path is buffered there.

A trial on top-finish-7's first-round database sized 203 cells, left none over 256 ps, and took
capture hold at the SE pins from -4.2 to +35.0 ps with 2 buffers.

Stages
------

``make LEVEL=melodica_nr gds`` at commit 384a4af. The top's floorplan ran again, for the views of
stripe-finish-10, and wrote the same database byte for byte, so the power grid and placement
(top-place-16, on the views of stripe-finish-8) were kept by their stamps; the tree stage ran again
for the partition's new insertion figure (253.7 ps). The placement stage reads the partition's
slow view but its stamp does not hash it, so top-place-16 is the placement on stripe-finish-8's
views; the stages from the tree on read stripe-finish-10's.

.. list-table::
   :header-rows: 1

   * - Run
     - What the log reports
   * - top-cts-14
     - 3,246 cells added by repair; SS setup -22.9 ps, hold +10.4 ps; FF +144.2 and +10.0 ps; design
       area 160,386 um2 (79%)
   * - top-grt-15
     - no overflow, M7 at 0.13%; 97 cells added by repair; SS setup -2.4 ps, hold +3.0 ps; FF
       +159.6 and +10.0 ps
   * - top-route-7
     - 9 violations after the last iteration, which the ECO's reroute clears
   * - top-eco-9
     - clock trim pass 1 on the routed extraction (partition pins 238.1 to 296.2 ps, aimed at 296.2
       ps; 8 stages, 289.0 to 303.5 ps without wires on the new nets); shift hold at SS (276 buffers,
       -47.7 to +20.0 ps) and FF (111 buffers, -6.9 to +10.0 ps); slew and capture (243 cells sized
       up, one OR4x1 left at 300.0 ps, which is not a buffer or inverter; capture hold at the SE pins
       -55.0 to +36.6 ps with 4 buffers); round 1 (SS setup +14.6 ps, hold -21.5 ps, FF hold -6.9 ps
       before repair; 11 slew misses, 12 buffers, 1,919 hold buffers, every net routed again, 0
       violations); clock trim pass 2 on round 1's extraction (pins 309.8 to 347.6 ps, 3 stages taken
       out, 307.9 to 323.8 ps); shift hold again (14 and 12 buffers); slew and capture again (51 cells
       sized up, SE hold +83.0 ps, no buffer); round 2 (SS setup -14.1 ps, hold 0.0 ps, FF hold -7.9
       ps before repair; 4 slew misses, 4 buffers, 37 cells resized, 26 of them to another threshold,
       265 hold buffers, every net routed again, 0 violations); round 3 on round 2's extraction (SS
       setup +16.2 ps, hold +10.8 ps, FF hold -1.0 ps before repair; 2 slew misses, 2 cells resized,
       43 hold buffers, every net routed again, 0 violations)
   * - top-finish-8
     - fill, extraction and GDS: SS setup +20.8 ps, hold +18.9 ps; FF setup +187.0 ps, hold +18.4
       ps; design area 160,620 um2 (79%)

A scratch session on top-finish-8 with the flow's final extraction at SS found no driver pin over
the slew limit (place5164/Y, the worst of top-signoff-6, at 219.9 ps as a BUFx4f).

Partition input pins
--------------------

Counting the slew at every pin with the kit's 320 ps at SS (``set_max_transition 256`` and then
``320`` on the design in a scratch session, on the extraction of top-eco-9's second round) showed a
miss that the flow and sign-off do not see: 557 of the partitions' input pins stood over 320 ps,
up to 1,345.5 ps at ``u_stripe3/scan_in[3]``. The partition's timing views give their input pins
no slew limit, so at the top only the drivers' own pins are judged, and each of those met the limit.
The far ends are slow: a top scan input enters at the die's east edge, is buffered there by a
BUFx12, and runs about 265 um along the spine to the pin of ``u_stripe3`` beside the centre channel
(net992: 58.5 fF of wire); weight data nets run from the spine's middle to pins of two partitions.
Of the 557, 516 are weight data pins (mean 410.6 ps), 17 scan inputs and the other 24 weight address, noise
setting, row slot, pixel, BIST start and scan enable pins. The partition was signed off with a BUFx2 driving
each input, so its first cells see a slower edge at the top than they were judged with.

``flow/flat_timing.tcl`` now counts the pins over their limit in func at SS on both levels' final
netlists, where a partition's input is the input of the cell behind it, with that cell's Liberty
limit (commit d595f1a). On the views of top-signoff-6 and stripe-signoff-8 it failed: 668 pins over,
658 of them inside a partition, worst 1,405.9 ps at ``u_stripe3/input7164/A``.

A trial in a second working tree gave the partition's three views a ``max_transition`` of 320 ps on
each of their 323 input pins (``flow/abstract.tcl``) and ran the top from its floorplan to global
route: the tree stage then found 464 slew misses (19 without the limit) and repaired them, the
top's registers came 45 ps later (587.7 to 671.1 ps after the tree, against 543.5 to 610.4 ps), and
global route read SS setup -38.3 ps (-2.4 ps without). That run was stopped at global route, as
setup is not near enough to route; its placement added 1,559 buffers against 1,525. Its placement
log shows a difference to look at first: the detailed placement's improvement step raised the
wire length from 289,509 to 323,836 um (+11.9%, +20.9% in x), where in top-place-16 the same step
lowered it from 288,481 to 280,498 um (-2.8%). The views' limit was then committed (commit
c64173a) with the top's placement stamp hashing the views, so that ``make`` builds the top again on
them; that build has not been run.

A second trial in the same working tree, on the same limited views, ran the top's placement without
``improve_placement`` (the stage commands by hand, with a copy of ``flow/place.tcl`` that leaves that
step out), then the tree and global route: the tree added 3,392 cells (SS setup -1.3 ps, hold +12.7
ps; the top's registers at 584.2 to 643.3 ps, mean 604.4 ps), and global route read SS setup +10.3
ps, hold +20.4 ps, FF setup +163.9 ps, hold +10.1 ps, with no overflow (M7 at 0.02%). The placement
improvement step on the top is therefore the next change to make; ``flow/place.tcl`` serves the
partition too, whose stages would then run again, so the change has not been committed.

Sign-off
--------

``signoff run -j 8 --record signoff/melodica_nr.toml`` on top-finish-8, with stripe-signoff-8's run
in place, and the pending list of commit d595f1a, whose rows for slack and electrical stood from
top-signoff-6:

.. code-block:: text

   FAIL  electrical   25 of 26 items passed, 1122 s
           fail pending/*: nothing fails under the pending row melodica_nr:electrical: remove the row
   FAIL  slack        66 of 67 items passed, 1130 s
           fail pending/*: nothing fails under the pending row melodica_nr:slack: remove the row
   OPEN  mutants      1 of 2 items passed, 2276 s
   PASS  drc          3 of 3 items passed, 2792 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL melodica_nr (not signed off): 26 passed; failed: slack, electrical; open: mutants

Both rows were then taken off the pending list, and ``signoff run -j 4 signoff/melodica_nr.toml
--only slack,electrical --out build/signoff/melodica_nr.se`` on the same database passed both:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 513 s
   PASS  slack        66 of 66 items passed, 513 s
           setup/func/SS pass 0.020803 ns (at least 0), u_stripe2/out_valid to u_row_merger.half_frame_first[1]$_DFFE_PP_/D
           hold/func/SS pass 0.018862 ns (at least 0), scan_in[27] to u_stripe1/scan_in[7]
           hold/func/FF pass 0.018398 ns (at least 0), u_csr.weight_data[206]$_SDFFCE_PN0P_/QN to u_csr.weight_data[140]$_SDFFCE_PN0P_/SI
           setup/shift/SS pass 0.076815 ns (at least 0), u_stripe3/out_valid to u_row_merger.half_frame_last[0]$_DFFE_PP_/D
           hold/capture/SS pass 0.018822 ns (at least 0), u_weight_broadcast.wgt_data[214]$_DFFE_PP_/QN to u_csr.weight_data[114]$_SDFFCE_PN0P_/SI
           hold/shift/FF pass 0.00987 ns (at least 0), u_weight_broadcast.wgt_data[16]$_DFFE_PP_/QN to u_csr.weight_data[241]$_SDFFCE_PN0P_/SI
           slew/func/SS pass 0 pins over; worst hold9908/Y 0.3151 ns (at most 0.32)

Every mode meets setup and hold at every corner: func and mbist setup +20.8 ps and hold +18.9 ps at
SS, hold +18.4 ps at FF; shift and capture setup +76.8 ps and hold +18.8 ps at SS, hold +9.9 ps at
FF. Capture hold at the SE pins, which missed by 6.0 ps in top-signoff-6, no longer binds. No
driver pin is over the slew limit (worst 315.1 ps at SS, a hold buffer). The full run's other
checks passed: DRC (3 of 3), LVS, clocks (clock pins 36.1 ps at TT), IR (0.64% on VDD, 0.59% on
VSS), power (239 mW at TT, with each partition counted at the 52.63 mW of its own run), coverage
(99.82% of lines, 99.25% of branches) and levels. Mutants stay at 24 of 30 (80%, at least 85) and
15 of 20 for the control logic, the same survivors as before (:doc:`mutants-second`). With the two
rows gone, the top's only open check is mutants; the slew at the partitions' input pins above is a
miss that sign-off does not judge.

Own checks
----------

``make clock_report`` on stripe-finish-10 and top-finish-8 with their sign-off parasitics:

.. code-block:: text

   clock_report: insertion max 574.2 ps, mean 535.7 ps, limit 600 ps
   clock_report: skew 87.1 ps (487.1 to 574.2 ps), limit 100 ps
   clock_report: u_stripe0 clock pin at 303.3 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: u_stripe1 clock pin at 300.8 ps; inside max 259.4 ps, mean 232.4 ps, within its share of 300 ps
   clock_report: u_stripe2 clock pin at 315.0 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: u_stripe3 clock pin at 297.5 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: top trunk to the partition clock pins 315.0 ps, over its share of 300 ps
   clock_report: PASS func
   clock_report: phase2 to phase3 spacing 925.5 ps between means, 873.3 ps from the latest to the earliest edge
   clock_report: PASS shift

``make flat_timing`` on both final netlists with their sign-off parasitics:

.. code-block:: text

   flat_timing: func SS setup WNS 9.1 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   flat_timing: func SS slew, 561 pins over their limit, 561 of them inside a partition, worst 1400.5 ps at u_stripe3/input7164/A (limit 320.0 ps)
   flat_timing: FAIL, slew over the limit in func at SS
   flat_timing: shift SS setup WNS 71.5 ps TNS 0.0 ps, hold WNS 18.8 ps TNS 0.0 ps
   flat_timing: capture SS setup WNS 71.5 ps TNS 0.0 ps, hold WNS 18.8 ps TNS 0.0 ps
   flat_timing: mbist SS setup WNS 9.1 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 185.2 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 411.8 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: capture FF setup WNS 411.8 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: mbist FF setup WNS 185.2 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps

Flat timing meets setup and hold in every mode at SS and FF; it fails on slew alone, at the cells
behind the partitions' input pins (above).

On the final netlists of stripe-finish-10 and top-finish-8, the shift simulation passed 86 of 86
chains at the top, the MBIST run wrote and read all 72 macros in every
word (MBIST_FAIL 0, done 5,596 cycles after the start), the four-state run left no control
output unknown (``gate: unknown PASS``), and ``make slvt`` counted no SLVT cell. ``make shift_ir``
read 0.16% of drop (1.13 mV, VSS) at 40.38 mW in the partition, as before, and 0.63% (4.41 mV, VDD)
at 233.1 mW at the top.

``make idle_power`` on the netlists and TT extraction of stripe-signoff-8 and top-signoff-7 read
preview at 1080p30 at 12.63% and blanking at 7.36% of the 104.50 mW full load of standard cells,
within 15%.
