Fourth full pass of sge_top
===========================

Why
---

The tile's timing views of the earlier passes read the tile's pins up to 8.4 ps of hold and 32.8 ps of
setup better than flat timing (tile_views.rst), and the top's hold repair had been built on them. The
views are now tabulated over slews with the derates (commit b1fad4c), which changes the top's whole
build, and the detour pass measures spans between pins (sge_top_detours.rst).

Build
-----

``make signoff`` started on a fresh clone of commit b1fad4c at 13:20 with build/ a new link to an empty
folder under /var/cache. The tile's netlist, DEF and GDS came out byte for byte those of the clean run of
5a4a9ae (closure.rst), and only its views changed. The top was built on them from synthesis. Three faults
of the flow stopped the run on the way, each fixed by a commit and the run resumed in the same build
folder from the stage that the fix changed:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix
   * - 14:35, the ECO clock pass's detailed route
     - DRT-1231 on u_output.g_tile[0].lanes[48]_reg/SE, an unmoved register beside one of 257 new hold
       buffers, whose old scan-enable wire kept an access point that the new cell had blocked
     - f081c9b: each pass also routes again the signal nets of every cell beside a new or moved cell, and
       a pass whose route still finds a pin without access lists its net and routes again (up to four
       sessions). Resumed at 15:27; every pass then routed in one session.
   * - 17:21, the top's sign-off
     - port skew 90.9 ps at SS against 50 ps: the tree reached three fault-flag registers in the channels
       between tile columns through four wire repeaters, 59 to 91 ps after the registers' mean
     - fbe3772, 1836748 and fe0f6c1: a fourth ECO pass (skew) gives each port register more than 35 ps
       late a buffer fed from a nearby earlier clock net, and takes out the clock buffers left without
       loads (DRT-0222 in the first trial)
   * - 18:14, after the first skew pass
     - hold -15.0 ps at FF on the scan successor of u_input.tile_valid[11]_reg, one of three late
       registers reaching no port that the first skew pass had moved too
     - fe0f6c1: only port registers, each moved as little as the window of 5 to 30 ps after the mean
       allows

For the last resumption the detour pass's outputs were renamed to eco_detour, the name that the new
recipe gives them, since that pass's inputs and script did not change, and the skew pass ran with the
recipe's commands (/var/cache script, 18:21). ``make signoff`` then went on from the skew pass's
database. Stage figures from each stage's own log, setup at SS and hold at FF in the flow's two-corner
session::

   grt slow: worst setup 17.0 ps, tns 0.0 ps, worst hold 7.1 ps
   grt fast: worst setup 204.9 ps, tns 0.0 ps, worst hold 0.9 ps
   route slow: worst setup 59.0 ps, tns 0.0 ps, worst hold -0.1 ps
   route fast: worst setup 219.7 ps, tns 0.0 ps, worst hold -22.0 ps
   eco_clock slow: worst setup 49.4 ps, tns 0.0 ps, worst hold 9.9 ps     (257 hold buffers)
   eco_clock fast: worst setup 228.0 ps, tns 0.0 ps, worst hold -2.9 ps
   eco_hold slow: worst setup 49.6 ps, tns 0.0 ps, worst hold 16.4 ps
   eco_hold fast: worst setup 227.8 ps, tns 0.0 ps, worst hold 7.1 ps
   eco_detour slow: worst setup 50.3 ps, tns 0.0 ps, worst hold 16.0 ps  (3 nets routed again)
   eco_detour fast: worst setup 228.2 ps, tns 0.0 ps, worst hold 6.9 ps
   eco slow: worst setup 55.9 ps, tns 0.0 ps, worst hold 15.9 ps        (skew pass)
   eco fast: worst setup 233.5 ps, tns 0.0 ps, worst hold 5.0 ps

The skew pass moved u_output.fault_flag[2], [3] and [6] onto clock nets 11.7, 14.3 and 26.2 ps after
the mean on placement estimates, took out the three clock buffers that drove them alone, and added 21 hold
chains, since placement estimates read the top's hold about 20 ps worse than the extracted route.

Sign-off
--------

