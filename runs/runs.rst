Runs
====

Setup is at SS and hold the worse of SS and FF, with 5 % OCV and the clocks' uncertainties. Stage
figures come from the stage's own log. Area is standard-cell area without the tiles and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile, COLS = 4, speed script, first outline
     - place
     - -10.7
     - --
     - --
     - --
     - --
     - 4,058 (synthesis)
     - trial_synthesis.rst
   * - tile, COLS = 4, default mapping, 324 rows
     - place
     - +1.3
     - 0
     - -0.5
     - --
     - --
     - 3,965
     - placement.rst
   * - tile, 324 rows
     - sign-off (PASS)
     - +14.5
     - 0
     - +7.3
     - 0
     - 0
     - 4,141
     - sge_tile_first_pass.rst
   * - tile, 328 rows
     - sign-off (PASS after the record was renewed)
     - +16.5
     - 0
     - +6.6
     - 0
     - 0
     - 4,155
     - this table
   * - top, placed tile views, rows 1.08 um apart
     - place
     - +14.1
     - 0
     - -9.5
     - --
     - --
     - 1,619
     - placement.rst
   * - top, routed tile views, rows abutted
     - cts
     - +13.6
     - 0
     - +7.9
     - --
     - --
     - --
     - sge_top_global_route.rst
   * - top, FastRoute
     - grt (stopped)
     - --
     - --
     - --
     - 13,852
     - --
     - --
     - sge_top_global_route.rst
   * - top, CUGR
     - grt (failed in repair)
     - +2.3
     - 0
     - -56.8
     - 0
     - --
     - --
     - sge_top_global_route.rst
   * - top, CUGR, M4 clock estimate, two sessions
     - grt
     - +7.4
     - 0
     - -0.7
     - 0
     - --
     - --
     - sge_top_global_route.rst
   * - top, detailed route
     - route
     - +13.7
     - 0
     - -10.7
     - --
     - 0
     - --
     - sge_top_first_pass.rst
   * - top, ECO hold repair
     - eco
     - +13.0
     - 0
     - +0.8
     - --
     - 0
     - --
     - sge_top_first_pass.rst
   * - top, ECO clock pass
     - eco (clock)
     - +0.7
     - 0
     - -20.8
     - --
     - 0
     - --
     - sge_top_first_pass.rst
   * - top, ECO hold pass
     - sign-off (FAIL)
     - -2.1
     - -2.1
     - +0.8
     - --
     - router 0, deck not finished
     - 2,166
     - sge_top_first_pass.rst
   * - top, second pass, denser mesh, global route
     - grt
     - +16.8
     - 0
     - -1.9
     - 0
     - --
     - --
     - sge_top_second_pass.rst
   * - top, second pass, detailed route
     - route
     - +19.5
     - 0
     - -38.0
     - --
     - 0
     - --
     - sge_top_second_pass.rst
   * - top, second pass, ECO clock pass
     - eco (clock)
     - +2.7
     - 0
     - +2.5
     - --
     - 0
     - --
     - sge_top_second_pass.rst
   * - top, second pass, ECO hold pass, ten-row stacks
     - sign-off (FAIL)
     - +19.6
     - 0
     - +7.9
     - --
     - router 0, deck 599 (M6.W.2)
     - 2,156
     - sge_top_second_pass.rst
   * - top, second pass, detour pass, eight-row stacks
     - sign-off (OPEN: gatesim, record)
     - +18.4
     - 0
     - +7.1
     - --
     - router 0, deck 0
     - 2,156
     - sge_top_second_pass.rst
   * - top, third pass, tile views with input slew limits, global route
     - grt
     - -116.1
     - -225.4
     - -10.8
     - 0
     - --
     - --
     - sge_top_third_pass.rst
   * - top, third pass, detailed route
     - route
     - +34.9
     - 0
     - -18.0
     - --
     - 0
     - --
     - sge_top_third_pass.rst
   * - top, third pass, ECO clock pass
     - eco (clock)
     - +53.6
     - 0
     - -5.8
     - --
     - 0
     - --
     - sge_top_third_pass.rst
   * - top, third pass, ECO hold pass
     - eco (hold)
     - +45.0
     - 0
     - +6.1
     - --
     - 0
     - --
     - sge_top_third_pass.rst
   * - top, third pass, detour pass
     - sign-off (PASS)
     - +27.9
     - 0
     - +6.7
     - --
     - router 0, deck 0
     - 2,178
     - sge_top_third_pass.rst
   * - tile, clean run of 5a4a9ae
     - sign-off (PASS)
     - +16.5
     - 0
     - +6.6
     - --
     - router 0, deck 0
     - 4,155
     - closure.rst
   * - top, clean run of 5a4a9ae
     - sign-off (PASS)
     - +27.9
     - 0
     - +6.7
     - 0
     - router 0, deck 0
     - 2,178
     - closure.rst
   * - top, fourth pass, ECO clock and hold passes on corrected tile views
     - eco (hold)
     - +49.6
     - 0
     - +7.1
     - --
     - router 0
     - --
     - sge_top_fourth_pass.rst
   * - top, fourth pass, detour and skew passes
     - sign-off (PASS in the --record run)
     - +56.1
     - 0
     - +5.1
     - --
     - router 0, deck 0
     - 2,168
     - sge_top_fourth_pass.rst
   * - tile, release build of 06f5d56
     - sign-off --release (PASS)
     - +16.5
     - 0
     - +6.6
     - --
     - router 0, deck 0
     - 4,155
     - release_1.0.rst
   * - top, release build of 06f5d56
     - sign-off --release (PASS)
     - +56.1
     - 0
     - +5.1
     - --
     - router 0, deck 0
     - 2,168
     - release_1.0.rst
   * - tile, fifth pass, port cells at their pins (557c474)
     - sign-off --record (PASS)
     - +11.8
     - 0
     - +6.5
     - --
     - router 0, deck 0
     - 4,150
     - sge_top_fifth_pass.rst
   * - top, fifth pass, port cells at their pins (4137b7a)
     - sign-off --record (FAIL: electrical)
     - +51.0
     - 0
     - +1.8
     - --
     - router 0, deck 0
     - 2,167
     - sge_top_fifth_pass.rst
   * - tile, release 1.0.1 build (a85385f)
     - sign-off --record (PASS, record unchanged)
     - +11.8
     - 0
     - +6.5
     - --
     - router 0, deck 0
     - 4,150
     - release_1.0.1.rst
   * - top, fifth pass with the slew pass (93821de)
     - sign-off --record (PASS)
     - +49.9
     - 0
     - +5.9
     - --
     - router 0, deck 0
     - 2,168
     - release_1.0.1.rst
   * - tile, release 1.0.1 first build (61c97aa)
     - sign-off --release (PASS)
     - +11.8
     - 0
     - +6.5
     - --
     - router 0, deck 0
     - 4,150
     - release_1.0.1.rst
   * - top, release 1.0.1 first build (61c97aa)
     - sign-off --release (PASS)
     - +49.9
     - 0
     - +5.9
     - --
     - router 0, deck 0
     - 2,168
     - release_1.0.1.rst
   * - tile, release 1.0.1 build of ec484cc, route and ECO on 15 threads
     - sign-off --release (PASS)
     - +11.8
     - 0
     - +6.5
     - --
     - router 0, deck 0
     - 4,150
     - release_1.0.1.rst
   * - top, release 1.0.1 build of ec484cc, ECO routes on 15 threads
     - sign-off --release (PASS)
     - +49.9
     - 0
     - +5.9
     - --
     - router 0, deck 0
     - 2,168
     - release_1.0.1.rst
   * - tile, release 1.0.1 build of ff50e4a
     - sign-off --release (PASS)
     - +11.8
     - 0
     - +6.5
     - --
     - router 0, deck 0
     - 4,150
     - release_1.0.1.rst
   * - top, release 1.0.1 build of ff50e4a, ECO in three passes
     - sign-off --release (PASS)
     - +48.9
     - 0
     - +6.1
     - --
     - router 0, deck 0
     - 2,168
     - release_1.0.1.rst
   * - tile, release 1.0.1 release build (489a841), the layout of ff50e4a
     - sign-off --release (PASS)
     - +11.8
     - 0
     - +6.5
     - --
     - router 0, deck 0
     - 4,150
     - release_1.0.1.rst
   * - top, release 1.0.1 release build (489a841), the layout of ff50e4a
     - sign-off --release (PASS)
     - +48.9
     - 0
     - +6.1
     - --
     - router 0, deck 0
     - 2,168
     - release_1.0.1.rst
   * - top, release 1.1 ECO, eleventh layout (flow of 3d53105) on the frozen top rebuilt on 2026-12-29
     - sign-off (PASS)
     - +48.2
     - 0
     - +0.5
     - --
     - router 0, deck 0
     - 2,239
     - release_1.1.rst
