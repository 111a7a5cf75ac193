Top: tenth sign-off, the shortened trunk, top-eco-13 to top-signoff-13
=====================================================================

What changed after top-signoff-11
---------------------------------

top-signoff-10 and top-signoff-11 passed every check but mutants, and the own clock script read the
top's trunk to the partitions' clock pins at 309.9 ps against the specification's share of 300 ps
(:doc:`top-signoff-ninth`). A trace of the clock path to each partition's first clock buffer on
top-finish-11 (SS, its flow extraction, late arrivals with the 5% derate) showed where the time
went, for ``u_stripe1``, whose trunk had no trim stage in front of its gate:

.. code-block:: text

   clock_port_buffer_0        BUFx12  out  45.2 ps   in 10.8 ps   5 loads
   partition_clock_1_0        BUFx12  out  76.4 ps   in 46.1 ps
   partition_clock_1_1        BUFx12  out 118.4 ps   in 85.1 ps
   partition_clock_1_2        BUFx12  out 165.7 ps   in 129.9 ps
   partition_clock_1_3        BUFx12  out 206.2 ps   in 173.8 ps
   partition_clock_1_4        BUFx12  out 244.7 ps   in 212.8 ps
   u_gate_stripe1.u_cell      ICGx4   out 294.3 ps   in 255.1 ps
   u_stripe1/clkbuf_0_clk/A           312.2 ps

Each trunk's first repeater (``partition_clock_N_0``) stands beside the port's buffer, 0.9 ps of wire
from it, and adds a BUFx12 stage of about 30 ps that carries no wire: ``build_trunk`` places the
repeaters at 0, 1/n, ... of the trunk's length. The trim of the ECO's first step then brought the
other partitions' pins to the slowest trunk's, and the top's delay chain of four stages had been
built to meet it, so that both ends stood near 300 ps.

``flow/eco_clock.tcl`` is top-only. Its first pass now, before the trim:

- takes out the four repeaters beside the port's buffer, after checking that each stands within
  10 um of it, and hands their loads to the port's net;
- makes the port's buffer a ``BUFx24``, since it now drives the four trunks' first wires;
- counts the top's delay chain (``clock_delay_*``) with its trims, so that every stage but the
  first may be taken out when the partitions' pins come earlier.

``flow/clock_gates.tcl`` and ``flow/cts.tcl``, which the partition reads too, were not changed, so
the partition's stamps stand.

Stages
------

``make LEVEL=melodica_nr gds`` ran the top's ECO rule from its start on top-route's database
(top-eco-13, 2 hours 20 minutes on eight threads) and finished it (top-finish-12). The first
clock pass, on the extraction of the routed design, read the pins before and after the repeaters
went; the second numbers are low, because the changed nets had no wire yet:

.. code-block:: text

   eco_clock: u_stripe0/clk at 262.8 ps before the trim
   eco_clock: u_stripe1/clk at 309.3 ps before the trim
   eco_clock: u_stripe2/clk at 241.6 ps before the trim
   eco_clock: u_stripe3/clk at 263.5 ps before the trim
   eco_clock: clock_port_buffer_0 made a BUFx24, 5 loads
   eco_clock: u_stripe1/clk at 258.4 ps with the trunk shortened, its new wires not yet routed
   eco_clock: 4 stages in the top's delay chain, 27.2 ps a stage
   eco_clock: partition pins aimed at 258.4 ps, the top's registers at 512.1 ps
   eco_clock: 9 buffers added, 2 taken out, top registers at 515.8 ps mean after the trim

The second pass, on the extraction of the ECO's first round with those wires, found ``u_stripe1``
at 288.7 ps and took four trim stages out again:

.. code-block:: text

   eco_clock: u_stripe0/clk at 311.7 ps before the trim
   eco_clock: u_stripe1/clk at 288.7 ps before the trim
   eco_clock: u_stripe2/clk at 352.6 ps before the trim
   eco_clock: u_stripe3/clk at 318.1 ps before the trim
   eco_clock: partition pins aimed at 288.7 ps, the top's registers at 542.4 ps
   eco_clock: u_stripe2/clk at 305.4 ps after the trim
   eco_clock: 0 buffers added, 4 taken out, top registers at 543.9 ps mean after the trim

Its rounding left ``u_stripe2`` one part of a stage (2.28 stages wanted, 2 taken) behind the others.
The rest of the ECO repaired as before (1,776 cells in round 1, 162 in round 2, none in round 3;
2 and 10 shift hold buffers in the last shift pass). The routing check then found one marker
between two nets, and the ECO's reroute of both did not clear it:

