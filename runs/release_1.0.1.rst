Release 1.0.1
=============

Release 1.0 (commit 06f5d56) passed sign-off at both levels, but its hand-off Liberty views of sge_top read
the top's ports better than the top's own netlist: input setup at SS up to 41.3 ps, input hold at FF up to
24.5 ps and output hold at FF up to 21.3 ps (top_views.rst). One table a corner also read hold at SS and
setup at FF through the tile's views 5 to 10 ps too well. An SoC that timed four engines through those
views would have accepted paths that fail. Release 1.0.1 corrects the views and checks them at both checks
of both corners. The RTL is unchanged (frozen at f509320).

Changes from release 1.0
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - The top's views tabulated as the tile's are (3ed19d6): input checks measured with the derates, each
       input's early and late load, the resets timed against their clocks
     - The views of 1.0 left the derates out and took the late clock-to-output arc at FF.
   * - An early and a late clock-to-output arc for every output in every view, told apart by sdf_cond
       (a6c61e9)
     - One arc a corner serves only one of its two checks. A timer takes the later arc for setup and the
       earlier for hold.
   * - Each port's first or last cell, and each clock port's first buffer, placed and fixed at its pin,
       shared ties split (3d3fc38, 557c474, 2824c21)
     - wfill_valid reached its buffer over 13 fF of wire, which no Liberty input load represents (4.0 ps
       too well at FF). The Manaslu-SGE specification, Port cells, now bounds the wire at 5 um. The
       tile's clock root had stood among its registers, with a wire across half the tile.
   * - The top's skew pass tries 30 clock nets and leaves a register within 45 ps (673d3c6, 4137b7a)
     - Two u_loader registers had no earlier net within reach, and the pass stopped the build.
   * - A fifth pass of the top's ECO (01161c1, 93821de): nets over 300 ps of slew at SS are routed again
       inside the box of their pins, and hold and setup are repaired on the extraction
     - The global router sent act_row_data[210] and [214] round a tile row on M3 (310 and 325 um for pins
       92 um apart), which gave 421.4 and 397.4 ps at SS against the 320 ps limit.
   * - The top's scan shift one chain a simulation, side by side (d4312f9), and flat timing two runs side
       by side
     - The single simulation ran 2 h 20 min on a fresh machine and ended the build last, and the eight
       flat timing runs took 48 minutes one after another.

Build
-----

The release build ran on a fresh clone of commit ec484cc, in a checkout of its own, with build/ a new link
to an empty folder and an empty HOME. One make ran on it, ``make signoff SIGNOFF_ARGS=--release``, from
01:40:48 UTC to 06:37:48, exit 0, 4 h 57.0 min in all (Release run, below). A CI run (``bash .ci/run``) went beside
it for its first 8 minutes at the lowest priority.

