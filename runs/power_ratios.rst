Power reports and ratios
========================

``make power-ratios`` (or ``make power-reports``) runs ``scripts/power_ratios.sh`` on the final netlists
of both levels with their extracted ECO parasitics. The figures below come from the build folder of
the clean sign-off run of commit 5a4a9ae (closure.rst), on which the scripts of commit bdb305d ran in
13 minutes on two threads; every report equals the one first made on the third full build, whose
netlists are the same, but for the file paths in its header. The bench runs on the top's netlist with RTL tiles, and each tile's ports are replayed on
the tile's netlist for every tile and load (36 replays, no mismatch). Every tile copy thus has its own
activity, and every cell pin of both levels takes its activity from the simulations (0 drivers
without parasitics).

Power is computed at TT (LVT and SLVT libraries at 0.70 V and 25 C), the corner of the sign-off's
power check, since [power] in signoff/sge_top.toml and its includes names none and the check then uses
the typical one. core_clk runs at 1.000 ns in the SDC and in the simulations, which is the signed-off
period. The script checks both against signoff/sge_top.limits.toml and fails if either differs.

Each load has its report in ``$(BUILD)/power/power_<load>.rpt``, and ``ratios.rpt`` holds the ratios.
A report splits the power into internal, switching and leakage power for these groups:

================  ==============================================================================
Group             Contents
================  ==============================================================================
u_tile_0 to 11    every cell of the tile copy, its clock tree included
top logic         the top's own cells outside its clock tree (16,401 cells)
top clock tree    top cells whose outputs all carry a clock, and the tree's dummy loads (664
                  cells: 466 BUF, 127 INV, 51 CKINVDC, 20 ICG, 199 of them dummy loads), both clocks
SRAMs             the eight fakeram_256x64 at their simulated activity, as their Liberty gives it
================  ==============================================================================

