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

The databases that sign-off passed, stripe-finish-10 and top-finish-13, were built before the fix,
so ``make`` at commit e8a1534 or later gives other databases. Those are built under the names
stripe-finish-11 and top-finish-14 and are signed off again in their own runs.