.. code-block:: text

   route_check: 24268 routed nets, 1 markers on a grid of 10 um, report build/melodica_nr/5_3_eco_check.rpt
   eco_drc: Corner Spacing between net13219 and net13401: routing net13219 and net13401 again
   [INFO DRT-0199]   Number of violations = 75.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.      (3rd, guides tiles)
   route_check: 24268 routed nets, 1 markers on a grid of 10 um, report build/melodica_nr/5_3_eco_check_2.rpt
   violation type: Corner Spacing
           srcs: net:net13219 net:net13401
           bbox = (415.9980, 230.5130) - (416.0160, 230.5210) on Layer M3

The two nets are hold buffer chains along the spine's north edge (``hold13229`` to ``hold13420``,
``hold13411`` to ``place6822``); the marker stands on the input pin of ``hold13420``. Its box, 18 by
8 nm, gives a corner-to-corner distance of 19.7 nm against the kit deck's M3.S.6 of 20 nm. The
finishing stage then read:

.. code-block:: text

   corner SS: setup 11.8 ps, hold 36.1 ps
   corner FF: setup 208.7 ps, hold 8.8 ps
   tns max 0.0
   Design area 160656 um^2 79% utilization.

Sign-off run top-signoff-12
---------------------------

``signoff run -j 12 signoff/melodica_nr.toml`` on top-finish-12, with stripe-signoff-10's run in
place, in 31 minutes:

.. code-block:: text

   PASS  slack        66 of 66 items passed, 991 s
   PASS  electrical   25 of 25 items passed, 989 s
   PASS  clocks       29 of 29 items passed, 1280 s
   PASS  ir           2 of 2 items passed, 1362 s
   OPEN  mutants      1 of 2 items passed, 1151 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1798 s
           note: the deck ran on 415 of the die's 2072 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1845 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN melodica_nr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The DRC check ran its deck on a draw of 415 windows, and this run does not say whether the window
with the M3 corner marker was among them; the marker was therefore not shown clean, and it stood on
the pending list under ``route_check`` until top-eco-14 below. Routing reads 0 violations, 0 shorts and 0 opens of 24,273
signal nets.

Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func and mbist
     - +11.8 / +151.0 / +217.9
     - +36.1 / +20.0 / +8.8
   * - shift and capture
     - +74.5 / +301.0 / +411.3
     - +20.3 / +13.6 / +10.8

Setup at SS lost 11.3 ps against top-signoff-10 (+23.1 ps), on ``u_stripe2/out_row_start`` into
``u_row_merger.assembly[489]``: the top's registers now stand about 12 ps earlier against
``u_stripe2``'s pin. Hold at FF in func lost 10.8 ps (+19.6 to +8.8 ps) on ``scan_in[68]`` into
``u_stripe3/scan_in[8]``. IR 0.60% on VDD (4.18 mV) and 0.54% on VSS (3.77 mV) at 238.9 mW; clock
pin slew 29.5 ps at TT; clk port skew 16.1 ps at SS against 47.2 ps; 14,110 cells by sign-off's
count, 22,940 placed; utilisation 79.3%. The bench's RTL simulation took 39.9 s in this run, with
the flat timing and clock scripts running beside it on the same machine.

Own checks on top-finish-12
---------------------------

On top-signoff-12's parasitics and final netlist, with stripe-finish-10's:

.. code-block:: text

   clock_report: insertion max 558.6 ps, mean 516.9 ps, limit 600 ps
   clock_report: skew 73.6 ps (485.0 to 558.6 ps), limit 100 ps
   clock_report: u_stripe0 clock pin at 278.1 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: u_stripe1 clock pin at 278.8 ps; inside max 259.3 ps, mean 232.4 ps, within its share of 300 ps
   clock_report: u_stripe2 clock pin at 299.3 ps; inside max 259.3 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: u_stripe3 clock pin at 284.3 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: top trunk to the partition clock pins 299.3 ps, within its share of 300 ps
   clock_report: top registers 489.4 to 537.1 ps, mean 508.3 ps
   clock_report: PASS func
   clock_report: phase2 to phase3 spacing 927.9 ps between means, 875.7 ps from the latest to the earliest edge
   clock_report: PASS shift
   flat_timing: func SS setup WNS 6.8 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   flat_timing: func SS slew, no pin over its limit
   flat_timing: shift SS setup WNS 63.8 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
   flat_timing: capture SS setup WNS 63.8 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
   flat_timing: mbist SS setup WNS 6.8 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 200.6 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 427.0 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   shift: 86 passed, 0 failed
   gate: 72 macros, 72 written and read in every word
   gate: mbist PASS
   gate: unknown PASS
   slvt: PASS, at most 0.00% SLVT against 28%   (237,336 cells)

