=============================
Manaslu-SGE integration notes
=============================

sge_top is delivered as a hard block for ASAP7, and the NPU places four copies of it. Each copy holds the whole
engine: twelve sge_tile blocks in three rows of four, eight fakeram_256x64 SRAMs in the west strip, and the top's
own logic in the strips and channels. It takes core_clk (1.0 GHz) and pclk (200 MHz, asynchronous to core_clk),
receives its supply at bump pads on its own M9 mesh, and has signal pins on all four edges. The ports and
registers are specified in the Manaslu-SGE interface specification, and the function and pipeline in the
Manaslu-SGE specification. Every figure below comes from the release build of commit 06f5d56 (see Sources of the
figures).


Outline and pins
================

The block is 401.382 um wide and 270.000 um tall (108,373 um2). Its core is 397.062 um by 265.68 um (105,491 um2),
set 2.16 um inside the die edge on every side. The tile array fills the height of the core. West of it a strip
51.786 um wide holds the SRAMs in two columns of four, the input, load and fill logic and the APB registers, and
east of it a strip 15.12 um wide holds the output registers. The channels between tile columns are 8.1 um wide.

.. list-table:: Macros (lower-left corners in um, from the die's south-west corner)
   :header-rows: 1
   :widths: 28 16 14 8 34

   * - Instances
     - Master
     - Size (um)
     - Orient
     - Placement
   * - u_tile_0 to u_tile_3, u_tile_4 to u_tile_7, u_tile_8 to u_tile_11 (rows 0, 1 and 2)
     - sge_tile
     - 76.464 x 88.56
     - R0
     - columns at x = 53.946, 138.510, 223.074 and 307.638, rows at y = 179.280, 90.720 and 2.160
   * - u_sram_0 to u_sram_3
     - fakeram_256x64
     - 16.72 x 42.00
     - MY
     - x = 29.140, y = 189.120, 139.056, 88.944 and 38.832
   * - u_sram_4 to u_sram_7
     - fakeram_256x64
     - 16.72 x 42.00
     - MY
     - x = 4.320, y as for u_sram_0 to u_sram_3

The top routes its signals on M2 to M7 and keeps M8 and M9 for its supply mesh. The LEF abstract obstructs every
layer from M1 to M9 over the whole outline, so no wire of the SoC may cross the block, and the supply connects only
at the M9 straps of VDD and VSS (see Supply mesh and IR drop).

Signal pins lie on the die edge. The data ports of the west and east edges use the horizontal layers M4 and M6,
and the APB and scan ports of the north and south edges the vertical layers M5 and M7. Within a group the pins
alternate between the two layers in bit order, so that neighbouring pins sit on different metals. Each pin is a
rectangle at the edge, 0.084 um deep and 0.024 um wide on M4 and M5, and 0.070 um deep and 0.032 um wide on M6 and
M7.

==========  ====  ====  ====  ====  =====
Edge        M4    M5    M6    M7    Pins
==========  ====  ====  ====  ====  =====
West        102         96          198
East        487         486         973
North             42          42    84
South             10          9     19
All         589   52    582   51    1,274
==========  ====  ====  ====  ====  =====

.. list-table:: Pin positions (pin centres in um along the edge, y on the west and east edges, x on the north and
   south edges)
   :header-rows: 1
   :widths: 9 57 12 22

   * - Edge
     - Pins, in order along the edge
     - Layers
     - Position (um)
   * - West
     - wfill_data[0] to wfill_data[63]
     - M4, M6
     - 10.476 to 51.856
   * - West
     - act_data[0] to act_data[63]
     - M4, M6
     - 65.532 to 130.512
   * - West
     - wfill_ready, wfill_valid, core_clk, core_rst_n, act_valid, act_ready, 0.96 um apart
     - M4
     - 133.068 to 137.868
   * - West
     - act_data[64] to act_data[127]
     - M4, M6
     - 139.500 to 204.496
   * - East
     - psum_data[640] to psum_data[959], fault_flag[8] to fault_flag[11] (tile row 2)
     - M4, M6
     - 3.276 to 89.616
   * - East
     - psum_data[320] to psum_data[639], fault_flag[4] to fault_flag[7], psum_valid (tile row 1)
     - M4, M6
     - 91.836 to 178.140
   * - East
     - psum_data[0] to psum_data[319], fault_flag[0] to fault_flag[3] (tile row 0)
     - M4, M6
     - 180.396 to 266.704
   * - North
     - pclk, presetn, psel, penable, pwrite, paddr[0] to paddr[11], pwdata[0] to pwdata[31], prdata[0] to
       prdata[31], pready, pslverr, irq
     - M5, M7
     - 4.428 to 51.664
   * - South
     - scan_en, scan_in[0] to scan_in[8], scan_out[0] to scan_out[8]
     - M5, M7
     - 4.908 to 31.404

The lanes and flags of each tile row leave beside that row, and the north and south pins lie over the west strip.

``make handoff`` writes the block's views to build/handoff/sge_top: the GDS, the LEF abstract, Liberty at the slow,
typical and fast corners, the netlist, the SPEF and the constraints of both modes. The Liberty views limit the
transition at every input pin to 320 ps, the kit's limit. The constraints take their reference clock arrival from
the sign-off's SDC procedures (at_mean_arrival), which must be installed where they are read. In standalone
OpenSTA these procedures count the tiles' and SRAMs' clock pins into the mean (442.1 ps at SS instead of
443.0 ps), which picks another reference register and moves the worst port slack by 0.8 ps. The figures here were
read in OpenROAD, as the flow and the sign-off read them.


Clocks
======

core_clk enters on the west edge at mid-height (M4, centre at y = 134.988 um) and pclk on the north edge next to
the north-west corner (M5, centre at x = 4.428 um). From the core_clk pin a register tree serves the top's
registers and the SRAMs, and a trunk along the middle of the array serves the twelve tile clock pins, each through
a buffer at the middle of the tile's west edge. pclk drives a small tree in the north-west corner.

The arrivals below were read with OpenSTA on the final netlist and the sign-off's extraction, one corner a
session, with the input driver of Port budgets at the clock pins. The arrival at a register is the mean of its
early and late arrival, as the port budgets take it. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The largest offset is that of the 1,263 core_clk and 77 pclk registers on port paths, against the
sign-off's limit of 5% of the period.

.. list-table:: Clock arrival at the top's registers (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Spread
     - Largest offset of a port register from the mean
     - Limit
   * - core_clk
     - SS
     - 2,375
     - 400.9
     - 443.0
     - 514.6
     - 113.7
     - 35.2
     - 50
   * - core_clk
     - TT
     - 2,375
     - 310.7
     - 343.3
     - 411.5
     - 100.8
     - 28.4
     - 50
   * - core_clk
     - FF
     - 2,375
     - 258.8
     - 287.5
     - 353.8
     - 95.0
     - 28.7
     - 50
   * - pclk
     - SS
     - 85
     - 65.9
     - 67.5
     - 69.0
     - 3.1
     - 1.6
     - 250
   * - pclk
     - TT
     - 85
     - 48.6
     - 49.9
     - 51.4
     - 2.9
     - 1.5
     - 250
   * - pclk
     - FF
     - 85
     - 38.4
     - 40.0
     - 41.5
     - 3.1
     - 1.6
     - 250

The mean is the insertion delay that the SoC's clock tree must allow for at each clock pin, because the port
budgets count from it. The SoC's registers that exchange data with the block are balanced to the arrival at the
block's pin plus this mean. The largest clock-pin slew is 40.5 ps at TT (limit 60 ps).

The hand-off Liberty views give each clock a clock tree path that bounds the derated arrivals at every register of
the block, the tiles' registers included through the clock tree paths of the tile's view: core_clk 373.0 ps early
and 548.6 ps late at SS, 289.5 ps and 438.3 ps at TT, and 236.3 ps and 376.6 ps at FF (rising edge), and pclk 59.9
ps and 75.5 ps at SS. These paths bound the spread and are not the insertion delay that the budgets count from.
Clock balancing in the SoC should take the means in the table above.

.. list-table:: Clock arrival at the macros' clock pins (ps, min / mean / max, all estimates)
   :header-rows: 1

   * - Corner
     - Tile clock pins
     - Clock tree path inside the tile, early / late (tile's view)
     - SRAM clock pins
   * - SS
     - 235.6 / 251.9 / 272.3
     - 166.8 / 220.1
     - 415.1 / 449.6 / 478.4
   * - TT
     - 177.5 / 191.1 / 202.7
     - 125.2 / 166.9
     - 320.2 / 348.9 / 374.5
   * - FF
     - 144.1 / 155.7 / 165.0
     - 101.5 / 137.0
     - 267.4 / 292.7 / 316.4

The tiles' registers follow their clock pins by the clock tree path of the tile's view, and the tile pins are
clocked about that much earlier than the top's registers, so that paths between the top and the tiles see little
skew. Inside the tiles the figures rest on the tile's abstract view, and at the SRAM pins on the typical-only SRAM
model, so both are estimates. The arrivals at the top's registers come from the top's netlist and extraction alone.

The table below gives the arrival at the registers that launch or capture each port group. act_valid and
wfill_valid also reach the enables of two clock gates (u_input.u_gate_a0 and u_fill.u_gate_data), whose clocks
arrive 164.8 ps and 72.4 ps before the registers' mean at SS. Their checks pass with 108.0 ps and 86.3 ps of setup
slack at SS and are part of the slacks in Port budgets.

.. list-table:: Clock arrival at the registers of each port group (ps, mean and range)
   :header-rows: 1
   :widths: 30 10 10 17 17 16

   * - Ports
     - Clock
     - Registers
     - SS
     - TT
     - FF
   * - act_valid, act_data
     - core_clk
     - 197
     - 432.4 (420.3 to 470.2)
     - 336.9 (323.7 to 369.6)
     - 283.9 (270.4 to 313.5)
   * - act_ready
     - core_clk
     - 1
     - 435.2
     - 343.8
     - 292.4
   * - wfill_valid, wfill_data
     - core_clk
     - 97
     - 444.3 (426.2 to 463.5)
     - 349.1 (335.8 to 363.8)
     - 295.1 (284.9 to 308.2)
   * - wfill_ready
     - core_clk
     - 1
     - 434.8
     - 343.4
     - 291.9
   * - psum_valid, psum_data
     - core_clk
     - 961
     - 446.5 (423.4 to 478.3)
     - 343.0 (326.8 to 365.1)
     - 285.1 (272.5 to 302.3)
   * - fault_flag, irq
     - core_clk
     - 13
     - 432.0 (409.0 to 456.0)
     - 336.5 (314.8 to 361.0)
     - 283.3 (258.8 to 309.0)
   * - scan_in[0] to scan_in[7]
     - core_clk
     - 8
     - 439.9 (426.5 to 463.7)
     - 343.4 (329.4 to 363.9)
     - 289.5 (275.8 to 308.3)
   * - scan_out[0] to scan_out[7]
     - core_clk
     - 8
     - 439.8 (425.1 to 454.8)
     - 343.5 (328.8 to 355.1)
     - 290.2 (275.7 to 301.5)
   * - core_rst_n
     - core_clk
     - 1
     - 400.9
     - 310.7
     - 260.6
   * - psel, penable, pwrite, paddr, pwdata
     - pclk
     - 77
     - 67.5 (65.9 to 69.0)
     - 49.9 (48.6 to 51.4)
     - 39.9 (38.4 to 41.5)
   * - prdata, pready, pslverr
     - pclk
     - 20
     - 67.3 (66.2 to 68.0)
     - 49.8 (48.8 to 50.6)
     - 39.8 (38.9 to 40.7)
   * - scan_in[8]
     - pclk
     - 1
     - 68.8
     - 51.2
     - 41.3
   * - scan_out[8]
     - pclk
     - 1
     - 67.3
     - 49.8
     - 39.9
   * - presetn
     - pclk
     - 1
     - 68.3
     - 50.7
     - 40.7


Port budgets
============

Each budget is the external delay that the SoC may use on its side of a port, counted from the mean clock arrival
at the block's registers (see Clocks). Inputs are assumed to be driven by BUFx4_ASAP7_75t_L and outputs to drive
5 fF, and the transition at an input pin must stay within 320 ps. The budgets, the driver and the load are those
of the Manaslu-SGE specification, Clocks and port budgets, and stand in the block's locked limits. The scan ports
get the fill port's 500 ps in func mode. Every minimum external delay is 0 ps, and the SoC meets it where its
registers at these ports are clocked with the block's mean arrival.

The slacks below are the worst of each group in func mode, setup at SS and hold at SS and FF, with 30 ps of setup
and 8 ps of hold uncertainty and 5% OCV. The worst port path, u_output.fault_flag[9]_reg to fault_flag[9] at
56.1 ps, is also the worst setup path of the top's sign-off.

.. list-table:: Port budgets in func mode and the slack left inside the block (ps)
   :header-rows: 1
   :widths: 30 10 10 10 14 13 13

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Setup slack, SS
     - Hold slack, SS
     - Hold slack, FF
   * - act_valid, act_data
     - core_clk
     - 400
     -
     - 74.6
     - 43.5
     - 14.3
   * - act_ready
     - core_clk
     -
     - 400
     - 343.1
     - 180.2
     - 119.5
   * - wfill_valid, wfill_data
     - core_clk
     - 500
     -
     - 86.3
     - 71.7
     - 19.5
   * - wfill_ready
     - core_clk
     -
     - 500
     - 267.4
     - 159.6
     - 106.0
   * - psum_valid, psum_data
     - core_clk
     -
     - 400
     - 181.2
     - 69.5
     - 29.1
   * - fault_flag, irq
     - core_clk
     -
     - 550
     - 56.1
     - 96.1
     - 50.7
   * - scan_in[0] to scan_in[7]
     - core_clk
     - 500
     -
     - 199.6
     - 39.5
     - 15.5
   * - scan_out[0] to scan_out[7]
     - core_clk
     -
     - 500
     - 153.0
     - 132.7
     - 69.2
   * - psel, penable, pwrite, paddr, pwdata
     - pclk
     - 2,250
     -
     - 2,155.7
     - 27.4
     - 9.2
   * - prdata, pready, pslverr
     - pclk
     -
     - 2,250
     - 2,547.4
     - 93.1
     - 45.1
   * - scan_in[8]
     - pclk
     - 500
     -
     - 4,249.2
     - 138.2
     - 83.4
   * - scan_out[8]
     - pclk
     -
     - 500
     - 4,154.9
     - 262.9
     - 148.4

In shift mode both clocks have a period of 10 ns, and every data, APB and scan port gets 500 ps on the SoC's
side. scan_en is held constant by the case analysis of each mode and is timed in neither.

core_rst_n and presetn have no budget. Each must reach the first stage of its synchronizer within 1 ns, which the
constraints bound without a hold check. The paths inside the block have 954.7 ps (core_rst_n) and 950.8 ps
(presetn) of slack against that bound at SS.

The hand-off Liberty views read the ports better than the block's netlist does. Against the netlist with the
sign-off's extraction, under the same constraints at the block's pins (``make check-top-view``), the views
read input setup at SS up to 41.3 ps better (35.3 ps on average) on core_clk inputs and 35.8 ps on pclk inputs,
input hold at FF up to 24.5 ps better on core_clk inputs and 3.2 ps on pclk inputs, and output hold at FF up to
21.3 ps on core_clk outputs and 10.9 ps on pclk outputs. Output setup at SS reads 2.3 to 9.4 ps worse than the
netlist. An SoC that times the block through its Liberty views must add those amounts to its own margins at the
ports, or time the block from its netlist and SPEF. The resets' 1 ns bound is not in the views.


Resets
======

core_rst_n and presetn are asynchronous and active low. Each is synchronized by a two-flop synchronizer in its
own domain, and a copy of each synchronized reset is taken into the other domain (Manaslu-SGE specification,
Resets). The SoC must keep the rules below.

- Both clocks run while either reset is asserted.
- At power-up both resets are asserted together.
- Each reset, alone or together with the other, is held low for at least 20 ns (four pclk cycles). The largest
  need is 18 ns, for core_rst_n, so 2 ns are margin.
- After power-up either reset may be asserted alone, for the same minimum length, and the two releases need no
  order between them.

After core_rst_n rises, a core-domain APB access or a CTRL start can complete with pslverr for up to 18 ns, and it
is served as usual after that. After presetn rises, pready stays low for two or three pclk edges, and the waiting
access is then served (Manaslu-SGE interface specification, Collisions). A core reset ends a run, which software
must start again. The SRAM contents survive every reset. A fill beat waiting in the buffer when the core reset
asserts is lost, and its word must be written again. The four-state reset simulation of the RTL (Icarus) released
both resets at 22.2 ns and found every control output known after reset, and psum_data and fault_flag at zero.


Scan
====

The block has nine scan chains, each from scan_in[i] to scan_out[i] on the south edge, with scan_en beside them.
Chains 0 to 7 shift on core_clk, and each joins 296 to 298 flops of the top with six tile chains. Chain 8 shifts on
pclk and holds the 85 pclk flops. Tile chains 0 to 2 hold 670 flops and tile chain 3 holds 669.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Tile chains
     - Flops
     - Stream at scan_out
   * - 0
     - core_clk
     - 298
     - chain 0 of u_tile_0 to u_tile_5
     - 4,318
     - as shifted in
   * - 1
     - core_clk
     - 297
     - chain 0 of u_tile_6 to u_tile_11
     - 4,317
     - inverted
   * - 2
     - core_clk
     - 297
     - chain 1 of u_tile_0 to u_tile_5
     - 4,317
     - inverted
   * - 3
     - core_clk
     - 297
     - chain 1 of u_tile_6 to u_tile_11
     - 4,317
     - inverted
   * - 4
     - core_clk
     - 297
     - chain 2 of u_tile_0 to u_tile_5
     - 4,317
     - inverted
   * - 5
     - core_clk
     - 297
     - chain 2 of u_tile_6 to u_tile_11
     - 4,317
     - inverted
   * - 6
     - core_clk
     - 296
     - chain 3 of u_tile_0 to u_tile_5
     - 4,310
     - as shifted in
   * - 7
     - core_clk
     - 296
     - chain 3 of u_tile_6 to u_tile_11
     - 4,310
     - as shifted in
   * - 8
     - pclk
     - 85
     - none
     - 85
     - inverted

Every scan flop (SDFH) has only an inverted output, so a chain of odd length returns its stream inverted. In shift
mode both clocks run at 100 MHz and in phase, as the shift constraints time them, and scan_en high selects the scan
inputs and opens every clock gate through its test enable. The longest chain takes 4,318 shift cycles, 43.18 us at
100 MHz. In func mode scan_en must be held low. Only the func and shift modes are constrained.

The scan shift simulation of the final netlists of both levels passed a pattern through all nine chains at
100 MHz on this build. It needs the registers' outputs delayed by 100 ps in simulation (see Open items and known
weaknesses).


Supply mesh and IR drop
=======================

The top's mesh is made of M8 straps running east to west and M9 straps running north to south, both 1.9 um wide
with one strap of each net every 5.8 um, 1.0 um from the neighbouring strap of the other net. The top's standard
cells have M1 and M2 rails along their rows and M5 straps (0.12 um wide, a pair every 5.4 um), which also cross the
SRAMs and pick up their M4 supply pins. Via stacks join M5 to M8 with four cut rows in the strips and channels and
eight over the tiles, whose current enters at their own M5 straps. The supply pins of the block are these M9
straps, 68 for VDD and 68 for VSS, running from y = 2.151 um to 267.849 um.

The SoC is assumed to feed the block at bump pads of 16 um on M9, VDD and VSS each on a 50 um grid, with the VSS
grid offset by 25 um in x and in y and the pattern centred on the die. This gives 40 pads a net in eight columns
and five rows. Each pad covers two or three M9 straps of its net (30 pads cover three, 10 cover two), and the
sign-off feeds each covered strap at three points 6 um apart under the pad, 330 points a net, as ideal supplies.

=====  =====  ==========================  ====================
Net    Pads   Pad centres x (um)          Pad centres y (um)
=====  =====  ==========================  ====================
VDD    40     13.191 + 50i, i = 0 to 7    22.5 + 50j, j = 0 to 4
VSS    40     38.191 + 50i, i = 0 to 7    47.5 + 50j, j = 0 to 4
=====  =====  ==========================  ====================

This pattern is an assumption about the SoC, not a figure taken from it (Manaslu-SGE specification, Power grid and
IR drop), and the drop below holds only where the SoC's bumps fall on it. Each of the four copies must therefore be
placed where the SoC's VDD bump grid passes through (13.191, 22.5) um and its VSS grid through (38.191, 47.5) um of
the block's own coordinates.

The static limit of 3% per rail (Manaslu-SGE requirements, Targets) belongs to the engine, from its bump pads
inward, and is divided between the levels because their drops add. The top takes 2.0% (14 mV at 0.70 V) and the
tile 1.0% (7 mV). The drops are judged at full-load power with each SRAM counted at 3 mW, and they are estimates,
because the SRAMs' current rests on that assumed figure and the tiles' current on each tile's own run.

.. list-table:: Static IR drop at full load (estimates)
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - sge_top, from the bumps to the tiles' M5 straps and the top's cells
     - 2.0 % (14 mV)
     - 1.81 % (12.6 mV, at u_tile_9)
     - 1.95 % (13.6 mV, at u_tile_4)
   * - sge_tile, inside a tile
     - 1.0 % (7 mV)
     - 0.25 % (1.74 mV)
     - 0.27 % (1.91 mV)
   * - engine, the sum of both levels
     - 3.0 %
     - 2.06 %
     - 2.22 %

Neither the Manaslu-SGE specification nor its requirements assign a share to the SoC's own grid and package. The
SoC must therefore budget its drop from the supply to the bump pads on top of the engine's 3%. At the workload
power of the top's sign-off (247.30 mW, an estimate) one engine draws about 353 mA at 0.70 V, or about 8.8 mA a
pad of each net.


Power
=====

Standard-cell power comes from the final netlists of both levels with their extracted parasitics, at TT, with
each tile copy driven by its own activity from the testbench's workload, idle and four-tile runs (Manaslu-SGE
specification, Clock gating and power). The simulations have zero delay, so glitch power is not included. The
SRAMs' power comes from the kit's typical-only model and is an estimate, and it does not enter the ratios. The
figures are for one engine.

