Partition routing: spacing at the stacked SRAMs
===============================================

The partition's clock tree was built again (stripe-cts-3) with the scripts of commit ab9c62c on the
placement stripe-place-13, since a net renaming in ``flow/clock_gates.tcl`` had changed the stage's
inputs. It gave the figures of stripe-cts-2: registers at 310.8 to 372.4 ps (mean 326.7 ps) at SS,
1,999 repair cells, setup -1.7 ps at SS and hold +12.8 ps (SS) and +9.8 ps (FF). Its global route
(stripe-grt-3) had no overflow (20.1% of the resources), added 301 cells in repair, and ended at
+0.1 ps setup at SS and +19.8 ps (SS) and +10.0 ps (FF) hold.

Detailed route
--------------

``detailed_route`` at eight threads (stripe-route-4) went from 14,250 violations after iteration 0
to 1,456 after iteration 1, and held 8 from about iteration 6 to the twelfth, where
``flow/route.tcl`` stops it. It took 56 minutes at a peak of about 20 GB. The router's report lists
the eight:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_detail_delay.g_ring\[1\].g_macro\[1\].u_store.u_macro net:inverse2_rdata\[0\]
       bbox = (177.6700, 92.6400) - (177.6940, 92.6880) on Layer M4
   violation type: Metal Spacing
       srcs: net:state2_rdata\[0\] inst:u_store3.u_macro
       bbox = (249.5340, 92.6400) - (249.5580, 92.6880) on Layer M4

and six more of the same kind, all at y = 92.64 um, each between the wire on the ``rdata[0]`` pin of
an SRAM and the SRAM below it. ``flow/floorplan_stripe.tcl`` stacked the two SRAMs of each column
without a gap (50.64 to 92.64 um and 92.64 to 134.64 um), so the upper macro's lowest pin lies at
the edge of the lower macro's M4 obstruction, and no route to it keeps the spacing. The router cannot
mend that, and the sign-off routing check allows no marker.

The floorplan now leaves two rows (0.54 um) between the two SRAMs of a column, and the weight macro's
top stays level with the near row. The partition runs again from the floorplan on the same netlist.

With the gap (stripe-place-14 to stripe-route-5, commit 4a9709c) the placement, tree and global
route read within a few picoseconds of the earlier runs, and ``detailed_route`` went from 14,859
violations after iteration 0 to 1,536, 951, 15, 5, 5 and 0 after iteration 6, in 21 minutes at
eight threads with a peak of 20.5 GB. No marker stands at the macros.
