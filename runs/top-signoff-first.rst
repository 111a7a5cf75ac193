Top level: first routed run and first sign-off run
===================================================

The top ran from placement to GDS at commit 427135a on the views of the partition run
stripe-finish-2 (runs top-place-8 to top-finish-1), and ``signoff run --record
signoff/melodica_nr.toml`` ran every check on it (top-signoff-1). The own checks ``make slvt``,
``make clock_report`` and ``make flat_timing`` ran on both levels' final views.

Flow
----

Global route had no overflow (8.13% of the resources) with the south pins of the earlier runs, and
ended at -9.1 ps setup at SS. Detailed route went from 6,383 markers to 0 in five iterations. The ECO
on the extraction read -27.4 ps at SS and -9.7 ps hold at FF before repair, added 21 slew buffers,
resized 26 cells and added 326 hold buffers, and routed every net again; one M6 spacing marker stayed
through twelve iterations, between the wire of ``scan_out[50]`` and the edge of ``u_stripe2`` at
(1.79, 9.49) um, where the scan pins' region of that partition column begins at the partition's
left edge. The finished top reads -10.6 ps setup at SS and 0.0 ps hold at FF in the flow.

Sign-off
--------

``SIGNOFF FAIL``. The checks whose only failure was a pending row with nothing under it are equiv,
antenna, placement, lvs, rtl, grid, power, parasitics, corners, macros and drc; their rows are gone
from ``signoff/pending``. Figures: die 553.07 x 369.90 um, 79.2% used with the partitions counted as
macros, 20,242 placed top cells (15,450 synthesized); func setup -10.6 ps (SS), +138.3 ps (TT) and
+193.1 ps (FF), hold +9.4 ps (SS), +3.0 ps (TT) and +0.09 ps (FF); 235.17 mW on the workload; 0 DRC
markers in the 415 windows of 2,072 that the deck ran on (223,549 markers of 17 rules that stock
blocks break too are not judged). What failed:

* **slack**: func -10.6 ps at SS from ``reset_n`` into ``u_stripe1/rst_n`` (2 endpoints). Shift
  -1,698.7 ps at SS from the ``rst_n`` pin into ``u_stripe1/rst_n``, the partitions' reset in test
  mode, which the flow leaves untimed. Shift and capture hold -579.3 ps at SS from ``scan_in[81]``
  into a top scan flop and -430.9 ps at TT between top flops on one chain: in test mode the top's
  registers shift on phase0 behind their own gate, whose skew against func's tree the flow never
  sees, and the clocks check reads 463.3 ps of port skew in shift. Capture -2,698.8 ps at SS into
  ``u_stripe0/scan_en``, the partition view's scan_en chain of stripe-signoff-1.
* **ir**: 8.26% on VDD (57.9 mV, at ``u_stripe3``) and 6.32% on VSS against 1.6%, with each
  partition drawing the 51.9 mW of its own run. Not yet analysed.
* **electrical**: 68 pins over the 320 ps slew limit at SS, worst 514 ps, and 109 ports that meet
  logic with no buffer (``port_buffers``; the partition has the same item failing).
* **clocks**: 18 of 2,766 top clock pins at up to 66.3 ps of slew at TT against 60 ps, and the port
  skew in shift above.
* **routing**: the one M6 spacing marker above.
* **mutants**: 24 of 30 caught (80%, at least 85%).
* **levels**: the partition's own sign-off run failed, and its RTL changed since (assertions).
* **structure**: ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant and ``s_axil_araddr[1:0]``
  and ``s_axil_awaddr[1:0]`` unread, as the interface specifies; they are now listed under
  ``[[allow]]`` in the sign-off configuration, not yet run again.
* **crossings** and **constrained**: clk and aclk were taken as unrelated (11,575 crossings). The
  specification makes aclk a divided, edge-aligned copy of clk, and the configuration now says so
  in ``related_clocks``, not yet run again.
* **sdc**: in shift and capture the scan ports of the fourth partition column are budgeted against
  a phase whose mean arrival differs from the one that sign-off reads, and fall outside [0, 1.5] ns.
* **gatesim**: every case with seeds 2, 3 and all-ones stopped at the first edge on an assertion in
  the partition's RTL (``stripe_input``), whose registers start random; the partition units'
  assertions are armed after a reset since commit f8c2041, not yet run again on the top. With seed
  1 every functional case passed on both the synthesized and the final top netlist, with the bench
  driving random scan data outside test mode, so no scan input reached a register there; the shift
  case with seed 1 on the final netlist stopped on ``stripe_denoiser``'s slot-phase assertion while
  the top's netlist shifted random data into the partitions' RTL, as the partition's shift power
  run below did the other way round: those assertions are not held off in test mode.

Own checks on the final views:

* ``make clock_report`` (func, SS): insertion at most 626.3 ps (mean 564.3 ps) over 38,799
  registers, skew 123.9 ps (502.4 to 626.3 ps); the partition clock pins stand at 289.2 ps
  (``u_stripe1``), 308.5 ps (``u_stripe0``), 356.2 ps (``u_stripe2``) and 357.3 ps (``u_stripe3``),
  so the trunk is 68 ps apart between the partition rows, and each partition spans at most 259.7 ps
  inside. Shift: the phases are 894.0 to 1,010.3 ps apart between their means (pass).
* ``make flat_timing``: func at SS setup -70.4 ps and hold -3.5 ps; func at FF setup +212.2 ps and
  hold -7.9 ps; shift and capture at SS -1,696.0 ps and -2,860.6 ps setup, -627.8 ps hold.
* ``make slvt``: 0% SLVT at both levels; 51,159 partition cells, 20,242 top cells, 224,878 in all.
* ``flow/shift_sim.py melodica_nr``: 86 of 86 chains pass on the final netlists of both levels.
* ``make shift_ir``: the partition's shift power run stopped, since its workload (``+test=shift`` on
  the partition's final netlist with the top's RTL) ended on ``row_merger``'s half assertion while
  the partitions' netlists shifted random data; that assertion is not held off in test mode. The
  top's shift power run did not start.
* ``flow/gate_sim.py mbist`` and ``flow/gate_sim.py unknown`` on the final netlists of both levels:
  all 72 macros written and read in every word with MBIST_FAIL reading 0, and no control output
  unknown after reset in the four-state run; both pass.
* ``flow/idle_power.py`` on the final netlists of both levels with the TT extraction: full load
  100.63 mW of standard cells (SRAMs 34.18 mW apart), preview at 1080p30 12.19 mW (12.11%) and
  blanking 6.87 mW (6.83%), both within 15%.
