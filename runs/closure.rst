Clean sign-off run of commit 5a4a9ae
====================================

``make signoff`` ran on a fresh clone of commit 5a4a9ae, with build/ a new link to an empty folder
under /var/cache and an empty HOME. The commit adds the locked outline goals of both levels, pins the
thread counts per level (8 for the tile and 12 for the top, the counts of the builds recorded before),
and adds the SLVT share check and the utilization check on the figures that the outlines were derived
from. ``make signoff`` ran four steps side by side. It started at 08:25 and ended at 13:04 with exit status 0
(``make signoff exit 0 after 16730 s``, 4 h 39 min), most of the last two hours in the top's scan shift.

Build
-----

Each stage's time is taken from its log's date.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Ended
     - Minutes
   * - sge_tile
     - synthesis, floorplan, placement, scan
     - 08:27:27
     - 2.1
   * - sge_tile
     - clock tree, global route
     - 08:31:16
     - 3.8
   * - sge_tile
     - detailed route
     - 08:41:52
     - 10.6
   * - sge_tile
     - ECO, GDS, views at three corners
     - 08:52:13
     - 10.4
   * - sge_top
     - synthesis, floorplan, placement, scan, clock tree, global route
     - 08:59:24
     - 7.2
   * - sge_top
     - detailed route
     - 09:38:43
     - 39.3
   * - sge_top
     - ECO clock pass, edit and route
     - 10:10:11
     - 31.5
   * - sge_top
     - ECO hold pass, edit and route
     - 10:41:17
     - 31.1
   * - sge_top
     - ECO detour pass, edit and route, GDS
     - 11:12:50
     - 31.5

The tile's sign-off and scan shift ran beside the top's build, and the top's sign-off, scan shift, flat
timing, power ratios, views and the checks ran after it.

The rebuild repeats the passes recorded before exactly. The final netlists, DEFs and views of both levels
are byte for byte those of the tile's build of commit e560069 and the top's third full pass
(sge_top_third_pass.rst), and every stage log reads the same slack. The tile's and the top's figures below
therefore equal those of the earlier runs, and the earlier records (tile_views.rst, sge_top_detours.rst)
hold for this build.

Sign-off
--------

Tile (``signoff run signoff/sge_tile.toml -j 3``)::

   pass setup/func/SS: 0.016464 ns (at least 0), t1_bank_reg/QN to t2_check_product[35]_reg/D
   pass hold/func/FF: 0.00663 ns (at least 0), u_bank_1.high_values[111]_reg/QN to u_bank_1.high_values[105]_reg/SI
   pass drop/VDD: 0.24871 % (at most 1), 1.74 mV at clkbuf_3_0__f_t5_clk (75.546, 27)
   pass drop/VSS: 0.27229 % (at most 1), 1.91 mV at output359 (76.059, 55.89)
   pass port_skew/func/SS/core_clk: 0.01481 ns (at most 0.05)
   pass slew/func/TT: 35.153 ps (at most 60), t1_check_operand[45]_reg/CLK; 0 of 2679 pins over
   pass total: 14.9 mW on the run test=workload, mode func, corner TT
   pass die_area_um2/min: 6771.7 (at least 6560)
   pass die_area_um2/max: 6771.7 (at most 6800)
   SIGNOFF PASS sge_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top (``signoff run signoff/sge_top.toml -j 8``)::

   pass setup/func/SS: 0.027913 ns (at least 0), wfill_valid to u_loader.sram_ce[3]_reg/D
   pass hold/func/FF: 0.006682 ns (at least 0), u_input.g_row[0].data[53]_reg/QN to u_input.g_row[1].data[89]_reg/SI
   pass drop/VDD: 1.8061 % (at most 2), 12.6 mV at u_tile_9 (176.736, 46.44)
   pass drop/VSS: 1.9474 % (at most 2), 13.6 mV at u_tile_4 (92.168, 135)
   pass port_skew/func/SS/core_clk: 0.03685 ns (at most 0.05)
   pass slew/func/TT: 47.354 ps (at most 60), u_input.g_row[0].data[60]_reg/CLK; 0 of 2460 pins over
   pass slew/func/SS: 0 pins over; worst place12804/A 0.2978 ns (at most 0.32)
   pass deck: ran 258 rules
   pass total: 247.7 mW on the run test=workload, mode func, corner TT
   pass die_area_um2/min: 1.0837e+05 (at least 1.0735e+05)
   pass die_area_um2/max: 1.0837e+05 (at most 1.094e+05)
   pass levels/sge_tile: build/signoff/sge_tile/report.json says PASS
   SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutation run leaves mutant 93 alive, as in every earlier run (u_tile_0.u_bank_1, check_enable
stuck at load_en), which ``make proof`` shows to be unobservable (design review). The record check passed
against runs/signoff.csv. Runs with ``--record`` on the same build (``signoff run signoff/sge_tile.toml -j 3 --record`` and
``signoff run signoff/sge_top.toml -j 10 --record``, 28 minutes, both SIGNOFF PASS with the record
written rather than compared) then renewed the csv: the
tile's rows had come from an older tile build (6,689 um2 of die), and now hold this build's figures.