.. list-table:: Power of one engine at the three loads (mW)
   :header-rows: 1

   * - Load
     - Top cells
     - Tiles
     - Standard cells
     - SRAMs (estimate)
     - Standard cells against the workload
   * - workload
     - 21.006
     - 179.435
     - 200.441
     - 22.576
     - 100 %
   * - idle (weights loaded, no valid input)
     - 1.802
     - 3.523
     - 5.325
     - 22.551
     - 2.66 % (limit 15 %)
   * - four tiles (TILE_EN = 0x4A1, full input rate)
     - 12.223
     - 64.791
     - 77.015
     - 22.610
     - 38.42 % (limit 45 %)

In the workload each tile draws between 14.722 mW and 15.186 mW. The top's sign-off gives 247.30 mW for the
workload with the SRAMs (an estimate), over the run's window from 584.5 ns to 853.5 ns.


SRAM model
==========

The kit's fakeram_256x64 comes with one Liberty view, at typical (0.70 V, 25 C), which the flow and the sign-off
read at every corner. The constraints of both modes therefore derate the SRAM's own cell delays by 10% (0.90 early
and 1.10 late), where every other cell and net has 5%. Every timing figure of a path that starts or ends at an SRAM
pin, the arrivals at the SRAM clock pins, the SRAMs' power and the IR drop are estimates for that reason.

