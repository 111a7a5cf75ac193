Repeatability of the flow
=========================

A clean clone of commit 546b284 was built from synthesis into an empty build folder, to see whether
``make`` gives the databases that sign-off ran on. Synthesis, floorplan, power grid and placement of
the partition came out identical (the same ``1_synth.v`` and ``4_place.def``, and the same hash of
``4_place.odb`` in the clock tree stage's stamp). The clock tree stage did not:

.. code-block:: text

   stripe-finish-10's build     cts: 797 cells added by repair     legalized HPWL 329265.3 u
   clean clone                  cts: 783 cells added by repair     legalized HPWL 329263.1 u

The logs agree up to the first legalisation after the macro gates are fed from the register tree.
``balance_gates`` in ``flow/clock_gates.tcl`` walked the gates in the order of a Tcl array keyed by
their database handles, whose text holds each object's address, so the order changed from run to
run. The same seventeen buffers then stood at the same places under other numbers, the legaliser
took them in another order, and the later stages drifted with it: the clone's routed SPEF was 0.5%
smaller (74,392,715 bytes against 74,744,655).

Commit e8a1534 walks the gates in the order of their instance names. Two runs of the clock tree stage
on the clone's placement, side by side with four threads each, then gave bit-identical databases
(the same SHA-256 of ``5_cts.odb``, 790 repair cells in both, identical logs). The partition was then
built twice more from that commit in two folders at once, and the stamps of each stage, which hash
the stage's input databases, were compared:

.. list-table::
   :header-rows: 1

   * - Stage
     - Two builds of commit e8a1534
   * - clock tree (``5_cts.odb``)
     - identical
   * - global route (``5_1_grt.odb``)
     - identical
   * - detailed route (``5_2_route.odb``)
     - identical

The two builds went on through the ECO, fill, GDS and views, and gave the same ECO and final
databases, the same views and the same SPEF but for its date line. The two GDS files differ in 140
records, every one of them the date of a library or structure header.

The databases that sign-off passed, stripe-finish-10 and top-finish-13, were built before the fix,
so ``make`` at commit e8a1534 or later gives other databases, which have to be signed off in runs
of their own.

A different realisation
-----------------------

The repeatable build (stripe-finish-11) did not close as stripe-finish-10 had. Its ECO's setup
repair left +20.0 ps at SS, then 2,477 hold buffers went in and every net was routed again, and the
finished database read -4.4 ps at SS and +1.0 ps of hold at FF, where stripe-finish-10 read +9.0
and +3.5 ps. The worst path runs from ``u_detail_delay.write_pending`` through the ring's write
data multiplexer to ``wd_in[30]`` of ``g_ring[1].g_macro[1]``, whose clock the tree brings about
70 ps ahead of the registers, against the planned 50 ps.

The ECO of a single round left too little margin for the spread between realisations, so commit
659d3e5 gives the partition a second round, as the top has had. It repairs on the extraction of
the first round's routing and keeps the database as it stands where setup and hold already meet.

.. code-block:: text

   eco: round 2, before repair
   corner SS: setup -4.4 ps, hold 30.4 ps
   corner FF: setup 234.0 ps, hold 1.0 ps
   Resized 49 instances; Inserted 291 hold buffers.
   eco: 310 cells added, 728 nets changed
   Number of violations = 0.

   stripe-finish-12, finish: corner SS: setup 12.9 ps, hold 37.0 ps
                             corner FF: setup 237.2 ps, hold 12.8 ps
                             Design area 20672 um^2 58% utilization.

A clean clone of commit 659d3e5 then ran the partition's ECO rule through ``make`` from the
clock tree on, in a build folder of its own, in 88 minutes. Its first and second ECO databases, final
database and views equal those of stripe-finish-12, which had run the second round by hand, bit for
bit, and its SPEF equals stripe-finish-12's but for the date line.

The top
-------

The top was rebuilt with ``make LEVEL=melodica_nr gds`` on stripe-finish-12's views (top-place-18
on), and at the same time a clean clone, whose partition views equalled stripe-finish-12's, built
the top from synthesis in a build folder of its own. The two builds gave the same SHA-256 for
``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``5_cts.odb``, ``5_1_grt.odb``
and ``5_2_route.odb``, and, once the clone had run the ECO rule at commit f64ed12, for every database of the ECO up to the
last shift pass: ``5_2_shift.odb``, ``5_3_eco_1.odb``, ``5_3_eco_1_shift_FF.odb``, ``5_3_eco_2.odb``,
``5_3_eco_3.odb`` and ``5_3_eco_3_shift_FF.odb``. The clone was stopped in the reroute that follows
that pass, to free its eight threads for sign-off, so the top's last reroute, routing checks,
finishing and GDS were built once only.