Own checks
----------

Each ran inside ``make signoff`` on this build. The lines are the scripts' own::

   scripts/flat_timing.sh
   mode   corner check   worst ps      tns ps top>tile ps tile>top ps tile>tile ps  in tile ps  slews  seconds
   func   slow  setup       16.5         0.0       212.5       393.0        480.8        16.5      0      355
   func   fast  hold         3.3         0.0        12.1         3.3         97.7         6.6      0      363
   shift  slow  setup      462.2         0.0      9212.5      9393.0       9480.8      9016.5      0      321
   shift  fast  hold         3.3         0.0        12.1         3.3         97.7         6.6      0      309
   PASS: flat timing of sge_top with 12 tiles, 385509 cells

   scripts/scan_shift.sh sge_tile
   chain 3: 669 flops, 735 bits shifted through
   PASS: 4 chains shift at 100 MHz

   scripts/scan_shift.sh sge_top (111 minutes)
   chain 0: 4318 flops on core_clk, 512 bits shifted through
   chain 8: 85 flops on     pclk, 4745 bits shifted through
   PASS: 9 chains shift at 100 MHz

   scripts/four_state.sh
   resets released at 22.2 ns, outputs last unknown at 13.8 ns, 585 core and 111 pclk samples
   PASS: act_ready, wfill_ready, psum_valid, psum_data (zero), fault_flag (zero), irq, scan_out, pready, pslverr and prdata known after reset

   scripts/power_ratios.sh
   ratio idle         2.68 % of workload, limit 15 %: PASS
   ratio four_tiles  38.45 % of workload, limit 45 %: PASS

   scripts/check_floorplan.tcl (ROUTED=1)
   PASS sge_tile utilization: 57.21 % at floorplan (3850.2 um2 of cells and taps over 6730.4 um2 of core), target 58 +- 1
   INFO sge_tile utilization placed: 59.53 % (4006.8 um2), for information
   INFO sge_tile utilization routed: 62.22 % (4188.0 um2 without fill), for information
   PASS sge_top utilization: 52.89 % placed (top cells 2090.6, tile cells 12 x 4006.8, SRAMs 5617.9 um2 over 105491.4 um2 of core), target 53 +- 0.5
   INFO sge_top utilization at floorplan: 50.79 % (both levels' floorplan cells), for information
   INFO sge_top utilization routed: 55.38 % (both levels' routed cells without fill), for information
   16 passed, 0 failed

   scripts/check_slvt.tcl
   PASS sge_tile: 4.94 % SLVT (1516 of 30703 cells), at most 35.0 %
   PASS sge_top: 0.79 % SLVT (134 of 17064 cells of the top's own), at most 35.0 %
   PASS both levels: 4.75 % SLVT (18326 of 385500 cells, 12 tile copies and the top), at most 35.0 %

After the run, the scripts of later commits ran on the same build folder:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Record
   * - scripts/check_cases.sh
     - every broken copy fails its check (SLVT 42.96 %, tile utilization 61.75 %, a pin on the wrong edge,
       an SRAM turned back)
     - this record
   * - scripts/power_ratios.sh with the load reports
     - the three reports, the same ratios
     - power_ratios.rst
   * - scripts/fault_demo.sh
     - PASS at all five levels with both seeds, and the planted bit raises the flags the model predicts
     - fault_flags.rst
   * - scripts/check_handoff.sh
     - pins, outline and Liberty reads pass; the top through the tile's views reads up to 8.4 ps of hold
       and 32.8 ps of setup better than flat timing, and the check fails
     - tile_views.rst
   * - make proof
     - the mutant of tile 0 is unobservable (k-induction), the row 1 task finds its counterexample
     - design review

Layout
------

runs/sge_tile_final.png is the tile's final DEF of this build drawn by scripts/layout_picture.py (cell
outlines and M4 to M9). runs/sge_top_final.png now shows the top of the fourth full pass
(sge_top_fourth_pass.rst).

Left alone
----------

The static drop on VSS at the top is 1.95 % against 2.0 %, 0.4 mV inside the limit, as before, so the
grid was not changed. Flat hold from u_tile_6 to the east strip is +3.3 ps, and the tile's views read it
7.8 ps better (tile_views.rst). The detour pass routes net9915 and net9965 again, which are not out of
their way, and misses load_row_data[565], whose 285 um for a 109 um span stays in the final database
(sge_top_detours.rst). The fixes of both waited for the next full build, since each changes the top's
final database.
