Release 1.0.1
=============

Release 1.0 (commit 06f5d56) passed sign-off at both levels, but its hand-off Liberty views of sge_top read
the top's ports better than the top's own netlist: input setup at SS up to 41.3 ps, input hold at FF up to
24.5 ps and output hold at FF up to 21.3 ps (top_views.rst). One table a corner also read hold at SS and
setup at FF through the tile's views 5 to 10 ps too well. An SoC that timed four engines through those
views would have accepted paths that fail. Release 1.0.1 corrects the views and checks them at both checks
of both corners. Its commit is 489a841, whose design and flow files are those of ff50e4a. The RTL is
unchanged (frozen at f509320).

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
   * - The top's ECO in three passes, clock, skew and slew (ff50e4a): the hold and detour passes are
       dropped, and the slew pass also routes again, inside the box of their pins, the nets far out of their
       way (scripts/detours.py)
     - Each pass routes the whole top again in detail, about 30 minutes a pass. A clean make of ec484cc, with
       five passes, took 4 h 57.0 min, 3.0 minutes inside five hours. Its detour pass routed again the two
       nets that its slew pass then routed again anyway, and every pass repairs hold.

Build
-----

The release build ran on a fresh clone of commit 489a841, in a checkout of its own, with build/ a new link
to an empty folder and an empty HOME. One make ran on it, ``make signoff SIGNOFF_ARGS=--release``, from
12:05:54 UTC to 15:55:33 on 2026-12-27, exit 0, 3 h 49.6 min in all (Release run, below), with nothing else
running on the machine but short reads of finished files.

Commit 489a841 changes none of the design, constraint or flow files of ff50e4a. It holds the run records of
the build of ff50e4a (below) and the top's row of runs/signoff.csv that a record run on that build wrote
(Record, below). The release run's record check therefore compared this build with the record of its own
layout, renewed before the run, and passed (18 of 18 items at the tile, 19 of 19 at the top). The layout is
that of the build of ff50e4a: a comparison of the two build folders found equal the SPEF of every routed stage
of both levels (route, ECO and each ECO pass of the top; the date line aside) and both levels' final.def and
final.v. The GDS files differ in their bytes and were not compared shape by shape. Every figure of both
sign-off reports is equal but the seconds of the RTL simulation, and so are the flat timing table, both view
checks' reports, the power ratios and the integration figures (scripts/integration_figures.sh, all but the
files' dates).

