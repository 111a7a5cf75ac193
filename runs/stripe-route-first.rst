First routing of the partition
==============================

The partition's clock tree (stripe-cts-1) and global route (stripe-grt-1) ran with the scripts of
commit 3c97e81, on the placement stripe-place-13.

Global route
------------

``global_route`` with adjustments of 0.45 on M2, 0.30 on M3 and 0.15 on M4 to M6 routed 51,387
nets with no overflow, using 20.1% of the resources (31.3% of M2 and 31.2% of M3), 473,848 um of wire.
Repair on the global routes added 298 cells; setup ended at -0.8 ps at SS and hold at +21.1 ps
(SS) and +8.9 ps (FF), so detailed routing started.

Detailed route
--------------

``detailed_route`` at eight threads, with 64 iterations allowed, went from 15,702 violations after
iteration 0 to 1,707, 954, 56, 35 and 11, and held 8 from iteration 6 to past iteration 11. Each
late iteration took about two minutes at a peak of 20 GB, so the remaining 53 iterations would
have taken about 100 minutes for no gain. The run (stripe-route-1) was stopped, and
``flow/route.tcl`` and ``flow/eco.tcl`` now stop after twelve iterations. The 8 violations were
not written out, since the router writes its report at the end.

The rerun (stripe-route-2) was killed by the kernel for memory in its first iteration ("Out of
memory: Killed process 15836 (openroad.bin) ... anon-rss:20550136kB"), when a make target of the
top rebuilt the partition's clock tree and global route beside it: the top's views depend on the
partition's, and the scripts of both stages had changed. The partition's global route database
was not overwritten, and a third run routes it again, with its ``scan_en`` still unbuffered (below).

Scan enable
-----------

The clock-tree database showed the partition's ``scan_en`` driving its 9,108 scan flops from the
port with no buffer: the func constraints hold it at 0, and a net under case analysis is not
repaired. ``flow/flow_constraints.tcl`` now frees it for the stages after placement, with its setup
left to the test modes, and ``flow/eco.tcl`` buffers it on a routed database: on the global-route
database of stripe-grt-1 it added 824 buffers and marked 825 nets for routing again. Freed with
func's 300 ps port budget, the clock tree stage read -463.5 ps, all on ``scan_en``, which is why its
setup is left to the shift and capture modes and their 3.772 ns phase.

With the scan enable freed for repair and its setup left to the test modes, the clock tree was
built again (stripe-cts-2): the registers' arrivals were unchanged at 310.8 to 372.4 ps, repair added
2,002 cells against 1,178, and setup ended at -1.7 ps at SS, hold at +12.8 ps (SS) and +9.8 ps (FF).
Its global route (stripe-grt-2) again had no overflow (20.1% of the resources), added 264 cells in
repair, and ended at -0.8 ps setup at SS and +24.4 ps (SS) and +10.0 ps (FF) hold. Its detailed
route had not ended when this record was written.