Commit ec484cc differs from 61c97aa, the first build of release 1.0.1 (below), only in the detailed router's
thread count: the tile's route and ECO and the top's five ECO routes run on 15 threads (ROUTE_THREADS in the
Makefile), where 61c97aa ran them on the level's 8 and 12. The router commits its work units in a fixed
order whatever the thread count, and the two builds' layouts are the same. A comparison of the two build
folders, file by file, found equal the SPEF of every routed stage of both levels (the tile's route and ECO,
the top's route and each of its five ECO passes, the date line aside) and both levels' final.def and
final.v. The GDS files were not compared shape by shape: they differ in their bytes, and both were streamed
from databases whose DEF is equal.

Wall times of the make, from build/step_times.log (minutes)::

   sge_tile   synthesis and floorplan 0.3, placement 2.2, scan 0.5, clock tree 3.2, global route 2.6
   sge_tile   detailed route 9.8, ECO 10.4, GDS 0.5, views at three corners 2.7, scan shift 3.5
   sge_tile   sign-off 23.8 (beside the top's build)
   sge_top    synthesis and floorplan 0.4, placement 2.9, scan 0.5, clock tree 1.4, global route 1.4
   sge_top    detailed route 45.3 (beside the tile's sign-off for its first 17 minutes)
   sge_top    ECO 163.6: clock pass 30.7, hold pass 32.5, detour pass 34.4, skew pass 36.0, slew pass 30.0
   sge_top    GDS 0.8
   to the top's GDS: 4 h 9.0 min
   after the GDS, the top's sign-off, scan shift and own checks side by side: 48.0
   the whole make: 4 h 57.0 min

On 15 threads the tile's detailed route took 9.8 minutes where 61c97aa's took 15.4, and its ECO 10.4 where it
took 15.1. The top's ECO gained little: the detailed router's first two iterations of its five passes took
129.1 minutes in all on 15 threads, against 141.1 on 12, each on 2 h 50 min to 3 h 8 min of processor time
where 12 threads had used 2 h 21 min to 3 h 6 min (eco_PASS_route.log). On this machine's 15 cores the
router scales little beyond 12 threads.

First build, of 61c97aa
~~~~~~~~~~~~~~~~~~~~~~~

The first build of release 1.0.1 ran on a fresh clone of commit 61c97aa, whose design and flow files are
those of a85385f, the same way, on a machine that had built nothing of the project before. Two makes ran on
it. ``make signoff SIGNOFF_ARGS=--record`` from 19:33:33 UTC passed the tile's sign-off with ``--record`` (27
passed), left runs/signoff.csv unchanged, wrote the top's GDS at 23:57:20 and was stopped at 23:58:23, since
the second make runs every step after the GDS again. ``make signoff SIGNOFF_ARGS=--release`` on the same build
then ran from 23:58:37 to 01:03:36 (65.0 minutes), exit 0, with SIGNOFF PASS at both levels (28 and 30
passed) and every own check passing, with the same figures as the release run below. Its wall times
(minutes)::

   sge_tile   synthesis and floorplan 0.5, placement 1.8, scan 0.5, clock tree 2.8, global route 2.6
   sge_tile   detailed route 15.4, ECO 15.1, GDS 0.4, views at three corners 2.3, scan shift 2.6
   sge_tile   sign-off 22.3 (beside the top's build)
   sge_top    synthesis and floorplan 0.5, placement 2.8, scan 0.4, clock tree 1.5, global route 1.3
   sge_top    detailed route 43.2
   sge_top    ECO 172.0: clock pass 32.2, hold pass 31.7, detour pass 32.1, skew pass 38.4, slew pass 37.7
   sge_top    GDS 0.7
   to the top's GDS: 4 h 23.8 min

From these step times a clean ``make signoff`` of 61c97aa was estimated at about 5 h 2 min, over five hours.

The top's record was not renewed in either build. Its row in runs/signoff.csv comes from the record run on
the development build: the fifth pass's build (sge_top_fifth_pass.rst), carried on by running the slew pass
on its skew pass's database with the recipe's commands, on which the top's sign-off passed with ``--record``
(29 passed, record not applicable). Both release runs' record checks compared their build's figures with that
row and passed, and all 17 figures of the row equal those of the release run's report
(build/signoff/sge_top/report.json). Every stage's figures in the release builds' logs equal those of the
development build below, to the 0.1 ps that they print.

Each ECO pass routes the whole top again in detail. In the clock pass, the detailed router's first two
iterations took 14.1 and 13.6 minutes over the whole die (eco_clock_route.log), and the rest of the pass 4.5 min.

Stage figures of the top, setup and hold at the corner named, in the flow's two-corner session, from each
stage's log::

   grt slow: worst setup 24.8 ps, tns 0.0 ps, worst hold 11.9 ps
   route slow: worst setup 77.7 ps, tns 0.0 ps, worst hold -11.5 ps
   eco_clock fast: worst setup 198.0 ps, tns 0.0 ps, worst hold 6.6 ps    (17 clock buffers, 187 hold buffers)
   eco_hold fast: worst setup 208.2 ps, tns 0.0 ps, worst hold 6.8 ps     (8 hold buffers)
   eco_detour fast: worst setup 211.2 ps, tns 0.0 ps, worst hold 5.2 ps   (2 nets routed again)
   eco_skew slow: worst setup 56.9 ps, tns 0.0 ps, worst hold 1.8 ps      (2 registers moved, 276 hold buffers)
   eco slow: worst setup 53.6 ps, tns 0.0 ps, worst hold 9.3 ps           (slew pass, 11 hold buffers)
   eco fast: worst setup 211.0 ps, tns 0.0 ps, worst hold 5.8 ps

The release build's logs and the development build's give the same lines. The slew pass found the two nets
of the fifth pass and nothing else::

   [INFO FLW-0057] place12509/A: 421.4 ps at SS on act_row_data\[210\]
   [INFO FLW-0057] place12517/A: 397.4 ps at SS on act_row_data\[214\]
   [INFO FLW-0062] guides of 2 nets replaced by the box around their pins on M1, M2, M3, M4, M5, M6, M7
   [INFO FLW-0063] largest input slew after the slew pass 296.3 ps (place13062/A)

The two nets came out 91.5 and 90.1 um long, against 310 and 326 um before, mostly on M6 across tile 4.

Sign-off
--------

The sign-off's main figures against release 1.0 (runs/release_1.0.rst), from the release run's reports
(build/signoff/NAME/report.json), at SS for setup and at the corner named for hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.0.1
     - Why it moved
   * - Tile setup
     - +16.5 ps
     - +11.8 ps
     - The clock root moved to the pin, which retimed the paths between the t1 and t2 clock gates' branches
       (t1_bank_reg to t2_check_product[195]_reg).
   * - Tile hold, FF
     - +6.6 ps
     - +6.5 ps
     - Within noise of the new placement. Not traced.
   * - Tile power, workload
     - 14.90 mW
     - 14.94 mW
     - The new clock root and port cells. Not traced further.
   * - Top setup
     - +56.1 ps (fault_flag[9] output)
     - +49.9 ps (act_valid to u_loader.addr[10]_reg)
     - The path appeared with the port cells at their pins (+51.0 ps in the fifth pass) and was not traced
       further. 1.0 read this input path at +74.6 ps.
   * - Top hold, SS / FF
     - +15.9 ps / +5.1 ps
     - +9.3 ps / +5.9 ps
     - The fifth pass left +1.8 ps at SS (fault_flag[10]_reg to a lanes register's scan input), which the
       new last ECO pass repaired on the extraction with 11 buffers.
   * - Top port skew
     - 35.2 ps
     - 43.5 ps
     - Two u_loader registers on a slow leaf, left within 45 ps by the skew pass.
   * - Top slew, worst pin
     - under 320 ps
     - 296.3 ps at SS
     - The new last ECO pass routed two detoured nets again (421.4 and 397.4 ps in the fifth pass).
   * - Top power, IR drop
     - 247.3 mW, 1.81 % / 1.95 %
     - 247.3 mW, 1.81 % / 1.95 %
     - Unchanged.
   * - Top cell area
     - 2,168 um2
     - 2,167.7 um2
     - Port cells and ties moved, hold buffers changed.

Flat timing of both levels, worst slack (ps):

.. list-table::
   :header-rows: 1

   * - Mode and check
     - 1.0
     - 1.0.1
   * - func setup, SS
     - +16.5
     - +11.8 (inside a tile)
   * - func hold, FF
     - +5.1
     - +5.9
   * - func hold, SS
     - +15.9
     - +9.3
   * - func setup, FF
     - +225.4
     - +208.7
   * - shift setup, SS and FF
     - +451.7, +715.8
     - +474.8, +715.5
   * - pins over their slew limit
     - 0
     - 0


View checks
-----------

Release 1.0 checked its views at setup at SS and hold at FF only. Its check-top-view failed six classes
of eight (top_views.rst), and its check-handoff passed (every class within -1.4 to +0.0 ps). Hold at SS
and setup at FF were not compared through 1.0's views, and no build of 1.0 was at hand to do so; only flat
timing read them (+15.9 ps and +225.4 ps).

The 1.0.1 columns below are from the release run (build/top_view_check/report.txt and
build/handoff_check/report.txt), and equal those of the development build.

check-top-view, the top's views less its netlist (ps, the largest difference of each class, positive where
the view reads a port better, failing above +2.0):

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0, SS setup
     - 1.0, FF hold
     - 1.0.1, SS setup
     - 1.0.1, SS hold
     - 1.0.1, FF setup
     - 1.0.1, FF hold
   * - input core_clk
     - +41.3
     - +24.5
     - +0.0
     - -0.0
     - +0.1
     - -0.1
   * - input pclk
     - +35.8
     - +3.2
     - +0.0
     - -0.2
     - +0.0
     - -0.1
   * - output core_clk
     - -2.3
     - +21.3
     - -0.1
     - +0.1
     - -0.2
     - +0.1
   * - output pclk
     - -8.8
     - +10.9
     - -0.2
     - +0.1
     - -0.1
     - +0.1

check-handoff, the top through the tile's views less flat timing (ps, failing above +2.0)::

   corner check  paths              view      flat   view-flat
   slow   setup  top_to_tile       195.5     208.9       -13.4
   slow   setup  tile_to_top       383.9     383.8        +0.1
   slow   setup  tile_to_tile      471.7     471.2        +0.5
   slow   hold   top_to_tile        15.4      15.4        +0.0
   slow   hold   tile_to_top        67.2      67.3        -0.1
   slow   hold   tile_to_tile      176.1     176.3        -0.2
   fast   hold   top_to_tile        17.9      17.9        +0.0
   fast   hold   tile_to_top        14.7      14.8        -0.1
   fast   hold   tile_to_tile       83.2      83.5        -0.3
   fast   setup  top_to_tile       514.3     553.1       -38.8
   fast   setup  tile_to_top       657.9     657.6        +0.3
   fast   setup  tile_to_tile      706.6     705.7        +0.9
   PASS: hand-off views of sge_tile sge_top agree

In 1.0 the same check read +0.0, -0.8 and -1.4 ps at setup at SS and -0.4, -0.1 and -0.3 ps at hold at FF.
Setup into the tiles reads 13.4 ps (SS) and 38.8 ps (FF) worse through the views than flat, on the side that
hides nothing.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of ec484cc, from 01:40:48 to 06:37:48 UTC, exit 0
after 17,820 s (4 h 57.0 min)::

   SIGNOFF PASS sge_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks in the same make, with their outputs::

   scripts/flat_timing.sh (two runs side by side)
   mode   corner check   worst ps      tns ps top>tile ps tile>top ps tile>tile ps  in tile ps  slews  seconds
   func   slow  setup       11.8         0.0       208.9       383.8        471.2        11.8      0      510
   func   fast  hold         5.9         0.0        17.9        14.8         83.5         6.5      0      519
   shift  slow  setup      474.8         0.0      9208.9      9383.8       9471.2      9011.8      0      556
   shift  fast  hold         5.9         0.0        17.9        14.8         83.5         6.5      0      543
   func   slow  hold         9.3         0.0        15.4        67.3        176.3        27.8      0      609
   func   fast  setup      208.7         0.0       553.1       657.6        705.7       426.0      0      586
   shift  slow  hold         9.3         0.0        15.4        67.3        176.3        27.8      0      517
   shift  fast  setup      715.5         0.0      9553.1      9657.6       9705.7      9426.0      0      494

   scripts/check_handoff.sh          PASS: hand-off views of sge_tile sge_top agree (table under View checks)
   scripts/check_top_view.sh         PASS: the view of sge_top reads no port more than 2.0 ps better than its netlist
   scripts/view_cases.sh             PASS: every broken view fails its check (6 cases, +10.0 to +25.3 ps)
   scripts/power_ratios.sh           idle 2.65 %, four tiles 38.46 %, PASS
   scripts/check_floorplan.tcl       PASS, port wires: tile 4.46 um (act_data[1]), top 3.13 um (wfill_data[18])
   scripts/check_slvt.tcl            tile 4.23 %, top 0.75 %, both 4.08 %, PASS
   scripts/check_cases.sh            PASS: every broken copy fails its check
   scripts/four_state.sh             PASS, resets released at 22.2 ns, outputs last unknown at 13.8 ns
   scripts/scan_shift.sh sge_tile    PASS: 4 chains shift at 100 MHz
   scripts/scan_shift.sh sge_top     PASS: all 9 chains of sge_top shift, one run each

The two view checks give the tables under View checks, class by class. scripts/integration_figures.sh on the
release build gave the figures that the integration notes quote.

The verdicts, the own checks' outputs and every figure of both sign-off reports equal those of the first
build's release run, apart from the seconds that each step took and the date in the SPEF headers.

Wall times after the top's GDS, from build/step_times.log (minutes), four steps side by side from 05:49:46::

   signoff-top 48.0, the last step to end
   scan-shift-top 47.2 (9 simulations side by side, 3.0 to 46.5 min each)
   the top's views at three corners 8.6, then power-ratios 15.8, check-floorplan-final 0.6, check-slvt 0.1,
   check-cases 2.0, check-top-view 0.8
   flat-timing 36.2, then check-handoff 1.6, then check-view-cases 3.5
   after the top's GDS: 48.0; the whole make: 4 h 57.0 min

The steps after the GDS ran beside each other on more threads than the machine has (the sign-off on 8 jobs,
9 simulations, flat timing on 2 runs of 4 threads), and took longer than in the first build's release run,
where the top's sign-off took 37.8 minutes and its scan shift 37.4 with less beside them. The make ended
3.0 minutes inside five hours.

Left alone
----------

- The length of a clean ``make signoff``: 4 h 57.0 min, 3.0 minutes inside five hours on this machine. The
  top's ECO took 2 h 43.6 min of it, each of its five passes routing the whole top again in detail, and 15
  threads gained little over 12 there. Fewer passes would shorten it (the slew pass routes again the two nets
  of the detour pass, and repairs hold as the hold pass does), but change the layout and the record; not tried.
- The top's record was not renewed in either release build (Build, above).
- The new classes of both view checks (hold at SS and setup at FF) were never run on release 1.0's views.
- Top port skew rose from 35.2 to 43.5 ps with two u_loader registers on a slow leaf (within the 50 ps limit).
