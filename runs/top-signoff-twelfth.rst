Drain, write responses at rst_n and the clk-to-aclk margin
===========================================================

These runs rebuild both levels from synthesis in an empty build folder, after two RTL fixes, a
clk-to-aclk skew margin in the functional constraints and a narrower rst_n exception in the test
modes.

Bench cases and RTL
-------------------

Two bench cases were written first, from the interface, and failed on the RTL of commit 4da5e47:

.. code-block:: text

   +test=backpressure  drain frame 2: 2 of 16 output rows left within 100000 cycles after
                       m_axis_tready rose at cycle 275868, m_axis_tvalid is 0
                       drain frame 2: STATUS reads 0x00000141 with FRAME_BUSY set at cycle 375875
   +test=resets        CTRL: BVALID rose at A+8 with response 0, at or after rst_n was first
                       sampled low at A+6; expected SLVERR (also at A+7 and A+8); WEIGHT_ADDR:
                       OKAY at A+14 and A+18 (first low sample at A+12, A+14 and A+17)

In the row scheduler a row slot of the frame being drained ended flush mode after the 4,000-cycle
count had been spent, so the frame's last rows stayed in the partitions until another frame came.
Flush mode now ends only at a newer frame's first row slot or when no stripe holds a row. In the
register block the response state raised BVALID with the code stored one aclk edge before, so a
command write whose response rose at the first clk edge that samples ``rst_n`` low, or up to two
edges after it, was answered OKAY; the response is now SLVERR while ``reset_active`` is set or the
pin is low. With commit 7e391db all twelve bench runs pass. The sign-off checks that CI runs gave,
on that RTL:

.. code-block:: text

   PASS  bench        16 of 16 items passed       rtl_simulation_s = 36.0
   PASS  coverage     lines 99.93%, branches 99.34%
   OPEN  mutants      24 of 30 caught (80%, at least 85), control 15 of 20 (75%)

The survivors are the six of earlier runs (3, 8, 13, 15, 20 and 21) and, among the control mutants,
93, 95, 100, 101 and 103. The RTL simulation took 36.0 s of the 40 s that the bench may take, against
29.3 s in top-signoff-5, on a machine that was also running the partition's ECO.

Constraints
-----------

Func and mbist give every path between clk and aclk 40 ps more uncertainty in each direction (95 ps
setup from clk to aclk, 70 ps from aclk to clk, 48 ps hold both ways). The test modes' rst_n
exceptions now name an endpoint alone only where no other startpoint of the launch phase reaches it,
and cut every other endpoint through the loads of the pin's net. Read in capture on the top's power
grid database, the twelve exceptions all name their endpoint alone, as before: the partitions'
``rst_n`` pins and four top registers (``u_reset_control.first_stage``, ``s_axis_tready``,
``m_axis_tvalid`` and ``s_axil_bresp[1]``, whose fan-in holds 1 to 110 startpoints and none in a
partition). The through form applies only to the flat netlist of both levels, where the endpoints are
partition flops; flat timing in capture now fails unless it times a ``phase0`` path into the register
behind each upper partition's ``mbist_start`` pin. That check has not yet run on a finished layout.

The partition
-------------

The partition's files did not change, and its rebuild (stripe-finish-13) repeated stripe-finish-12's
figures at every stage: 790 cells of clock tree repair (+0.1 ps setup at SS), route with no
violation, an ECO of two rounds (310 cells added and 728 nets changed in the second, as in
stripe-finish-12), and at finishing:

.. code-block:: text

   corner SS: setup 12.9 ps, hold 37.0 ps
   corner FF: setup 237.2 ps, hold 12.8 ps
   Design area 20672 um^2 58% utilization.
   finish: mean clock insertion 320.3 ps over 9108 registers

stripe-signoff-12, every check of ``signoff run`` on stripe-finish-13, ended in SIGNOFF PASS with 28
checks passed and the figures of stripe-signoff-11: setup +12.9 ps at SS in func and mbist and
+25.2 ps in shift and capture, hold +37.0 ps at SS and +12.8 ps at FF, 0.55% of static drop at
52.62 mW, mutants 28 of 30 and 16 of 20. Its bench check noted that the twelve runs took 44.4 s,
over the 40 s that the bench should keep to, while the top's detailed route ran beside it on eight
threads; sign-off's bench check at commit 5d8752b, beside the partition's ECO, had taken 36.0 s.

