Top south pins and port budgets
===============================

These runs place the top again on the partition's clock-tree views, to clear the global-route
overflow along the south edge (top-grt-1, top-grt-2), before the routed partition's views exist.

South pins on M7
----------------

With every south pin on M7 and the pin region 40 um either side of the channel between
``u_stripe2`` and ``u_stripe3`` (top-place-6, top-cts-2), global route (top-grt-3) still overflowed,
by 409 (M2 197, M4 91, M6 84, M3 31, M5 6), in gcells at x = 239 to 268 um and y = 0 to 9 um, that
is over ``u_stripe2`` beside the channel, where a partition leaves no horizontal layer. The nets in
those gcells were ``scan_in`` and ``scan_out`` bits of ``u_stripe0`` and ``u_stripe2`` only. A
partition's scan ports stand together at the west end of its spine edge, scan inputs at about 0 to
20 um and scan outputs at about 117 to 121 um from it, so those chains ran about 250 um west from
the channel.

``flow/floorplan_top.tcl`` now reads where each partition's scan ports stand and puts the 80 scan
pins of each column of partitions on the south edge below them (x = 1.8 to 121.6 um and 283.3 to
403.1 um), where their routes rise over the lower partition on M7. The other 116 south pins keep to
the channel and 12 um under each lower partition. With that placement (top-place-7) and tree
(top-cts-3), global route (top-grt-4) had no overflow, using 8.0% of the resources. The floorplan
check holds each south pin to its region, and it fails the placement of top-cts-2 with "94 ports off
their side".

Port budgets after the tree
---------------------------

After repair, top-grt-4 read -571.3 ps at SS and stopped before detailed routing. Its paths, timed
again on the stopped database with wires estimated from placement:

- Inputs on the clk ports read up to -251.3 ps (``m_axis_tready`` into ``queue_count``) and
  -120.6 ps (``s_axis_tvalid`` into the pixel input's entries). Their budget counted from
  ``stripe_scan_en[0]``'s clock pin at 853.5 ps, while the capturing registers stood at about
  646 ps. The port budgets count from the register nearest the mean arrival, and
  ``flow/grt.tcl`` read the constraints before any wire was estimated, so it chose that flop by its
  arrival without wires. The constraints are now read after the wires are estimated in global
  route, the ECO and finishing.
- The ten clock-control flops that no gate stops (the phase counter, the gate enables and the
  retimed scan enables) came at 853 to 854 ps, against 700 to 812 ps for the gated registers on the
  same estimate. The tree builder had put ten delay buffers in front of them to meet its own
  estimate of the gated branch. ``balance_free_registers`` in ``flow/clock_gates.tcl`` now takes
  stages out of that chain, one a round, until they trail by less than half a stage: on the
  stopped database three stages took them from 66.3 ps behind the gated registers' mean to 0.3 ps
  ahead of it.
- The upper partitions' ``scan_out`` bits run from the spine over a lower partition to the south
  edge, where no buffer can stand, and read -571.3 ps in func (``u_stripe1/scan_out[15]`` to
  ``scan_out[35]``). The interface now states that no ``scan_out`` bit is sampled outside a test
  session, and the functional modes leave the setup of the scan outputs untimed, keeping their
  hold. Shift and capture time them against the phase's 1.5 ns budget.
