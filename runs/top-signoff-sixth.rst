Top: sixth sign-off, top-place-16 to top-signoff-6
==================================================

What changed after top-signoff-5
--------------------------------

The build folder of top-signoff-5 was not kept, so the top was built again from synthesis on the
views of the rebuilt partition (stripe-finish-8, :doc:`stripe-signoff-fifth`), with these changes
(commit fe98f1b):

- Top chains' pins: the six chains of the top's own flops start and end on the spine's edges, the
  first three on the west edge and the rest on the east, as the partitions' chains do since
  top-signoff-5. On the south edge, scan_in[81] stood 12 um under ``u_stripe2``, and its net rose
  140 um on M7 to its buffer in the spine at 420 ps against the slew limit of 320 ps. The floorplan
  check now holds those pins to the spine's edges; with scan_in[81] moved back to the south edge of
  the placed design by a scratch script, it failed (``check: FAIL: 1 ports off their side``), and on
  the placed design it passes.
- Second clock trim: the ECO's clock trim ran only on the routed design's extraction, where its own
  new stages had no wires, and the partitions' pins of top-signoff-5 ended 56 ps apart. A second pass
  (``ECO_CLOCK_PASS=2``) now runs on the extraction of the ECO's first round, measures each trim chain
  a stage, and takes stages out of a chain that came late as well as adding them where a pin is early.
- Third ECO round: round 2 writes ``5_3_eco_2``, which is extracted, and round 3 repairs on that
  extraction and routes again, for the -7.9 ps aclk to clk path that round 2's reroute left in
  top-signoff-5.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - What the log reports
   * - top-place-16
     - scan chains of 459 and 460 flops at the top; -390.7 ps with ideal clocks (TNS -65,312.3 ps),
       design area 160,065 um2 (79%)
   * - top-cts-13
     - 3,256 cells added by repair; SS setup -22.9 ps, hold +10.0 ps; FF +144.2 and +10.0 ps
   * - top-grt-14
     - no overflow, M7 at 0.13%; 101 cells added by repair; SS setup -1.7 ps, hold +3.0 ps; FF
       +159.6 and +10.0 ps
   * - top-route-6
     - 9 violations after the last iteration, which the ECO's reroute clears
   * - top-eco-7
     - clock trim pass 1 on the extraction at SS (pins 238.4 to 296.3 ps, aimed at 296.3 ps; 8
       stages, pins 289.3 to 304.2 ps without wires on the new nets), shift hold at SS then FF (273
       and 102 buffers), round 1 repaired and routed, then stopped with an error at its end, before
       writing its database: ``flow/eco.tcl`` had been edited during the round (the partition's leaf
       split), and OpenROAD reads a script as it runs it
   * - top-eco-8
     - the ECO's commands by hand from round 1 on, on top-eco-7's clock trim and shift hold: round 1
       (SS setup +15.2 ps, hold -20.8 ps, FF hold -8.9 ps before repair; 142 leaves and 86 scan
       output buffers sized up, 18 slew buffers, 1,900 hold buffers, every net routed again, 0
       violations); clock trim pass 2 on round 1's extraction (below); shift hold again at SS and FF
       (19 and 8 buffers); round 2 (SS setup +5.7 ps, hold -10.8 ps, FF hold -5.4 ps before repair; 7
       slew buffers, 9 cells sized up, 258 hold buffers, every net routed again, 0 violations); round
       3 on round 2's extraction read SS setup +10.2 ps, hold +27.0 ps, FF setup +199.3 ps, hold
       +16.0 ps and kept the database
   * - top-finish-7
     - fill, extraction and GDS of top-eco-8: SS setup +10.2 ps, hold +27.0 ps; FF setup +199.3 ps,
       hold +16.0 ps; design area 160,612 um2 (79%). The GDS was written by hand with the GDS of
       stripe-finish-10 (below)

Clock trim, second pass
-----------------------

On the extraction of round 1, where the first pass's stages have their wires:

.. code-block:: text

   eco_clock: u_stripe0/clk at 336.6 ps before the trim
   eco_clock: u_stripe1/clk at 313.0 ps before the trim
   eco_clock: u_stripe2/clk at 349.5 ps before the trim
   eco_clock: u_stripe3/clk at 328.9 ps before the trim
   eco_clock: top registers at 560.2 ps mean, the partitions' at their pin plus 252.9 ps
   eco_clock: 2 trim stages in front of u_clock_control.u_gate_stripe0.u_cell, 28.1 ps a stage
   eco_clock: 3 trim stages in front of u_clock_control.u_gate_stripe2.u_cell, 29.2 ps a stage
   eco_clock: 2 trim stages in front of u_clock_control.u_gate_stripe3.u_cell, 29.7 ps a stage
   eco_clock: partition pins aimed at 313.0 ps, the top's registers at 565.9 ps
   eco_clock: round 4, 1 stages taken from in front of u_clock_control.u_gate_stripe0.u_cell
   eco_clock: round 4, 1 stages taken from in front of u_clock_control.u_gate_stripe2.u_cell
   eco_clock: round 4, 1 stages taken from in front of u_clock_control.u_gate_stripe3.u_cell

A stage took 28 to 30 ps with its wires, against the 24 ps that the first pass planned, and the
untrimmed ``u_stripe1`` came 16.7 ps later after round 1 than on the routed design (296.3 to 313.0
ps), since round 1 routes every net again. The first pass's estimate left the pins 36.5 ps apart;
after the second pass its own estimate reads 305.2 to 325.7 ps.

Before the run, the second pass was tried in a scratch folder on top-eco-7's trimmed database with
the routed extraction: it found the chains, measured them and changed nothing; with its aim lowered
by 50 ps in a scratch copy, it took seven stages out and the pins returned to their untrimmed
arrivals, which exercised the removal.

How these stages ran
--------------------

top-place-16 to top-route-6 and top-eco-7's clock trim and shift hold ran with
``make LEVEL=melodica_nr gds`` at the files of commit fe98f1b less its leaf split, on the views of
stripe-finish-8. top-eco-7 stopped at the end of round 1 because ``flow/eco.tcl`` was edited while
the round ran. top-eco-8 ran the ECO stage's commands from round 1 on by hand, rounds 1 and 2 with
the ECO script of commit fe98f1b (the leaf split runs in the partition only), and round 3 with that
of commit 0d42621, which adds round 3's check; then the finishing stage's command. The top's stages
all read the views of stripe-finish-8. The partition's views were then written again from
stripe-finish-10 (mean insertion 253.7 ps against 252.9 ps; the LEF is the same byte for byte, the
Liberty views differ), and the top's GDS was written with stripe-finish-10's GDS by the GDS stage's
command. top-signoff-6 reads stripe-finish-10's views and GDS. The top's floorplan stamp hashes
the views, so ``make`` builds the top again from its floorplan on them.

Sign-off
--------

``signoff run -j 8 --record signoff/melodica_nr.toml`` on top-finish-7, started while stripe-signoff-8
was still running:

.. code-block:: text

   OPEN  electrical   21 of 25 items passed, 1714 s
           fail slew/func/SS: 10 pins over; worst place5164/Y 0.3525 ns (at most 0.32), place4893/Y 0.3303 ns (at most 0.32)
   OPEN  slack        65 of 66 items passed, 1716 s
           fail hold/capture/SS: -0.006031 ns (at least 0), stripe_scan_en[0]$_SDFFE_PN0P_/QN to u_csr.weight_data[97]$_SDFFCE_PN0P_/SE; 2 of 9535 endpoints miss, by 0.01198 ns in all
   OPEN  mutants      1 of 2 items passed, 2508 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3538 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail stripe_denoiser: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL melodica_nr (not signed off): 25 passed; failed: levels; open: mutants, slack, electrical

The check ``levels`` reads the partition's own run under ``build/signoff``, which a run empties
when it starts, and stripe-signoff-8 ended 44 minutes after this run began. Once it had ended,
``signoff run --only levels --out build/signoff/melodica_nr.levels`` passed (1 of 1 items), on the
same GDS. The next full run of the top starts after the partition's.