The trunk now meets its share, but by 0.7 ps: ``u_stripe2``'s pin stands 20.5 ps behind the other
three, the part of a stage that the second clock pass's rounding left. Insertion fell by 10.6 ps and
skew rose by 4.5 ps against top-finish-11, both within their limits.

``make shift_ir`` on the same final databases:

.. code-block:: text

   stripe_denoiser_shift  power total | 40.38 mW on the run test=shift, mode shift, corner TT
   stripe_denoiser_shift  ir drop/VSS | 0.16143 % (at most 0.8), 1.13 mV at macro_clock_buffer_10 (180.009, 68.04)
   melodica_nr_shift      power total | 233.1 mW on the run test=shift, mode shift, corner TT
   melodica_nr_shift      ir drop/VDD | 0.44243 % (at most 1.6), 3.1 mV at clock_port_buffer_0 (273.51, 1.35)
   melodica_nr_shift      ir drop/VSS | 0.40057 % (at most 1.6), 2.8 mV at partition_clock_2_1 (273.132, 88.56)

The top's drop on the shift session fell from 0.63% (4.40 mV at the port's buffer, top-finish-11)
to 0.44%. Its worst point is still the port's buffer, now a BUFx24, and the four BUFx12 that stood
beside it are gone; this run does not separate the two.

``make idle_power`` on top-signoff-12's and stripe-signoff-10's netlists with their TT extraction:

.. code-block:: text

   idle: full_load     104.447 mW standard cells (clock network 28.236, sequential 55.450, combinational 20.761), SRAMs 34.180 mW apart; activity on 100.0% of 845654 pins
   idle: blanking        7.599 mW standard cells (clock network 2.821, sequential 3.590, combinational 1.188), SRAMs 9.281 mW apart; activity on 100.0% of 845654 pins
   idle: preview at 1080p30 is one row of 4000 cycles in every 32730: 13.108 mW
   idle: preview is 12.55% of full load, within the limit of 15%
   idle: blanking is 7.28% of full load, within the limit of 15%
   idle: PASS

Every own check passes on top-finish-12: flat timing at SS and FF in every mode with no pin over
its slew limit, the clock report in func and shift, 86 of 86 chains, the BIST of all 72 macros,
the four-state run, the SLVT share, shift IR and idle power.

The corner marker: top-eco-14 to top-signoff-13
-----------------------------------------------

Commit 6f12a86 gives ``flow/eco_drc.tcl`` a second use and the top's ECO rule a third check. With
``ECO_DRC_PREVIOUS`` naming the check before the last reroute, a marker between two nets that both
checks hold moves the cell whose pin on one of those nets stands nearest the marker: it is set 4
sites to the right (then 4 to the left, 8, -8) until the legaliser, with every other cell held,
leaves it away from its old place, and all the nets of its pins are routed again with the marker's
nets. The rule runs it only when the second
check still names a marker between two sources, and then checks the result a third time. It is
top-only, like the rest of the rule's last steps.

It ran by hand with the rule's commands on top-eco-13's database (top-eco-14; the database was
written under a scratch name and then put in place of ``5_3_eco.odb``, whose earlier content is
``5_3_eco_5.odb``, as the rule's copy step leaves it), in 36 minutes beside a CI run:

.. code-block:: text

   eco_drc: Corner Spacing between net13219 and net13401: routing net13219 and net13401 again
   eco_drc: 1 markers, 0 naming one net, 2 nets to route again
   eco_drc: Corner Spacing between net13219 and net13401 left by the last reroute
   eco_drc: hold13420 moved from (415.962, 230.580) to (416.178, 230.580) um, its pin 0.207 um from the marker
   [INFO DRT-0199]   Number of violations = 47.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.      (3rd, guides tiles)
   route_check: 24268 routed nets, 0 markers on a grid of 10 um, report build/melodica_nr/5_3_eco_check_3.rpt

The ECO stamp was then written for the new rule's inputs and its database marked current (``make
-t``), since the rule's earlier steps repeat top-eco-13 unchanged, and ``make LEVEL=melodica_nr
gds`` finished it (top-finish-13):