The switching power of the clock tree is that of the clock nets, wire and pin loads included. The
IR analysis counts each SRAM at 3.0 mW (macro_mw.fakeram_256x64 in signoff/sge_top.limits.toml, and
the specification's Power grid and IR drop), and every report gives that figure beside the Liberty
figure. Note that the sign-off adds the 3.0 mW to each SRAM's Liberty power, so its IR analysis of the
third pass took 5.91 mW for u_sram_0 (2.91 mW from Liberty).


Fourth full pass
----------------

``make signoff`` of the fourth full pass (sge_top_fourth_pass.rst) ran the same script on its final
netlists, after the skew pass. The tile is unchanged, and the top was rebuilt on the new tile views.
The release build of commit 06f5d56 (release_1.0.rst), whose netlists and parasitics are the same, gave
the same ratios in its ``make signoff``. The reports, in mW:

==========  =======  =========  ==========  ==============  =========  ==============  =========
Load        Tiles    Top logic  Top clock   Standard cells  SRAMs      Leakage of the  Ratio
                                tree                        (Liberty)  standard cells
==========  =======  =========  ==========  ==============  =========  ==============  =========
workload    179.435  16.836     4.170       200.441         22.576     0.628           reference
idle        3.523    0.369      1.433       5.325           22.551     0.934           2.66 %
four tiles  64.791   9.259      2.965       77.015          22.610     0.855           38.42 %
==========  =======  =========  ==========  ==============  =========  ==============  =========

The top's clock tree has 614 cells there (407 BUF, 132 INV, 55 CKINVDC, 20 ICG, 203 dummy loads) and
its logic 16,345 cells. The sections below describe the reports of the clean run of 5a4a9ae.


Results
-------

Power in mW. The standard cells are the tiles and the top's own cells with its clock tree, the basis
of both ratios.

==========  =======  =========  ==========  ==============  =========  ==============  =========
Load        Tiles    Top logic  Top clock   Standard cells  SRAMs      Leakage of the  Ratio
                                tree                        (Liberty)  standard cells
==========  =======  =========  ==========  ==============  =========  ==============  =========
workload    179.436  16.975     4.371       200.782         22.576     0.629           reference
idle        3.523    0.369      1.493       5.386           22.551     0.934           2.68 %
four tiles  64.763   9.364      3.068       77.196          22.610     0.855           38.45 %
==========  =======  =========  ==========  ==============  =========  ==============  =========

The idle ratio is 2.68 % against its limit of 15 %, and the four-tile ratio 38.45 % against 45 %, so
both pass. The ratio is the total standard-cell power (internal, switching and leakage) of the load
over that of the workload, with the SRAMs left out as the specification's Clock gating and power
defines it. The first pass's top (build of f890571) read 2.78 % and 38.38 %.

The SRAMs draw about the same power at every load because the fakeram_256x64 model charges 1.345 pJ
for each clock edge whatever ce_in is, and the SRAM clocks are not gated. With the SRAMs at their
Liberty power the ratios would be 12.51 % and 44.68 %, and with 3.0 mW each 13.07 % and 45.02 %.
Neither is the ratio that the specification judges.

Workload (``power_workload.rpt``)::

   window 584.501 to 853.500 ns (268.999 ns), TILE_EN 0xFFF, valid input at tiles 0xFFF
   power in mW                                   internal switching   leakage     total
   u_tile_0                                         8.929     5.933     0.050    14.912
   u_tile_5                                         9.035     6.064     0.050    15.150
   tile level, 12 copies                          107.233    71.599     0.604   179.436
   top logic (16401 cells)                          6.280    10.673     0.021    16.975
   top clock tree (664 cells)                       2.217     2.150     0.004     4.371
   top standard cells                               8.498    12.823     0.025    21.345
   SRAMs at the simulated activity (8)             21.545     0.000     1.031    22.576
   top level                                       30.042    12.823     1.056    43.921
   both levels                                    137.275    84.422     1.660   223.358
   both levels, standard cells                    115.731    84.422     0.629   200.782
   SRAMs at 3.0 mW each                                                          24.000
   both levels, SRAMs at 3.0 mW each                                            224.782

Idle (``power_idle.rpt``)::

   window 644.500 to 913.499 ns (268.999 ns), TILE_EN 0xFFF, valid input at tiles 0x000
   u_tile_0                                         0.156     0.063     0.075     0.294
   tile level, 12 copies                            1.872     0.750     0.900     3.523
   top logic (16401 cells)                          0.341     0.000     0.028     0.369
   top clock tree (664 cells)                       0.748     0.739     0.006     1.493
   top standard cells                               1.089     0.739     0.034     1.863
   SRAMs at the simulated activity (8)             21.520     0.000     1.031    22.551
   top level                                       22.609     0.739     1.065    24.414
   both levels                                     24.482     1.490     1.965    27.937
   both levels, standard cells                      2.962     1.490     0.934     5.386
   both levels, SRAMs at 3.0 mW each                                             29.386
   ratio idle 2.68 % of workload, limit 15 %: PASS

Four tiles (``power_four_tiles.rpt``)::

   window 1502.063 to 1771.062 ns (268.999 ns), TILE_EN 0x4A1, valid input at tiles 0x4A1
   u_tile_0                                         8.703     5.702     0.051    14.456
   u_tile_1                                         0.412     0.272     0.078     0.763
   u_tile_4                                         0.483     0.345     0.078     0.907
   tile level, 12 copies                           38.463    25.474     0.827    64.763
   top logic (16401 cells)                          3.477     5.863     0.024     9.364
   top clock tree (664 cells)                       1.547     1.517     0.005     3.068
   top standard cells                               5.024     7.380     0.028    12.432
   SRAMs at the simulated activity (8)             21.579     0.000     1.031    22.610
   top level                                       26.603     7.380     1.060    35.042
   both levels                                     65.065    32.854     1.886    99.806
   both levels, standard cells                     43.487    32.854     0.855    77.196
   both levels, SRAMs at 3.0 mW each                                            101.196
   ratio four_tiles 38.45 % of workload, limit 45 %: PASS


Glitch power
------------

Both simulations have zero delay, so every net changes at most once after a clock edge and no glitch
power is counted. In the design the glitches come mostly from the tiles' multipliers (32 products of
8 by 8 bits and 16 checksum products of 10 by 8 bits between T1 and T2) and from the adder trees of
T3 and T4, where partial products and carries arrive at different times. The pipeline registers stop
them at every stage. The clock trees, the registers and the top's own logic, which holds no part of
the arithmetic, add little.

The workload has all twelve tiles' datapaths switching every cycle, so its power rises most. In the
idle run the operands stay in their gated registers and the multipliers do not toggle, so its power
hardly changes and the idle ratio falls. In the four-tile run four tiles take the same slices at the
same rate as in the workload, so it gains about 4/12 of the workload's glitch power. A ratio of
(P + 4g) / (W + 12g) lies below P / W whenever P / W is above 1/3, and the ratio is 38.45 %. The
four-tile ratio therefore falls too, towards 33.3 % but not below it. Both zero-delay ratios thus
err on the high side. Glitch power was not measured, since that needs a simulation with
back-annotated delays.


Checks
------

The script fails, with a FAIL line and a non-zero exit, when an input is missing, a group is empty,
a figure or report line cannot be read, the clock period differs, or a tile's activity does not match
its load. With the top's SPEF left out of the build folder::

   FAIL: missing input .../bad_build/sge_top/eco.spef
   make: *** [flow/power.mk:14: power-ratios] Error 1

With u_tile_3's workload VCD cut to its initial values (no toggles), the power session stops::

   1251633 pins annotated from the VCDs, 0 without (0 of them SRAM pins or ports)
   FAIL: tile 3 is enabled and has valid input in 0.0 % of the window

The run took 10 min 2 s of wall time with POWER_THREADS=2 (bench builds 183 s, top simulation 2 s,
replays 32 s, power 382 s). Each power session holds about 4.5 GB, and two run side by side.

The earlier method read register activity from an RTL simulation and left the logic between registers
to the timer, which put a tile at 51.3 mW against 14.8 to 15.2 mW here. Scan paths do not toggle in
the top simulation, because the RTL tile ties scan_out low.
