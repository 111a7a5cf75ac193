Partition rebuilt on a new build machine: stripe-place-18 to stripe-signoff-8
==============================================================================

Why
---

The build folder of stripe-signoff-6 was not kept, so the partition was built again from synthesis
with ``make LEVEL=stripe_denoiser gds abstract``, with the RTL of commit 0570c5b and the flow files
of the working tree, which differed from commit cf3a42b only in branches that run at the top (the
top's third ECO round). The top needs the partition's views, and its sign-off the partition's GDS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - What the log reports
   * - stripe-place-18
     - 48,139 cells synthesized (as sign-off counts them); placed WNS +1.7 ps, hold +17.0 ps,
       design area 20,281 um2 (57%): equal to stripe-place-17
   * - stripe-cts-8
     - 797 cells added by repair (776 in stripe-cts-7, whose scripts read the same branches for the
       partition; the cause of the difference was not traced); SS setup +0.1 ps, hold +14.3 ps; FF
       +208.5 and +10.0 ps
   * - stripe-grt-8
     - 307 cells added by repair; no overflow; SS setup +6.0 ps, hold +24.1 ps; FF +223.4 and +10.0
       ps
   * - stripe-route-9
     - 0 violations after the last of seven iterations
   * - stripe-eco-7
     - before repair on the extraction: SS setup -4.8 ps, hold -10.3 ps, FF hold -5.8 ps; 306 leaves
       sized up, 5 slew nets (9 buffers), 13 cells sized up, 459 hold buffers; every net routed again
       with 0 violations
   * - stripe-finish-8
     - SS setup +10.1 ps, hold +26.3 ps; FF setup +229.0 ps, hold +5.1 ps; design area 20,500 um2
       (57%); the views' mean insertion 252.9 ps (249.6 ps for stripe-finish-7)
   * - stripe-signoff-7
     - ``signoff run -j 4 --record signoff/stripe_denoiser.toml``: SIGNOFF FAIL, 26 checks passed,
       clocks failed (below)

stripe-signoff-7
----------------

.. code-block:: text

   FAIL  clocks       16 of 20 items passed, 1839 s
           fail slew/func/TT: 61.66 ps (at most 60), u_column_inverse2.entry[23]$_DFFE_PP_/CLK; 7 of 9108 pins over
   SIGNOFF FAIL stripe_denoiser (not signed off): 26 passed; failed: clocks

The same 7 pins fail in every mode. Every other check passed: setup +10.1 ps at SS, hold +5.1 ps at
FF (a scan path into ``u_column_forward2.state_pair[7]``), IR 0.57%, 52.46 mW, DRC, LVS, the
gate-level runs, 28 of 30 mutants.

A script in a scratch folder read the 7 pins on stripe-finish-8 with sign-off's TT parasitics. They
hang on one leaf, ``clkbuf_leaf_114_clk`` (BUFx12) with 30 sinks: 22 stand within 10 um of it at 28
to 37 ps of slew, and 8 stand 22 to 28 um east at 59.9 to 61.7 ps. The next worst leaf reads 49.9
ps. At SS the same leaf reads 68.6 ps against 57.9 ps for the next one. Distance alone does not
pick it out: 13 leaves reach farther, up to 48 um, and pass, so the routing of its east branch
decides.

Leaf split
----------

The ECO (``flow/eco.tcl``) now gives a leaf whose sinks reach more than 15 um from it, at least
three of them, a second BUFx12 from the same branch, placed among those sinks, which take it as
their leaf. On stripe-route-9 that picks 17 of the 306 leaves. A second buffer from the branch,
rather than behind the leaf, keeps the far sinks' arrival near their neighbours'.

.. list-table::
   :header-rows: 1

   * - Run
     - What the log reports
   * - stripe-eco-8
     - the ECO with the leaf split: 17 leaves split, 575 cells added, 1,457 nets changed; routed
       again with 0 violations and 0 nets named by markers
   * - stripe-finish-9
     - SS setup +7.0 ps, hold +27.2 ps; FF setup +229.8 ps, hold -0.5 ps, on a scan path from
       ``u_detail_delay.collect[163]`` to ``ring_wdata[118]``/SI, launched at 155.5 ps and captured
       at 204.1 ps (48.6 ps of skew, 12 ps of which pessimism removal returns)
   * - stripe-eco-9
     - the ECO with the leaf split and a hold margin of 20 ps, as at the top: 6,786 endpoints within
       the margin, and repair stopped at RSZ-0060 after 5,571 hold buffers (10% of the cells)
   * - stripe-eco-10
     - the leaf split and a hold margin of 16 ps: 17 leaves split, 5 slew nets (9 buffers), 14 cells
       sized up, 2,445 hold buffers (459 at 12 ps in stripe-eco-7); routed again with 0 violations
       and 0 nets named by markers
   * - stripe-finish-10
     - SS setup +9.0 ps, hold +31.4 ps; FF setup +226.5 ps, hold +3.5 ps; design area 20,649 um2
       (58%)

Hold margin
-----------

The leaf split moves clock arrivals, and the reroute after repair took 12.5 ps of FF hold from the
margin of 12 ps on a scan path. Most scan connections stand close to the hold limit: on
stripe-finish-9 at FF, 528 endpoints were within 14 ps, 1,960 within 16 ps and 6,286 within 20 ps
(a scratch count with ``find_timing_paths`` on the finishing stage's FF extraction). A margin of 20
ps ran out of buffers (stripe-eco-9), so the partition now repairs with 16 ps.

How these stages ran
--------------------

stripe-place-18 to stripe-finish-8 ran with ``make LEVEL=stripe_denoiser gds abstract``.
stripe-eco-8 to stripe-eco-10 ran the ECO stage's command by hand, with a copy of the ECO script
outside the checkout, because the top's ECO stage was running on ``flow/eco.tcl`` at the time and
OpenROAD reads a script as it runs it: an edit of that file during the top's first round had
stopped that round at its end with an error, and the round was run again (:doc:`top-signoff-sixth`).
The copy of stripe-eco-10 is the ECO script of commit 10f468d byte for byte. Commit 0d42621 then
added a branch that runs only in the top's third round, and the partition's ECO stamp was written
by hand for that file, dated before the ECO's database, so that ``make`` does not
run the partition's ECO again; its log of stripe-eco-8 was overwritten by
stripe-eco-9 and 10, and its figures above were read before that. stripe-finish-9 and
stripe-finish-10 ran with ``make LEVEL=stripe_denoiser gds``.

stripe-signoff-8
----------------

``signoff run -j 4 --record signoff/stripe_denoiser.toml`` on stripe-finish-10:

.. code-block:: text

   SIGNOFF PASS stripe_denoiser: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - stripe-signoff-6
     - stripe-signoff-8
   * - setup func SS, TT, FF (ps)
     - +2.0, +230.3, +309.2
     - +9.0, +221.6, +296.3
   * - hold, every mode, SS, TT, FF (ps)
     - +28.3, +11.9, +3.4
     - +31.4, +14.6, +3.5
   * - setup shift and capture SS (ps)
     - +20.2
     - +14.3
   * - clock pin slew at TT (ps)
     - 51.5
     - 36.8
   * - static drop at the workload's power
     - 0.62% (4.33 mV), 52.45 mW
     - 0.57% (3.98 mV), 52.63 mW
   * - mutants, control mutants
     - 28 of 30, 16 of 20
     - 28 of 30 (93.3%), 16 of 20 (80%)
   * - coverage, lines and branches
     - 100.0%, 99.74%
     - 100.0%, 99.74%

The partition's own scan shift simulation passed 20 of 20 chains on stripe-finish-10's netlist.