.. code-block:: text

   corner SS: setup 11.8 ps, hold 36.2 ps
   corner FF: setup 208.3 ps, hold 8.9 ps
   tns max 0.0
   Design area 160656 um^2 79% utilization.

``signoff run -j 10 signoff/melodica_nr.toml`` on top-finish-13, with stripe-signoff-10's run in
place (top-signoff-13), in 31 minutes beside the own checks below:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1205 s
   OPEN  mutants      1 of 2 items passed, 1315 s
   PASS  routing      6 of 6 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 1825 s
           note: the deck ran on 415 of the die's 2072 windows; --seed draws others
   SIGNOFF OPEN melodica_nr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

Figures from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func and mbist
     - +11.8 / +150.7 / +217.8
     - +36.2 / +20.0 / +8.9
   * - shift and capture
     - +74.3 / +301.3 / +411.6
     - +20.2 / +13.4 / +10.6

IR 0.60% on VDD (4.18 mV) and 0.54% on VSS (3.77 mV) at 238.9 mW; clock pin slew 29.5 ps at TT;
22,940 cells placed; utilisation 79.3%; routing 0 violations, 0 shorts, 0 opens of 24,273 signal
nets; the bench's RTL simulation took 28.1 s.

Own checks on top-finish-13, on top-signoff-13's parasitics and final netlist with
stripe-finish-10's:

.. code-block:: text

   clock_report: insertion max 556.4 ps, mean 514.7 ps, limit 600 ps
   clock_report: skew 73.6 ps (482.9 to 556.4 ps), limit 100 ps
   clock_report: u_stripe0 clock pin at 275.9 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: u_stripe1 clock pin at 276.6 ps; inside max 259.3 ps, mean 232.4 ps, within its share of 300 ps
   clock_report: u_stripe2 clock pin at 297.2 ps; inside max 259.3 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: u_stripe3 clock pin at 282.1 ps; inside max 259.2 ps, mean 232.3 ps, within its share of 300 ps
   clock_report: top trunk to the partition clock pins 297.2 ps, within its share of 300 ps
   clock_report: PASS func
   clock_report: phase2 to phase3 spacing 927.9 ps between means, 875.7 ps from the latest to the earliest edge
   clock_report: PASS shift
   flat_timing: func SS setup WNS 6.9 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   flat_timing: shift SS setup WNS 63.6 ps TNS 0.0 ps, hold WNS 19.4 ps TNS 0.0 ps
   flat_timing: capture SS setup WNS 63.6 ps TNS 0.0 ps, hold WNS 19.4 ps TNS 0.0 ps
   flat_timing: mbist SS setup WNS 6.9 ps TNS 0.0 ps, hold WNS 31.5 ps TNS 0.0 ps
   flat_timing: func FF setup WNS 199.4 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   flat_timing: shift FF setup WNS 427.0 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
   shift: 86 passed, 0 failed
   gate: mbist PASS          (MBIST_FAIL reads 0x00000000)
   gate: unknown PASS
   slvt: PASS, at most 0.00% SLVT against 28%   (237,336 cells)
   melodica_nr_shift      ir drop/VDD | 0.44229 % (at most 1.6), 3.1 mV at clock_port_buffer_0 (273.51, 1.35)
   stripe_denoiser_shift  ir drop/VSS | 0.16143 % (at most 0.8), 1.13 mV at macro_clock_buffer_10 (180.009, 68.04)
   idle: preview is 12.55% of full load, within the limit of 15%
   idle: blanking is 7.28% of full load, within the limit of 15%
   idle: PASS

Every own check passes, and the routing check finds no marker. The partitions' clock pins stand
2.1 to 2.2 ps earlier than on top-finish-12 on this extraction; the reroute of the moved cell's nets
ran the detailed router over the whole design, which may also move other wires, and this record does
not trace which.

What is left
------------

- Mutants stay open at 24 of 30 (control 15 of 20), the same survivors as before
  (:doc:`mutants-second`, :doc:`mutants-third`).
- The trunk meets its share by 2.8 ps on top-finish-13, so a small change to the top's clock can
  undo it.
  Rounding the second clock pass's cut up where a chain's pin stays more than a third of a stage
  late would have taken a third trim stage from in front of ``u_stripe2``'s gate.