The kit has no layout of the SRAM. The block's GDS holds an empty cell for each of the eight instances, which the
SoC's stream-out must fill with the SRAM's layout, and the sign-off traced the SRAMs by their LEF pins only. The
kit's simulation model ORs a written word into the stored one, and the project's testbench uses a copy corrected to
replace the word (Manaslu-SGE specification, Verification). A simulation of the block in the SoC must use such a
model too.


Open items and known weaknesses
===============================

Both levels pass sign-off under the release bars on the build that these notes describe. The items below are
those of the Manaslu-SGE README.

- The hand-off Liberty views read the ports better than the netlist does, by up to 41.3 ps of input setup
  at SS, 24.5 ps of input hold at FF and 21.3 ps of output hold at FF (see Port budgets). The views leave
  out the derates, and the fast view takes the late clock-to-output arcs.
- One table serves both checks of a corner in the tile's views, so hold at SS and setup at FF read through
  them are optimistic by 5 to 10 ps. Flat timing of both levels checks both (hold at SS +15.9 ps, setup at
  FF +225.4 ps).
- The top's static drop on VSS is 1.95 % against 2.0 %, with 0.4 mV to spare. It holds only for the assumed
  bump pattern (see Supply mesh and IR drop).
- Flat hold of the top is +5.1 ps at FF, and from the tiles to the top +20.0 ps.
- The top's ECO added about 300 hold cells that the extracted route did not need, because its last pass
  repairs hold on placement estimates. They cost area and leakage, not timing.
