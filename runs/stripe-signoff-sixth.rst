Partition on the repeatable flow: stripe-signoff-11
===================================================

stripe-finish-12 is the partition that ``make LEVEL=stripe_denoiser gds abstract`` builds from commit
659d3e5 on, with the macro gates fed in name order and the ECO in two rounds (:doc:`flow-repeat`).
``signoff run -j 6 signoff/stripe_denoiser.toml`` ran every check on it in 53 minutes 40 seconds,
at commit 30f9ad1:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 964 s
   PASS  electrical   25 of 25 items passed, 956 s
   PASS  clocks       20 of 20 items passed, 2346 s
   PASS  ir           2 of 2 items passed, 2552 s
   PASS  gatesim      24 of 24 items passed, 2834 s
   PASS  drc          3 of 3 items passed, 2921 s
   PASS  mutants      2 of 2 items passed, 3210 s
   SIGNOFF PASS stripe_denoiser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - stripe-signoff-10 (stripe-finish-10)
     - stripe-signoff-11 (stripe-finish-12)
   * - setup, func and mbist, SS / TT / FF
     - +9.0 / +221.6 / +296.3 ps
     - +12.9 / +233.6 / +306.7 ps
   * - setup, shift and capture, SS
     - +14.3 ps
     - +25.2 ps
   * - hold, every mode, SS / TT / FF
     - +31.4 / +14.6 / +3.5 ps
     - +37.0 / +22.1 / +12.8 ps
   * - clock skew, port skew, clock slew
     - skew not listed, 24.7 ps, 36.8 ps
     - 50.9 ps, 25.6 ps, 39.9 ps
   * - power, static IR drop
     - 52.63 mW, 0.57%
     - 52.62 mW, 0.55% (3.83 mV)
   * - placed cells, utilisation
     - 53,599, 58%
     - 53,908, 57.9%
   * - mutants, control
     - 28 of 30, 16 of 20
     - 28 of 30 (93.3%), 16 of 20 (80%)

The run was not made with ``--record``, so ``runs/signoff.csv`` still holds the figures of
stripe-signoff-10 and top-signoff-13, the last pair run through sign-off together. The top has not yet run on
stripe-finish-12's views to the end: its rebuild (top-place-18 on) was still routing when this was
written, and its own sign-off and own checks have not run.

Own checks of the partition alone
---------------------------------

On stripe-finish-12, ``make LEVEL=stripe_denoiser shift`` shifted random data through all 20 chains
of the final netlist (``shift: 20 passed, 0 failed``), and the partition's half of ``make shift_ir``
(``signoff run -j 3 signoff/stripe_denoiser_shift.toml --only power,ir``) read 40.40 mW and
0.16% (1.09 mV) of static drop on the shift workload, against 40.38 mW and 0.16% on
stripe-finish-10. The checks that need the top's final netlist (flat timing, the clock report,
MBIST, the four-state run, the SLVT count and idle power) wait for the top's rebuild.

The layout picture ``runs/stripe_denoiser_final.png`` is that of stripe-finish-12.
