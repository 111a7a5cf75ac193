Partition placement with scan flops: the scan enable tree
=========================================================

With scan replacement in the floorplan stage and stitching in placement, the first run
(stripe-place-9) stopped before repair, because 16 scan inputs were unconstrained endpoints:

.. code-block:: text

   Warning: There are 16 unconstrained endpoints.
     u_engine.hidden_value[0][0]$_DFF_P_/SI
   Error: place.tcl, 36 place: the constraints leave endpoints, ports or clocks unconstrained

Two clock gates that synthesis had inferred had their enable tied high by later optimisation.
Such a gate passes every edge, but OpenSTA passes none through it, so the registers behind it were
unclocked and their scan inputs had no timing. Scan replacement now removes an inferred gate whose
enable is tied high and hangs its registers on the gate's own clock, which changes no function.

The next run (stripe-place-10) placed, but at -519.8 ps, on paths from the ``scan_en`` port:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_row_inverse2.input_smooth[2]$_DFF_P_
                 28.3    2.0 1380.6 v u_row_inverse2.input_smooth[2]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                             -519.8   slack (VIOLATED)

The placement session had freed ``scan_en`` from its case analysis, so the enable of 9,108 scan
flops was timed as a functional path inside a 300 ps input budget. ``scan_en`` is static outside
test, and sign-off times it in shift and capture with the shift budget, so the partition's placement
now keeps it at 0. At the top, the scan flops take the retimed enables, which the clock control
clears in every cycle with ``test_mode`` low; the top's func and MBIST constraints hold them at 0.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilisation
   * - stripe-place-8
     - no scan flops
     - -9.2
     - -66.7
     - -11.9
     - 54%
   * - stripe-place-10
     - scan flops, ``scan_en`` timed in func
     - -519.8
     - -1,537,511.5
     - -6.8
     - 55%
   * - stripe-place-11
     - scan flops, ``scan_en`` held, tied gates removed
     - -31.9
     - -205.8
     - -6.2
     - 54%

stripe-place-11 is within the placement aim of about 5% of the period (-47 ps). Its worst path runs
from the shrink scheduler's column counter through a decode with a fan-out of 29 into the window
word registers. The run has 40,548 placed cells besides taps and macros (2,292 of them buffers) and
9,108 scan flops in 20 chains of 455 and 456. Hold is shown with ideal clocks and is not yet judged.

stripe-place-12 placed the partition again after two RTL changes that followed (lane writes through
constant part-selects, and the registered ``s_axis_tready`` at the top): -20.1 ps WNS, -169.6 ps TNS,
39,391 placed cells besides taps and macros (2,216 buffers), 54%. Its worst path runs from the shrink
scheduler's word fetch register into the window registers.