- One mutant survives the top's mutation run (check_enable of u_tile_0.u_bank_1 stuck at load_en). A formal
  proof shows that it cannot be observed, under the assumptions listed in the Manaslu-SGE design review.
- The scan shift of the top's final netlist passes only once the simulation gives the registers' outputs 100 ps.
  With the models' zero delay, a chain loses a bit in a delta-cycle race, so a gate-level shift simulation in the
  SoC needs the same delay.


Sources of the figures
======================

The figures come from ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 06f5d56, which rebuilt
both levels from synthesis to GDS and ran the sign-off command on each under the release bars. Its netlists, DEFs
and GDS layouts are those of the fourth full pass, from which the figures were first taken, and the figures were
read again on the release build with the same results. The build folder's paths are written build/ below.

- The outline, macros and pins come from build/sge_top/final.odb and the abstract
  build/handoff/sge_top/sge_top.lef.
- The clock arrivals and port slacks were read with OpenSTA in OpenROAD, one corner a session, on
  build/sge_top/final.v with build/handoff/sge_top/sge_top.spef (the sign-off's extraction), the tile's views
  build/sge_top/views/sge_tile_slow.lib, sge_tile_typical.lib and sge_tile_fast.lib, the kit's
  fakeram_256x64.lib and constraints/sge_top.func.sdc. The registers are those of all_registers without the
  macros, and the registers of a port group are the ends of the timing paths from or to its ports. The means and
  the port registers' offsets equal those of the clocks check of the top's sign-off, and the clock-pin slew is
  that check's. The tiles' clock tree paths come from the tile's views, and those of the hand-off Liberty from
  build/handoff/sge_top/sge_top_slow.lib, sge_top_typical.lib and sge_top_fast.lib.
- The error of the hand-off Liberty at the ports comes from ``scripts/check_top_view.sh`` on the release build
  (run record The top's hand-off Liberty views).
- The port budgets come from constraints/sge_top.func.sdc, constraints/sge_top.shift.sdc,
  signoff/sge_top.limits.toml and signoff/sge_top.toml.
- The reset rules come from the Manaslu-SGE specification, Resets, and the reset figures from
  scripts/four_state.sh on the RTL.
- The scan chains come from build/sge_top/reports/scan.chains.rpt and build/sge_tile/reports/scan.chains.rpt, and
  the shift result from ``scripts/scan_shift.sh sge_top`` on the release build.
- The supply mesh comes from flow/sge_top/pdn.tcl and the LEF abstract, and the bump pattern from
  signoff/sge_top.sources.toml, which scripts/bump_sources.tcl writes.
- The IR drops come from the ir checks of the top's and the tile's sign-off runs, with the mesh's history in the run
  record Top supply mesh, static drop comparison.
- The power comes from ``scripts/power_ratios.sh`` (build/power/ratios.rpt) and the power check of the top's
  sign-off. The supply current is that power divided by 0.70 V and by the 40 pads of a net.
- The open items come from the Manaslu-SGE README, Status, and the run record Release build of commit 06f5d56.
