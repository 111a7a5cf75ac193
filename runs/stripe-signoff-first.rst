Partition: first routed ECO and first sign-off run
===================================================

The partition ran from synthesis to GDS at commit 427135a (stripe-place-14 to stripe-finish-2), and
``signoff run --record signoff/stripe_denoiser.toml`` ran every check on it (stripe-signoff-1). The
figures below are from that run's report unless a flow log is named.

The routed design's ECO
-----------------------

With slew repair alone, the finished partition of stripe-route-5 read -27.7 ps setup at SS (TNS
-895.7 ps, ``u_shrink.centre1[0]`` into ``u_shrink.window1_right[0][24]``) and -4.1 ps hold at FF
(``scan_in[19]`` into a weight register) on its extraction, while global route had estimated -5.9
ps and +10.0 ps. The ECO stage (``flow/eco.tcl``) now times on the extraction of the routed wires,
written by ``flow/extract_routed.tcl`` in a session of its own, and repairs setup and hold there.
Three faults of the first versions were found on the way and mended in the script:

* Extraction in the ECO's own session rewrote the wires in memory, and the router then stopped on
  thousands of connectivity breaks on nets that nothing had touched.
* Resized cells were held in place with the rest, and legalisation left three overlaps
  (DPL-0033 at fill); only cells that kept their size are held now.
* Routed in part, the router stopped on a flop's D pin without an access point beside a new hold
  buffer (DRT-1231). Once anything changes, every signal net is now routed again along its global
  guides: 14,273 markers after the first iteration, 0 after the seventh.

The repair added 26 slew buffers, resized 16 cells and added 380 hold buffers (stripe-eco-1). The
finished design reads +1.4 ps setup at SS and +0.5 ps hold at FF in the flow (stripe-finish-2).

Sign-off
--------

``SIGNOFF FAIL``: 8 checks passed; gatesim, slack, clocks and electrical stayed open, mutants failed,
and fifteen checks failed only because their pending rows were still listed although nothing failed
under them (equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics). Those rows are gone from ``signoff/pending``.

Figures: func setup +1.4 ps at SS, +197.1 ps at TT, +269.2 ps at FF; hold +15.6 ps (SS), +8.2 ps
(TT) and +0.007 ps (FF) in every mode; clk arrival 291.7 ps at SS with 46.2 ps of skew; power 51.90
mW, of which 31.30 mW in the macros; static IR drop 0.73% (5.09 mV); 0 router markers and 0 DRC
markers in the 76 windows that the deck ran on (39,330 markers of 13 rules that stock blocks break
too are not judged); utilisation 57.4%; coverage 99.88% of lines and 99.59% of branches.

What failed, and why:

* **capture setup, -2,277.4 ps at SS** from ``scan_en`` to the SE pins (8,596 of 27,083 endpoints).
  The flow holds scan_en's setup untimed, and repair buffered its 9,108 loads as one chain of about
  sixty buffers, 2.7 ns from the port to the last pin. ``flow/fanout_tree.tcl`` now builds a tree
  at placement.
* **shift setup, -46.9 ps at SS** from ``rst_n`` to ``u_engine.write_slot[1]`` (86 endpoints). The
  specification's port budgets leave the partition 643 ps in every mode, less 100 ps of uncertainty
  in shift and capture against 30 ps in func, and the flow timed func alone. The flow's constraints
  now time the partition's ports with budgets 70 ps larger.
* **slew, 30 pins over 320 ps at SS**, worst 1.00 ns: an INVx1 drove ``test_mode`` 115 um to seven
  pins. The flow held test_mode by case analysis, and repair leaves a held net as it stands. The flow
  now frees test_mode and leaves its paths untimed, as it did at the top.
* **clock slew, 69.3 ps at TT on 8 of 9,108 clock pins** against 60 ps. The partition's leaves now
  span at most 40 um instead of 60 um.
* **gatesim**: every run with seed 1 and every all-ones run stopped at the first clk edge on the
  half check of ``row_merger``, since reset_n and the half states start random; seeds 2 and 3 passed
  every case with no mismatch on both netlists. The top units' assertions are now armed only once a
  reset has been seen (commit 6e90d5d).
* **mutants**: 25 of 30 caught (83.3%, at least 85% needed).

After the fixes
---------------

The flow of commit 6197795 (scan_en tree, test_mode free, the test modes' port margin, clock leaves
within 40 um) ran the partition again from placement to its views (stripe-place-15 to
stripe-finish-3), and ``signoff run --only slack,clocks,electrical`` ran on it with an output folder
of its own. This is not a sign-off run.

* slack: shift and capture now pass at every corner. func and mbist miss by 4.67 ps at SS on one
  endpoint of 19,681, ``u_engine.hidden_weight[1][62]`` into a multiply-accumulate term register;
  the flow read -4.7 ps at SS with its port budgets 70 ps larger.
* electrical: every slew item passes. ``port_buffers`` fails: 99 ports meet logic with no buffer
  between, ``rst_n`` and the ``wgt_data`` bits among them. stripe-signoff-1 had the same item failing
  with 81 ports, listed there among its electrical items and missed in the first reading of the run.
  The flow buffers no partition port yet.
* clocks: passes, the clock slew at TT included. Hold reads +7.26 ps at its worst.
