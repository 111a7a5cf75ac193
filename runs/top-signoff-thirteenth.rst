Top sign-off and own checks on top-finish-16
============================================

These runs judge top-finish-16, the top rebuilt on stripe-finish-13's views with the RTL of commit
7e391db and the constraints of commit 5d8752b (:doc:`top-signoff-twelfth`). The layout did not
change. Sign-off ran again to record the new exception figure, and the top's views and the own
checks ran on it for the first time.

The exception record
--------------------

top-signoff-16 failed ``record`` on 5,926 excepted endpoints against the 5,920 that
``runs/signoff.csv`` held from top-signoff-13. Sign-off's own audit of the exceptions in capture and
shift lists, for each launch phase, the endpoints that the ``rst_n`` cuts into ``phase0`` cover:

.. code-block:: text

   before-pair  phase1  phase0  u_stripe0/rst_n  u_reset_control.first_stage$_DFF_P_/D
                m_axis_tvalid$_SDFFE_PN0P_/D  s_axis_tready$_DFF_P_/D  s_axil_bresp[1]$_SDFFE_PN0P_/D ...
   covers       set_false_path  flow/constraints/melodica_nr_ports.sdc:182  5     (three times, in each mode)

Five endpoints are covered for each of the three other phases. The BRESP register is the new one:
since commit 7e391db its response state reads the ``rst_n`` pin, so the pin reaches its D input,
and each of the three cuts into ``phase0`` covers it in both capture and shift, which is the six
endpoints. The RTL change was meant, so the figure was recorded.

top-signoff-17
--------------

``signoff run --record`` with every check on top-finish-16 at commit 06e824a, with stripe-signoff-12
in place, ended in SIGNOFF OPEN with 28 checks passed and the mutants open (``record`` is not
judged in a run that records):

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  clocks       29 of 29 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN melodica_nr (not signed off): 28 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - func and mbist setup (ps)
     - +18.3
     - +109.5
     - +153.1
   * - func and mbist hold (ps)
     - +34.8
     - +27.8
     - +18.7
   * - shift and capture setup (ps)
     - +60.5
     - +298.3
     - +431.6
   * - shift and capture hold (ps)
     - +21.3
     - +20.7
     - +16.1

The clock pins' slew is 36.7 ps at TT, the port registers' skew at most 16.2 ps on clk and 8.1 ps on
aclk in func and 49.9 ps on ``phase0`` in the test modes, and the static drop 0.735% (5.15 mV) on VDD
at 238.9 mW. DRC ran on 415 of the die's 2,072 windows. The bench took 42.9 s of RTL simulation,
against 36.0 s at commit 5d8752b, while the shift simulation and a flat timing run shared the
machine. Sign-off's note says that runs over 40 s slow the gate-level and mutant checks.

top-signoff-18
--------------

``signoff run`` with every check, without ``--record``, on the same layout at commit 29632c3 ended in
SIGNOFF OPEN with 29 checks passed, ``record`` among them, and the mutants open with the same
figures:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN melodica_nr (not signed off): 29 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, faults

Every figure of top-signoff-17 came out the same, except the bench's 42.0 s of RTL simulation, with
sign-off's other checks running beside it.

The top's views
---------------

``make views`` wrote the abstract and one timing model a corner, each in a session of its own:

.. code-block:: text

   abstract_top: slow view: 463 arcs, clk pin 3.62 fF, slowest clock-to-output 993.7 ps at scan_out[32]
   abstract_top: typical view: 463 arcs, clk pin 3.80 fF, slowest clock-to-output 759.7 ps at scan_out[69]
   abstract_top: fast view: 463 arcs, clk pin 4.08 fF, slowest clock-to-output 620.1 ps at scan_out[69]
   abstract_top: slow view: slowest clock-to-output 993.7 ps at scan_out[32]; fast over slow 0.62

Flat timing
-----------

``make flat_timing`` read both final netlists with sign-off's extraction, each mode and corner in a
session of its own. Its first run passed func and mbist and stopped in shift at both corners and
in capture at SS at ``write_sdc``: the test branch of the port constraints, which commit 5d8752b rewrote, sets a
variable ``name`` in its loop over the ``rst_n`` endpoints, and the script used the same global for
its own file names, so it tried to write ``flat_u_stripe3/u_window_rows...D.sdc``. Commit a3869bb
gives the script's names a variable of their own; the constraints were left as they are, since they
are an input of every stage of the built layout. Capture at FF, which started after the change,
ran through, and the shift and capture runs at both corners were then repeated:

.. code-block:: text

   flat_timing: func SS setup WNS 13.0 ps TNS 0.0 ps, hold WNS 37.0 ps TNS 0.0 ps
   flat_timing: func SS slew, no pin over its limit
   flat_timing: mbist SS setup WNS 13.0 ps TNS 0.0 ps, hold WNS 37.0 ps TNS 0.0 ps
   flat_timing: shift SS setup WNS 49.4 ps TNS 0.0 ps, hold WNS 26.2 ps TNS 0.0 ps
   flat_timing: capture times phase0 from mbist_start[0]$_SDFF_PN0_/QN into u_stripe1/bist_start$_SDFF_PN0_/D, slack 327.0 ps
   flat_timing: capture times phase0 from mbist_start[0]$_SDFF_PN0_/QN into u_stripe2/bist_start$_SDFF_PN0_/D, slack 1375.9 ps
   flat_timing: capture times phase0 from mbist_start[0]$_SDFF_PN0_/QN into u_stripe3/bist_start$_SDFF_PN0_/D, slack 2305.1 ps
   flat_timing: capture SS setup WNS 49.4 ps TNS 0.0 ps, hold WNS 26.2 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 133.9 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
   flat_timing: mbist FF setup WNS 133.9 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 430.6 ps TNS 0.0 ps, hold WNS 12.8 ps TNS 0.0 ps
   flat_timing: capture FF setup WNS 430.6 ps TNS 0.0 ps, hold WNS 12.8 ps TNS 0.0 ps

Every mode meets setup and hold at SS and FF. The capture check fails on the constraints from
before commit 5d8752b: the same script, run in a scratch copy of the tree with the constraints as
they stood before that commit, on the flow's own final views (6_final.v with 6_final_SS.spef at
both levels), gave

.. code-block:: text

   flat_timing: 960 endpoints have no path in capture, 960 of them timed in func
   Error: flat_timing.tcl, 101 flat_timing: capture leaves the phase0 paths into u_stripe1's mbist_start register untimed

because those constraints cut every ``phase0`` launch into ``u_stripe1``'s reset-bearing port
registers. Flat timing leaves out what the constraints cut or relax: the paths from the ``rst_n``
pin into another phase's registers in shift and capture, the setup of ``scan_out`` outside test and
the scan inputs' paths there (bounded at 3,772 ps), four clk periods for ``scan_en`` and the retimed
scan enables in capture, and the 960 endpoints that only an SRAM reaches in shift and capture, all
of them timed in func.

Clock report, simulations and power
-----------------------------------

.. code-block:: text

   clock_report: insertion max 544.8 ps, mean 514.0 ps, limit 600 ps
   clock_report: skew 88.9 ps (455.9 to 544.8 ps), limit 100 ps
   clock_report: top trunk to the partition clock pins 286.6 ps, within its share of 300 ps
   clock_report: top registers 455.9 to 534.9 ps, mean 500.1 ps
   clock_report: phase3 to phase0 spacing 936.0 ps between means, 885.1 ps from the latest to the earliest edge
   shift: 86 passed, 0 failed                  (melodica_nr with four partitions)
   shift: 20 passed, 0 failed                  (stripe_denoiser, stripe-finish-13)
   gate: 72 macros, 72 written and read in every word
   gate: mbist PASS
   gate: unknown PASS
   slvt: whole design      238322 cells: SLVT 0, LVT 51685, RVT 186637, SRAM 0; SLVT 0.00%
   idle: preview is 12.58% of full load, within the limit of 15%
   idle: blanking is 7.31% of full load, within the limit of 15%
   shift_ir, stripe_denoiser: power_mw=40.40, drop 0.156% (1.09 mV)
   shift_ir, melodica_nr:     power_mw=233.05, VDD 0.440% (3.08 mV) at clock_port_buffer_0, VSS 0.421% (2.95 mV)

The clk skew over every register of both levels rose from 61.6 ps on top-finish-15 (490.4 to
552.0 ps) to 88.9 ps, within the limit of 100 ps. The earliest arrival is a top register's, at
455.9 ps, the arrival at which sign-off's port check in the test modes names the top's
``slot_start[0]`` (mean 505.8 ps). Why the top's earliest registers came 34.5 ps earlier than in
top-finish-15 was not traced. The partitions' registers end at 544.8 ps, and the trunk to their clock pins
takes 286.6 ps of its 300 ps share.

Left open
---------

- The mutants bar at the top (24 of 30 against 26), as before, in ``signoff/pending``.
- The port constraints' test branch sets global variables (``name``, ``end``, ``start``, ``phase``
  and others) in whatever script reads them. Only flat timing was hit; the ECO steps and the clock
  report that read the test constraints use none of these names after reading them, which was read
  from their sources, not tested.
- The finishing stage's own report read +0.2 ps of func setup at SS on ``rst_n`` into the BRESP
  register, where sign-off reads the worst func path at +18.3 ps. The reset tap step's 20 ps margin
  was not raised, since sign-off passes and a new ECO would rebuild the routed top.
