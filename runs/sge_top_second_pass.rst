Second full pass of sge_top
===========================

The top was rebuilt from its floorplan with the denser supply mesh (sge_top_ir.rst), the second split
of clock leaves after the clock nets' repair, and the ECO fixes that the first pass called for: nets
of resized or moved cells are routed again, outputs over 300 ps of slew at SS get a larger size or,
where there is none, a buffer, and setup is repaired to 15 ps. Runs used 12 threads (build of commit
8d8f585 for floorplan to clock pass; the hold pass ran with the hold pass change of the next commit).

Flow figures (each stage's own log, setup at SS, hold the worse of SS and FF)::

   grt slow: worst setup 16.8 ps, tns 0.0 ps, worst hold 4.5 ps        (0 overflow)
   grt fast: worst setup 190.3 ps, tns 0.0 ps, worst hold -1.9 ps
   route slow: worst setup 19.5 ps, tns 0.0 ps, worst hold -38.0 ps    (35 min, 0 violations)
   route fast: worst setup 208.2 ps, tns 0.0 ps, worst hold -19.9 ps
   [INFO FLW-0125] 2 buffers copied after the clock nets' repair
   [INFO FLW-0008] 55 clock buffers ahead of early registers in 4 rounds
   [INFO FLW-0011] 80 cells resized and 3 outputs buffered for slew
   [INFO RSZ-0032] Inserted 463 hold buffers.
   [INFO FLW-0007] 1160 nets routed again, 91 cells resized or moved
   eco_clock slow: worst setup 2.7 ps, tns 0.0 ps, worst hold 2.5 ps
   eco slow: worst setup 19.6 ps, tns 0.0 ps, worst hold 11.2 ps
   eco fast: worst setup 216.5 ps, tns 0.0 ps, worst hold 7.6 ps

The most M6 nets across a tile row after global routing were 580 of 1,383 tracks (row 0), with the
stacks' pads on about 385 of them.

The slew loop counted one register three times: the register's net keeps its extracted parasitics
after a buffer is put on it, so the session still read the old slew, and the register got three
buffers in a row. The hold pass's setup repair stopped on net233 (RSZ-0074, a route to one of two
pins built from CUGR's guides), with and without buffering and with the guides cleared; it now runs on
placement estimates of the nets.

Sign-off of the second pass
---------------------------

``signoff run signoff/sge_top.toml -j 10`` (all checks, build/signoff_runs/top_second) passed
routing, lvs, parasitics, slack, clocks and ir, whose pending rows were then stale::

   pass drop/VDD: 1.6757 % (at most 2), 11.7 mV at u_tile_8 (92.172, 46.44)
   pass drop/VSS: 1.9166 % (at most 2), 13.4 mV at clkbuf_0_u_loader.g_row[1].u_gate.gated_clk (47.142, 126.36)
   pass slew/func/TT: 38.653 ps (at most 60), u_loader.g_row[2].data_group[1]_reg/CLK; 0 of 2460 pins over
   pass port_skew/func/SS/core_clk: 0.039023 ns (at most 0.05)
   pass setup/func/SS: 0.019584 ns (at least 0), u_input.g_row[2].data[25]_reg/QN to u_tile_11/act_data[25]
   pass hold/func/FF: 0.007854 ns (at least 0)
   fail rule/M6.W.2: 599 of 'Max. vertical width of M6 : 640nm' at (56.84, 181.76) in sge_top ...
   fail slew/func/SS: 1 pins over; worst place10172/A 0.4004 ns (at most 0.32)

and gatesim failed as before. The M6.W.2 markers are the M6 pads of the ten-row stacks over the tiles
(0.756 um tall, the limit 0.64 um). The slew is at the end of act_row_data[226], one of four nets that
the clock pass's router sent far out of their way (scripts/detours.py on the routed DEF)::

   net10220 737.1 178.5          (wire length and pin span in um)
   act_row_data\[226\] 336.4 114.3
   net9177 84.4 20.4
   net8845 81.2 20.1

net10220, from a BUFx3 to three tiles, ran up a channel to the top of the die and back: 20 kohm,
1.56 ns of slew at u_tile_11's act_data[25]. Sign-off's top timing passed that path by 19.6 ps through
the tile's timing view, but flat timing (make flat-timing on this build) missed it::

   func   slow  setup     -132.9      -132.9      -132.9       405.5        499.8        16.5      312
   func   fast  hold         6.6         0.0        11.2        12.8         99.6         6.6      301

Flat hold improved from +0.8 to +6.6 ps, boundary hold paths to at least +11.2 ps.

Detour pass and eight-row stacks
--------------------------------

A third ECO pass (flow/sge_top/detour.tcl, then eco_route.tcl) takes out the wires of the nets that
scripts/detours.py lists and routes them again after a fresh global route; every other wire stays.
Run by hand with 6 threads on the hold pass's database (46 minutes, 0 violations)::

   [INFO FLW-0012] 4 nets far out of their way routed again: net10220, act_row_data\[226\], net9177, net8845
   eco slow: worst setup 19.6 ps, tns 0.0 ps, worst hold 10.2 ps
   eco fast: worst setup 217.4 ps, tns 0.0 ps, worst hold 7.6 ps

act_row_data[226] and net8845 came back on short routes; net10220 (737.1 um) and net9177 (84.4 um)
were routed the same way again. The supply grid was then rebuilt on the routed database with eight
cut rows on the stacks over the tiles (scripts/ir_mesh/variant.tcl, W=1.9, P8=P9=5.8, ROWS=4,
TROWS=8), which only shrinks the stacks' pads, and the finish stage wrote the GDS.

``signoff run signoff/sge_top.toml -j 12`` (all checks, build/signoff_runs/top_third)::

   PASS  parasitics, electrical, slack, placement, corners, crossings, bench, coverage, grid, clocks,
         constrained, exceptions, sdc, macros, rtl, power, mutants, routing, ir, lvs, drc, ...
   pass drop/VDD: 1.8066 % (at most 2), 12.6 mV at u_tile_8 (92.172, 46.44)
   pass drop/VSS: 1.953 % (at most 2), 13.7 mV at u_tile_4 (92.168, 135)
   pass setup/func/SS: 0.018416 ns (at least 0), wfill_valid to u_core_regs.fill_ptr[10]_reg/D
   pass hold/func/FF: 0.00777 ns (at least 0), u_output.fault_flag[7]_reg/QN to u_output.g_tile[1].lanes[2]_reg/SI
   pass deck: ran 258 rules
   SIGNOFF OPEN sge_top (not signed off): 28 passed; open: gatesim, record; not applicable: frozen, antenna, rebuilt, faults

Workload power 247.88 mW with the SRAMs, standard-cell area 2,156.3 um2, port skew 38.8 ps at SS,
clock-pin slew at most 38.7 ps at TT.

The scan shift (scripts/scan_shift.sh sge_top, 100 minutes) passed on this final netlist, with all
nine chains; the netlist it read has the same instances and connections as the final one::

   chain 6: 4310 flops on core_clk, 520 bits shifted through
   PASS: 9 chains shift at 100 MHz

With the registers' outputs delayed, the tile's scan shift still passes, and still fails with the SI
pin of t2_product[300]_reg tied low (``FAIL: chain 0 (670 flops) is broken, 370 of 734 bits wrong
at scan_out[0]``). On the first pass's netlist, where chain 6 had failed, it passed all nine chains.

Flat timing on this build::

   mode   corner check   worst ps      tns ps top>tile ps tile>top ps tile>tile ps  in tile ps  seconds
   func   slow  setup     -132.8      -132.8      -132.8       405.8        499.8        16.5      302
   func   fast  hold         6.6         0.0        11.3        12.5         99.6         6.6      282
   shift  slow  setup      439.6         0.0      8867.2      9405.8       9499.8      9016.5      267
   shift  fast  hold         6.6         0.0        11.3        12.5         99.6         6.6      278

The one setup miss is net10220, as before: -132.8 ps. Unread inputs are now counted apart (18).

``make flat-timing`` on this build began to rebuild the top from its floorplan, since pdn.tcl had
changed; it was stopped in detailed routing. That build, with eight-row stacks from the floorplan,
reached global routing with 0 overflow, -2.3 ps of setup at SS and +3.4 ps of hold at FF, and
overwrote the floorplan to global-route databases and logs of the second pass in the build folder;
the figures above were taken before. Flat timing was then run as scripts/flat_timing.sh.

Not done: the power ratios were not run again on this build (the first pass's figures stand in the
README), and the top was not run with --record.