The tile's run in ``make signoff`` (``signoff run signoff/sge_tile.toml -j 3``) gave SIGNOFF PASS with
the clean run's figures. The top's run (``-j 8``) passed every check but the record, whose figures came
from the earlier build (setup 0.056074 ns against 0.027913 recorded). ``signoff run
signoff/sge_top.toml --record -j 6`` on the same build renewed runs/signoff.csv::

   pass setup/func/SS: 0.074556 ns (at least 0), act_valid to u_sequencer.set[1]_reg/D
   pass output_setup/func/SS: 0.056074 ns (at least 0), u_output.fault_flag[9]_reg/QN to fault_flag[9]
   pass hold/func/FF: 0.005075 ns (at least 0), u_input.g_row[0].data[30]_reg/QN to u_input.g_row[1].data[36]_reg/SI
   pass drop/VDD: 1.8067 % (at most 2), 12.6 mV at u_tile_9 (176.736, 46.44)
   pass drop/VSS: 1.9489 % (at most 2), 13.6 mV at u_tile_4 (92.168, 135)
   pass port_skew/func/SS/core_clk: 0.035246 ns (at most 0.05), u_output.g_tile[7].lanes[54]_reg/CLK at 0.4783, mean 0.443
   pass slew/func/TT: 40.549 ps (at most 60), u_input.g_row[0].data[113]_reg/CLK; 0 of 2460 pins over
   pass slew/func/SS: 0 pins over; worst u_output.fault_flag[10]_reg/SI 0.3 ns (at most 0.32)
   pass total: 247.3 mW on the run test=workload, mode func, corner TT
   pass control mutants: 95 % (at least 70), 19 of 20 caught

Own checks
----------

Each ran inside ``make signoff`` on the final databases of the skew pass::

   scripts/flat_timing.sh
   mode   corner check   worst ps      tns ps top>tile ps tile>top ps tile>tile ps  in tile ps  slews  seconds
   func   slow  setup       16.5         0.0       215.5       401.6        489.7        16.5      0      227
   func   fast  hold         5.1         0.0        27.9        20.0        101.0         6.6      0      227
   PASS: flat timing of sge_top with 12 tiles, 385403 cells

   scripts/check_handoff.sh
   corner check  paths              view      flat   view-flat
   slow   setup  top_to_tile       214.1     215.5        -1.4
   slow   setup  tile_to_top       400.8     401.6        -0.8
   slow   setup  tile_to_tile      489.7     489.7        +0.0
   fast   hold   worst_slack         5.1       5.1        +0.0
   fast   hold   top_to_tile        27.5      27.9        -0.4
   fast   hold   tile_to_top        19.9      20.0        -0.1
   fast   hold   tile_to_tile      100.7     101.0        -0.3
   PASS: hand-off views of sge_tile sge_top agree

   scripts/power_ratios.sh
   ratio idle         2.66 % of workload, limit 15 %: PASS
   ratio four_tiles  38.42 % of workload, limit 45 %: PASS

   scripts/check_floorplan.tcl (ROUTED=1)
   PASS sge_top utilization: 52.88 % placed (top cells 2082.3, tile cells 12 x 4006.8, SRAMs 5617.9 um2 over 105491.4 um2 of core), target 53 +- 0.5
   INFO sge_top utilization routed: 55.37 % (both levels' routed cells without fill), for information

   scripts/check_slvt.tcl
   PASS both levels: 4.75 % SLVT (18323 of 385394 cells, 12 tile copies and the top), at most 35.0 %

   scripts/check_cases.sh
   PASS: every broken copy fails its check

The four-state reset simulation and the tile's scan shift passed. The top's scan shift on the final
netlist was started by ``make signoff`` and stopped unfinished (it takes about 110 minutes), so it is
not run on this build. ``make fault-demo`` ran on the final netlists (fault_flags.rst).

Not done
--------

The build is not one clean run: it was resumed twice, and the detour pass's outputs were renamed by
hand. A clean ``make signoff`` of the final commit, the top's scan shift on it, and ``signoff run
--release`` at both levels are left for the release.

runs/sge_top_final.png is this build's final DEF drawn by scripts/layout_picture.py (988 pixels wide, with
the kit's LEFs and the tile's abstract). The tile's picture is unchanged.