The top's tree change below touches ``flow/clock_gates.tcl`` and ``flow/cts.tcl``, which are inputs
of the partition's clock tree and finishing stages, though the changed code runs at the top alone. A
top build started after the first change ran the partition's finishing stage again and was stopped,
which removed ``6_final.odb``; the finishing stage was then run to its end again with the same
figures, and the partition's stamps were written for the new scripts and its databases marked
current (``make -t``). A clean build runs those stages again.

The top's clock tree
--------------------

Placement (top-place-19) read -304.1 ps with ideal clocks, against -375.2 ps in top-place-18. The
first tree (top-cts-17) read -77.6 ps at SS, on ``rst_n`` into ``u_csr``'s BRESP register, and
-33.8 ps on ``setting_width[9]`` into ``bank_valid[0]``, an aclk to clk path with ten hold buffers;
repair added 4,189 cells against 3,247 in top-cts-16. The path reports showed aclk's registers at
about 450 ps against about 585 ps for clk's:

.. code-block:: text

   clock_gates: aclk registers at 306.4 ps against clk's 583.9 ps, 7 delay stages
   aclk to u_csr registers, SS:  411.8 ps (early) to 477.8 ps (late)
   clk to the top's registers:   593.9 ps (late)

The chain's stages had been set from a wire estimate. Measuring again with the chain placed
(top-cts-18) met clk's mean before repair (585.1 ps against 585.2 ps after 8 stages), but repair then
buffered the long wire from the aclk pin, which the measurement had taken unbuffered, and the same
two paths read -56.9 and -45.1 ps. The tree now measures aclk again after ``repair_design`` and adds
stages at the end of its chain (top-cts-19):

.. code-block:: text

   clock_gates: aclk registers at 499.1 ps against clk's 583.3 ps after repair
   clock_gates: aclk registers at 569.9 ps against clk's 583.5 ps after repair
   clock_gates: aclk registers at 593.7 ps against clk's 583.6 ps after repair
   cts: 2699 cells added by repair
   corner SS: setup 1.2 ps, hold 25.8 ps
   corner FF: setup 126.4 ps, hold 9.8 ps

The ECO's clock trim moves the top's tree to the partitions' pins on the routed extraction, so it now
brings aclk's registers back to clk's as well.

The top's ECO
-------------

Detailed routing of top-grt-18 (top-route-10) ended with 15 violations, which the ECO's reroute
clears, and no antenna violation. The ECO's first clock trim moved the top's registers from about
585 ps to 500.5 ps on the routed extraction and brought aclk's with them:

.. code-block:: text

   eco_clock: aclk registers at 564.5 ps against clk's 500.5 ps, 12 stages in its chain
   eco_clock: aclk round 1, 3 stages taken out
   eco_clock: aclk round 2, 1 stages added
   eco_clock: aclk registers at 504.5 ps mean after the trim, clk's at 500.5 ps
   eco: round 1, before repair       corner SS: setup -28.0 ps, hold -10.8 ps
                                     corner FF: setup 199.5 ps, hold -7.9 ps
   eco_clock (second pass): aclk registers at 547.4 ps mean after the trim, clk's at 537.5 ps
   eco: round 2, before repair       corner SS: setup -212.4 ps, hold 11.1 ps
                                     corner FF: setup 23.5 ps, hold -1.0 ps

Round 2's worst path runs from ``rst_n`` into ``u_csr``'s BRESP register on aclk, through the gate
that forms ``port_enable`` (``_25317_``), which the new SLVERR condition shares. Timed on the first
round's extraction, the gate's ``rst_n`` input stands behind five hold buffers and a placement buffer on the pin's
trunk (``hold12269``, ``hold11483``, ``hold12270``, ``place6859``, ``hold11484``, ``hold12271``,
266 ps at SS on the early side), which the functional path does not need: its hold slack there is
+303.6 ps, and the register block's other ``rst_n`` endpoints read +310.8 to +396.0 ps. The same
chain goes on (``hold13724``) towards the partitions' ``rst_n`` pins, which in shift and capture take
the pin through the reset bypass and sample it behind each partition's own tree; the shift pass of
the ECO repairs hold in shift alone and sees no setup limit on the trunk. Round 2's repair took the
path to -72.7 ps by resizing, as no buffer could be placed (RSZ-0075). Round 3 read -61.5 ps
before its repair and -55.9 ps after it, with three endpoints below zero, the BRESP register the
worst; its shift pass then read +21.7 ps of shift hold at SS and +7.1 ps at FF (one buffer, +11.6 ps
after it).

