Top placement on the partition's placed views
=============================================

``melodica_nr`` was placed twice on views of the placed partition (``make LEVEL=stripe_denoiser
abstract``). Both runs report a worst slack of several nanoseconds, and neither figure describes the
top:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_stripe0 (rising edge-triggered flip-flop clocked by clk)
                        913.0 ^ u_stripe0/clk (stripe_denoiser)
                     -5703.6 -4790.6   macro clock tree delay
                            -6292.7   slack (VIOLATED)

The partition's timing model is written before its clock tree exists, so its clock pin sees 2.4 pF
of unbuffered clock net and a clock path of 5.7 to 10.1 ns. Every path into or out of a partition
inherits it. The model has to come from a partition with a clock tree, which is the next stage of
the flow.

To judge the top's own logic, the placed database of top-place-2 was timed again in a separate
session (the session that ``flow/top_paths.tcl`` now keeps) with the paths into and out of the partitions, and those from the static ``test_mode`` pin,
left out. That left one real fault:

.. code-block:: text

   Startpoint: s_axis_tuser (input port clocked by clk)
   Endpoint: s_axis_tready (output port clocked by clk)
                             -328.4   slack (VIOLATED)

``pixel_input`` lowered ``s_axis_tready`` in the same cycle as a held first pixel through one gate
from ``s_axis_tuser``. With 400 ps outside on each pin, that path has 113 ps for the input buffer,
the gate and the output buffer, and the pins' distance alone exceeds it. The gate was removed:
``s_axis_tready`` is now registered, and while no frame is open and a frame may not start every beat
waits, not only a first pixel. The interface specification states the new rule. The same session
showed the placement's clock mux held on both clocks: the case analysis on ``test_mode``'s copy at
the mux inverter left the mux cell's direct select free, so the top's AXI4-Lite registers were timed
on clk against aclk budgets (-428.1 ps on ``s_axil_awready``). Both select pins are now held.

.. list-table::
   :header-rows: 1

   * - Run
     - What was timed
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - top-place-1
     - all paths, model without ideal port drive
     - -5,902.6
     - -5,995,435.5
     - -5,269.3
   * - top-place-2
     - all paths
     - -6,292.7
     - -6,799,992.5
     - -5,527.6
   * - top-place-2, retimed
     - paths of the top alone, without ``test_mode``
     - -328.4
     - -3,659.9
     - +40.1

top-place-2 used 2,757 scan flops in 6 chains of up to 460 flops and 10 non-scan clock-control
flops, a die of 553.07 x 369.90 um, and 79% utilisation with the partitions counted as macros.

top-place-3 placed the top again with both fixes, at commit 532ac50, on views of stripe-place-12.
The partition model still carries its pre-tree clock path (-5,877.6 ps over all paths). Timed the
same way as above, the top's own paths now end at -247.3 ps (TNS -5,930.4 ps, hold +33.4 ps), on a
path from the ``rst_n`` pin, which has half a period outside, through the port enable into the
output queue's counter of ``pixel_output``:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: queue_count[3]$_SDFF_PN0_
                             -247.3   slack (VIOLATED)

The queue's load no longer takes the port enable: a pixel loaded during reset is cleared with the
output register, which the pin still clears at the first edge that samples ``rst_n`` low.

top-place-3 has 10,919 logic cells synthesized and 14,170 placed cells besides taps and macros (3,258
of them buffers, many added against the model's clock path), 2,756 scan flops in 6 chains of 459 and
460, and it passes the floorplan check (``make LEVEL=melodica_nr check``) once the check counts the
die-edge gap only on a partition's outer side.

top-place-4 placed the top with that change, at commit 1d01d42, and ``make LEVEL=melodica_nr
top_paths`` (``flow/top_paths.tcl``) now makes the separate timing of the top's own paths. They end at
-207.7 ps (TNS -4,376.3 ps, hold +40.0 ps), on the pixel input:

.. code-block:: text

   Startpoint: s_axis_tvalid (input port clocked by clk)
   Endpoint: s_axis_tready$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    400.0  400.0 v input external delay
   1097.1 v s_axis_tready$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The registered ``s_axis_tready`` is computed from the beat taken in the same cycle (the input
register's next fill count), so ``s_axis_tvalid`` runs through about eleven gates after its 400 ps
outside. The fix is a ready that depends only on the input register's present fill, with one more
entry in that register so that a beat taken while ready falls still has room. It is not made yet.
top-place-4 has 10,931 logic cells synthesized and 14,130 placed cells besides taps and macros
(3,206 buffers).
