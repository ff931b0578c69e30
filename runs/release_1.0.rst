Release build of commit 06f5d56
===============================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit 06f5d56, with build/ a new link to
an empty folder under /var/cache, so that both levels' sign-off runs in it applied the release bars. The
commit adds to the fourth full pass (sge_top_fourth_pass.rst) the rewritten clock tree paths of the top's
views (top_views.rst), flat timing at the other check of each corner, and the SIGNOFF_ARGS setting.

Start
-----

The first start, at 20:12, passed ``--release --record``. The tile's sign-off refused it (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of your own``) at 20:40, so the
top's sign-off could not follow it. make was stopped at 20:43, as the top's clock tree stage began, and that
stage's empty log was removed. ``make signoff SIGNOFF_ARGS=--release`` then started in the same folder at
20:43 with no file changed, ran the tile's sign-off and went on from the top's clock tree stage. Every stage
before it had finished in the first start, and every later stage ran once.

Build
-----

Each stage's end is the date of its database.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Ended
     - Minutes
   * - sge_tile
     - synthesis, floorplan, placement, scan
     - 20:14:08
     - 2.2
   * - sge_tile
     - clock tree, global route
     - 20:18:45
     - 4.6
   * - sge_tile
     - detailed route
     - 20:28:32
     - 9.8
   * - sge_tile
     - ECO, GDS, views at three corners
     - 20:39:38
     - 11.1
   * - sge_top
     - synthesis, floorplan, placement, scan, clock tree, global route
     - 20:44:15
     - 4.6
   * - sge_top
     - detailed route
     - 21:15:19
     - 31.1
   * - sge_top
     - ECO clock pass, edit and route
     - 21:43:27
     - 28.1
   * - sge_top
     - ECO hold pass, edit and route
     - 22:10:59
     - 27.5
   * - sge_top
     - ECO detour pass, edit and route
     - 22:36:39
     - 25.7
   * - sge_top
     - ECO skew pass, edit and route, GDS
     - 23:03:50
     - 27.2

Stage figures from each stage's own log, setup at SS and hold at FF in the flow's two-corner session::

   grt slow: worst setup 17.0 ps, tns 0.0 ps, worst hold 7.1 ps
   route slow: worst setup 59.0 ps, tns 0.0 ps, worst hold -0.1 ps
   route fast: worst setup 219.7 ps, tns 0.0 ps, worst hold -22.0 ps
   eco_clock fast: worst setup 228.0 ps, tns 0.0 ps, worst hold -2.9 ps     (257 hold buffers)
   eco_hold fast: worst setup 227.8 ps, tns 0.0 ps, worst hold 7.1 ps
   eco_detour fast: worst setup 228.2 ps, tns 0.0 ps, worst hold 6.9 ps
   eco slow: worst setup 55.9 ps, tns 0.0 ps, worst hold 15.9 ps           (skew pass)
   eco fast: worst setup 233.5 ps, tns 0.0 ps, worst hold 5.0 ps

Both levels' final netlists and DEFs are byte for byte those of the fourth pass, which was resumed in its
folder at later commits and had its detour outputs renamed by hand. The GDS files differ in their dates
only, so the fourth pass's records of the layout, the fault flags and the power hold for this build too.

Sign-off
--------

Both runs inside ``make signoff`` applied the release bars (``signoff run signoff/LEVEL.toml -j N
--release``), which allow nothing open and compare the main figures with runs/signoff.csv::

   SIGNOFF PASS sge_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of the top's report (build/signoff/sge_top/report.json, release true)::

   pass setup/func/SS: 0.074556 ns (at least 0), act_valid to u_sequencer.set[1]_reg/D
   pass output_setup/func/SS: 0.056074 ns (at least 0), u_output.fault_flag[9]_reg/QN to fault_flag[9]
   pass hold/func/FF: 0.005075 ns (at least 0), u_input.g_row[0].data[30]_reg/QN to u_input.g_row[1].data[36]_reg/SI
   pass drop/VDD: 1.8067 % (at most 2), 12.6 mV at u_tile_9 (176.736, 46.44)
   pass drop/VSS: 1.9489 % (at most 2), 13.6 mV at u_tile_4 (92.168, 135)
   pass port_skew/func/SS/core_clk: 0.035246 ns (at most 0.05), u_output.g_tile[7].lanes[54]_reg/CLK at 0.4783, mean 0.443
   pass slew/func/TT: 40.549 ps (at most 60), u_input.g_row[0].data[113]_reg/CLK; 0 of 2460 pins over
   pass total: 247.3 mW on the run test=workload, mode func, corner TT
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   PASS  record       19 of 19 items passed