Wall times of the make, from build/step_times.log (minutes)::

   sge_tile   synthesis and floorplan 0.6, placement 2.2, scan 0.5, clock tree 2.9, global route 2.8
   sge_tile   detailed route 10.8, ECO 12.0, GDS 0.5, views at three corners 3.4, scan shift 4.9
   sge_tile   sign-off 27.0 (beside the top's build)
   sge_top    synthesis and floorplan 0.8, placement 3.8, scan 0.7, clock tree 1.7, global route 1.7
   sge_top    detailed route 52.1 (beside the tile's sign-off for its first 18 minutes)
   sge_top    ECO 95.2: clock pass 34.9, skew pass 35.2, slew pass 24.8 (edit and route each)
   sge_top    GDS 0.5
   to the top's GDS: 3 h 12.0 min
   after the GDS, the top's sign-off, scan shift and own checks side by side: 37.7
   the whole make: 3 h 49.6 min

The make ended 70.4 minutes inside five hours. Against the build of ff50e4a, the top's detailed route took
8.5 minutes more and the steps after the GDS 14.9 minutes less (the flat timing runs 407 to 472 s each, against
522 to 636 s, and the scan shift simulations 2.3 to 34.1 minutes, against 3.3 to 48.3). The causes were not
traced: the two builds ran the same commands on the same thread counts, and that of ff50e4a had a CI run
beside it for its first 8 minutes.

Stage figures of the top, setup and hold at the corner named, in the flow's two-corner session, from each
stage's log (the same lines, byte for byte, in both builds)::

   grt slow: worst setup 24.8 ps, tns 0.0 ps, worst hold 11.9 ps
   route slow: worst setup 77.7 ps, tns 0.0 ps, worst hold -11.5 ps
   eco_clock slow: worst setup 42.6 ps, tns 0.0 ps, worst hold 11.5 ps
   eco_clock fast: worst setup 198.0 ps, tns 0.0 ps, worst hold 6.6 ps    (17 clock buffers, 187 hold buffers)
   eco_skew slow: worst setup 57.9 ps, tns 0.0 ps, worst hold 1.3 ps      (3 registers moved, 280 hold buffers)
   eco_skew fast: worst setup 208.1 ps, tns 0.0 ps, worst hold 5.1 ps
   eco slow: worst setup 54.6 ps, tns 0.0 ps, worst hold 7.8 ps           (slew pass, 18 hold buffers)
   eco fast: worst setup 210.5 ps, tns 0.0 ps, worst hold 6.0 ps

The skew pass moved three registers onto earlier clock nets: u_loader.sram_ce[3]_reg (+28.0 ps from the
registers' mean on placement estimates), u_output.fault_flag[2]_reg (+18.0 ps) and u_output.fault_flag[3]_reg
(+13.4 ps). It left u_loader.addr[11]_reg and addr[7]_reg on their leaf at +44.3 ps from the mean extracted
(+40.8 ps in the build of ec484cc), since no clock net among the 30 nearest brings them 5 to 30 ps after it.
The slew pass found the same two nets as the build of ec484cc, by both tests::

   [INFO FLW-0057] place12509/A: 456.8 ps at SS on act_row_data\[210\]
   [INFO FLW-0057] place12517/A: 338.5 ps at SS on act_row_data\[214\]
   [INFO FLW-0012] 2 nets far out of their way: act_row_data\[214\], act_row_data\[210\]
   [INFO FLW-0062] guides of 2 nets replaced by the box around their pins on M1, M2, M3, M4, M5, M6, M7
   [INFO FLW-0063] largest input slew after the slew pass 296.3 ps (place13062/A)

Before the build of ff50e4a, the slew pass's edit ran once on the skew database of the build of ec484cc,
with the new test for nets far out of their way. It listed the same two nets, wrote the same boxes and
inserted the same 11 hold buffers as that build's slew pass. The skew pass's edit ran once on that build's
clock database and moved the same three registers and inserted the same 280 hold buffers as the skew pass of
the build of ff50e4a.

Earlier build, of ff50e4a
~~~~~~~~~~~~~~~~~~~~~~~~~

The build of ff50e4a ran the same way on a fresh clone of that commit, from 07:14:14 to 11:08:38 UTC on
2026-12-27, exit 0, 3 h 54.4 min, with SIGNOFF PASS at both levels (28 and 30 passed) and every own check
passing, with the figures of this file. A CI run (``bash .ci/run``) of the same commit went beside it for its
first 8 minutes at the lowest priority.

Commit ff50e4a differs from ec484cc, the build before it (below), only in the top's ECO, which
now has three passes where it had five. The tile and the top up to its clock pass are the same in both
builds: the tile's route and ECO SPEF, its final.def and final.v, and the top's route and clock pass SPEF equal
those of the build of ec484cc (the date line aside; the GDS files differ in their bytes and were not compared
shape by shape). The skew pass now starts from the clock pass's route, where it started from the detour
pass's, and the slew pass follows it.

Wall times of the make, from build/step_times.log (minutes)::

   sge_tile   synthesis and floorplan 0.6, placement 2.4, scan 0.5, clock tree 3.3, global route 3.0
   sge_tile   detailed route 9.9, ECO 10.7, GDS 0.4, views at three corners 2.7, scan shift 4.7
   sge_tile   sign-off 23.7 (beside the top's build)
   sge_top    synthesis and floorplan 0.7, placement 3.6, scan 0.5, clock tree 1.5, global route 1.3
   sge_top    detailed route 43.6 (beside the tile's sign-off for its first 16 minutes)
   sge_top    ECO 96.6: clock pass 29.8, skew pass 35.2, slew pass 31.2 (edit and route each)
   sge_top    GDS 0.7
   to the top's GDS: 3 h 1.8 min
   after the GDS, the top's sign-off, scan shift and own checks side by side: 52.6
   the whole make: 3 h 54.4 min

Its top's ECO took 96.6 minutes where ec484cc's five passes took 163.6, and the make ended 65.6 minutes inside
five hours where that of ec484cc ended 3.0 minutes inside. Each pass still routes the whole top again in
detail (29.1 to 30.3 minutes a pass in the routing session, eco_PASS_route.log).

The top's record in runs/signoff.csv was that of the layout of ec484cc when this build's release run ran, and
its record check compared the build's figures with it and passed (all 19 items within 2%: setup +48.9
against +49.9 ps, hold +6.1 against +5.9 ps, 247.31 against 247.30 mW, 652,220 against 652,065 um of wire). The
row was then renewed on the same build (Record, below), so that the release run of 489a841 compared its build
with the record of its own layout.

Build of ec484cc
~~~~~~~~~~~~~~~~

The build of ec484cc, with the five-pass ECO, ran the same way from 01:40:48 to 06:37:48 UTC on 2026-12-27,
exit 0, 4 h 57.0 min, with SIGNOFF PASS at both levels (28 and 30 passed) and every own check passing. Its
layout is that of the first build of 61c97aa (below), which ran the detailed router on fewer threads: a
comparison of the two build folders found equal the SPEF of every routed stage of both levels (the date
line aside) and both levels' final.def and final.v. Its wall times (minutes)::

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
129.1 minutes in all on 15 threads, against 141.1 on 12. Its stage figures::

   eco_clock fast: worst setup 198.0 ps, tns 0.0 ps, worst hold 6.6 ps    (17 clock buffers, 187 hold buffers)
   eco_hold fast: worst setup 208.2 ps, tns 0.0 ps, worst hold 6.8 ps     (8 hold buffers)
   eco_detour fast: worst setup 211.2 ps, tns 0.0 ps, worst hold 5.2 ps   (2 nets routed again)
   eco_skew slow: worst setup 56.9 ps, tns 0.0 ps, worst hold 1.8 ps      (2 registers moved, 276 hold buffers)
   eco slow: worst setup 53.6 ps, tns 0.0 ps, worst hold 9.3 ps           (slew pass, 11 hold buffers)
   eco fast: worst setup 211.0 ps, tns 0.0 ps, worst hold 5.8 ps

Its slew pass found act_row_data[210] and [214] at 421.4 and 397.4 ps at SS and routed them again inside the
box of their pins (91.5 and 90.1 um, against 310 and 326 um before), leaving 296.3 ps as the largest slew.
The top's row of runs/signoff.csv then came from the record run on the development build of the fifth pass
(sge_top_fifth_pass.rst), carried on by running the slew pass on its skew pass's database, and all 17 figures
of that row equalled those of the release run of ec484cc.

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
     - +48.9 ps (act_valid to u_loader.addr[10]_reg)
     - The path appeared with the port cells at their pins (+51.0 ps in the fifth pass, +49.9 ps in the
       build of ec484cc) and was not traced further. 1.0 read this input path at +74.6 ps.
   * - Top hold, SS / FF
     - +15.9 ps / +5.1 ps
     - +7.8 ps / +6.1 ps
     - The skew pass leaves hold at SS near zero on the extraction (+1.3 ps in the flow), and the last ECO
       pass repairs it on the extraction (18 buffers). The build of ec484cc read +9.3 ps / +5.9 ps.
   * - Top port skew
     - 35.2 ps
     - 42.7 ps
     - The farthest port register at SS is u_output.fault_flag[8]_reg, 42.7 ps before the registers' mean
       (43.5 ps in the build of ec484cc, the same register). This row gave two u_loader registers on a slow
       leaf as the reason before; those are the registers that the skew pass leaves late, and at SS they lie
       nearer the mean than fault_flag[8]_reg.
   * - Top slew, worst pin
     - under 320 ps
     - 296.3 ps at SS
     - The new last ECO pass routed two detoured nets again (421.4 and 397.4 ps in the fifth pass).
   * - Top power, IR drop
     - 247.3 mW, 1.81 % / 1.95 %
     - 247.3 mW, 1.81 % / 1.95 %
     - Unchanged to the figures given.
   * - Top cell area
     - 2,168 um2
     - 2,167.6 um2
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
     - +6.1
   * - func hold, SS
     - +15.9
     - +7.8
   * - func setup, FF
     - +225.4
     - +207.3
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

The 1.0.1 columns below are from the release run of 489a841 (build/top_view_check/report.txt and
build/handoff_check/report.txt); the build of ff50e4a gave the same reports but for their seconds. The
build of ec484cc gave the same check-top-view columns but for setup at SS of the pclk inputs (+0.0 there); its
check-handoff table stands in this file at commit 708178f.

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
     - +0.1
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
   slow   setup  worst_slack        49.0      11.8       +37.2  (flat worst inside a tile)
   slow   setup  top_to_tile       195.1     220.5       -25.4
   slow   setup  tile_to_top       383.8     383.7        +0.1
   slow   setup  tile_to_tile      471.7     471.2        +0.5
   slow   hold   worst_slack         7.8       7.8        +0.0
   slow   hold   top_to_tile        15.2      15.3        -0.1
   slow   hold   tile_to_top        67.4      67.5        -0.1
   slow   hold   tile_to_tile      176.1     176.3        -0.2
   fast   hold   worst_slack         6.1       6.1        +0.0
   fast   hold   top_to_tile        18.2      18.2        +0.0
   fast   hold   tile_to_top        14.8      15.0        -0.2
   fast   hold   tile_to_tile       83.2      83.5        -0.3
   fast   setup  worst_slack       207.3     207.3        +0.0
   fast   setup  top_to_tile       514.3     552.6       -38.3
   fast   setup  tile_to_top       658.0     657.6        +0.4
   fast   setup  tile_to_tile      706.6     705.7        +0.9
   PASS: hand-off views of sge_tile sge_top agree

In 1.0 the same check read +0.0, -0.8 and -1.4 ps at setup at SS and -0.4, -0.1 and -0.3 ps at hold at FF.
Setup into the tiles reads 25.4 ps (SS) and 38.3 ps (FF) worse through the views than flat, on the side that
hides nothing (13.4 and 38.8 ps in the build of ec484cc, where that path read 208.9 ps flat at SS). The
worst_slack rows compare the worst path of each check; at setup at SS the flat worst lies inside a tile, which
the views do not model, and that row is not bounded.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of 489a841, from 12:05:54 to 15:55:33 UTC, exit 0
after 13,779 s (3 h 49.6 min)::

   SIGNOFF PASS sge_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check among them passed 18 of 18 items at the tile and 19 of 19 at the top, against the rows of
runs/signoff.csv at 489a841. The own checks in the same make, with their outputs::

   scripts/flat_timing.sh (two runs side by side)
   mode   corner check   worst ps      tns ps top>tile ps tile>top ps tile>tile ps  in tile ps  slews  seconds
   func   slow  setup       11.8         0.0       220.5       383.7        471.2        11.8      0      407
   func   fast  hold         6.1         0.0        18.2        15.0         83.5         6.5      0      411
   shift  slow  setup      474.8         0.0      9220.5      9383.7       9471.2      9011.8      0      418
   shift  fast  hold         6.1         0.0        18.2        15.0         83.5         6.5      0      428
   func   slow  hold         7.8         0.0        15.3        67.5        176.3        27.8      0      444
   func   fast  setup      207.3         0.0       552.6       657.6        705.7       426.0      0      472
   shift  slow  hold         7.8         0.0        15.3        67.5        176.3        27.8      0      426
   shift  fast  setup      715.5         0.0      9552.6      9657.6       9705.7      9426.0      0      416

   scripts/check_handoff.sh          PASS: hand-off views of sge_tile sge_top agree (table under View checks)
   scripts/check_top_view.sh         PASS: the view of sge_top reads no port more than 2.0 ps better than its netlist
   scripts/view_cases.sh             PASS: every broken view fails its check (6 cases, +10.0 to +25.3 ps)
   scripts/power_ratios.sh           idle 2.66 %, four tiles 38.46 %, PASS
   scripts/check_floorplan.tcl       PASS, port wires: tile 4.46 um (act_data[1]), top 3.13 um (wfill_data[18])
   scripts/check_slvt.tcl            tile 4.23 %, top 0.75 %, both 4.08 %, PASS
   scripts/check_cases.sh            PASS: every broken copy fails its check
   scripts/four_state.sh             PASS, resets released at 22.2 ns, outputs last unknown at 13.8 ns
   scripts/scan_shift.sh sge_tile    PASS: 4 chains shift at 100 MHz
   scripts/scan_shift.sh sge_top     PASS: all 9 chains of sge_top shift, one run each

The two view checks give the tables under View checks, class by class. scripts/integration_figures.sh on the
release build gave the figures that the integration notes quote, the same as on the build of ff50e4a.

Wall times after the top's GDS, from build/step_times.log (minutes), four steps side by side from 15:17:53::

   signoff-top 37.7, the last step to end
   scan-shift-top 34.6 (9 simulations side by side, 2.3 to 34.1 min each)
   the top's views at three corners 6.7, then power-ratios 11.9, check-floorplan-final 0.5, check-slvt 0.1,
   check-cases 1.8, check-top-view 0.7
   flat-timing 28.9, then check-handoff 1.2, then check-view-cases 2.6
   after the top's GDS: 37.7; the whole make: 3 h 49.6 min

The build of ff50e4a took 52.6 minutes after its GDS, with the same steps: signoff-top 52.6, scan-shift-top
49.1 (3.3 to 48.3 min a simulation) and flat-timing 39.6. As in the earlier builds, the steps after the GDS
ran beside each other on more threads than the machine has (the sign-off on 8 jobs, 9 simulations, flat
timing on 2 runs of 4 threads).

Record
------

The top's row of runs/signoff.csv at 489a841 was written on the build of ff50e4a, after that build's release
run, by ``signoff run signoff/sge_top.toml -j 8 --record --out`` (a folder of its own), from 11:08:59 to
11:49:10 UTC (2,411 s)::

   SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal those of that build's release report: setup 0.048889 ns, hold 0.006119 ns, 247.312 mW,
2,167.62 um2 of cells and 652,220 um of wire, the rest of the row unchanged. The tile's row is unchanged, as
is the tile's layout since the build of 61c97aa. The release run of 489a841, on the same layout, compared its
figures with these rows and passed; its report's figures equal them.

Left alone
----------

- The length of a clean ``make signoff``: 3 h 49.6 min on this machine in the release run, 70.4 minutes inside
  five hours (3 h 54.4 min in the build of ff50e4a). Each of the top's three ECO passes still routes the whole
  top again in detail (25 to 35 minutes a pass), though no pass edits more than about 300 cells, and 15
  threads gain little over 12 there.
- The top's detailed route took 52.1 minutes in the release run and 43.6 in the build of ff50e4a, and the steps
  after the GDS 37.7 and 52.6 minutes, on the same commands and thread counts. The causes were not traced.
- The new classes of both view checks (hold at SS and setup at FF) were never run on release 1.0's views.
- Top port skew rose from 35.2 to 42.7 ps against release 1.0 (within the 50 ps limit); the farthest register,
  u_output.fault_flag[8]_reg, was not traced.