Func and mbist now meet setup at SS (+10.2 ps, setting_height[6] into the weight broadcast, where
top-signoff-5 read -7.9 ps on the same kind of aclk to clk path) and hold at every corner (+16.4 ps
at FF). Shift meets setup and hold at every corner (+80.4 ps and +21.6 ps at SS). Capture misses
hold at SS by 6.0 ps on 2 endpoints: the retimed scan enable of ``u_stripe0`` into the SE pins of the
register block's flops, which the flow's ECO does not time (it repairs hold in func and in shift).
It passes at TT (+0.9 ps) and FF (+7.6 ps). Slew misses at 10 driver outputs, worst 352.5 ps: nine
are BUFx3 placement buffers of weight data or address bits that each drive two partitions' pins,
and one a BUFx2 of a pixel bit into ``u_stripe0``. The top chains' scan pins no longer miss. DRC
(0 markers), LVS, clocks (clock pins 36.6 ps at TT), gate-level runs, exceptions and IR (0.58% on
VDD, 0.50% on VSS) pass; this version of the command states the workload's power at the top as
28.47 mW at TT.

Own checks
----------

``make clock_report`` on stripe-finish-10 and top-finish-7 with their sign-off parasitics:

.. code-block:: text

   clock_report: insertion max 575.6 ps, mean 535.6 ps, limit 600 ps
   clock_report: skew 89.3 ps (486.3 to 575.6 ps), limit 100 ps
   clock_report: u_stripe0 clock pin at 302.8 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: u_stripe1 clock pin at 301.9 ps; inside max 259.4 ps, mean 232.4 ps, within its share of 300 ps
   clock_report: u_stripe2 clock pin at 316.4 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: u_stripe3 clock pin at 294.8 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: top trunk to the partition clock pins 316.4 ps, over its share of 300 ps
   clock_report: top registers 486.3 to 554.3 ps, mean 524.3 ps
   clock_report: PASS func
   clock_report: phase2 to phase3 spacing 921.4 ps between means, 869.2 ps from the latest to the earliest edge
   clock_report: PASS shift

Insertion fell from 616.8 to 575.6 ps and skew from 115.1 to 89.3 ps, within their limits. The
partitions' pins stand 21.6 ps apart (56 ps in top-signoff-5). The trunk to the partitions' pins,
which the script measures behind the partitions' clock gates, takes 316.4 ps against its share of
300 ps; the script does not judge that share.

``make flat_timing`` on both final netlists with their sign-off parasitics:

.. code-block:: text

   flat_timing: func SS setup WNS 7.7 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   flat_timing: shift SS setup WNS 75.1 ps TNS 0.0 ps, hold WNS 21.6 ps TNS 0.0 ps
   flat_timing: capture SS setup WNS 75.1 ps TNS 0.0 ps, hold WNS -6.0 ps TNS -12.0 ps
   flat_timing: mbist SS setup WNS 7.7 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 198.2 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 428.6 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: capture FF setup WNS 428.6 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: mbist FF setup WNS 198.2 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps

On the final netlists of stripe-finish-10 and top-finish-7, the shift simulation passed 86 of 86
chains at the top and 20 of 20 in the partition, the MBIST run wrote and read all 72 macros
(MBIST_FAIL 0, done 5,596 cycles after the start), the four-state run left no control output
unknown, and ``make slvt`` counted no SLVT cell in 236,841. ``make shift_ir`` on stripe-finish-10 and top-finish-7 read 0.16% of drop (1.13 mV, VSS) at 40.38 mW
in the partition (limit 0.8%) and 0.63% (4.40 mV, VDD) at 233.1 mW at the top (limit 1.6%).

``flow/idle_power.py`` on the netlists and TT extraction of stripe-signoff-8 and top-signoff-6 read
preview at 1080p30 at 12.63% and blanking at 7.36% of the 104.49 mW full load of standard cells,
within 15%.

``.ci/run`` passed from a fresh clone of commit e68bb95 with an empty HOME in 1,076 s.