and of the tile's::

   pass setup/func/SS: 0.016464 ns (at least 0), t1_bank_reg/QN to t2_check_product[35]_reg/D
   pass hold/func/FF: 0.00663 ns (at least 0), u_bank_1.high_values[111]_reg/QN to u_bank_1.high_values[105]_reg/SI
   pass drop/VDD: 0.24871 % (at most 1), pass drop/VSS: 0.27229 % (at most 1)
   pass port_skew/func/SS/core_clk: 0.01481 ns (at most 0.05)
   pass total: 14.9 mW on the run test=workload, mode func, corner TT
   PASS  record       18 of 18 items passed

The figures equal the record that the fourth pass's ``--record`` run wrote, so runs/signoff.csv is
unchanged.

Own checks
----------

Each ran inside ``make signoff`` on this build::

   scripts/flat_timing.sh
   mode   corner check   worst ps      tns ps top>tile ps tile>top ps tile>tile ps  in tile ps  slews  seconds
   func   slow  setup       16.5         0.0       215.5       401.6        489.7        16.5      0      229
   func   fast  hold         5.1         0.0        27.9        20.0        101.0         6.6      0      255
   shift  slow  setup      451.7         0.0      9215.5      9401.6       9489.7      9016.5      0      243
   shift  fast  hold         5.1         0.0        27.9        20.0        101.0         6.6      0      217
   func   slow  hold        15.9         0.0        38.5        69.1        194.4        28.1      0      239
   func   fast  setup      225.4         0.0       518.7       668.3        714.4       417.6      0      246
   shift  slow  hold        15.9         0.0        38.5        69.1        194.4        28.1      0      223
   shift  fast  setup      715.8         0.0      9518.7      9668.3       9714.4      9417.6      0      231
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
   PASS sge_tile utilization: 57.21 % at floorplan (3850.2 um2 of cells and taps over 6730.4 um2 of core), target 58 +- 1
   PASS sge_top utilization: 52.88 % placed (top cells 2082.3, tile cells 12 x 4006.8, SRAMs 5617.9 um2 over 105491.4 um2 of core), target 53 +- 0.5

   scripts/check_slvt.tcl
   PASS both levels: 4.75 % SLVT (18323 of 385394 cells, 12 tile copies and the top), at most 35.0 %

   scripts/check_cases.sh
   PASS: every broken copy fails its check

   scripts/scan_shift.sh sge_tile
   PASS: 4 chains shift at 100 MHz

   scripts/four_state.sh
   PASS: act_ready, wfill_ready, psum_valid, psum_data (zero), fault_flag (zero), irq, scan_out, pready, pslverr and prdata known after reset

   scripts/scan_shift.sh sge_top (80 minutes, on the final netlists of both levels)
   chain 0: 4318 flops on core_clk, 512 bits shifted through
   chain 8: 85 flops on     pclk, 4745 bits shifted through
   PASS: 9 chains shift at 100 MHz

The second start of ``make signoff`` ended at 00:24 with exit status 0 (``real 222m1.738s``), the top's
scan shift last. From the first start at 20:12 the build took 4 h 12 min.

After the build
---------------

``scripts/check_top_view.sh`` (commit 0693acc) ran on the build's hand-off views and failed in six of
eight classes, as on the fourth pass (top_views.rst). ``make fault-demo`` ran on the build's netlists
with the counts, set-wins case and lane signatures of fault_flags.rst at all five levels and both seeds (473
slices, signatures cd12fd4c4d366a29 and 28da4b69dbfe5ed3), and the planted product bit raised the flag
that the model predicts. The integration notes' figures were read again on this
build with the same values, apart from the top's clock tree paths, which this commit rewrites.
