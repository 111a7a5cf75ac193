Partition rebuilt for the checks' arming: stripe-place-17 to stripe-signoff-6
==============================================================================

Why
---

The gate-level run of top-signoff-3 from seed 1 on the top's final netlist stopped at the second
clk edge on the partition RTL's ``stripe_input`` slot check. At power-up the top's reset stages
start at random values, so a partition can see a reset of one to three edges before the reset from
the pin arrives, while the logic that drives its inputs is still out of reset; one reset edge armed
the check. Commit 0570c5b arms the RTL's checks at the fifth edge in a row that samples the reset,
in every module that has them (the interface asks for a reset of at least eight edges). Synthesis
drops the checks and their registers, but the new code moves Yosys's generated names: a trial
synthesis with the change in ``stripe_input`` alone gave a netlist whose ``diff`` against
stripe-finish-6's synthesized netlist ran to 407,172 lines, while a synthesis of the unchanged RTL
matched it byte for byte. So the partition was built again from synthesis with
``make LEVEL=stripe_denoiser gds abstract`` and signed off again.

The flow files changed in the same commits touch the partition only in branches that run at the top
(the ECO's input and rounds, the scan output buffers, the trunk rule and the shift hold session).

Stages
------

.. list-table::
   :header-rows: 1

   * - Run
     - What the log reports
   * - stripe-place-17
     - 48,139 cells synthesized; placed WNS +1.7 ps, hold +17.0 ps, design area 20,281 um2 (57%)
   * - stripe-cts-7
     - 776 cells added by repair; SS setup +0.1 ps, hold +14.3 ps; FF +208.5 and +10.0 ps
   * - stripe-grt-7
     - 291 cells added by repair; SS setup +6.0 ps, hold +24.9 ps; FF +226.7 and +10.0 ps
   * - stripe-route-8
     - 0 violations after the last iteration
   * - stripe-eco-6
     - before repair on the extraction: SS setup -7.0 ps, hold +2.2 ps, FF hold -1.6 ps; 306 leaves
       sized up, 4 slew nets (8 buffers), 23 setup endpoints, 446 hold buffers; every net routed
       again with 0 violations, and 0 nets named by markers
   * - stripe-finish-7
     - SS setup +2.0 ps, hold +28.3 ps; FF setup +239.4 ps, hold +3.4 ps; design area 20,496 um2
       (57%); mean clock insertion 306.9 ps over 9,108 registers, which the top's tree reads
   * - stripe-signoff-6
     - ``signoff run signoff/stripe_denoiser.toml -j 5 --record``: SIGNOFF PASS, 27 checks passed

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS stripe_denoiser: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - stripe-signoff-5
     - stripe-signoff-6
   * - setup func SS, TT, FF (ps)
     - +8.5, +222.7, +294.4
     - +2.0, +230.3, +309.2
   * - hold, every mode, SS, TT, FF (ps)
     - +14.6, +9.5, +5.8
     - +28.3, +11.9, +3.4
   * - setup shift and capture SS (ps)
     - +20.4
     - +20.2
   * - clock arrival SS, skew, slew (ps)
     - 284.3, 35.6, 43.6
     - 286.9, 49.7, 51.5
   * - static drop at the workload's power
     - 0.69% (4.81 mV), 52.42 mW
     - 0.62% (4.33 mV), 52.45 mW
   * - synthesized and placed cells, utilisation
     - 48,242 and 51,735, 57.4%
     - 48,139 and 51,545, 57.4%
   * - mutants, control mutants
     - 28 of 30, 16 of 20
     - 28 of 30 (93.3%), 16 of 20 (80%)
   * - coverage, lines and branches
     - 100.0%, 99.74%
     - 100.0%, 99.74%

Every check passed, gate-level runs included (24 of 24 items). The setup margin at SS is 6.5 ps
smaller than on the build before and the hold margin at FF 2.4 ps smaller; both stay positive.
