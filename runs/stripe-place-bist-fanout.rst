Partition placement: BIST fan-out and late selects
=================================================

The first placements of ``stripe_denoiser`` (no scan flops yet, SS corner, 5% derates, 30 ps
uncertainty, ideal clocks) missed the period by up to 310 ps. The worst paths all ran from the
memory BIST engine into the macros' data pins:

.. code-block:: text

   Startpoint: u_mbist.element[0]$_SDFFE_PP0P_
   Endpoint: u_weights.u_memory.u_macro
      45   65.7  225.4  124.8  514.3 ^ place3654/Y (BUFx5_ASAP7_75t_R)
      66   67.6  232.9  254.6  768.9 ^ place3653/Y (BUFx5_ASAP7_75t_R)
                257.0   38.5 1173.4 ^ u_weights.u_memory.u_macro/wd_in[181] (fakeram7_64x256)
                             -310.4   slack (VIOLATED)

The engine decoded one data background and one select and drove them to the 1,280 data pins of all
17 macros through a single buffer tree. Its backgrounds are solid or checkerboard, so each macro
needs only two distinct data bits. The fix gives every macro its own registered copy of the BIST
controls (select, chip select, write enable, address and the two data bits), set from the engine's
next state so that the test takes the same cycles, and expands the bits beside the macro. The
copies carry a keep attribute, because synthesis otherwise merges them back into one register. The
next reports then showed two late decisions placed in front of adders and macro pins (the column
sum's pass mode and the ring read row) and a head-slot register that selected every bit of the
window word buffers. Each was moved behind its adder or given a copy per subband.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - stripe-place-1
     - first placement
     - -310.4
     - -26,138.6
     - not counted
   * - stripe-place-2
     - same RTL, later repair settings
     - -140.6
     - -9,533
     - 140
   * - stripe-place-3
     - one registered copy of the BIST controls per macro
     - -78.4
     - -3,560
     - 63
   * - stripe-place-4
     - column sum chosen after its adder, ring read row chosen by the fetch state
     - -27.5
     - -464
     - 39
   * - stripe-place-5
     - weight macro's copy kept apart, ``mbist_start`` registered at the port
     - -17.1
     - -32.6
     - 8
   * - stripe-place-8
     - BIST state kept apart from its copies
     - -9.2
     - -66.7
     - 11

Two runs in between (stripe-place-6 and stripe-place-7, -41.8 and -48.7 ps) were worse because the
synchronous reset tree from the ``rst_n`` port moved between placements, from -3.9 ps to -48.7 ps
and back to +24.8 ps. That path is not fixed: it is a 300 ps input budget into a six-level buffer
tree, and it stays on the list of paths to watch at clock tree synthesis. Hold at placement stayed
near -12 ps with ideal clocks in every run and was not examined, because hold is repaired after the
clock tree. These runs had no scan flops; see the record on the scan enable for the runs with them.
