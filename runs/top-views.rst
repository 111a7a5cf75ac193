Top views for integration
=========================

``make views`` writes the top's abstract (``melodica_nr.lef``) and a Liberty timing model for each
corner from top-finish-13 with its extracted parasitics, so that the block can be placed and timed as
one macro. Each corner runs in an OpenROAD session of its own (``flow/abstract_top.tcl``), because a
session with several corners loaded gives the fast model the slow corner's clock-to-output and hides
hold misses at the next level. The script refuses a session with ``CORNERS`` set, and the FF session
fails unless its slowest clock-to-output is below three quarters of the slow model's. The constraints
are the func mode's without a driving cell, since ``write_timing_model`` counts a driving cell into
every arc, the clock's too.

First session
-------------

The first models held ``test_mode`` at 0, as the func constraints do. OpenSTA passes no edge through
a clock gate whose enable the case analysis holds, so every ``clk`` register of the top was unclocked
and the models had no arc for the pixel ports or ``rst_n`` (393 arcs, none on ``s_axis_*``,
``m_axis_*`` or ``rst_n``; ``report_checks -from rst_n`` found an unconstrained path only). The
script now frees ``test_mode`` and leaves it untimed, holds the register clock mux on ``aclk`` and
frees ``scan_en`` and the retimed scan enables, as the flow's own constraints do after placement.

Result
------

.. code-block:: text

   abstract_top: slow view: 461 arcs, clk pin 3.39 fF, slowest clock-to-output 999.0 ps at scan_out[28]
   abstract_top: typical view: 461 arcs, clk pin 3.58 fF, slowest clock-to-output 762.2 ps at scan_out[28]
   abstract_top: fast view: 461 arcs, clk pin 3.85 fF, slowest clock-to-output 623.3 ps at scan_out[28]
   abstract_top: slow view: slowest clock-to-output 999.0 ps at scan_out[28]; fast over slow 0.62

Every port except ``test_mode`` (static, untimed) and the supplies has an arc. Times count from the
``clk`` or ``aclk`` pin, so they include the block's clock insertion:

.. list-table::
   :header-rows: 1

   * - Ports
     - Arc
     - SS (ps)
     - FF (ps)
   * - ``m_axis_tdata``
     - clock-to-output, slowest bit
     - 881.9
     - 521.2
   * - ``s_axis_tdata``
     - hold, largest
     - 329.7
     - 211.0
   * - ``s_axil_rdata``
     - clock-to-output from ``aclk``, slowest bit
     - 726.2
     - 436.3
   * - ``scan_out``
     - clock-to-output, slowest chain
     - 999.0
     - 623.3

The LEF has the die of 553.068 x 369.9 um, 310 pins and the VDD and VSS straps on M9.

Checks of the script
--------------------

In a scratch folder whose slow model was a copy of the fast one, the FF session stopped as it
should:

.. code-block:: text

   abstract_top: slow view: slowest clock-to-output 623.3 ps at scan_out[28]; fast over slow 1.00
   Error: abstract_top.tcl, 102 abstract_top: the fast view's clock-to-output is not below three quarters of the slow view's

With ``CORNERS="SS FF"`` the script stopped at its first line. The models were not read back into a
timing run of a larger design, because there is none here.

On top-finish-15
----------------

``make views`` wrote the models again on top-finish-15 (the top rebuilt on stripe-finish-12's
views, :doc:`top-signoff-eleventh`), each corner in a session of its own:

.. code-block:: text

   abstract_top: slow view: 461 arcs, clk pin 3.61 fF, slowest clock-to-output 1017.8 ps at scan_out[68]
   abstract_top: typical view: 461 arcs, clk pin 3.79 fF, slowest clock-to-output 766.6 ps at scan_out[68]
   abstract_top: fast view: 461 arcs, clk pin 4.07 fF, slowest clock-to-output 621.3 ps at scan_out[68]
   abstract_top: slow view: slowest clock-to-output 1017.8 ps at scan_out[68]; fast over slow 0.61