The ECO rule now runs ``flow/eco_reset_tap.tcl`` on the final routing ahead of its last hold step.
It times func at SS on the extraction and moves each gate input in ``rst_n``'s buffer tree whose
setup misses 20 ps up the tree one buffer at a time, until it meets the margin, so that the input
keeps as much of the chain's delay as it can for hold; only the nets that lose or gain a pin are
routed again, and the last hold step then repairs shift hold at SS where a moved input needs it. A
trial on the first round's database and extraction, without its routing step, moved two inputs:

.. code-block:: text

   eco_reset_tap: _25317_/A moved 6 buffers up from net12260 to net1199, setup -212.3 ps before,
                  88.3 ps after, hold 39.2 ps
   eco_reset_tap: u_reset_control.first_stage$_DFF_P_/D moved 5 buffers up from net11474 to
                  net6858, setup -86.2 ps before, 44.8 ps after, hold 181.0 ps
   eco_reset_tap: after the move, with global routes on the touched nets, func at SS: setup 38.7 ps

Those figures are on the first round's extraction with estimated wires for the two moved pins, and
hold there is func alone; shift and capture hold of the moved inputs and FF hold are judged by the
last hold step and by sign-off.

The ECO rule of the running build dated from before ``flow/eco_reset_tap.tcl``. Its routing checks
found no marker, and its last hold step repaired nothing (shift hold +21.4 ps at SS on the final
routing). The build was stopped in the finishing stage, and the new rule's last steps ran by hand
with its commands on the database that the rule had copied as ``5_3_eco_6.odb`` (top-eco-18); the
ECO stamp was then written for the new rule's inputs and its database marked current (``make -t``),
and top-finish-16 ran with ``make LEVEL=melodica_nr gds``:

.. code-block:: text

   eco_reset_tap: on the final routing, func at SS: setup -59.6 ps
   eco_reset_tap: _25317_/A moved 4 buffers up from net12260 to net11472, setup -59.6 ps before,
                  27.4 ps after, hold 85.4 ps
   eco_reset_tap: after the move, with global routes on the touched nets, func at SS: setup 73.3 ps
   Number of violations = 0.
   eco_hold_last: on the final routing, shift at SS: setup 60.5 ps, hold 21.3 ps
   eco_hold_last: every shift hold path within the margin of 10 ps, nothing repaired
   route_check: 24021 routed nets, 0 markers on a grid of 10 um

   top-finish-16:  corner SS: setup 0.2 ps, hold 34.8 ps
                   corner FF: setup 111.2 ps, hold 18.7 ps
                   Design area 160651 um^2 79% utilization.

The moved input's path, ``rst_n`` into the BRESP register, is still the worst at +0.2 ps: the step
stopped at 27.4 ps on estimated wires for the moved pin, and the routed wire took the rest. Its
margin of 20 ps was too small for that; one more buffer up the chain, where the trial read +85.4 ps
of func hold, is the next change.

top-signoff-16
--------------

``signoff run`` with every check on top-finish-16, with stripe-signoff-12 in place, ended in SIGNOFF
FAIL with 28 checks passed, mutants open (24 of 30, control 15 of 20) and ``record`` failed:

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 5926, recorded as 5920 (within 0.02)
   setup_slack_func_SS_ns=0.018275  hold_slack_func_FF_ns=0.01866
   setup_slack_shift_SS_ns=0.060463 hold_slack_shift_SS_ns=0.021254 hold_slack_shift_FF_ns=0.016134
   ir_drop_pct=0.735 at power_mw=238.92   placed_cells=22690   utilisation_pct=79.3

Sign-off reads func setup at +18.3 ps at SS where the finishing stage's report read +0.2 ps. The
exceptions now cover six endpoints more than ``runs/signoff.csv`` holds, which is what ``record``
guards; the table was written by top-signoff-13, and the new register-block endpoint of ``rst_n``
is one cause, but the six endpoints have not been listed one by one. Not yet run on top-finish-16:
its views, flat timing (with the new capture check), the clock report, the shift and MBIST
simulations, the four-state run, the idle power and the shift drop.
