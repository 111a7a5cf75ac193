Runs
====

Every flow run that decided something, in order. Timing is at the SS corner with 5% derates and
the clock uncertainty; placement runs have ideal clocks, and from the clock tree on the clocks are
propagated, with wires estimated from placement or global routes, and the FF corner is given where
the run reported it. Overflow comes from global routing and the DRC count from detailed routing.
Area is the design area as OpenROAD reports it, with its utilisation of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), utilisation
     - Record
   * - stripe-place-1
     - stripe_denoiser
     - global placement, no scan
     - -310.4
     - -26,138.6
     - -11.9
     - not run
     - not run
     - 18,570, 54%
     - :doc:`stripe-place-bist-fanout`
   * - stripe-place-2
     - stripe_denoiser
     - global placement, no scan
     - -140.6
     - -9,533.3
     - -12.0
     - not run
     - not run
     - 18,569, 54%
     - :doc:`stripe-place-bist-fanout`
   * - stripe-place-3
     - stripe_denoiser
     - global placement, no scan
     - -78.4
     - -3,560.5
     - -12.0
     - not run
     - not run
     - 18,713, 54%
     - :doc:`stripe-place-bist-fanout`
   * - stripe-place-4
     - stripe_denoiser
     - global placement, no scan
     - -27.5
     - -464
     - not kept
     - not run
     - not run
     - not kept
     - :doc:`stripe-place-bist-fanout`
   * - stripe-place-5
     - stripe_denoiser
     - global placement, no scan
     - -17.1
     - -32.6
     - -11.8
     - not run
     - not run
     - 18,712, 54%
     - :doc:`stripe-place-bist-fanout`
   * - stripe-place-6
     - stripe_denoiser
     - global placement, no scan
     - -41.8
     - -678
     - not kept
     - not run
     - not run
     - not kept
     - :doc:`stripe-place-bist-fanout`
   * - stripe-place-7
     - stripe_denoiser
     - global placement, no scan
     - -48.7
     - -955
     - not kept
     - not run
     - not run
     - not kept
     - :doc:`stripe-place-bist-fanout`
   * - stripe-place-8
     - stripe_denoiser
     - global placement, no scan
     - -9.2
     - -66.7
     - -11.9
     - not run
     - not run
     - 18,725, 54%
     - :doc:`stripe-place-bist-fanout`
   * - stripe-place-9
     - stripe_denoiser
     - stopped at the constraint check after stitching
     - none
     - none
     - none
     - not run
     - not run
     - none
     - :doc:`stripe-place-scan-enable`
   * - stripe-place-10
     - stripe_denoiser
     - global placement, scan
     - -519.8
     - -1,537,511.5
     - -6.8
     - not run
     - not run
     - 19,582, 55%
     - :doc:`stripe-place-scan-enable`
   * - stripe-place-11
     - stripe_denoiser
     - global placement, scan
     - -31.9
     - -205.8
     - -6.2
     - not run
     - not run
     - 19,383, 54%
     - :doc:`stripe-place-scan-enable`
   * - stripe-place-12
     - stripe_denoiser
     - global placement, scan
     - -20.1
     - -169.6
     - -6.8
     - not run
     - not run
     - 19,275, 54%
     - :doc:`stripe-place-scan-enable`
   * - top-place-1
     - melodica_nr
     - global placement, no scan
     - -5,902.6
     - -5,995,435.5
     - -5,269.3
     - not run
     - not run
     - 154,698, 79%
     - :doc:`top-place-first`
   * - top-place-2
     - melodica_nr
     - global placement, scan
     - -6,292.7
     - -6,799,992.5
     - -5,527.6
     - not run
     - not run
     - 160,180, 79%
     - :doc:`top-place-first`
   * - top-place-3
     - melodica_nr
     - global placement, scan
     - -5,877.6
     - -6,241,400.0
     - -5,251.7
     - not run
     - not run
     - 159,981, 79%
     - :doc:`top-place-first`
   * - top-place-4
     - melodica_nr
     - global placement, scan
     - -5,882.0
     - -6,240,800.0
     - -5,245.9
     - not run
     - not run
     - 159,961, 79%
     - :doc:`top-place-first`
   * - stripe-place-13
     - stripe_denoiser
     - global placement, scan, no inferred clock gates
     - -23.7
     - -381.6
     - -7.0
     - not run
     - not run
     - 20,124, 56%
     - :doc:`stripe-cts-gating`
   * - stripe-cts-1
     - stripe_denoiser
     - clock tree with repair at SS and FF
     - -1.1 (SS), +275.9 (FF)
     - -1.1
     - +12.8 (SS), +10.0 (FF)
     - not run
     - not run
     - not kept
     - :doc:`stripe-cts-gating`
   * - stripe-grt-1
     - stripe_denoiser
     - global route with repair
     - -0.8 (SS), +253.9 (FF)
     - -2.0
     - +21.1 (SS), +8.9 (FF)
     - 0 (20.1% of the resources used)
     - not run
     - not kept
     - :doc:`stripe-route-first`
   * - stripe-route-1
     - stripe_denoiser
     - detailed route, stopped at iteration 11
     - not extracted
     - not reported
     - not reported
     - 0
     - 8 after iteration 6, still 8 at 11
     - not kept
     - :doc:`stripe-route-first`
   * - stripe-route-2
     - stripe_denoiser
     - detailed route, killed for memory in iteration 1
     - not reported
     - not reported
     - not reported
     - 0
     - 11,355 at 50% of iteration 1
     - not reported
     - :doc:`stripe-route-first`
   * - stripe-cts-2
     - stripe_denoiser
     - clock tree with repair at SS and FF, scan_en freed for repair
     - -1.7 (SS), +275.9 (FF)
     - -1.9
     - +12.8 (SS), +9.8 (FF)
     - not run
     - not run
     - not kept
     - :doc:`stripe-route-first`
   * - stripe-grt-2
     - stripe_denoiser
     - global route with repair
     - -0.8 (SS), +276.5 (FF)
     - -1.6
     - +24.4 (SS), +10.0 (FF)
     - 0 (20.1% of the resources used)
     - not run
     - not kept
     - :doc:`stripe-route-first`
   * - top-place-5
     - melodica_nr
     - global placement, scan, on the partition's clock-tree views
     - -535.9
     - -24,813.6
     - +40.2
     - not run
     - not run
     - 160,155, 79%
     - :doc:`top-cts-trunk`
   * - top-cts-1
     - melodica_nr
     - clock tree with repair at SS and FF
     - -13,591.8 (SS); -585.6 without paths into the partitions' scan_en
     - -87,691.9
     - +26.4 (SS), +10.0 (FF)
     - not run
     - not run
     - not kept
     - :doc:`top-cts-trunk`
   * - top-grt-1
     - melodica_nr
     - global route, stopped on overflow
     - not reported
     - not reported
     - not reported
     - 627 (GRT-0116)
     - not run
     - not reported
     - :doc:`top-cts-trunk`
   * - top-grt-2
     - melodica_nr
     - global route, delay chains at the die's centre, stopped on overflow
     - not reported
     - not reported
     - not reported
     - 669 (GRT-0116), at x 230 to 270 um along the south edge
     - not run
     - not reported
     - :doc:`top-cts-trunk`
   * - stripe-cts-3
     - stripe_denoiser
     - clock tree with repair at SS and FF, scripts of ab9c62c
     - -1.7 (SS), +275.9 (FF)
     - -2.3
     - +12.8 (SS), +9.8 (FF)
     - not run
     - not run
     - not kept
     - :doc:`stripe-route-spacing`
   * - stripe-grt-3
     - stripe_denoiser
     - global route with repair
     - +0.1 (SS), +267.6 (FF)
     - 0.0
     - +19.8 (SS), +10.0 (FF)
     - 0 (20.1% of the resources used)
     - not run
     - not kept
     - :doc:`stripe-route-spacing`
   * - stripe-route-4
     - stripe_denoiser
     - detailed route, twelve iterations
     - not reported
     - not reported
     - not reported
     - 0
     - 8 (M4 spacing where the two SRAMs of a column abut)
     - not kept
     - :doc:`stripe-route-spacing`
   * - top-place-6
     - melodica_nr
     - placement, south pins on M7 within 40 um of the channel, clock-tree views
     - -519.8 (ideal clocks, test_mode into u_stripe0/rst_n)
     - -27,211.0
     - not reported
     - not run
     - not run
     - 160,142, 79%
     - :doc:`top-south-pins`
   * - top-cts-2
     - melodica_nr
     - clock tree with repair at SS and FF
     - -563.7 (SS), -355.0 (FF)
     - not reported
     - +23.8 (SS), +9.9 (FF)
     - not run
     - not run
     - not kept
     - :doc:`top-south-pins`
   * - top-grt-3
     - melodica_nr
     - global route, stopped on overflow
     - not reported
     - not reported
     - not reported
     - 409 (GRT-0116), at x 239 to 268 um, y 0 to 9 um
     - not run
     - not reported
     - :doc:`top-south-pins`
   * - top-place-7
     - melodica_nr
     - placement, each partition column's scan pins below its scan ports
     - -509.7 (ideal clocks, test_mode into u_stripe0/rst_n)
     - -14,553.4
     - not reported
     - not run
     - not run
     - 160,082, 79%
     - :doc:`top-south-pins`
   * - top-cts-3
     - melodica_nr
     - clock tree with repair at SS and FF
     - -263.3 (SS), -60.9 (FF)
     - -5,140.9
     - +24.3 (SS), +9.9 (FF)
     - not run
     - not run
     - not kept
     - :doc:`top-south-pins`
   * - top-grt-4
     - melodica_nr
     - global route with repair, stopped on setup
     - -571.3 (SS), -443.9 (FF)
     - -25,272.5
     - +26.5 (SS), +10.1 (FF)
     - 0 (8.0% of the resources used)
     - not run
     - not kept
     - :doc:`top-south-pins`
   * - top-cts-4
     - melodica_nr
     - clock tree with repair at SS and FF, chain stages taken out before the ungated clock-control flops
     - -131.7 (SS), +92.9 (FF)
     - not reported
     - +16.7 (SS), +9.9 (FF)
     - not run
     - not run
     - not kept
     - top registers 624.4 to 682.5 ps, mean 645.0 ps; 3,561 cells added
   * - top-grt-5
     - melodica_nr
     - global route with repair, stopped on setup
     - -133.7 (SS), +100.7 (FF), on m_axis_tready into the output queue's count
     - -2,213.8
     - +21.5 (SS), +9.4 (FF)
     - 0 (8.02% of the resources used)
     - not run
     - not kept
     - fixed in the RTL at commit d2c6856
   * - stripe-place-14
     - stripe_denoiser
     - placement, two rows between the SRAMs of each column (commit 4a9709c)
     - -41.6
     - -563.2
     - -7.3
     - not run
     - not run
     - 20,129, 56%
     - :doc:`stripe-route-spacing`
   * - stripe-cts-4
     - stripe_denoiser
     - clock tree with repair at SS and FF
     - -1.0 (SS), +264.4 (FF)
     - -3.9
     - +12.4 (SS), +9.8 (FF)
     - not run
     - not run
     - 20,458, 57%
     - registers 300.0 to 343.1 ps, mean 325.1 ps; 1,805 cells added
   * - stripe-grt-4
     - stripe_denoiser
     - global route with repair
     - -5.9 (SS), +270.6 (FF)
     - -33.6
     - +17.2 (SS), +10.0 (FF)
     - 0 (20.19% of the resources used)
     - not run
     - not reported
     - 194 cells added
   * - stripe-route-5
     - stripe_denoiser
     - detailed route, seven iterations, 21 minutes at eight threads
     - not reported
     - not reported
     - not reported
     - 0
     - 0 (14,859 at the first iteration)
     - not reported
     - :doc:`stripe-route-spacing`
   * - stripe-finish-1
     - stripe_denoiser
     - fill and extraction of stripe-route-5, with an ECO of slew repair only
     - -27.7 (SS, extracted), +275.2 (FF)
     - -895.7
     - +6.0 (SS), -4.1 (FF, scan_in[19] into a weight register)
     - 0
     - 0
     - 20,481, 57%
     - the ECO stage now repairs setup and hold on the routed wires' extraction
   * - stripe-eco-1
     - stripe_denoiser
     - ECO on the extraction of stripe-route-5: 26 slew buffers, 16 cells resized, 380 hold buffers, every net routed again along its guides (seven iterations, 0 markers)
     - -27.4 before, +8.6 after repair (SS, on the extraction)
     - -889.9 before
     - -4.0 (FF) before, +12.0 after repair
     - 0
     - 0
     - not reported
     - :doc:`stripe-signoff-first`
   * - stripe-finish-2
     - stripe_denoiser
     - fill, extraction, GDS and views of stripe-eco-1 (commit 427135a)
     - +1.4 (SS), +269.7 (FF)
     - 0.0
     - +15.9 (SS), +0.5 (FF)
     - 0
     - 0
     - 20,511, 57%
     - :doc:`stripe-signoff-first`
   * - stripe-signoff-1
     - stripe_denoiser
     - ``signoff run`` on stripe-finish-2, every check: SIGNOFF FAIL
     - func +1.4 (SS); shift -46.9 (SS, rst_n); capture -2,277.4 (SS, scan_en)
     - not reported
     - +0.007 (FF), +15.6 (SS)
     - 0
     - 0 (router), 0 (DRC deck)
     - cells 7,586.7 and macros 12,791.9 in a 35,724.6 core, 57.4%
     - :doc:`stripe-signoff-first`
   * - top-place-8
     - melodica_nr
     - placement on the views of stripe-finish-2 (commit 427135a)
     - -467.8 (ideal clocks, test_mode into u_stripe0/rst_n against the view's internal clock delay)
     - -36,090.0
     - +40.3
     - not run
     - not run
     - 160,074, 79%
     - :doc:`top-signoff-first`
   * - top-cts-5
     - melodica_nr
     - clock tree with repair at SS and FF
     - -19.3 (SS), +150.5 (FF)
     - -22.2
     - +17.2 (SS), +9.9 (FF)
     - not run
     - not run
     - not reported
     - top registers 602.4 to 658.9 ps, mean 640.0 ps; 3,177 cells added
   * - top-grt-6
     - melodica_nr
     - global route with repair
     - -9.1 (SS), +157.5 (FF)
     - -93.3
     - +15.2 (SS), +9.9 (FF)
     - 0 (8.13% of the resources used)
     - not run
     - not reported
     - 358 cells added
   * - top-route-1
     - melodica_nr
     - detailed route, five iterations
     - not reported
     - not reported
     - not reported
     - 0
     - 0 (6,383 at the first iteration)
     - not reported
     - :doc:`top-signoff-first`
   * - top-eco-1
     - melodica_nr
     - ECO on the extraction of top-route-1: 21 slew buffers, 26 cells resized, 326 hold buffers, every net routed again
     - -27.4 (SS) before repair
     - -345.5 before
     - -9.7 (FF) before
     - 0
     - 1 after twelve iterations (M6 spacing, scan_out[50] beside u_stripe2)
     - not reported
     - :doc:`top-signoff-first`
   * - top-finish-1
     - melodica_nr
     - fill, extraction and GDS of top-eco-1
     - -10.6 (SS), +169.3 (FF)
     - -13.3
     - +9.4 (SS), 0.0 (FF)
     - 0
     - 1
     - 160,442, 79%
     - :doc:`top-signoff-first`
   * - top-signoff-1
     - melodica_nr
     - ``signoff run`` on top-finish-1 with the views of stripe-finish-2, every check: SIGNOFF FAIL
     - func -10.6 (SS); shift -1,698.7 (SS); capture -2,698.8 (SS)
     - not reported
     - shift and capture -579.3 (SS)
     - 0
     - 1 (router)
     - not reported
     - :doc:`top-signoff-first`
   * - stripe-place-15
     - stripe_denoiser
     - placement with the scan_en tree (1,092 buffers in three levels) and test_mode free, flow of commit 6197795
     - -41.7
     - -2,082.0
     - -7.3
     - not run
     - not run
     - 20,255, 57%
     - :doc:`stripe-signoff-first`
   * - stripe-cts-5
     - stripe_denoiser
     - clock tree, leaves within 40 um, ports timed with the test modes' margin
     - -0.3 (SS), +218.3 (FF); scan_en into SE in capture +228.5 (SS, development check on placement wires)
     - -0.3
     - +13.0 (SS), +9.9 (FF)
     - not run
     - not run
     - not reported
     - registers 297.3 to 353.8 ps, mean 326.0 ps; 1,109 cells added
   * - stripe-grt-5
     - stripe_denoiser
     - global route with repair
     - -3.1 (SS), +228.4 (FF)
     - -13.5
     - +14.4 (SS), +10.0 (FF)
     - 0 (20.45% of the resources used)
     - not run
     - not reported
     - 249 cells added
   * - stripe-route-6
     - stripe_denoiser
     - detailed route, seven iterations
     - not reported
     - not reported
     - not reported
     - 0
     - 0 (13,745 at the first iteration)
     - not reported
     - :doc:`stripe-signoff-first`
   * - stripe-eco-2
     - stripe_denoiser
     - ECO on the extraction of stripe-route-6: 23 slew buffers, 17 cells resized, 391 hold buffers, every net routed again
     - -0.9 (SS) before repair
     - -0.9 before
     - -14.2 (SS), -5.0 (FF) before
     - 0
     - 0 (13,597 at the first iteration)
     - not reported
     - :doc:`stripe-signoff-first`
   * - stripe-finish-3
     - stripe_denoiser
     - fill, extraction, GDS and views of stripe-eco-2; port paths timed with 70 ps more than func's budget
     - -4.7 (SS), +236.7 (FF)
     - -4.7
     - +29.0 (SS), +7.0 (FF)
     - 0
     - 0
     - 20,480, 57%
     - :doc:`stripe-signoff-first`
   * - stripe-place-16
     - stripe_denoiser
     - global placement, scan, every signal port buffered
     - -9.1
     - -9.9
     - +17.0
     - not run
     - not run
     - 20,288, 57%
     - :doc:`stripe-signoff-second`
   * - stripe-cts-6
     - stripe_denoiser
     - clock tree with repair at SS and FF
     - -0.5 (SS), +224.2 (FF)
     - -0.6
     - +21.3 (SS), +9.8 (FF)
     - not run
     - not run
     - 20,428, 57%
     - :doc:`stripe-signoff-second`
   * - stripe-grt-6
     - stripe_denoiser
     - global route with repair, setup margin 10 ps
     - -7.9 (SS), +231.0 (FF)
     - -9.4
     - +26.6 (SS), +10.0 (FF)
     - 0
     - not run
     - not reported
     - :doc:`stripe-signoff-second`
   * - stripe-route-7
     - stripe_denoiser
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 0
     - not reported
     - :doc:`stripe-signoff-second`
   * - stripe-eco-3
     - stripe_denoiser
     - ECO on the extraction of stripe-route-7: setup margin 20 ps, 6 slew buffers, 24 cells resized, 410 hold buffers, every net routed again
     - -2.8 (SS) before repair
     - -2.8 before
     - +10.7 (SS), -1.4 (FF) before
     - 0
     - 0 (14,249 at the first iteration)
     - not reported
     - :doc:`stripe-signoff-second`
   * - stripe-finish-4
     - stripe_denoiser
     - fill, net renaming, extraction, GDS and views of stripe-eco-3
     - +5.5 (SS), +230.9 (FF)
     - 0.0
     - +23.7 (SS), +6.5 (FF)
     - 0
     - 0
     - 20,487, 57%
     - :doc:`stripe-signoff-second`
   * - stripe-eco-4
     - stripe_denoiser
     - ECO on the extraction of stripe-route-7: 306 clock leaf buffers sized up to BUFx12, 17 tie cells, port nets repaired, setup margin 20 ps, every net routed again; one M3 spacing marker left, then its net routed again (flow/eco_markers.tcl)
     - -2.8 (SS) before repair
     - -2.8 before
     - +10.7 (SS), -1.4 (FF) before
     - 0
     - 0 (1 before the markers' net was routed again)
     - not reported
     - :doc:`stripe-signoff-second`
   * - stripe-finish-5
     - stripe_denoiser
     - fill, net renaming, extraction, GDS and views of stripe-eco-4
     - +6.7 (SS), +223.9 (FF)
     - 0.0
     - +15.9 (SS), +5.7 (FF)
     - 0
     - 0
     - 20,514, 57%
     - :doc:`stripe-signoff-second`
   * - top-place-9
     - melodica_nr
     - global placement on the views of stripe-finish-4: dense M8 and M9 grid, M7 pairs on the partitions' centre lines, every port buffered, tie cells beside their loads
     - -392.5 (ideal clocks, rst_n into the partitions' pins)
     - -1,605.6
     - +40.6
     - not run
     - not run
     - 160,093, 79%
     - :doc:`top-signoff-second`
   * - top-cts-6
     - melodica_nr
     - trunk with double-width nets, CTS leaves of 20 sinks within 30 um, 22 delay buffers taken off the register clock mux's test input, repair
     - -12.7 (SS), +137.7 (FF)
     - -244.9
     - +11.0 (SS), +10.1 (FF)
     - not run
     - not run
     - 160,458, 79%
     - :doc:`top-signoff-second`
   * - top-grt-7
     - melodica_nr
     - global route with repair, setup margin 10 ps
     - -40.6 (SS), +127.8 (FF)
     - -370.0
     - +12.4 (SS), +10.0 (FF)
     - 0
     - not run
     - not reported
     - :doc:`top-signoff-second`
   * - top-route-2
     - melodica_nr
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 18 (rectangle-only, on the trunk's double-width M4 and M5 bends)
     - not reported
     - :doc:`top-signoff-second`
   * - top-eco-2
     - melodica_nr
     - ECO on the extraction of top-route-2, still with the views of stripe-finish-4: 141 leaves sized up, 11 tie cells, 34 slew buffers, 350 hold buffers, trunk at default width on M4 and M5, global route with congestion left to the detailed router, every net routed again, then the markers' nets
     - -13.1 (SS), +150.0 (FF) before repair
     - not reported
     - +22.7 (SS), -13.4 (FF) before
     - not reported
     - 8 (M6 shorts of scan_in[40] and scan_in[46] with u_stripe2 and its supply pins)
     - not reported
     - :doc:`top-signoff-second`
   * - top-finish-2
     - melodica_nr
     - fill, extraction and GDS of top-eco-2 with the views and GDS of stripe-finish-5
     - -18.9 (SS), +150.6 (FF)
     - -35.9
     - +28.5 (SS), -3.5 (FF)
     - not reported
     - 8
     - 160,507, 79%
     - :doc:`top-signoff-second`
   * - stripe-signoff-2
     - stripe_denoiser
     - signoff run, every check, on stripe-finish-4: SIGNOFF OPEN, 23 passed
     - +5.5 (SS func), -105.8 (SS capture)
     - not reported
     - +23.7 (SS), +6.5 (FF)
     - 0
     - 0
     - 57.3% routed
     - :doc:`stripe-signoff-second`
   * - stripe-signoff-3
     - stripe_denoiser
     - signoff run, every check, on stripe-finish-5: SIGNOFF FAIL, 25 passed, slack and electrical failed
     - +6.7 (SS func), -69.6 (SS capture)
     - not reported
     - +15.9 (SS), +5.7 (FF)
     - 0
     - 0
     - 57.4% routed
     - :doc:`stripe-signoff-second`
   * - top-signoff-2
     - melodica_nr
     - signoff run, every check, on top-finish-2: SIGNOFF FAIL, 15 passed
     - +15.2 (SS func), -597.0 (SS shift)
     - not reported
     - -8.5 (SS), -3.5 (FF)
     - 0
     - 4 router markers, 2 shorts
     - 79.2%
     - :doc:`top-signoff-second`
   * - stripe-eco-5
     - stripe_denoiser
     - ECO on the extraction of stripe-route-7 with slew repaired 10% inside the limit: 306 leaves sized up, 17 tie cells, 9 slew buffers, 49 setup endpoints, 523 hold buffers, every net routed again; one M3 spacing marker at the weight macro stayed after the markers' net was routed again
     - -2.8 (SS) before repair
     - -2.8 before
     - +10.7 (SS), -1.4 (FF) before
     - 0
     - 1 (router); 0 in sign-off's routing check
     - not reported
     - :doc:`stripe-signoff-third`
   * - stripe-finish-6
     - stripe_denoiser
     - fill, net renaming, extraction, GDS and views of stripe-eco-5, each view in a session of its own
     - +8.5 (SS), +224.4 (FF)
     - 0.0
     - +14.6 (SS), +5.8 (FF)
     - 0
     - 0
     - 20,514, 57%
     - :doc:`stripe-signoff-third`
   * - stripe-signoff-4
     - stripe_denoiser
     - signoff run with a trial RTL (checks armed behind ifdef SYNTHESIS), stopped before the mutants: design failed on the tool switches, sdc on scan_en's 943 ps capture budget
     - not reported
     - not reported
     - not reported
     - 0
     - 0
     - not reported
     - :doc:`stripe-signoff-third`
   * - stripe-signoff-5
     - stripe_denoiser
     - signoff run, every check, on stripe-finish-6: SIGNOFF PASS, 27 passed
     - +8.5 (SS func), +20.4 (SS shift and capture)
     - not reported
     - +14.6 (SS), +5.8 (FF)
     - 0
     - 0
     - 57.4% routed
     - :doc:`stripe-signoff-third`
   * - top-place-10
     - melodica_nr
     - trial placement on the views of stripe-finish-5: south pins moved off the M7 straps (39 of 276), scan pin buffers moved into the spine above their pins (169), scan inputs' hold 600 ps ahead of the mean
     - -398.3 (ideal clocks)
     - -2,421.1
     - -467.9
     - not run
     - not run
     - 160,086, 79%
     - :doc:`top-signoff-third`
   * - top-cts-7
     - melodica_nr
     - trial tree and repair: the 600 ps hold requirement drew chains of up to 40 BUFx2 on the scan inputs
     - -726.2 (SS), +132.3 (FF)
     - -8,716.9
     - +27.7 (SS), -278.3 (FF)
     - not run
     - not run
     - 160,656, 79%
     - :doc:`top-signoff-third`
   * - top-grt-8
     - melodica_nr
     - trial global route with repair
     - -25.1 (SS), +155.9 (FF)
     - -91.1
     - +26.5 (SS), -259.3 (FF)
     - 0
     - not run
     - not reported
     - :doc:`top-signoff-third`
   * - top-place-11
     - melodica_nr
     - placement on the views of stripe-finish-6, as top-place-10 with each partition's scan inputs held from its clock pin
     - -399.3 (ideal clocks)
     - -1,512.5
     - +40.2
     - not run
     - not run
     - 160,087, 79%
     - :doc:`top-signoff-third`
   * - top-cts-8
     - melodica_nr
     - tree and repair
     - -34.9 (SS), +145.7 (FF)
     - -331.1
     - +11.0 (SS), +10.0 (FF)
     - not run
     - not run
     - 160,441, 79%
     - :doc:`top-signoff-third`
   * - top-grt-9
     - melodica_nr
     - global route with repair
     - +4.6 (SS), +166.7 (FF)
     - 0.0
     - +18.3 (SS), +10.0 (FF)
     - 0
     - not run
     - not reported
     - :doc:`top-signoff-third`
   * - top-route-3
     - melodica_nr
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 15 after the last iteration
     - not reported
     - :doc:`top-signoff-third`
   * - top-eco-3
     - melodica_nr
     - ECO on the extraction of top-route-3 with the port nets open to repair: 142 leaves sized up, 11 tie cells, 87 slew buffers (some on the scan port nets), 2,198 hold buffers at a 20 ps margin, every net routed again, then the markers' nets
     - -27.9 (SS), +202.9 (FF) before repair
     - -111.4 before
     - -6.8 (SS), -13.6 (FF) before
     - not reported
     - 60, 50 of them shorts of eight scan inputs inside the lower partitions; 104 after the markers' nets were routed again
     - not reported
     - :doc:`top-signoff-third`
   * - top-finish-3
     - melodica_nr
     - fill, extraction and GDS of top-eco-3; not signed off
     - -2.2 (SS), +188.7 (FF)
     - -2.2
     - +7.5 (SS), -12.0 (FF)
     - not reported
     - 104
     - 160,630, 79%
     - :doc:`top-signoff-third`
   * - top-eco-4
     - melodica_nr
     - ECO on the extraction of top-route-3 with the scan port nets kept from repair: 142 leaves sized up, 11 tie cells, 13 slew buffers, 80 setup endpoints, 1,731 hold buffers at a 20 ps margin, every net routed again
     - -27.9 (SS), +202.9 (FF) before repair
     - -111.4 before
     - -6.8 (SS), -13.6 (FF) before
     - not reported
     - 0
     - not reported
     - :doc:`top-signoff-third`
   * - top-finish-4
     - melodica_nr
     - fill, extraction and GDS of top-eco-4 with the views and GDS of stripe-finish-6
     - -7.9 (SS), +196.8 (FF)
     - -8.1
     - +18.7 (SS), +1.6 (FF)
     - not reported
     - 0
     - 160,590, 79%
     - :doc:`top-signoff-third`
   * - top-signoff-3
     - melodica_nr
     - signoff run, every check, on top-finish-4: SIGNOFF FAIL, 23 passed, DRC and exceptions failed
     - -7.9 (SS func), +82.8 (SS shift and capture)
     - not reported
     - +18.7 (SS), +1.6 (FF) in func; -57.6 (SS) in shift and capture
     - 0
     - 0 router markers; 12 DRC markers (M6.W.3, clock trunk)
     - 79.3%
     - :doc:`top-signoff-third`
   * - stripe-place-17
     - stripe_denoiser
     - synthesis, scan and placement of the RTL of commit 0570c5b (checks armed at the fifth reset edge): 48,139 cells synthesized
     - +1.7 (ideal clocks)
     - 0.0
     - +17.0
     - not run
     - not run
     - 20,281, 57%
     - :doc:`stripe-signoff-fourth`
   * - stripe-cts-7
     - stripe_denoiser
     - tree and repair, 776 cells added
     - +0.1 (SS), +208.5 (FF)
     - 0.0
     - +14.3 (SS), +10.0 (FF)
     - not run
     - not run
     - 20,418, 57%
     - :doc:`stripe-signoff-fourth`
   * - stripe-grt-7
     - stripe_denoiser
     - global route with repair, 291 cells added
     - +6.0 (SS), +226.7 (FF)
     - 0.0
     - +24.9 (SS), +10.0 (FF)
     - 0
     - not run
     - not reported
     - :doc:`stripe-signoff-fourth`
   * - stripe-route-8
     - stripe_denoiser
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 0
     - not reported
     - :doc:`stripe-signoff-fourth`
   * - stripe-eco-6
     - stripe_denoiser
     - ECO on the extraction of stripe-route-8: 306 leaves sized up, 8 slew buffers, 23 setup endpoints, 446 hold buffers, every net routed again
     - -7.0 (SS) before repair
     - -17.6 before
     - +2.2 (SS), -1.6 (FF) before
     - not reported
     - 0
     - not reported
     - :doc:`stripe-signoff-fourth`
   * - stripe-finish-7
     - stripe_denoiser
     - fill, extraction, GDS and the views for the top
     - +2.0 (SS), +239.4 (FF)
     - 0.0
     - +28.3 (SS), +3.4 (FF)
     - not reported
     - 0
     - 20,496, 57%
     - :doc:`stripe-signoff-fourth`
   * - stripe-signoff-6
     - stripe_denoiser
     - signoff run, every check, on stripe-finish-7: SIGNOFF PASS, 27 checks passed
     - +2.0 (SS func), +20.2 (SS shift and capture)
     - not reported
     - +28.3 (SS), +3.4 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 57.4%
     - :doc:`stripe-signoff-fourth`
   * - top-place-12
     - melodica_nr
     - placement on the views of stripe-finish-7, with the scan data nets on a 0.16 um M7 rule (commit 260b27d)
     - -380.3 (ideal clocks)
     - -1,443.8
     - +40.3
     - not run
     - not run
     - 160,079, 79%
     - :doc:`top-signoff-fourth`
   * - top-cts-9
     - melodica_nr
     - tree and repair, 3,253 cells added
     - -18.3 (SS), +137.0 (FF)
     - -220.8
     - +11.9 (SS), +10.0 (FF)
     - not run
     - not run
     - 160,403, 79%
     - :doc:`top-signoff-fourth`
   * - top-grt-10
     - melodica_nr
     - global route: overflow; the router dropped the wide rule from 77 nets in three rounds of 60 iterations; stopped
     - not reported
     - not reported
     - not reported
     - not reported, above 0
     - not run
     - not reported
     - :doc:`top-signoff-fourth`
   * - top-place-13
     - melodica_nr
     - as top-place-12 with each column's scan pins placed 1.49 um apart (commit 47a62ff)
     - -378.8 (ideal clocks)
     - -1,506.0
     - +40.2
     - not run
     - not run
     - 160,092, 79%
     - :doc:`top-signoff-fourth`
   * - top-cts-10
     - melodica_nr
     - tree and repair, 3,112 cells added
     - -16.7 (SS), +135.1 (FF)
     - -315.2
     - +12.9 (SS), +10.0 (FF)
     - not run
     - not run
     - 160,407, 79%
     - :doc:`top-signoff-fourth`
   * - top-grt-11
     - melodica_nr
     - global route: overflow again, 15 nets lost the wide rule in each round of 60 iterations; stopped
     - not reported
     - not reported
     - not reported
     - not reported, above 0
     - not run
     - not reported
     - :doc:`top-signoff-fourth`
   * - top-place-14
     - melodica_nr
     - placement on the views of stripe-finish-7 without the wide rule (the floorplan of commit 7b4a3e4, in a second working tree)
     - -380.3 (ideal clocks)
     - -1,443.8
     - +40.3
     - not run
     - not run
     - 160,079, 79%
     - :doc:`top-signoff-fourth`
   * - top-cts-11
     - melodica_nr
     - tree and repair, 3,253 cells added
     - -18.3 (SS), +137.0 (FF)
     - -220.8
     - +11.9 (SS), +10.0 (FF)
     - not run
     - not run
     - 160,403, 79%
     - :doc:`top-signoff-fourth`
   * - top-grt-12
     - melodica_nr
     - global route with repair, 90 cells added
     - +5.3 (SS), +159.5 (FF)
     - 0.0
     - +10.1 (SS), +9.4 (FF)
     - 0
     - not run
     - not reported
     - :doc:`top-signoff-fourth`
   * - top-route-4
     - melodica_nr
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 9 after the last iteration
     - not reported
     - :doc:`top-signoff-fourth`
   * - top-eco-5
     - melodica_nr
     - ECO: shift hold at SS then FF (160 and 170 buffers, shift hold -31.0 to +20.1 ps at SS, -30.2 to +10.0 ps at FF), then round 1 (142 leaves and 86 scan output buffers sized up, 12 slew buffers, 36 setup endpoints, 1,700 hold buffers, every net routed again, 0 violations) and round 2 on round 1's extraction (7 slew buffers, 32 setup endpoints, 168 hold buffers, every net routed again, 0 markers)
     - -9.2 (SS) before round 1, -9.0 (SS) before round 2
     - -10.8 and -29.1 before
     - +6.0 (SS), -5.0 (FF) before round 1; +19.7 (SS), +1.8 (FF) before round 2
     - not reported
     - 0
     - not reported
     - :doc:`top-signoff-fourth`
   * - top-finish-5
     - melodica_nr
     - fill, extraction and GDS of top-eco-5 with the views and GDS of stripe-finish-7
     - +12.7 (SS), +189.3 (FF)
     - 0.0
     - +24.8 (SS), +18.6 (FF)
     - not reported
     - 0
     - 160,600, 79%
     - :doc:`top-signoff-fourth`
   * - top-signoff-4
     - melodica_nr
     - signoff run, every check, on top-finish-5: SIGNOFF FAIL, 22 passed; DRC, exceptions and gate-level runs pass but fail on their stale pending rows, and sdc fails the BUFx12 scan input driver since taken out
     - +12.7 (SS func), +25.6 (SS shift and capture)
     - not reported
     - +13.9 (FF) in func; -6.4 (SS) in shift and capture on one port path
     - 0
     - 0 router markers, 0 DRC markers
     - 79.3%
     - :doc:`top-signoff-fourth`
   * - top-signoff-4b
     - melodica_nr
     - signoff run --only electrical,sdc on top-finish-5 with the constraints of commit c4ddae0 (BUFx2 at the scan inputs): sdc passes, electrical open with 93 pins over the slew limit at SS, worst 533 ps
     - not run
     - not run
     - not run
     - not run
     - not run
     - 79.3%
     - :doc:`top-signoff-fourth`
   * - top-place-15
     - melodica_nr
     - placement with the partitions' scan pins on the spine's west and east edges (commit c1287ec), on the views of stripe-finish-7
     - -383.6 (ideal clocks)
     - -84,908.1
     - +40.4
     - not run
     - not run
     - 160,063, 79%
     - :doc:`top-signoff-fifth`
   * - top-cts-12
     - melodica_nr
     - tree on the partition's insertion from its views (249.6 ps), no delay stages on the partitions' trunks, and repair, 2,844 cells added
     - -7.5 (SS), +148.6 (FF)
     - -24.4
     - +13.7 (SS), +9.9 (FF)
     - not run
     - not run
     - not reported
     - :doc:`top-signoff-fifth`
   * - top-grt-13
     - melodica_nr
     - global route with repair, 48 cells added
     - +8.8 (SS), +165.1 (FF)
     - 0.0
     - -30.7 (SS), -17.0 (FF)
     - 0
     - not run
     - not reported
     - :doc:`top-signoff-fifth`
   * - top-route-5
     - melodica_nr
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 9 after the last iteration
     - not reported
     - :doc:`top-signoff-fifth`
   * - top-eco-6
     - melodica_nr
     - ECO: clock trim on the extraction at SS (9 buffers, partition pins 239.6-301.1 ps to 289.3-310.7 ps before wires, top registers 530.6 to 547.7 ps), shift hold at SS then FF (287 and 143 buffers), round 1 (142 leaves and 86 scan output buffers sized up, 1,958 hold buffers, every net routed again, 0 violations), shift hold again on round 1's extraction (8 and 50 buffers, SS hold -2.1 to +27.6 ps, FF -37.2 to +10.4 ps), round 2 (675 hold buffers, every net routed again, 0 violations)
     - -20.4 (SS) before round 1, -36.8 (SS) before round 2
     - not reported
     - -32.3 (SS), -21.4 (FF) before round 1; -3.2 (SS), -4.9 (FF) before round 2
     - not reported
     - 0
     - not reported
     - :doc:`top-signoff-fifth`
   * - top-finish-6
     - melodica_nr
     - fill, extraction and GDS of top-eco-6 with the views and GDS of stripe-finish-7
     - -7.9 (SS), +202.7 (FF)
     - -30.2
     - +21.0 (SS), +17.5 (FF)
     - not reported
     - 0
     - 160,619, 79%
     - :doc:`top-signoff-fifth`
   * - top-signoff-5
     - melodica_nr
     - signoff run, every check, on top-finish-6: SIGNOFF OPEN, 26 passed; open slack (func and mbist setup at SS), electrical (18 pins) and mutants (24 of 30), all on the pending list
     - -7.9 (SS func and mbist), +60.9 (SS shift and capture)
     - -30.2
     - +13.6 (SS shift), +10.0 (FF shift)
     - 0
     - 0 router markers, 0 DRC markers
     - 79.3%
     - :doc:`top-signoff-fifth`
   * - stripe-place-18
     - stripe_denoiser
     - synthesis, scan and placement on a new build machine, RTL of commit 0570c5b: 48,139 cells synthesized, as stripe-place-17
     - +1.7 (ideal clocks)
     - 0.0
     - +17.0
     - not run
     - not run
     - 20,281, 57%
     - :doc:`stripe-signoff-fifth`
   * - stripe-cts-8
     - stripe_denoiser
     - tree and repair, 797 cells added
     - +0.1 (SS), +208.5 (FF)
     - 0.0
     - +14.3 (SS), +10.0 (FF)
     - not run
     - not run
     - 20,419, 57%
     - :doc:`stripe-signoff-fifth`
   * - stripe-grt-8
     - stripe_denoiser
     - global route with repair, 307 cells added
     - +6.0 (SS), +223.4 (FF)
     - 0.0
     - +24.1 (SS), +10.0 (FF)
     - 0
     - not run
     - not reported
     - :doc:`stripe-signoff-fifth`
   * - stripe-route-9
     - stripe_denoiser
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 0
     - not reported
     - :doc:`stripe-signoff-fifth`
   * - stripe-eco-7
     - stripe_denoiser
     - ECO on the extraction of stripe-route-9: 306 leaves sized up, 9 slew buffers, 13 cells sized up, 459 hold buffers, every net routed again
     - -4.8 (SS) before repair
     - -10.9 before
     - -10.3 (SS), -5.8 (FF) before
     - not reported
     - 0
     - not reported
     - :doc:`stripe-signoff-fifth`
   * - stripe-finish-8
     - stripe_denoiser
     - fill, extraction, GDS and the views
     - +10.1 (SS), +229.0 (FF)
     - 0.0
     - +26.3 (SS), +5.1 (FF)
     - not reported
     - 0
     - 20,500, 57%
     - :doc:`stripe-signoff-fifth`
   * - stripe-signoff-7
     - stripe_denoiser
     - signoff run, every check, on stripe-finish-8: SIGNOFF FAIL, 26 checks passed; clocks failed, 7 clock pins at 61.66 ps against 60 at TT on one leaf
     - +10.1 (SS func), +15.3 (SS shift and capture)
     - not reported
     - +26.3 (SS), +5.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - not reported
     - :doc:`stripe-signoff-fifth`
   * - stripe-eco-8
     - stripe_denoiser
     - the ECO again on stripe-route-9 with the leaf split: 17 leaves split, 575 cells added, every net routed again
     - -4.8 (SS) before repair
     - -10.9 before
     - -10.3 (SS), -5.8 (FF) before
     - not reported
     - 0
     - not reported
     - :doc:`stripe-signoff-fifth`
   * - stripe-finish-9
     - stripe_denoiser
     - fill and extraction of stripe-eco-8
     - +7.0 (SS), +229.8 (FF)
     - 0.0
     - +27.2 (SS), -0.5 (FF)
     - not reported
     - 0
     - 20,509, 57%
     - :doc:`stripe-signoff-fifth`
   * - stripe-eco-9
     - stripe_denoiser
     - the ECO with a hold margin of 20 ps: stopped at RSZ-0060 after 5,571 hold buffers, 6,786 endpoints within the margin
     - -4.8 (SS) before repair
     - -10.9 before
     - -10.2 when it stopped
     - not run
     - not run
     - not reported
     - :doc:`stripe-signoff-fifth`
   * - stripe-eco-10
     - stripe_denoiser
     - the ECO with the leaf split and a hold margin of 16 ps: 17 leaves split, 9 slew buffers, 14 cells sized up, 2,445 hold buffers, every net routed again
     - -4.8 (SS) before repair
     - -10.9 before
     - -10.3 (SS), -5.8 (FF) before
     - not reported
     - 0
     - not reported
     - :doc:`stripe-signoff-fifth`
   * - stripe-finish-10
     - stripe_denoiser
     - fill, extraction, GDS and the views of stripe-eco-10
     - +9.0 (SS), +226.5 (FF)
     - 0.0
     - +31.4 (SS), +3.5 (FF)
     - not reported
     - 0
     - 20,649, 58%
     - :doc:`stripe-signoff-fifth`
   * - top-place-16
     - melodica_nr
     - placement on the views of stripe-finish-8, with the top's own chains' pins on the spine's edges (commit fe98f1b)
     - -390.7 (ideal clocks)
     - -65,312.3
     - +40.2
     - not run
     - not run
     - 160,065, 79%
     - :doc:`top-signoff-sixth`
   * - top-cts-13
     - melodica_nr
     - tree and repair, 3,256 cells added
     - -22.9 (SS), +144.2 (FF)
     - -162.0
     - +10.0 (SS), +10.0 (FF)
     - not run
     - not run
     - 160,387, 79%
     - :doc:`top-signoff-sixth`
   * - top-grt-14
     - melodica_nr
     - global route with repair, 101 cells added
     - -1.7 (SS), +159.6 (FF)
     - -1.7
     - +3.0 (SS), +10.0 (FF)
     - 0
     - not run
     - not reported
     - :doc:`top-signoff-sixth`
   * - top-route-6
     - melodica_nr
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 9 after the last iteration
     - not reported
     - :doc:`top-signoff-sixth`
   * - top-eco-7
     - melodica_nr
     - ECO: clock trim pass 1 (8 stages), shift hold at SS then FF (273 and 102 buffers), round 1 routed and then stopped at its end by an edit of its script, without a database
     - +15.2 (SS) before round 1
     - 0.0 before
     - -20.8 (SS), -8.9 (FF) before round 1
     - not reported
     - 0
     - not reported
     - :doc:`top-signoff-sixth`
   * - top-eco-8
     - melodica_nr
     - ECO from round 1 by hand: round 1 (1,900 hold buffers), clock trim pass 2 on its extraction (3 stages taken out), shift hold again (19 and 8 buffers), round 2 (258 hold buffers), round 3 found setup and hold met and kept the database
     - +5.7 (SS) before round 2, +10.2 (SS) on round 2's extraction
     - 0.0
     - -10.8 (SS), -5.4 (FF) before round 2; +27.0 (SS), +16.0 (FF) on round 2's extraction
     - not reported
     - 0
     - not reported
     - :doc:`top-signoff-sixth`
   * - top-finish-7
     - melodica_nr
     - fill, extraction and GDS of top-eco-8; the GDS with that of stripe-finish-10
     - +10.2 (SS), +199.3 (FF)
     - 0.0
     - +27.0 (SS), +16.0 (FF)
     - not reported
     - 0
     - 160,612, 79%
     - :doc:`top-signoff-sixth`
   * - stripe-signoff-8
     - stripe_denoiser
     - signoff run, every check, on stripe-finish-10: SIGNOFF PASS, 27 checks passed
     - +9.0 (SS func), +14.3 (SS shift and capture)
     - not reported
     - +31.4 (SS), +3.5 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 58%
     - :doc:`stripe-signoff-fifth`
   * - top-signoff-6
     - melodica_nr
     - signoff run, every check, on top-finish-7 with stripe-finish-10's views and GDS: SIGNOFF FAIL, 25 passed; levels failed because the partition's run was still going (passed alone afterwards); open slack (capture hold at SS), electrical (10 pins) and mutants (24 of 30), all on the pending list
     - +10.2 (SS func and mbist), +80.4 (SS shift and capture)
     - 0.0
     - -6.0 (SS capture), +16.4 (FF func)
     - 0
     - 0 router markers, 0 DRC markers
     - 79.3%
     - :doc:`top-signoff-sixth`
   * - top-cts-14
     - melodica_nr
     - tree and repair on the views of stripe-finish-10 (placement top-place-16 kept), 3,246 cells added
     - -22.9 (SS), +144.2 (FF)
     - -163.4
     - +10.4 (SS), +10.0 (FF)
     - not run
     - not run
     - 160,386, 79%
     - :doc:`top-signoff-seventh`
   * - top-grt-15
     - melodica_nr
     - global route with repair, 97 cells added
     - -2.4 (SS), +159.6 (FF)
     - -2.4
     - +3.0 (SS), +10.0 (FF)
     - 0
     - not run
     - not reported
     - :doc:`top-signoff-seventh`
   * - top-route-7
     - melodica_nr
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 9 after the last iteration
     - not reported
     - :doc:`top-signoff-seventh`
   * - top-eco-9
     - melodica_nr
     - ECO with slew sizing and capture hold at the SE pins before rounds 1 and 2 (commit 384a4af): clock trim pass 1 (8 stages), shift hold (276 and 111 buffers), 243 cells sized up and 4 SE hold buffers, round 1 (1,919 hold buffers), clock trim pass 2 (3 stages out), shift hold (14 and 12), 51 cells sized up, round 2 (265 hold buffers), round 3 (43 hold buffers); every round routed to 0 violations
     - +14.6 (SS) before round 1, -14.1 before round 2, +16.2 before round 3
     - 0.0 before round 3
     - -21.5 (SS), -6.9 (FF) before round 1; +10.8 (SS), -1.0 (FF) before round 3
     - not reported
     - 0
     - not reported
     - :doc:`top-signoff-seventh`
   * - top-finish-8
     - melodica_nr
     - fill, extraction and GDS of top-eco-9
     - +20.8 (SS), +187.0 (FF)
     - 0.0
     - +18.9 (SS), +18.4 (FF)
     - not reported
     - 0
     - 160,620, 79%
     - :doc:`top-signoff-seventh`
   * - top-signoff-7
     - melodica_nr
     - signoff run, every check, on top-finish-8 with stripe-signoff-8 in place: SIGNOFF FAIL, 26 passed; slack and electrical failed only on their stale pending rows, and passed once those were removed (``--only slack,electrical``); open: mutants (24 of 30)
     - +20.8 (SS func and mbist), +76.8 (SS shift and capture)
     - 0.0
     - +18.8 (SS capture), +9.9 (FF shift)
     - 0
     - 0 router markers, 0 DRC markers
     - 79%
     - :doc:`top-signoff-seventh`

Runs stripe-place-2 to stripe-place-8 are one series of RTL fixes on the same flow. stripe-place-12
is the partition at commit 532ac50, placed twice, in the working tree and in a fresh clone through
``make ci``, with equal results. The top's
utilisation counts the four partitions as macros. stripe-place-14 to stripe-signoff-1 and
top-place-8 to top-signoff-1 ran at commit 427135a (the top on the views of stripe-finish-2).
stripe-place-15 to stripe-finish-3 ran in a second working tree with the flow of commit 6197795 and
the partition RTL of commit 6e90d5d; commit f8c2041 after it changes only assertions, which
synthesis drops. The top has not yet run on the views of stripe-finish-3.

stripe-place-16 to stripe-finish-4 ran with the flow of commit f9ba952; the finishing stage ran
again at commit c56041e to rename the scan enable tree's nets. Later script changes touch the
partition's stages only in branches that run at the top, so its stamps were brought up to date with
``make -t`` instead of a rebuild. The top's stages top-place-9 to top-route-2 ran at commit 8f90fd1
on the views of stripe-finish-4, top-eco-2 at commit aa15132 on the same views, and top-finish-2 on
those of stripe-finish-5, run stage by stage with the Makefile's commands, because the new views made the
top's earlier stamps stale. stripe-eco-4's marker step (``flow/eco_markers.tcl``) ran on the
database that the rest of that ECO had written, which is what a run of the whole ECO stage does.

``runs/signoff.csv`` is generated: ``signoff run --record`` wrote the figures of stripe-signoff-3 (in
a second working tree at commit f678fe2, whose rows for stripe_denoiser were copied over) and of
top-signoff-2 into it.

stripe-eco-5 to stripe-signoff-5 ran with the flow and constraints of commit cc92d0b. Their earlier
stages were not run again: the changes before them touch the partition only in files that its stages
do not read (the capture constraints, which sign-off alone reads, and a branch of the port
constraints that only capture enters), in branches that run at the top, or in the Makefile's lists
of what each stamp hashes, so the stamps were brought up to date with ``make -t``. The same was done
after the ECO script gained its top-only branches. top-place-11 to top-route-3 ran with the flow of
commit 9541bac before its multicycle paths of the capture constraints, which the flow does not read,
and top-eco-4 to top-signoff-3 with the ECO script of the commit after it.

stripe-place-17 to stripe-signoff-6 ran with ``make LEVEL=stripe_denoiser gds abstract`` at the
files of commit 7b4a3e4 (the partition's stages read none of the top-only branches changed after
it). top-place-14 to top-finish-5 ran with ``make LEVEL=melodica_nr gds`` in a second working tree
with the files of commit 7b4a3e4, whose floorplan and ECO files equal those of commit 60b6cf6, and its build was
copied into the main one for top-signoff-4. Those stages read constraints that drove the scan inputs
from a BUFx12; commit c4ddae0 returns them to the specification's BUFx2, which the scan port nets,
kept from repair, do not see in the flow, but the ECO's and finishing stamps hash the constraints,
so ``make`` would build the top again from the ECO on. top-signoff-4 read the BUFx12 constraints too.

Commit c1287ec changes the clock-tree script and the clock-gate procedures only in branches that run
at the top, so the partition's tree and finishing stamps were brought up to date without a rebuild.
Its abstract stage ran again for the new insertion file and wrote the same LEF and Liberty views,
byte for byte. top-place-15 on ran with ``make LEVEL=melodica_nr gds`` at that commit.

top-cts-14 to top-finish-8 ran with ``make LEVEL=melodica_nr gds`` at commit 384a4af, and
top-signoff-7 at commit d595f1a, whose flow files are those of 384a4af; :doc:`top-signoff-seventh`
says which stages the stamps kept.

stripe-place-18 to stripe-signoff-8 and top-place-16 to top-signoff-6 ran on a new build machine,
where the build folder of the runs before was not kept; :doc:`stripe-signoff-fifth` and
:doc:`top-signoff-sixth` say which stages ran by hand and with which files.

RTL freeze
----------

The RTL is frozen at commit f8c2041. The last functional change was commit d2c6856 (the output
queue's count, from top-grt-5); commits 6e90d5d and f8c2041 arm the assertions after a reset, from
the gate-level runs of stripe-signoff-1 and top-signoff-1, and synthesis drops them. A later RTL
change needs a reason from a report, a review finding or a failing test.

After the freeze, commit 0570c5b arms those checks at the fifth reset edge in a row instead of the
first, in every module that has them. Its reason is the failing gate-level run of top-signoff-3: at
power-up the top's reset stages handed a partition a reset of one edge over a random state, which
armed stripe_input's slot check while the logic driving its inputs was still out of reset, and the
run from seed 1 on the top's final netlist stopped at the second edge. Synthesis drops the checks
and their registers, so the logic is unchanged, but the netlist's generated names are not, so both
levels were built again from synthesis (stripe-place-17 on).
